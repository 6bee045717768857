# CONSTRAINTS
# The timer only warns when an object or an exception's list matches nothing, and such a
# constraint then drops out unseen. Here it stops the stage.
proc stop_on_unmatched {script} {
  tee -variable text [list uplevel #0 $script]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $text]
  puts "Constraints matching nothing: [llength $unmatched]"
  if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing, such as: [lindex $unmatched 0]"
  }
}

# ENDPOINTS
# The timer also counts as unconstrained an endpoint whose every path is bounded by set_max_delay
# alone, such as a raw reset into its synchronizer or a scan input into the first flop of its
# chain. Such endpoints pass. Any other stops the stage.
proc check_endpoints {} {
  tee -variable text {check_setup -verbose -unconstrained_endpoints}
  set count 0
  set listed {}
  set in_list 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
      set in_list 1
    } elseif {[string match Warning* $line]} {
      set in_list 0
    } elseif {$in_list && [string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  if {[llength $listed] != $count || ($count == 0 && [string match -nocase *unconstrained* $text])} {
    error "check_setup counts $count unconstrained endpoints but lists [llength $listed]"
  }

  set bounded 0
  set open {}
  foreach name $listed {
    set endpoint [get_ports -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_pins -quiet $name]
    }
    set ends {}
    if {[llength $endpoint]} {
      set ends [find_timing_paths -to $endpoint -path_delay max -unconstrained \
        -group_path_count 100 -endpoint_path_count 100]
    }
    set kinds [lsort -unique [lmap end $ends {$end is_path_delay}]]
    if {$kinds eq "1"} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  puts "Unconstrained endpoints: $count, $bounded bounded by set_max_delay alone, [llength $open] open"
  foreach name [lrange $open 0 19] {
    puts "  open: $name"
  }
  if {[llength $open]} {
    error "[llength $open] endpoints have no constraint, such as [lindex $open 0]"
  }
}

# MACROS
# A macro must be fixed, lie inside the core, overlap no other macro, and have every signal pin
# on a routing track of its layer, where the router can reach it without a jog.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getId] > [$inst getId]
          && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
          && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        lappend faults "$name overlaps [$other getName]"
      }
    }

    set off_track 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        lappend faults "$name has pins on [$layer getName], which has no tracks"
        break
      }
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$tracks getGridPatternY 0] origin lines step
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        lassign [$tracks getGridPatternX 0] origin lines step
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {($centre - $origin) % $step} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track signal pins off the tracks"
    }
  }
  puts "Macros: [llength $macros] checked, [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults]} {
    error "illegal macro placement: [lindex $faults 0]"
  }
}

# SUPPLIES
# The grid check follows shapes only, so a cell whose supply pin is on no net passes it. Every
# supply pin is therefore also held to a net of its own kind.
proc check_supplies {report} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file ${report}_$net.rpt
  }

  set open {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "Supply pins: $pins, [llength $open] on no supply net"
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
  }
}

# PORT BUFFERS
# Each input that switches drives one buffer and nothing else, and each output is driven by a
# buffer that drives nothing else. Buffer and port net must both be dont_touch, or a later repair
# may split the net again. test_mode stays constant in every mode and is left out; scan_en
# switches in capture.
set constant_ports {test_mode}

proc check_port_buffers {} {
  set held 0
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $::constant_ports
        || ![llength [$net getITerms]]} {
      continue
    }
    set iterms [$net getITerms]
    set iterm [lindex $iterms 0]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1
        || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne $pin} {
      lappend faults "$name meets [join [lmap one $iterms {string cat [[$one getInst] getName] / [[$one getMTerm] getName]}] {, }]"
    } elseif {![[$iterm getInst] isDoNotTouch] || ![$net isDoNotTouch]} {
      lappend faults "$name has its buffer [[$iterm getInst] getName], but buffer or net may still be repaired"
    } else {
      incr held
    }
  }
  puts "Port buffers: $held held, [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] ports lack a buffer of their own, such as [lindex $faults 0]"
  }
}
