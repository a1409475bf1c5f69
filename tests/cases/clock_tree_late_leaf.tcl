# one leaf buffer of the first partition made 150 ps slower than its tables
foreach pin [all_registers -clock_pins] {
  if {[string match u_bank0/* [get_full_name $pin]]} {
    set register $pin
    break
  }
}
set leaf [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
set buffer [get_cells -of_objects $leaf]
set input [get_pins -of_objects $buffer -filter "direction == input"]
set_assigned_delay -cell -from $input -to $leaf 150
puts "late leaf: [get_full_name $buffer]"
