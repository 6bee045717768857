source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage floorplan
set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# SIDES
# Each interface faces the unit that serves it, and each reset sits with its own clock. No pin
# stands over the grant or log memory on the north and south edges.
set plan [macro_plan]
set single_x [lindex [dict get $plan grant] 0]
set single_width [lindex [dict get $plan single_size] 0]
set before [format %.2f [expr {$single_x - 1.0}]]
set after [format %.2f [expr {$single_x + $single_width + 1.0}]]
set west [ports_like {fab_* fab_clk rst_fab_n}]
set north_time [ports_like {tod_* tod_clk rst_tod_n}]
set north_grant [ports_like {dba_*}]
set south_test [ports_like {scan_* test_mode}]
set south_control [ports_like {apb_* apb_clk rst_apb_n}]

# EAST ORDER
# Lanes run south to north, each lane's eight data bits followed by its control bit, so that the
# output register of every bit can sit level with its pin. The clock, reset, strobe and flag
# inputs sit in the middle of the edge, between lanes 3 and 4, nearest the scheduler.
set word [ports_like {pcs_tx_word*}]
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set group {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend group "pcs_tx_word\[$bit\]"
  }
  lappend group "pcs_tx_word\[[expr {64 + $lane}]\]"
  lappend lanes $group
}
set middle [concat [ports_like {rst_core_n pcs_slot_strobe}] [ports_like {core_clk}] [ports_like {pcs_codeword_flag}]]
set east [concat {*}[lrange $lanes 0 3] $middle {*}[lrange $lanes 4 7]]
set expected [concat $word [ports_like {pcs_slot_strobe pcs_codeword_flag core_clk rst_core_n}]]
if {[llength $east] != [llength $expected] || [llength [ports_like {pcs_*}]] != [llength $word] + 2} {
  error "east ports differ from the planned order: [llength $east] placed, [llength $expected] found"
}

set placed [concat $west $north_time $north_grant $south_test $south_control $east]
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports with no side: $missing"
}

# EAST PLACES
# East pins stand about four rows apart, centred on the edge, each on an M4 track.
set die [$block getDieArea]
set track 0.048
set track_offset 0.012
set pitch [expr {23 * $track}]
set centre [expr {([$die yMin] + [$die yMax]) / 2.0 / [dbu]}]
set bottom [expr {$centre - $pitch * ([llength $east] - 1) / 2.0}]
set x [expr {[$die xMax] / double([dbu]) - 0.1}]
set index 0
foreach name $east {
  set y [expr {$bottom + $index * $pitch}]
  set y [expr {$track_offset + $track * round(($y - $track_offset) / $track)}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
  incr index
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north_time -region top:0-$before
set_io_pin_constraint -pin_names $north_grant -region top:$after-*
set_io_pin_constraint -pin_names $south_test -region bottom:0-$before
set_io_pin_constraint -pin_names $south_control -region bottom:$after-*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# EAST RECORD
set rows {}
foreach name $east {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}] $name]
}
set file [open $out/east_pin_order.txt w]
puts $file "# east pins from south to north: y in um, port"
foreach row [lsort -real -index 0 $rows] {
  puts $file [format "%.3f %s" {*}$row]
}
close $file

save_stage pins
