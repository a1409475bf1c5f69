source flow/common/load.tcl
source flow/common/dfm.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/icache/levels.tcl
source flow/icache/buses.tcl
source $env(ECO_DIR)/edits.tcl

read_corner_libraries
read_db $env(ECO_START_DB)
read_built_constraints
file mkdir $build/reports
set start [clock seconds]

# fill comes out, and goes back once the layout is routed
remove_fillers

# every cell of the release stays where it is
set frozen {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    lappend frozen $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# global routes of the release, taken up again for the nets that change
clock_trunk_layers
reserved_track_adjustment
partition_clock_rule
keep_buses_up
run_hook noise
run_hook groute
global_route -start_incremental

# the change, with the new flops on the ungated tree of gpu_clk as in the changed netlist
set eco_clock gpu_clk
set edits [read_edits $env(ECO_EDITS)]
set touched [apply_edits $edits]
puts "eco: [llength [dict get $edits remove]] cells removed, [llength [dict get $edits cell]] cells and\
  [llength [dict get $edits flop]] flops added, [llength $touched] nets touched"

# new cells in the free sites nearest to what they connect to, with the padding rule
set added [added_instances $edits]
set flops [lmap entry [dict get $edits flop] { find_inst [lindex $entry 0] }]
seed_locations $added $flops
tap_nearest_equals $added $edits
seed_locations $added $flops
pad_cells
detailed_placement
check_placement -verbose
foreach {inst status} $frozen {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus $status
  }
}
foreach inst $added {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] { microns $value }]"
}

# each new flop joins the chain of a flop on its leaf net
foreach flop [dict get $edits flop] {
  lappend touched {*}[stitch_flop [[block] findInst [lindex $flop 0]]]
}
set touched [changed_nets $touched]

# timing of what changed, before routing
estimate_parasitics -placement
report_touched_endpoints $added $build/reports/eco_placed.endpoints.rpt

# the touched nets routed again, the rest of the wiring kept
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_groute.congestion.rpt
run_hook route
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $build/reports/eco_route.drc.rpt
check_antennas -report_file $build/reports/eco_route.antenna.rpt

# fill back into the freed sites, supplies joined
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 8_fill
write_verilog $build/8_fill.v
puts "eco: [expr {[clock seconds] - $start}] s from the release database to the filled layout"

extract_corners 8_fill
report_top_stage 8_fill
report_corners 8_fill
report_levels 8_fill
report_touched_endpoints $added $build/reports/eco_routed.endpoints.rpt
write_touched_nets $touched $build/reports/eco_touched_nets.txt
