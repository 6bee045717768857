source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

# START
# The ECO reads release 1.0's routed database and writes its own folder. The cones come from
# flow/eco_cones.py, which compares the new netlist with the one written from that database.
set start [file normalize $::env(ECO_START)]
read_libraries {SS FF}
read_db $start/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each net's pins and the places and masters of their cells, to find afterwards every net that
# the ECO touched.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set found [$net getName] [net_signature $net]
    }
  }
  return $found
}

set start_signatures [signatures]
set start_places [dict create]
set start_masters [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  if {![regexp {^FILLER} [[$inst getMaster] getName]]} {
    incr start_cells
  }
}
puts "start: [dict size $start_places] cells, [dict size $start_signatures] signal nets"

# Every net whose pins, or whose cells' places or masters, changed loses its wires, so that the
# end of an incremental global route routes it again. The rest keep theirs.
proc rewire_touched {} {
  global start_signatures
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_signatures $name] || [dict get $start_signatures $name] ne [net_signature $net]} {
      lappend touched $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $touched
}

# FILLERS
# The fillers leave the rows free for legalization and come back, under their own names, wherever
# no new cell stands. Incremental global routing then follows every edit.
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# TIMING
stop_on_unmatched read_modes
wire_setup

# NEW NETS
# A name in a cone is new/NET for a net of the new logic, reg/REGISTER/PIN for a register's
# output, pin/CELL/PIN for a clock gate's or a memory's pin, and port/NAME for an input.
set new_nets [dict create]

proc eco_name {text} {
  return "eco1_[string trimleft [regsub -all {[^A-Za-z0-9_]} $text _] _]"
}

proc resolve {reference} {
  global block new_nets
  lassign [split $reference /] kind first second
  switch -- $kind {
    new {
      if {![dict exists $new_nets $first]} {
        set net [odb::dbNet_create $block [eco_name $first]]
        if {$net eq "NULL"} {
          error "net [eco_name $first] exists already"
        }
        dict set new_nets $first $net
      }
      return [dict get $new_nets $first]
    }
    reg - pin {
      set name [join [lrange [split $reference /] 1 end-1] /]
      set pin [lindex [split $reference /] end]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name "${name}_$pin"]]
        $iterm connect $net
      }
      return $net
    }
    sameclock {
      return [tree_root [[[$block findInst $first] findITerm CLK] getNet]]
    }
    port {
      error "a cone reads the input port $first, which its buffer would have to join"
    }
  }
  error "cannot resolve $reference"
}

# NEW CELLS
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create [eco_name $name] of $master"
  }
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}

# REGISTERS
# New flops take the scan twin of their master and keep the new netlist's name. Changed flops
# keep their cell and take the new data.
set scan_enable_nets {}
set new_flops {}
set old_data_nets {}
foreach register $eco_registers {
  lassign $register kind name master data clock output
  if {$kind eq "new"} {
    regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "cannot create $name"
    }
    [$inst findITerm D] connect [resolve $data]
    [$inst findITerm QN] connect [resolve $output]
    lappend new_flops [list $inst $clock]
    lappend added $inst
  } else {
    set inst [$block findInst $name]
    set iterm [$inst findITerm D]
    lappend old_data_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $data]
  }
}
puts "added [llength $added] cells, [llength $new_flops] of them flops, and [dict size $new_nets] nets"
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}

# DEAD LOGIC
# The old data cones of the changed flops lose their loads. Cells left without a load go, back to
# registers, memories and ports.
set removed {}
set pending $old_data_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  set loads [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0)}]
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_register_master $master] || [$master isBlock] || [regexp {^ICG} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "removed [llength $removed] cells"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it shares nets with, found in
# a few rounds for cells that meet only new cells. Every start cell is locked, so legalization
# moves new cells alone, into the whitespace that the fillers leave.
set places [dict create]
foreach round {1 2 3 4 5 6} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced] && ![dict exists $added_names [$neighbour getName]]} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "no place for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "legalization moved $moved start cells"
}

