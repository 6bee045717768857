source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

load_stage place_detail {SS FF}
stop_on_unmatched read_modes
wire_setup
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches meets a buffer of its own at the pin, which sign-off asks for: an
# input drives one buffer that drives all its loads, and an output is driven by a buffer that
# drives nothing else. Clock pins get a clock buffer. A port whose net already holds just such a
# buffer keeps it, and test_mode, which stays constant in every mode, is left as it is.
# Each buffer, inserted or found, and each port net are dont_touch. A reset pin whose buffer had
# been left free once came out of repair after the tree with its synchronizer back on the pin.
proc pin_location {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return ""
  }
  set iterm [lindex $iterms 0]
  if {![is_buffer [$iterm getInst]] || [[$iterm getMTerm] getName] ne $pin} {
    return ""
  }
  return [$iterm getInst]
}

set db [ord::get_db]
set port_buffers 0
set found_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $constant_ports
      || ![llength [$net getITerms]]} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer ne ""} {
    $buffer setLocation {*}[pin_location $bterm [$buffer getMaster]]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
    incr found_buffers
    continue
  }

  set master [$db findMaster [expr {$name in [concat $functional_clocks scan_clk] ? "BUFx16f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]]
  # The port keeps its own net, and the cells on it move to a new net behind the buffer.
  set buffer [odb::dbInst_create $block $master "port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "port_net_$port_buffers"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  if {$name in [concat $functional_clocks scan_clk]} {
    $inner setSigType CLOCK
  }
  $buffer setLocation {*}[pin_location $bterm $master]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$net getName]]
  incr port_buffers
}
global_connect
puts "$port_buffers ports given a buffer, $found_buffers keep the buffer they had"

# CLOCK MUXES
# Each mux stands at the centre of the registers and memories that it clocks, where the tree
# starts, and the clock buffer at the pin drives the plain wire to it. A mux beside its pin drove
# that wire itself: 54 um on core_clk, which took 55 ps and left a 67 ps edge at the tree's root.
proc clock_pin_nets {port} {
  set nets {}
  set muxes {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend muxes $inst
      }
    }
  }
  return [list $nets [lsort -unique $muxes]]
}

proc sinks_centre {inst} {
  set points {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_buffer $sink]} {
        lappend queue [[$sink findITerm Y] getNet]
      } elseif {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$sink findITerm GCLK] getNet]
      } elseif {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
  }
  return [list [expr {round([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {round([mean [lmap point $points {lindex $point 1}]])}]]
}

set pin_nets {}
foreach port $functional_clocks {
  lassign [clock_pin_nets $port] nets muxes
  lappend pin_nets {*}$nets
  foreach inst $muxes {
    $inst setLocation {*}[sinks_centre $inst]
    puts "$port mux [$inst getName] moved to the centre of its sinks"
  }
}
detailed_placement

# MEMORY CLOCK PINS
# The tree builder gives the memories a branch of their own, which clocked the queue memories'
# read ports 55 ps after the registers that read them. Their clock pins leave the net while the
# tree is built and are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_clock]} {
      lappend memory_pins [list $iterm [$iterm getNet] [clock_domain $iterm]]
    }
  }
}
foreach entry $memory_pins {
  [lindex $entry 0] disconnect
}
puts "[llength $memory_pins] memory clock pins off the tree"

# TREE
# The functional clock pins' nets are left as plain wires: the tree builder would otherwise
# build a tree of three buffers on each, 80 ps ahead of the mux. The scan clock keeps its tree
# to the four muxes, which the builder uses to bring the four trees level in shift. Bounds on
# skew and slew come from the layout tool's hooks, where it has them.
#
# The buffers are SLVT. Each level of an LVT tree took 25 to 42 ps at SS, and SLVT took 44 ps
# off core_clk's mean arrival there, for 28 uW more leakage at TT.
set_cts_config -skip_nets [lmap net $pin_nets {$net getName}]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  {*}[step_options clock_tree]
report_cts -out_file $out/cts.tree

# MEMORIES ON THE TREE
# Each memory clock pin gets a buffer of its own beside a leaf buffer of the register tree, fed
# from the same net and of the same size, always below the pin's own net without a gate between,
# so that the memory keeps its ungated clock. Of the leaves within reach of the pin, the one whose
# registers are clocked nearest the mean of the registers that talk to the memory is taken.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc mean_arrival {iterms scene} {
  return [mean [lmap iterm $iterms {pin_arrival [$iterm getName] $scene}]]
}

