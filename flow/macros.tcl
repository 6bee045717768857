source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

load_stage pins
set block [ord::get_db_block]
set plan [macro_plan]

# QUERY
set queue_rams {}
set grant_ram ""
set log_ram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "dual_clock_ram_128x64"} {
    if {![regexp {pair[^0-9]*([0-9]+)} $name -> pair]} {
      error "no queue pair in the path of $name"
    }
    lappend queue_rams [list $pair $name $inst]
  } elseif {$master eq "fakeram_256x64" && [string match *grant_store* $name]} {
    set grant_ram $inst
  } elseif {$master eq "fakeram_256x64" && [string match *stamp_log* $name]} {
    set log_ram $inst
  }
}
if {[llength $queue_rams] != 8 || $grant_ram eq "" || $log_ram eq ""} {
  error "expected 8 queue memories, a grant memory and a log memory, found [llength $queue_rams]"
}

# WRITE SIDE
# The write clock pin is the one that traces back to fab_clk. Its edge of the abstract decides
# whether the memory stands as drawn or mirrored, so that the write pins face west.
proc pin_edge {master pin_name} {
  set mterm [$master findMTerm $pin_name]
  set box [$mterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) < [$master getWidth] ? "west" : "east"}]
}

proc write_orientation {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [clock_domain $iterm] eq "fab_clk"} {
      set name [[$iterm getMTerm] getName]
      return [expr {[pin_edge [$inst getMaster] $name] eq "west" ? "R0" : "MY"}]
    }
  }
  error "no pin of [$inst getName] traces back to fab_clk"
}

# The placer snaps each macro's pins onto the tracks, which can push it past the core's edge by
# part of a track: step it back in by a track until it fits.
proc place_fixed {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set dx [expr {([$box xMax] > [$core xMax]) - ([$box xMin] < [$core xMin])}]
    set dy [expr {([$box yMax] > [$core yMax]) - ([$box yMin] < [$core yMin])}]
    if {$dx == 0 && $dy == 0} {
      break
    }
    set x [expr {$x - 0.048 * $dx}]
    set y [expr {$y - 0.048 * $dy}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-48s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double([dbu])}] [expr {[$box yMin] / double([dbu])}]]
}

# QUEUE COLUMNS
# Pairs 0 and 1 form the west column and pairs 2 and 3 the east one, each pair's two memories
# together and the lower pair number to the north.
lassign [dict get $plan ram_size] ram_width ram_height
set column_y [dict get $plan column_y]
set slot 0
set ordered [lsort -command {apply {{a b} {
  set by_pair [expr {[lindex $a 0] - [lindex $b 0]}]
  expr {$by_pair != 0 ? $by_pair : [string compare [lindex $a 1] [lindex $b 1]]}
}}} $queue_rams]
foreach entry $ordered {
  lassign $entry pair name inst
  if {$pair < 0 || $pair > 3} {
    error "queue pair $pair of $name is outside 0 to 3"
  }
  set column [expr {$pair / 2}]
  set row [expr {3 - ($slot % 4)}]
  set x [lindex [dict get $plan columns] $column]
  set y [expr {$column_y + $row * $ram_height}]
  place_fixed $inst $x $y [write_orientation $inst]
  incr slot
}

# GRANT AND LOG MEMORIES
# Both are mirrored so that their pins, drawn on the west edge, face east into the core pipeline.
lassign [dict get $plan grant] x y
place_fixed $grant_ram $x $y MY
lassign [dict get $plan log] x y
place_fixed $log_ram $x $y MY

# KEEP-OUTS
# Rows stop 1 um short of each macro on its sides and two rows above and below it. The channel
# between the columns is kept for the buffers of the nets that cross it.
set halo_x 1.08
set halo_y 0.54
tapcell_ripup
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

set channel_x [expr {[lindex [dict get $plan columns] 0] + $ram_width}]
set channel [odb::dbBlockage_create $block \
  [expr {round($channel_x * [dbu])}] [expr {round($column_y * [dbu])}] \
  [expr {round(($channel_x + $column_channel) * [dbu])}] [expr {round(($column_y + 4 * $ram_height) * [dbu])}]]
$channel setSoft

check_macros

save_stage macros
