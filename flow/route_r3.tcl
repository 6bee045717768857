source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

load_stage cts {SS FF}
set ::clock_tree_built 1
stop_on_unmatched read_modes
wire_setup
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals and clocks keep to M2 to M7, and M1 serves only to reach the cells' pins. The route
# stops here on any overflow.
global_route -congestion_report_file $out/route.congestion -verbose
write_guides $out/route.guides

estimate_parasitics -global_routing
foreach scene [get_scenes] {
  puts [format "global routes before repair, %s: setup %.1f ps, hold %.1f ps" [get_name $scene] \
    [worst_slack -max -scene [get_name $scene]] [worst_slack -min -scene [get_name $scene]]]
}

# REPAIR ON GLOBAL ROUTES
# The modes hold test mode constant, and two of them the scan enable too, and the timer then skips
# the slews of their buffer trees, which sign-off still checks and found 48 ps over the limit. Their
# slews are repaired with the two ports free, keeping a tenth of each limit in hand, and the
# constraints are read again.
global_route -start_incremental
free_test_controls
repair_design -slew_margin 10
read_mode_sdcs
repair_timing -setup -setup_margin 5
puts [repair_hold -hold_margin 5 {*}[step_options hold_first]]
mend_hold_ends

# POWER RECOVERY
# Cells that the repairs sized up or moved to a faster flavour go back where setup keeps 10 ps in
# hand. No buffer is taken out, so the hold cells stay, and slower data cells only add to hold
# slack.
set before [worst_slack -max]
repair_timing -recover_power 100 -setup_margin 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning
puts [format "power recovery: setup %.1f ps before, %.1f ps after, hold %.1f ps" $before [worst_slack -max] [worst_slack -min]]

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/route_global.paths
report_figures route_global
report_scenes route_global
write_db $out/route_global.odb

# JUDGE
# Detailed routing starts only with setup within 1% of the period at the slow corner and hold met
# at every scene.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < -8.0 || $hold < 0.0} {
  error [format "timing at global route is not near met: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# ANTENNAS
# The kit's technology sets no antenna limits, so the check finds nothing to repair on the global
# routes. It stays, so that a change of rules would show here.
set antennas [check_antennas -report_file $out/route.antenna]
puts "antenna violations on global routes: $antennas"

# DETAILED ROUTE
proc route_in_detail {} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::out/route.drc \
    -verbose 1
}
route_in_detail

# HOLD ON THE ROUTES
# The extracted routes took up to 2 ps of hold back from the estimate. An end that then misses
# hold is repaired alone on the extracted wires, and the changed nets are routed again: a repair
# that padded every end within its margin added 1,521 cells and still left the end that missed,
# whose setup has no room for a hold cell. The extraction here leaves the router's patches in place.
extract_routes $out/route.spef
foreach scene [get_scenes] {
  puts [format "extracted routes, %s: setup %.1f ps, hold %.1f ps" [get_name $scene] \
    [worst_slack -max -scene [get_name $scene]] [worst_slack -min -scene [get_name $scene]]]
}
if {[worst_slack -min] < 0.0} {
  global_route -start_incremental
  puts [repair_hold -hold_margin 2 {*}[step_options hold_again]]
  mend_hold_ends
  detailed_placement
  global_route -end_incremental
  route_in_detail
  extract_routes $out/route.spef
}

# FILL
# Each flavour's rows take fillers of their own implant.
filler_placement [concat {*}[lmap flavour [netlist_flavours] {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose
check_supplies $out/route

# CHECKS
set antennas [check_antennas -report_file $out/route.antenna]
set wiring [wiring_faults]
drt::check_drc -output_file $out/route.check_drc
set handle [open $out/route.check_drc]
set markers [regexp -all {violation type} [read $handle]]
close $handle
report_wire_length -summary > $out/route.wire_length
set handle [open $out/route.wire_length]
set text [read $handle]
close $handle
set length 0.0
foreach {match layer microns} [regexp -all -inline -line {^(M\d+)\s+([0-9.]+)um} \
    [string range $text [string first "Detailed route" $text] end]] {
  set length [expr {$length + $microns}]
}

set handle [open $out/route.figures w]
puts $handle "drc_markers $markers"
puts $handle "antenna_violations $antennas"
puts $handle "wiring_faults $wiring"
puts $handle [format "wire_length_um %.0f" $length]
puts $handle [record_hold_tally route]
close $handle
puts [format "DRC markers %d, antenna violations %d, wiring faults %s, wire length %.0f um" $markers $antennas $wiring $length]
check_port_buffers

save_stage route