# CLOCKS
# A new flop hangs on the leaf of its clock's tree nearest to it: below its own context's clock
# gate for a stamp context, below the core clock's root otherwise. Buffers and inverters lead
# from the root to the leaves, and a leaf is a net that drives flop clock pins.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
        lappend pending [[output_iterm $inst] getNet]
      } elseif {[is_register_master [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The root above a leaf: the first net, going up, that no buffer or inverter drives.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [mean $xs] [mean $ys]]
}

set clock_report {}
foreach entry $new_flops {
  lassign $entry inst clock
  set root [resolve $clock]
  set best ""
  foreach leaf [tree_leaves $root] {
    set far [distance [sink_centre $leaf] [centre $inst]]
    if {$best eq "" || $far < [lindex $best 1]} {
      set best [list $leaf $far]
    }
  }
  if {$best eq ""} {
    error "no leaf below [$root getName] for [$inst getName]"
  }
  set leaf [lindex $best 0]
  [$inst findITerm CLK] connect $leaf
  lappend clock_report [format "%s root %s leaf %s %.1f um" [$inst getName] [$root getName] [$leaf getName] \
    [expr {[lindex $best 1] / double([dbu])}]]
}

# SCAN
# Each new flop joins a core_clk chain behind the nearest chain flop that is not a chain's last,
# at most five to a chain, so that the chains stay within one flop of each other. The flop ahead
# keeps its link, which now ends at the new flop, and the new flop drives the old link's end.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register_master [$inst getMaster]]} {
      return $inst
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set input $other
      }
    }
    if {$input eq "" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chain_file [open $start/scan_chains.txt]
set chains {}
foreach line [split [string trim [read $chain_file]] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] index domain length first last
  lappend chains [list $index $domain $length $first $last]
}
close $chain_file

set next [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source ne ""} {
    dict set next [$source getName] $inst
  }
}

# Walk each chain from its first flop, to know every flop's chain.
set chain_of [dict create]
set lasts [dict create]
set per_chain [dict create]
foreach chain $chains {
  lassign $chain index domain length first last
  dict set lasts $last 1
  dict set per_chain $index 0
  set name $first
  set count 0
  while {$name ne ""} {
    dict set chain_of $name $index
    incr count
    if {$name eq $last || ![dict exists $next $name]} {
      break
    }
    set name [[dict get $next $name] getName]
  }
  if {$count != $length || $name ne $last} {
    error "chain $index traces $count flops to $name, listed $length to $last"
  }
}

set domains [dict create]
foreach chain $chains {
  dict set domains [lindex $chain 0] [lindex $chain 1]
}
set scan_report {}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set here [centre $inst]
  set best ""
  dict for {name index} $chain_of {
    if {[dict get $domains $index] ne "core_clk" || [dict get $per_chain $index] >= 5 || [dict exists $lasts $name]} {
      continue
    }
    set ahead [$block findInst $name]
    set far [distance [centre $ahead] $here]
    if {$best eq "" || $far < [lindex $best 1]} {
      set best [list $ahead $far $index]
    }
  }
  if {$best eq ""} {
    error "no chain place for [$inst getName]"
  }
  lassign $best ahead far index
  set behind [dict get $next [$ahead getName]]
  set link [[$behind findITerm SI] getNet]
  [$behind findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$behind findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$ahead findITerm SE] getNet]
  dict set next [$ahead getName] $inst
  dict set next [$inst getName] $behind
  dict set chain_of [$inst getName] $index
  dict incr per_chain $index
  lappend scan_report [format "%s chain %d after %s, %.1f um" [$inst getName] $index [$ahead getName] \
    [expr {$far / double([dbu])}]]
}

set handle [open $out/scan_chains.txt w]
puts $handle "# chain, domain, length, first flop, last flop"
foreach chain $chains {
  lassign $chain index domain length first last
  puts $handle [format "%2d %-8s %5d %s %s" $index $domain [expr {$length + [dict get $per_chain $index]}] \
    $first $last]
}
close $handle

