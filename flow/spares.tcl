source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage place_global
set block [ord::get_db_block]
set db [ord::get_db]
set scale [expr {double([dbu]) * [dbu]}]

# CLUSTER CONTENTS
# Gates a small fix needs, from the kinds that release 1.1's synthesis and ECO used most. A tie
# drives at most ten inputs, and the flops' data inputs get a tie of their own.
set gates {
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  delay HB1xp67_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  oa332 OA332x1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_inputs 10
set flops_per_domain 2

set reach [expr {round(30.0 * [dbu])}]
set target [expr {round(25.0 * [dbu])}]
set pitch_x [expr {round(40.0 * [dbu])}]
set pitch_y [expr {round(20.0 * [dbu])}]
set area_limit_pct 2.0

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CELLS TO COVER
set cells {}
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set point [centre $inst]
  lappend cells $point
  if {[regexp {^SDF} [$master getName]]} {
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "[$inst getName] traces to no single functional clock"
    }
    dict lappend flops $domain $point
  }
}
puts "[llength $cells] cells to cover, flops by domain: [dict map {domain points} $flops {llength $points}]"

# DOMAIN CLOCK ROOTS
# A spare flop hangs on the net that its domain's clock mux drives, above every clock gate.
set roots [dict create]
foreach port $functional_clocks {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            dict set roots $port [$output getNet]
          }
        }
      }
    }
  }
  if {![dict exists $roots $port]} {
    error "no clock mux found behind $port"
  }
  puts "$port root net [[dict get $roots $port] getName]"
}
set scan_enable [$block findNet scan_en]

# FREE ROW STRETCHES
# Fixed and firm cells (taps, end caps, the east port registers) are in the way. The macros'
# keep-outs are already cut out of the rows. The channel's blockage is soft and a spare piece may
# stand in it, since the buffers there need spares too. Cells of the global placement are not in
# the way: the detailed placement moves them aside.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set site_width [[lindex $rows 0 4] getWidth]

set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
}
# Every stretch of row must be near a spare, not only the cells of the global placement: the tree
# and the repairs add buffers later, some where no cell stood, such as in the channel between the
# memory columns. Points every 2 um along every fourth row stand for the rows.
set places {}
for {set index 0} {$index < [llength $rows]} {incr index 4} {
  lassign [lindex $rows $index] row_y row_x0 row_x1
  for {set x [expr {$row_x0 + [dbu]}]} {$x < $row_x1} {incr x [expr {2 * [dbu]}]} {
    lappend places [list $x [expr {$row_y + $row_height / 2}]]
  }
}
puts "[llength $places] points stand for the rows"

# The nearest free stretch of a row that holds the whole piece, centred on the point if it can.
proc free_spot {point width} {
  lassign $point x y
  set best ""
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > 15 * [dbu]} {
      continue
    }
    set busy [lsort -integer -index 0 [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]]
    set start $row_x0
    foreach span [concat $busy [list [list $row_x1 $row_x1]]] {
      lassign $span busy_x0 busy_x1
      set end [expr {min($busy_x0, $row_x1)}]
      if {$end - $start >= $width} {
        set left [expr {max($start, min($x - $width / 2, $end - $width))}]
        set left [expr {$row_x0 + $::site_width * int(ceil(double($left - $row_x0) / $::site_width))}]
        if {$left + $width <= $end} {
          set cost [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $busy_x1)}]
    }
  }
  if {$best eq ""} {
    error "no free stretch of [expr {$width / double([dbu])}] um near ($x, $y)"
  }
  return [lrange $best 1 end]
}

# CLUSTER
# Gates first, then the flops of every domain that has a flop within reach of the point.
set clusters {}
set spare_gates [dict create]
set spare_flops [dict create]

proc add_cluster {point} {
  global block gates tie_master flop_master tie_inputs flops_per_domain reach scan_enable roots
  set index [llength $::clusters]
  set prefix spare_$index

  set domains {}
  dict for {domain points} $::flops {
    foreach flop $points {
      if {[manhattan $flop $point] <= $reach} {
        lappend domains $domain
        break
      }
    }
  }

  # Pieces in placing order: the gates with their ties, then each domain's flops with a tie
  set pieces {}
  set piece {}
  set ties {}
  set load 0
  set tie ""
  foreach {kind name} $gates {
    set master [$::db findMaster $name]
    set pins [input_pins $master]
    if {$tie eq "" || $load + [llength $pins] > $tie_inputs} {
      set number [llength $ties]
      set tie ${prefix}_low_$number
      lappend ties $tie
      lappend piece [list ${prefix}_tie_$number $tie_master [list [list L $tie]]]
      set load 0
    }
    lappend piece [list ${prefix}_$kind $master [lmap pin $pins {list $pin $tie}]]
    incr load [llength $pins]
  }
  lappend pieces $piece
  foreach domain $domains {
    set number [llength $ties]
    set tie ${prefix}_low_$number
    lappend ties $tie
    set piece [list [list ${prefix}_tie_$number $tie_master [list [list L $tie]]]]
    for {set index 0} {$index < $flops_per_domain} {incr index} {
      lappend piece [list ${prefix}_flop_${domain}_$index $flop_master [list [list D $tie]] $domain]
    }
    lappend pieces $piece
  }

  foreach tie $ties {
    odb::dbNet_create $block $tie
  }

  # Each piece takes the free stretch nearest the point, so a cluster may span a few rows. The
  # gates' piece stands for the cluster in the report and in the coverage's first sieve.
  set boxes {}
  foreach piece $pieces {
    set width 0
    foreach entry $piece {
      incr width [[lindex $entry 1] getWidth]
    }
    lassign [free_spot $point $width] x y orient
    take $y $x [expr {$x + $width}]
    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
    foreach entry $piece {
      lassign $entry name master pins domain
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      foreach pin_tie $pins {
        [$inst findITerm [lindex $pin_tie 0]] connect [$block findNet [lindex $pin_tie 1]]
      }
      if {$master eq $tie_master} {
        $inst setDoNotTouch 1
      } elseif {$master eq $flop_master} {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $roots $domain]
        dict lappend ::spare_flops $domain [centre $inst]
      } else {
        $inst setDoNotTouch 1
        dict lappend ::spare_gates [regsub {_\d+$} [string range $name [string length $prefix]+1 end] ""] [centre $inst]
      }
    }
  }
  foreach tie $ties {
    [$block findNet $tie] setDoNotTouch 1
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  lappend ::clusters [list $prefix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $domains $boxes]
}