proc talking_clock_pins {inst domain} {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set cells [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]]
  set found {}
  foreach cell $cells {
    set register [$::block findInst [get_full_name $cell]]
    if {$register eq "NULL" || ![regexp {^(DFF|SDF)} [[$register getMaster] getName]]} {
      continue
    }
    set clock [$register findITerm CLK]
    if {[clock_domain $clock] eq $domain} {
      lappend found $clock
    }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

estimate_parasitics -placement
set reach [expr {20 * [dbu]}]
set hung {}
set index 0
foreach entry $memory_pins {
  lassign $entry iterm root domain
  set inst [$iterm getInst]
  set pin_xy [lrange [$iterm getAvgXY] 1 2]
  set talking [talking_clock_pins $inst $domain]
  set target [expr {[llength $talking] ? [mean_arrival $talking SS] : ""}]
  set nearest ""
  set chosen ""
  foreach leaf [tree_leaves $root] {
    lassign $leaf net registers
    set d [distance [[net_driver $net] getLocation] $pin_xy]
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $net $d $registers]
    }
    if {$d <= $reach && $target ne ""} {
      set gap [expr {abs([mean_arrival $registers SS] - $target)}]
      if {$chosen eq "" || $gap < [lindex $chosen 1]} {
        set chosen [list $net $gap $registers]
      }
    }
  }
  if {$chosen eq ""} {
    set chosen $nearest
  }
  set leaf [net_driver [lindex $chosen 0]]
  set box [$inst getBBox]
  set step [expr {round(1.5 * [dbu])}]
  set x [expr {[lindex $pin_xy 0] < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step - [[$leaf getMaster] getWidth] : [$box xMax] + $step}]
  set feed [[$leaf findITerm A] getNet]
  set parent [net_driver $feed]

  # A pin far from its leaf gets a copy of the leaf's parent as well, beside that parent, so that
  # the long wire runs between the two new buffers and the pin's 25 fF hangs on a short one:
  # the pin at the end of 55 um of wire from one buffer came 37 ps late.
  set far [expr {[distance [$leaf getLocation] $pin_xy] > $reach}]
  if {$far && $parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set upper [odb::dbInst_create $block [$parent getMaster] "clkbuf_memory_${index}_upper"]
    set upper_net [odb::dbNet_create $block "clknet_memory_${index}_upper"]
    $upper_net setSigType CLOCK
    $upper setLocation {*}[$parent getLocation]
    $upper setPlacementStatus PLACED
    [$upper findITerm A] connect [[$parent findITerm A] getNet]
    [$upper findITerm Y] connect $upper_net
    set feed $upper_net
    set location [list $x [lindex $pin_xy 1]]
  } else {
    set location [$leaf getLocation]
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend hung [list $iterm $leaf $talking [expr {[distance [$leaf getLocation] $pin_xy] / double([dbu])}] $buffer]
  incr index
}

# Each memory buffer then takes the size that brings its pin nearest the registers that talk to
# it. A copy of a small leaf took 50 ps to drive the 25 fF pin.
estimate_parasitics -placement
foreach row $hung {
  lassign $row iterm leaf talking reach buffer
  if {![llength $talking]} {
    continue
  }
  set target [mean_arrival $talking SS]
  set best ""
  foreach name $clock_buffers {
    $buffer swapMaster [$db findMaster $name]
    set gap [expr {abs([pin_arrival [$iterm getName] SS] - $target)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $name $gap]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 0]]
}
global_connect
detailed_placement

# Each memory clock pin against the mean of the registers that talk to it, at each scene.
proc report_memory_clocks {file scenes} {
  set lines [list [format "%-44s %-9s %-28s %8s %8s %8s %8s" pin scene leaf leaf_um talkers pin_ps their_ps]]
  foreach row $::hung {
    lassign $row iterm leaf talking reach
    foreach scene $scenes {
      set own [pin_arrival [$iterm getName] $scene]
      set theirs [expr {[llength $talking] ? [mean_arrival $talking $scene] : ""}]
      if {$own eq "" || $theirs eq ""} {
        continue
      }
      lappend lines [format "%-44s %-9s %-28s %8.1f %8d %8.1f %8.1f" [$iterm getName] $scene [$leaf getName] \
        $reach [llength $talking] $own $theirs]
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

set ::clock_tree_built 1
read_mode_sdcs
estimate_parasitics -placement
report_clock_arrivals $out/cts.tree_clocks [lmap scene [get_scenes] {get_name $scene}]
report_hold_ends $out/cts.hold_before_repair

# SETUP
repair_design
repair_timing -setup -setup_margin 10

# HOLD
# Hold is repaired at both corners of all three modes at once. Nearly all of it is at input ports,
# which the port budgets time from the mean register without reconvergence credit, at the memory
# inputs and at the scan inputs.
puts [repair_hold -hold_margin 5]

# The weak hold cells can be left driving long nets: mend their slews, and repair hold again
# where that took it.
repair_design
puts [repair_hold -hold_margin 5 {*}[step_options hold_again]]
mend_hold_ends

# LEGALIZE
detailed_placement
check_placement -verbose
check_port_buffers

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/cts.paths
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/cts.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts.electrical
report_clock_arrivals $out/cts.clocks [lmap scene [get_scenes] {get_name $scene}]
report_memory_clocks $out/cts.memories {SS FF}
report_figures cts
report_scenes cts
set handle [open $out/cts.figures a]
puts $handle [record_hold_tally cts]
close $handle

save_stage cts