# REPAIR
# Setup and hold are repaired on the paths that the change made, at SS and FF in every mode.
# Every start cell is left as it is, so only the new cells may be sized, and buffers go on the
# nets that the new cells drive or read.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set open_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set touched [rewire_touched]
puts "nets touched by the edits: [llength $touched]"
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_placed
set rounds {}
lappend rounds [format "placed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

global_route -start_incremental
free_test_controls
repair_design -slew_margin 10
read_mode_sdcs
repair_timing -setup -setup_margin 5
puts [repair_hold -hold_margin 5]
detailed_placement
set touched [rewire_touched]
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes eco_repaired
lappend rounds [format "repaired on global routes: setup %.1f ps, hold %.1f ps, %d cells" \
  [worst_slack -max] [worst_slack -min] [expr {[llength [$block getInsts]] - $start_cells}]]

# ROUTE
set touched [rewire_touched]
puts "nets touched: [llength $touched]"
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $out/eco.drc \
  -verbose 1

extract_routes $out/eco.spef
report_scenes eco_routed
lappend rounds [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# A second round mends what the extracted wires leave.
if {[worst_slack -min] < 0.0 || [worst_slack -max] < 0.0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 2
  puts [repair_hold -hold_margin 2]
  detailed_placement
  set touched [rewire_touched]
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $out/eco.drc \
    -verbose 1
  extract_routes $out/eco.spef
  report_scenes eco_routed_again
  lappend rounds [format "routed again: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# FILL
# A start filler comes back where it stood unless a new cell covers part of it. The gaps left
# take fillers of their own name.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set covered [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend covered [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
}
set refilled 0
foreach filler $fillers {
  lassign $filler name master location orient
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $covered [expr {$y / $row_height}]]} {
    foreach span [dict get $covered [expr {$y / $row_height}]] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
puts "start fillers back in place: $refilled of [llength $fillers]"
filler_placement -prefix ECO1_FILLER_ [concat {*}[lmap flavour [netlist_flavours] {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
foreach object $held {
  $object setDoNotTouch 0
}
global_connect
check_placement -verbose
check_supplies $out/eco

# FIGURES
# Cells are compared by name with the start, fillers and taps aside.
set now_names [dict create]
set resized 0
set moved 0
set cells_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical_only [$inst getMaster]] || [regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set now_names $name 1
  if {![dict exists $start_masters $name]} {
    incr cells_added
  } else {
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
}
set cells_removed 0
dict for {name master} $start_masters {
  if {![regexp {^(FILLER|TAPCELL)} $master] && ![dict exists $now_names $name]} {
    incr cells_removed
  }
}
set antennas [check_antennas -report_file $out/eco.antenna]
set wiring [wiring_faults]
drt::check_drc -output_file $out/eco.check_drc
set handle [open $out/eco.check_drc]
set markers [regexp -all {violation type} [read $handle]]
close $handle

set handle [open $out/eco.figures w]
puts $handle "cells_added $cells_added"
puts $handle "cells_removed $cells_removed"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "fillers_removed [expr {[llength $fillers] - $refilled}]"
puts $handle "nets_touched [llength $touched]"
puts $handle "drc_markers $markers"
puts $handle "antenna_violations $antennas"
puts $handle "wiring_faults $wiring"
foreach line $rounds {
  puts $handle "round $line"
}
close $handle
set handle [open $out/eco.changes w]
puts $handle "# removed"
puts $handle [join $removed \n]
puts $handle "# clocks"
puts $handle [join $clock_report \n]
puts $handle "# scan"
puts $handle [join $scan_report \n]
puts $handle "# nets routed again"
puts $handle [join [lsort $touched] \n]
close $handle
puts [join $rounds \n]
puts "cells added $cells_added, removed $cells_removed, resized $resized, moved $moved, nets touched [llength $touched]"
if {$moved} {
  error "$moved start cells moved"
}
check_port_buffers

# FINAL VIEWS
write_db $out/final.odb
write_def $out/final.def
set physical {TAPCELL_ASAP7_75t_R}
foreach flavour [netlist_flavours] {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $out/final.v
