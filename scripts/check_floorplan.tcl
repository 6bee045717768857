set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/placed.def"}]
set outline_file [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "build/flow/outline.txt"}]
set frozen_file [expr {[info exists ::env(CHECK_FROZEN_OUTLINE)] ? $::env(CHECK_FROZEN_OUTLINE) : ""}]
set east_file [expr {[info exists ::env(CHECK_EAST_ORDER)] ? $::env(CHECK_EAST_ORDER) : "build/flow/east_pin_order.txt"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

foreach file [concat [list $def $outline_file $east_file flow/setup.tcl flow/pdn.tcl] $frozen_file] {
  if {![file exists $file]} {
    verdict 0 inputs "$file is missing"
    finish
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef macros/dual_clock_ram_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($height / $width - 1.5) < 0.002}] outline [format "die %.3f x %.3f um, height over width %.4f" $width $height [expr {$height / $width}]]
set text [read [open $outline_file]]
set starting ""
regexp {starting utilization: ([0-9.]+) %} $text -> starting
if {$frozen_file eq ""} {
  verdict [expr {$starting ne "" && abs($starting - 54.0) <= 0.5}] starting_utilization "$starting % against 54 %"
} else {
  # A release held to an earlier release's die and core is judged by the starting utilization of
  # the synthesis that fixed them, read from that release's outline record. The die and core must
  # be the same, and this release's own start on them is given as a note.
  set frozen [read [open $frozen_file]]
  set same 1
  foreach key {die_um core_um} {
    set mine ""
    set theirs ""
    regexp -line "^$key (.*)\$" $text -> mine
    regexp -line "^$key (.*)\$" $frozen -> theirs
    if {$mine eq "" || $mine ne $theirs} {
      set same 0
    }
    puts "$key: this layout '$mine', frozen '$theirs'"
  }
  verdict $same frozen_outline "die and core equal to those of $frozen_file"
  set fixed ""
  regexp {starting utilization: ([0-9.]+) %} $frozen -> fixed
  verdict [expr {$same && $fixed ne "" && abs($fixed - 54.0) <= 0.5}] starting_utilization \
    "$fixed % against 54 % by the synthesis that fixed the die"
  puts "note: this layout's own netlist starts at $starting % on the frozen core"
}

# UTILIZATION
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
verdict [expr {$utilization >= 54.0 && $utilization <= 70.0}] utilization [format "%.1f %% of the core after placement, allowed 54 to 70 %%" $utilization]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# MACROS
set rams {}
set grant ""
set log ""
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "dual_clock_ram_128x64" && [regexp {pair[^0-9]*([0-9]+)} [$inst getName] -> pair]} {
    lappend rams [list $pair $inst]
  } elseif {$master eq "fakeram_256x64" && [string match *grant_store* [$inst getName]]} {
    set grant $inst
  } elseif {$master eq "fakeram_256x64" && [string match *stamp_log* [$inst getName]]} {
    set log $inst
  }
}
verdict [expr {[llength $rams] == 8 && $grant ne "" && $log ne "" && [llength $macros] == 10}] macro_count \
  "[llength $rams] queue memories, grant [expr {$grant ne ""}], log [expr {$log ne ""}], [llength $macros] macros in all"

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend loose "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend loose "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
      lappend loose "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] macro_placement [expr {[llength $loose] ? [lindex $loose 0] : "all fixed, on grid, inside the core, apart"}]

# COLUMNS
set column_x {{} {}}
foreach entry $rams {
  lassign $entry pair inst
  lset column_x [expr {$pair / 2}] end+1 [[$inst getBBox] xMin]
}
set west [lsort -unique [lindex $column_x 0]]
set east [lsort -unique [lindex $column_x 1]]
set ram_width [expr {[llength $rams] ? [[[lindex $rams 0 1] getMaster] getWidth] : 0}]
set strip [expr {[llength $west] == 1 ? [um [expr {$west - [$core xMin]}]] : -1}]
set channel [expr {[llength $west] == 1 && [llength $east] == 1 ? [um [expr {$east - $west - $ram_width}]] : -1}]
verdict [expr {abs($strip - 10.0) <= 1.0 && abs($channel - 10.0) <= 0.5}] columns \
  [format "west strip %.2f um, channel %.2f um, one x per column" $strip $channel]

# WRITE PINS
# A write port faces west when its write clock pin, which fab_clk must reach, lies on the west edge.
set traced [dict create]
proc clock_port_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[dict exists $::traced $key]} {
    return [dict get $::traced $key]
  }
  dict set ::traced $key ""
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^ICG} $name]} {
      set found [clock_port_of [[$inst findITerm CLK] getNet]]
    } elseif {![regexp {^(DFF|SDF)} $name] && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set port [clock_port_of [$input getNet]]
          if {$port in {core_clk fab_clk tod_clk apb_clk}} {
            set found $port
          }
        }
      }
    }
  }
  dict set ::traced $key $found
  return $found
}

