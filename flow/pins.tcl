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
set before [expr {$single_x - 1.0}]
set after [expr {$single_x + $single_width + 1.0}]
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

# PLACES
# Every pin stands on a track of its edge's layer, M4 on the east and west edges and M5 on the
# north and south ones, and the pins of a group are spread evenly over their stretch of edge.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([dbu])}]
set die_height [expr {[$die dy] / double([dbu])}]
set track 0.048
set track_offset 0.012
set corner 2.0

proc place_group {names side low high} {
  global die_width die_height track track_offset
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  if {$count > 1 && $pitch < 2 * $track} {
    error "[lindex $names 0] and [expr {$count - 1}] more do not fit between $low and $high um"
  }
  set index 0
  foreach name $names {
    set along [expr {$count > 1 ? $low + $index * $pitch : ($low + $high) / 2.0}]
    set along [expr {$track_offset + $track * round(($along - $track_offset) / $track)}]
    switch $side {
      east {place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.1}] $along] -pin_size {0.2 0.024} -force_to_die_boundary}
      west {place_pin -pin_name $name -layer M4 -location [list 0.1 $along] -pin_size {0.2 0.024} -force_to_die_boundary}
      north {place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_height - 0.1}]] -pin_size {0.024 0.2} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $along 0.1] -pin_size {0.024 0.2} -force_to_die_boundary}
    }
    incr index
  }
}

# East pins stand about four rows apart, centred on the edge.
set pitch [expr {23 * $track}]
set span [expr {$pitch * ([llength $east] - 1) / 2.0}]
place_group $east east [expr {$die_height / 2.0 - $span}] [expr {$die_height / 2.0 + $span}]

# The west clock and reset sit in the middle of the edge, the stream's ports around them in bus
# order.
set west_data [lsort -dictionary [lsearch -all -inline -not -exact [ports_like {fab_*}] fab_clk]]
set west_middle [expr {[llength $west_data] / 2}]
set west_order [concat [lrange $west_data 0 [expr {$west_middle - 1}]] [ports_like {rst_fab_n fab_clk}] \
  [lrange $west_data $west_middle end]]
place_group $west_order west $corner [expr {$die_height - $corner}]

# North and south, the pins west of the single memories spread over that stretch. The grant and
# control pins start just east of their memories, eight tracks apart.
place_group [lsort -dictionary $north_time] north $corner $before
place_group [lsort -dictionary $south_test] south $corner $before
foreach {names side} [list $north_grant north $south_control south] {
  set length [expr {8 * $track * ([llength $names] - 1)}]
  place_group [lsort -dictionary $names] $side $after [expr {min($after + $length, $die_width - $corner)}]
}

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
