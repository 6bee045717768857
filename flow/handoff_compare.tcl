set ::env(HANDOFF_CHECK) procedures
source [file join [file dirname [info script]] handoff_check.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_COMPARE)
set name ${top}_${mode}_$corner

# DESIGN
# The flat view is the netlist with its parasitics and the model's own constraints, those of
# the mode and corner without set_driving_cell, so that both see a port driven with no delay.
# The model view is the model inside a top that only instantiates it. The layout tool's flat
# view reads the final layout itself.
if {$view eq "flat"} {
  link_netlist $corner
  read_spef $views/$top.spef
  read_sdc $views/$top.$mode.$corner.model.sdc
} elseif {$view eq "layout"} {
  source [file join [file dirname [info script]] setup.tcl]
  set_thread_count 4
  load_stage final $corner
  read_spef $views/$top.spef
  read_sdc $views/$top.$mode.$corner.model.sdc
  read_spef $views/$top.spef
} elseif {$view eq "model"} {
  read_liberty $views/$name.lib
  write_wrapper $work/$name.compare.v
  read_verilog $work/$name.compare.v
  link_design ${top}_model_top
  set_load 4 [all_outputs]
} else {
  fail "no view named $view"
}

# PORT TIMING
# Every clock of the mode is redefined at its port with its own period and no uncertainty, and
# every port of a group is timed from or to the clock's edge at its port with no external delay.
set periods [dict create]
foreach group [dict get $port_groups $mode] {
  set clock [lindex $group 1]
  if {![dict exists $periods $clock]} {
    set period [expr {$view eq "model" ? 10000.0 : [get_property [get_clocks $clock] period]}]
    dict set periods $clock $period
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach group [dict get $port_groups $mode] {
  lassign $group direction clock patterns
  if {$direction eq "out"} {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  }
}

set lines [list "view $view mode $mode corner $corner"]
foreach group [dict get $port_groups $mode] {
  lassign $group direction clock patterns
  set period [dict get $periods $clock]
  foreach port [get_ports $patterns] {
    set late [slack_ps $port slack_max]
    set early [slack_ps $port slack_min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    if {$direction eq "out"} {
      lappend lines [format "out %s %s %.2f %.2f" [get_full_name $port] $clock $early [expr {$period - $late}]]
    } else {
      lappend lines [format "in %s %s %.2f %.2f" [get_full_name $port] $clock [expr {$period - $late}] [expr {-$early}]]
    }
  }
}

# INSERTION
# The flat view's earliest and latest rising arrival over the clock's register and memory clock
# pins, against the model's minimum and maximum clock tree paths at a clock pin slew of 0 ps.
foreach clock [dict keys $periods] {
  if {$view eq "model"} {
    set handle [open $views/$name.lib]
    set text [read $handle]
    close $handle
    set found {}
    foreach kind {min max} {
      set start [string first "pin(\"$clock\")" $text]
      set end [string first "\n    pin(" $text [expr {$start + 1}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $kind] $body match value]} {
        fail "$name.lib gives $clock no $kind clock tree path"
      }
      lappend found $value
    }
    lappend lines [format "insertion %s %s %.2f %.2f" $clock $clock {*}$found]
  } else {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        continue
      }
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    if {$earliest eq ""} {
      fail "no register clock pin of $clock has an arrival"
    }
    lappend lines [format "insertion %s %s %.2f %.2f" $clock $clock $earliest $latest]
  }
}

# PORT BOUNDS
# The raw resets in every mode, and the scan ports in the functional one, are bounded by
# set_max_delay -ignore_clock_latency. The flat views have the bounds from the constraints. The
# model view applies the same lines, which name ports alone, at the ports of its top, as a top
# does at the block's pins. A model's arcs hold the block's clock insertion, which such a bound
# leaves out, so the slacks of the two differ by it, and the table gives the difference by port.
set handle [open $views/$top.$mode.$corner.model.sdc]
set constraint_lines [split [read $handle] \n]
close $handle
set bounded {}
foreach line $constraint_lines {
  if {[regexp {^set \w+ \[get_ports [^]]*\]$} $line]} {
    eval $line
  } elseif {[regexp {^set_max_delay -ignore_clock_latency -(from|to) (\$\w+|\[get_ports [^]]*\]) ([0-9.]+)$} $line \
      match side objects limit]} {
    if {$view eq "model"} {
      eval $line
    }
    foreach port [subst $objects] {
      lappend bounded [list [get_full_name $port] $side $limit]
    }
  } elseif {[regexp {^set_false_path -hold -from (\$\w+|\[get_ports [^]]*\])$} $line] && $view eq "model"} {
    eval $line
  }
}
foreach entry $bounded {
  lassign $entry port side limit
  set slack [slack_ps [get_ports $port] slack_max]
  if {$slack ne ""} {
    lappend lines [format "bound %s %s %.2f %.2f" $port $side $slack $limit]
  }
}

if {[info exists ::env(HANDOFF_COMPARE_PATHS)]} {
  foreach port $::env(HANDOFF_COMPARE_PATHS) {
    foreach side {max min} {
      report_checks -through [get_ports $port] -path_delay $side -format full_clock_expanded -digits 2
    }
  }
}
write_lines $::env(HANDOFF_COMPARE_OUT) $lines
puts "$view $mode $corner: [expr {[llength $lines] - 1}] figures in $::env(HANDOFF_COMPARE_OUT)"