set facing {}
foreach entry $rams {
  set inst [lindex $entry 1]
  set write_clock [$inst findITerm wr_clk]
  set box [$inst getBBox]
  if {$write_clock eq "NULL" || [clock_port_of [$write_clock getNet]] ne "fab_clk"
      || [lindex [$write_clock getAvgXY] 1] - [$box xMin] > [$box getDX] / 4} {
    lappend facing [$inst getName]
  }
}
verdict [expr {[llength $facing] == 0}] write_pins_west [expr {[llength $facing] ? "not west: $facing" : "all eight queue memories"}]

# SINGLE MEMORIES
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_pin {inst pattern} {
  set box [$inst getBBox]
  set best 1e12
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set x [lindex [port_centre [$bterm getName]] 0]
      set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
      set best [expr {min($best, $distance)}]
    }
  }
  return [um $best]
}
set row [expr {2 * 270 * $dbu / 1000}]
if {$grant ne "" && $log ne ""} {
  set grant_gap [um [expr {[$core yMax] - [[$grant getBBox] yMax]}]]
  set log_gap [um [expr {[[$log getBBox] yMin] - [$core yMin]}]]
  set grant_pins [nearest_pin $grant dba_*]
  set log_pins [nearest_pin $log apb_*]
  verdict [expr {$grant_gap <= 0.54 && $grant_pins <= 10.0}] grant_macro \
    [format "%.2f um below the north core edge, dba_ pins %.1f um beside it" $grant_gap $grant_pins]
  verdict [expr {$log_gap <= 0.54 && $log_pins <= 10.0}] log_macro \
    [format "%.2f um above the south core edge, apb_ pins %.1f um beside it" $log_gap $log_pins]
}

# KEEP-OUTS
# No cell within 1 um of a macro's sides or 0.5 um of its ends, and a blockage over the channel.
set crowded {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set halo [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu / 2}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu / 2}]]
  foreach cell $cells {
    if {[[$cell getMaster] getType] ne "CORE_WELLTAP" && [overlap $halo [box_of $cell]]} {
      lappend crowded "[$cell getName] by [$inst getName]"
    }
  }
}
verdict [expr {[llength $crowded] == 0}] keep_outs [expr {[llength $crowded] ? "[llength $crowded] cells in halos, such as [lindex $crowded 0]" : "no cell in a macro halo"}]
set channel_kept 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[llength $west] == 1 && abs([$box xMin] - ($west + $ram_width)) < $dbu && abs([$box getDX] - 10 * $dbu) < $dbu} {
    set channel_kept 1
  }
}
verdict $channel_kept channel_blockage "a placement blockage covers the channel between the columns"

# PIN SIDES
set sides {
  east {pcs_* core_clk rst_core_n}
  west {fab_* rst_fab_n}
  north {dba_* tod_* rst_tod_n}
  south {apb_* scan_* test_mode rst_apb_n}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [$bterm getBBox]
  set have [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : ([$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "inside")))}]
  if {$want eq "" || $want ne $have} {
    lappend misplaced "$name on $have, wanted [expr {$want eq "" ? "no side" : $want}]"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides [expr {[llength $misplaced] ? "[llength $misplaced] wrong, such as [lindex $misplaced 0]" : "every port on its interface's edge"}]

# EAST ORDER
set recorded {}
foreach line [split [read [open $east_file]] \n] {
  if {[regexp {^[0-9.]+ (\S+)$} $line -> name]} {
    lappend recorded $name
  }
}
set placed_east {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMax] >= [$die xMax]} {
    lappend placed_east [list [$box yMin] [$bterm getName]]
  }
}
set placed_east [lmap entry [lsort -integer -index 0 $placed_east] {lindex $entry 1}]
verdict [expr {$recorded eq $placed_east && [llength $recorded] > 0}] east_order \
  [expr {$recorded eq $placed_east ? "[llength $recorded] east pins in the recorded order" : "[llength $placed_east] pins on the east edge differ from the [llength $recorded] recorded"}]

