source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage macros

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M8 runs over every cell rail and M9 crosses it in straps, so M3 to M7 stay free for signals.
# Rails reach M8 by via stacks every 5.4 um. M8 is parallel to the rails, so it cannot carry
# straps of its own: a stack from M9 could then not pass it, and the rails beside it would be cut
# off. The M8 to M9 vias are spaced 114 nm apart, where the default arrays break V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.18 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M8} -cut_pitch {5.4 5.4}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# Each memory's M4 supply straps join the M9 straps that cross it.
define_pdn_grid -name memories -macro -cells {dual_clock_ram_128x64 fakeram_256x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/pdn_$net.rpt
}

save_stage pdn
