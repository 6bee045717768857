source [file join [file dirname [info script]] layout_timing.tcl]

set corner [setting CHECK_CORNER]
load_layout $corner
load_mode func

# The derates belong to the slack checks. The tree is judged on its own delays.
unset_timing_derate
sta::worst_slack_cmd max

# EAST PORT REGISTERS
# An output is followed back through buffers and inverters to its register. An input is
# followed forward through logic, such as its reset gate, to the registers that take it.
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc output_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      puts "ERROR [$bterm getName] is driven by [$driver getName], no register"
      exit 2
    }
    set net [[$driver findITerm A] getNet]
  }
  puts "ERROR no register drives [$bterm getName]"
  exit 2
}

proc input_registers {bterm} {
  set found {}
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net levels
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      # Buffers, hold buffers among them, are free. Two levels of logic reach past a reset gate.
      set next_levels [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? $levels : $levels + 1}]
      if {$next_levels > 2} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next_levels]
        }
      }
    }
  }
  if {![llength $found]} {
    puts "ERROR no register takes [$bterm getName]"
    exit 2
  }
  return $found
}

set east [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^pcs_tx_word} $name]} {
    set registers [output_register $bterm]
  } elseif {$name in {pcs_slot_strobe pcs_codeword_flag}} {
    set registers [input_registers $bterm]
  } else {
    continue
  }
  foreach inst $registers {
    dict set east [string map {\\ ""} [$inst getName]] 1
  }
}

# SINK ARRIVALS
# Each register or memory clock pin of a functional clock, from the clock's rising edge at its
# port to the rising edge at the pin.
proc latency_ps {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    puts "ERROR no clock arrival at [get_full_name $pin]"
    exit 2
  }
  set start [$path start_path]
  if {[$start edge] ne "^"} {
    puts "ERROR [get_full_name $pin] rises on the falling edge of its clock"
    exit 2
  }
  return [expr {([$path arrival] - [$start arrival]) * 1e12}]
}

set lines [list "corner $corner" "layout [setting CHECK_DEF]"]
set counts [dict create]
foreach clock {core_clk fab_clk tod_clk apb_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set instance [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    set kind [expr {[dict exists $east $instance] ? "east" : "sink"}]
    lappend lines [format "%s %s %.2f %.2f %s" $kind $clock [latency_ps $pin max] [latency_ps $pin min] [get_full_name $pin]]
    dict incr counts $clock
  }
}
if {[dict size $east] == 0} {
  puts "ERROR no east port registers found"
  exit 2
}
write_lines $lines
puts "Clock sinks at $corner: $counts, [dict size $east] east port registers"
