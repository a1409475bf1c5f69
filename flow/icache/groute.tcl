source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/dfm.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/levels.tcl
source [file dirname [info script]]/buses.tcl

open_built 5_cts
file mkdir $build/reports
clock_trunk_layers
reserved_track_adjustment
pad_cells
partition_clock_rule
keep_buses_up
run_hook noise
run_hook groute

global_route -congestion_report_file $build/reports/6_groute.congestion.rpt
estimate_parasitics -global_routing
report_top_stage 6_groute_first
report_corners 6_groute_first

# repair on global routes, then the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_top_stage 6_groute
report_corners 6_groute
report_levels 6_groute
save_stage 6_groute

# detailed routing starts only from a clean global route that nearly meets timing
set overflow 0
set report [open $build/reports/6_groute.congestion.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr overflow [expr {max(0, $usage - $capacity)}]
  }
}
close $report
puts "6_groute overflow $overflow tracks"
if {$overflow > $groute_overflow_limit} {
  error "6_groute: overflow of $overflow tracks, over the limit of $groute_overflow_limit"
}
if {[worst_slack -max] < -$groute_slack_floor} {
  error "6_groute: worst setup slack [format %.1f [worst_slack -max]] ps, below -$groute_slack_floor ps"
}
