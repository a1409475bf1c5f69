source [file dirname [info script]]/result.tcl
source [file dirname [info script]]/flat_design.tcl

set key $env(CHECK_KEY)
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)

run_check $key {
  set partitions [read_flat_design]
  read_mode_constraints
  source_case
  puts "flat: $env(CHECK_TOP) with [llength $partitions] partitions ([join $partitions {, }]), $mode at $corner"

  set missing [unannotated_drivers]
  result [expr {[llength $missing] == 0}] $key $mode/$corner/parasitics \
    "[llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]"

  report_checks -path_delay max -group_path_count 5 -digits 1 > $env(CHECK_REPORTS)/setup_${mode}_$corner.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $env(CHECK_REPORTS)/hold_${mode}_$corner.rpt

  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst]} {
      error "no $check slack at $corner in $mode"
    }
    result [expr {$worst >= 0}] $key $mode/$corner/$check [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  }
}
