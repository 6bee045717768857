source [file join [file dirname [info script]] layout_timing.tcl]

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
load_layout $corner
load_mode $mode
set block [ord::get_db_block]

# CELLS
# Hold repair names each buffer it adds hold and a number, and the mended ends hold_end, and no
# other step uses those names. The flow's tally counts the same cells.
set cell_area 0.0
set cell_count 0
set holds {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  incr cell_count
  if {[regexp {^hold(_end)?\d*$} [$inst getName]]} {
    lappend holds $inst
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}

# CHAINS
# Buffers in a row on one net count together, since removing one alone says little.
proc successor {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^hold(_end)?\d*$} [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

set follows [dict create]
foreach inst $holds {
  set next [successor $inst]
  if {$next ne ""} {
    dict set follows [$next getName] [$inst getName]
  }
}
set head [dict create]
foreach inst $holds {
  set first [$inst getName]
  set steps 0
  while {[dict exists $follows $first] && $steps < [llength $holds]} {
    set first [dict get $follows $first]
    incr steps
  }
  dict set head [$inst getName] $first
}

# SLACK AND DELAY
# An unconstrained pin reads as infinite, which counts as none.
proc property_ps {pin name} {
  set value [get_property $pin $name]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return $value
}

# A spare buffer or delay cell that a fix has taken as a hold delay is timed as a hold cell, so
# every spare with an input A and an output Y is timed the same way.
proc timing {inst} {
  set name [$inst getName]
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    return "none none"
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delays {}
  foreach edge {rise fall} {
    set before [property_ps $input arrival_min_$edge]
    set after [property_ps $output arrival_min_$edge]
    if {$before ne "none" && $after ne "none"} {
      lappend delays [expr {$after - $before}]
    }
  }
  set delay [expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : "none"}]
  return "[property_ps $output slack_min] $delay"
}

set lines [list "corner $corner" "mode $mode" "layout [setting CHECK_DEF]" [format "cells %d %.3f" $cell_count $cell_area]]
foreach inst $holds {
  set name [$inst getName]
  lappend lines [format "hold %s %s %.4f %s %s" $name [[$inst getMaster] getName] [area_um2 [$inst getMaster]] \
    [dict get $head $name] [timing $inst]]
}
foreach inst $spares {
  lappend lines [format "spare %s %s %.4f %s" [$inst getName] [[$inst getMaster] getName] [area_um2 [$inst getMaster]] \
    [timing $inst]]
}
write_lines $lines
puts "Hold buffers at $corner in $mode: [llength $holds] of $cell_count cells, [llength $spares] spares"