# COVERAGE
# The worst cell and distance for each gate kind and each domain's flops.
proc nearest {point spares} {
  set best ""
  foreach spare $spares {
    set distance [manhattan $point $spare]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc uncovered {limit} {
  set margin [expr {8 * [dbu]}]
  set centres [lmap cluster $::clusters {lrange $cluster 1 2}]
  set misses {}
  foreach cell [concat $::cells $::places] {
    if {[llength $centres] && [nearest $cell $centres] <= $limit - $margin} {
      continue
    }
    dict for {kind spares} $::spare_gates {
      set distance [nearest $cell $spares]
      if {$distance > $limit} {
        lappend misses [list $distance $cell $kind]
      }
    }
  }
  dict for {domain points} $::flops {
    set spares [expr {[dict exists $::spare_flops $domain] ? [dict get $::spare_flops $domain] : {}}]
    foreach flop $points {
      set distance [expr {[llength $spares] ? [nearest $flop $spares] : 1e9}]
      if {$distance > $limit} {
        lappend misses [list $distance $flop $domain]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $misses]
}

# GRID
# A staggered grid, 40 um by 20 um with every second row shifted by 20 um, lies within 20 um
# (Manhattan) of every point. It runs past the core and its outer points are pulled in to 5 um
# inside the edge, where one within 15 um of a kept point is dropped. Points with no cell within
# reach, and no stretch of row, are left out too.
set core [$block getCoreArea]
set inset [expr {5 * [dbu]}]
set points {}
for {set row -1} {[$core yMin] + ($row - 1) * $pitch_y <= [$core yMax]} {incr row} {
  set y [expr {[$core yMin] + $pitch_y / 2 + $row * $pitch_y}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  set shift [expr {abs($row) % 2 ? $pitch_x / 2 : 0}]
  for {set x [expr {[$core xMin] + $pitch_x / 4 + $shift - $pitch_x}]} {$x <= [$core xMax] + $pitch_x} {incr x $pitch_x} {
    set point [list [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}] $y]
    set near 0
    foreach kept $points {
      if {[manhattan $kept $point] < 15 * [dbu]} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend points $point
    }
  }
}
foreach point $points {
  foreach cell [concat $cells $places] {
    if {[manhattan $cell $point] <= $reach} {
      add_cluster $point
      break
    }
  }
}
puts "[llength $clusters] clusters on the grid"

# FILL-INS
# A cluster goes beside the worst cell still out of reach, until none is.
for {set round 0} {$round < 80} {incr round} {
  set misses [uncovered $target]
  if {![llength $misses]} {
    break
  }
  lassign [lindex $misses 0] distance point what
  puts [format "%s out of reach by %.1f um at (%.1f, %.1f): cluster added" $what \
    [expr {($distance - $target) / double([dbu])}] {*}[lmap value $point {expr {$value / double([dbu])}}]]
  add_cluster $point
}
global_connect
set misses [uncovered $target]
if {[llength $misses]} {
  error "[llength $misses] cells are out of reach of a spare after the fill-ins"
}

# FIGURES
set spare_area 0.0
set cell_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr counts [regsub {_ASAP7.*} [$master getName] ""]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
set lines [list \
  "clusters [llength $clusters]" \
  [format "spare_area_um2 %.1f" $spare_area] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "spare_share_pct %.2f" $share] \
  "counts $counts" \
  "# cluster, centre of its gates in um, rows it spans, domains of its flops"]
foreach entry $clusters {
  lassign $entry name x y domains boxes
  set rows_used [llength [lsort -unique [lmap box $boxes {lindex $box 1}]]]
  lappend lines [format "%s %.3f %.3f %d %s" $name [expr {$x / double([dbu])}] [expr {$y / double([dbu])}] \
    $rows_used $domains]
}
set file [open $out/spares.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$share > $area_limit_pct} {
  error [format "spares take %.2f%% of the cell area, over %.1f%%" $share $area_limit_pct]
}

save_stage spares
