# timing and area of a stage, and the faults that stop the flow
proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
  report_design_area > $reports/$name.area.rpt

  set ::stage_name $name
  run_hook report

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set summary [format "%s wns %.1f ps tns %.1f ps" $name $wns $tns]
  puts $summary

  # unconstrained endpoints, unclocked registers and loops stop the flow
  with_output_to_variable setup_faults { check_setup -verbose }
  set file [open $reports/$name.check_setup.rpt w]
  puts $file $setup_faults
  close $file
  if {[string trim $setup_faults] ne ""} {
    puts $setup_faults
    error "$name: check_setup found faults"
  }
}
