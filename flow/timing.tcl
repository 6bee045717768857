source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage final {SS FF}
set ::clock_tree_built 1
read_modes
wire_setup

# EXTRACTION
extract_routes $out/final.spef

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

# The modes hold the scan enable and test mode constant, which hides the slews of their trees
# from the timer: a second report has them free.
free_test_controls
report_check_types -max_slew -max_capacitance -violators > $out/timing.electrical_free
