source [file dirname [info script]]/../common/load.tcl

# the slow and fast corners with the final parasitics, as the fill stage times the database
define_corners slow fast
foreach lib $env(HANDOFF_LIBERTY_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $env(HANDOFF_LIBERTY_FAST) {
  read_liberty -corner fast $lib
}
read_db $build/8_fill.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_fill.spef
}

# The port budgets name the register that sits nearest the mean clock arrival, which the committed
# constraints find with the sign-off tool's SDC procedure. Written out, they name that register's clock pin.
set ::clock_tree_built 1
foreach sdc $env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $env(HANDOFF_OUT)

set written [open $env(HANDOFF_OUT)]
set text [read $written]
close $written
if {![regexp {create_clock} $text] || [regexp -line {^\s*source\s} $text]} {
  error "$env(HANDOFF_OUT) has no clock or still sources a file"
}
puts "$env(HANDOFF_OUT): [llength [split $text \n]] lines, [llength [all_clocks]] clocks"
