source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

load_stage macros

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M9 straps reach the cell rails by via stacks at every crossing, two cuts wide so that the
# vertical layers below keep most of their tracks. Each net has a strap every 2.7 um: the rails
# and the stacks are resistive, and with a strap every 10.8 um the dense CRC logic of the framer
# dropped 40% of the supply in the estimate after placement, against 9% at 2.7 um. Every
# connection spaces its cuts 114 nm apart, where the default arrays break the spacing of V6 and V8.
set cut_pitch {0.114 0.114}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 2

# MACROS
# Each memory's M4 supply straps join the M9 straps that cross it, and M8 straps across it tie
# those M9 straps together. A stack takes at most six cuts across the 0.8 um strap. Seven, which
# fill the crossing, leave a landing pad on M7 716 nm wide, and M7 may be at most 640 nm wide.
define_pdn_grid -name memories -macro -cells {dual_clock_ram_128x64 fakeram_256x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid memories -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $cut_pitch -max_columns 6
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch $cut_pitch

pdngen

# M8 STRAPS
# The grid generator cannot take a stack from M9 to a rail past an M8 strap, so it would cut off
# the rails beneath one. The M8 straps over the rows are drawn afterwards instead, each along a
# rail of its own net, every 10.8 um for each net. Each is 0.3 um wide: it merges with its own
# net's stacks on that rail and keeps at least 80 nm from the other net's stacks beside it.
set block [ord::get_db_block]
set strap_width [expr {round(0.3 * [dbu])}]
set strap_every 20
foreach net_name {VSS VDD} first {0 10} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  set levels [lsort -integer -unique [lmap rail $rails {lindex $rail 0}]]
  set chosen {}
  for {set index $first} {$index < [llength $levels]} {incr index $strap_every} {
    lappend chosen [lindex $levels $index]
  }
  set straps [odb::dbSWire_create $net ROUTED]
  set layer [[ord::get_db_tech] findLayer M8]
  set count 0
  foreach rail $rails {
    lassign $rail y x_low x_high
    if {$y in $chosen} {
      odb::dbSBox_create $straps $layer $x_low [expr {$y - $strap_width / 2}] $x_high [expr {$y + $strap_width / 2}] STRIPE
      incr count
    }
  }
  puts "$net_name: $count M8 straps over [llength $chosen] rails"
}

check_supplies $out/pdn

save_stage pdn
