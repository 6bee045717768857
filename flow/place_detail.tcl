source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

load_stage scan_stitch
stop_on_unmatched timing_setup
estimate_parasitics -placement

# REPAIR
# Slew, capacitance and fanout first, the scan enable's tree among them, then setup alone: hold
# waits for the clock tree.
repair_design
repair_timing -setup -skip_last_gasp

# LEGALIZE
# The east port registers may have grown in repair, so they move with the rest, by a site or two.
place_east_registers PLACED
detailed_placement
check_placement -verbose
check_macros
check_supplies $out/place_detail

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/place_detail.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_detail.electrical
report_figures place_detail
check_endpoints

save_stage place_detail
write_def $out/placed.def
write_verilog $out/place_detail.v

# TRIAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $out/place_detail.congestion

# DROP ESTIMATE
# An input activity of 0.1 shows where the grid is thin, well before the workload's figure.
set_power_activity -input -activity 0.1
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/place_detail.$net.voltage.csv
}