# EAST REGISTERS
proc driver_register {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set far {}
foreach bterm [$block getBTerms] {
  if {![string match pcs_tx_word* [$bterm getName]]} {
    continue
  }
  set register [driver_register [$bterm getNet]]
  set pin_y [lindex [port_centre [$bterm getName]] 1]
  if {$register eq ""} {
    lappend far "[$bterm getName] has no register"
    continue
  }
  set box [$register getBBox]
  set dy [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
  set dx [um [expr {[$die xMax] - [$box xMax]}]]
  if {$dy > 2.0 || $dx > 15.0} {
    lappend far [format "%s register %.1f um off its row, %.1f um from the edge" [$bterm getName] $dy $dx]
  }
}
verdict [expr {[llength $far] == 0}] east_registers [expr {[llength $far] ? "[llength $far] apart, such as [lindex $far 0]" : "every pcs_tx_word register within 2 um of its pin's level"}]

# SCAN CHAINS
# Each chain is followed from scan_in through buffers to the next scan input, QN to SI, until it
# reaches scan_out.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc is_first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

set scan_flops [dict create]
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] scan_flops \
  "[dict size $scan_flops] scan flops, [llength $plain] plain ones left"

set problems {}
set lengths [dict create]
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $index forks or stops after [llength $chain] flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {![dict exists $scan_flops $item] || [dict get $scan_flops $item]} {
      lappend problems "chain $index meets [$item getName] twice"
      break
    }
    dict set scan_flops $item 1
    lappend chain $item
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at '$end'"
    continue
  }
  set domains [lsort -unique [lmap inst $chain {clock_port_of [[$inst findITerm CLK] getNet]}]]
  if {[llength $domains] != 1 || [lindex $domains 0] ni {core_clk fab_clk tod_clk apb_clk}} {
    lappend problems "chain $index spans domains {$domains}"
  }
  if {[is_first_stage [lindex $chain end]]} {
    lappend problems "chain $index ends on first stage [[lindex $chain end] getName]"
  }
  dict lappend lengths [lindex $domains 0] [llength $chain]
}
set unchained 0
dict for {inst seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained} {
  lappend problems "$unchained scan flops on no chain"
}
dict for {domain counts} $lengths {
  set sorted [lsort -integer $counts]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend problems "$domain chains range from [lindex $sorted 0] to [lindex $sorted end] flops"
  }
}
verdict [expr {[llength $problems] == 0}] scan_chains [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "16 chains, each in one domain, balanced, none ending on a first stage: $lengths"}]

# SCAN ENABLE
# Every scan enable, of flops and clock gates alike, hangs on scan_en through buffers and
# inverters alone.
set reached [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached $inst 1
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set missing 0
foreach inst $cells {
  if {[$inst findITerm SE] ne "NULL" && ![dict exists $reached $inst]} {
    incr missing
  }
}
verdict [expr {$missing == 0 && [dict size $reached] > 0}] scan_enable "[dict size $reached] scan enables on scan_en, $missing elsewhere"

# ROUTING LAYERS
# Signals may use M1 to M7 and the supply mesh M8 and M9. Supply shapes on M2 to M7 may only be
# the rails and the pads of via stacks, never straps.
set setup [read [open flow/setup.tcl]]
regexp -- {set_routing_layers -signal (M[0-9])-(M[0-9])} $setup -> low high
verdict [expr {[info exists high] && $high eq "M7" && [string range $low 1 end] >= 1}] signal_layers \
  [expr {[info exists high] ? "signals on $low to $high" : "no signal layer range in the flow"}]

# SUPPLY LAYERS
set pdn [read [open flow/pdn.tcl]]
set wrong {}
foreach line [split $pdn \n] {
  if {[regexp -- {add_pdn_stripe .*-layer (M[0-9])} $line -> layer]} {
    set rail [string match *-followpins* $line]
    if {($rail && $layer ni {M1 M2}) || (!$rail && $layer ni {M8 M9})} {
      lappend wrong $layer
    }
  }
}
verdict [expr {[llength $wrong] == 0 && [string match {*-layer M9*} $pdn]}] supply_layers \
  [expr {[llength $wrong] ? "straps on $wrong" : "rails on M1 and M2, straps on M8 and M9 alone"}]
# SUPPLY SHAPES
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box getDX], [$box getDY])}]
      set rail [expr {$layer eq "M2" && min([$box getDX], [$box getDY]) <= 0.02 * $dbu}]
      if {$layer in {M2 M3 M4 M5 M6 M7} && $length > 2 * $dbu && !$rail} {
        lappend straps "$layer [um $length] um"
      }
    }
  }
}
# MESH
set mesh {}
foreach net_name {VDD VSS} {
  foreach layer {M8 M9} {
    set long 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && max([$box getDX], [$box getDY]) > 20 * $dbu} {
          incr long
        }
      }
    }
    lappend mesh "$net_name $layer $long"
    if {$long == 0} {
      lappend straps "no $layer strap on $net_name"
    }
  }
}
verdict [expr {[llength $straps] == 0}] supply_shapes [expr {[llength $straps] ? "[llength $straps] faults in the supply shapes, such as [lindex $straps 0]" : "straps over 20 um on M8 and M9 for both nets ([join $mesh {, }]), none below M8 but the rails"}]

# SIGNAL WIRES
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_signals
    }
  }
}
verdict [expr {$high_signals == 0}] signal_wires "$high_signals signal wire shapes above M7"

finish
