set top $env(SYNTH_TOP)
set results $env(SYNTH_RESULTS)
file mkdir $results

# libraries, macros last so that the cells set the units
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBERTY)
set_thread_count $env(SYNTH_THREADS)

# registers stay as written until the outline is frozen, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_SOURCES)

foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc
}

# port budgets count from the mean clock arrival at the registers, which an ideal clock there models
set_clock_latency 0 [all_clocks]

synthesize -stages $results/stages -removed $results/removed.tsv

report_results > $results/results.txt
report_cell_usage > $results/cells.txt
report_estimate > $results/estimate.txt
report_checks -path_count 20 > $results/paths.txt
write_register_record $results/registers.tsv
write_netlist $results/$top.v
