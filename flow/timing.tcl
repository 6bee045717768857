source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage final {SS FF}
set ::clock_tree_built 1
read_modes
wire_setup

# EXTRACTION
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# The port budgets are measured again on the extracted tree. The constraints set the port loads,
# which are timed right only once the parasitics are read after them.
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
read_spef $out/final.spef

# REPORTS
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/timing.$scene.setup
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/timing.$scene.hold
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing.electrical
report_clock_arrivals $out/timing.clocks [lmap scene [get_scenes] {get_name $scene}]
report_figures timing
report_scenes timing
