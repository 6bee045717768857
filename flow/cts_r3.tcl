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

# SPARE FLOP CLOCK PINS
# The spare flops leave their domain's net while the tree is built too. As sinks they stretched
# leaves out to the spare grid and lifted 48 of core_clk's gates two buffers below the mux, which
# raised its skew before repair from 21.4 to 39.2 ps.
set spare_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_(.+)_\d+$} [$inst getName] -> cluster domain]} {
    set iterm [$inst findITerm CLK]
    lappend spare_pins [list $inst [$iterm getNet] $domain $cluster]
    $iterm disconnect
  }
}
puts "[llength $spare_pins] spare flop clock pins off the tree"

# TREE
# The functional clock pins' nets are left as plain wires: the tree builder would otherwise
# build a tree of three buffers on each, 80 ps ahead of the mux. The scan clock keeps its tree
# to the four muxes, which the builder uses to bring the four trees level in shift. Bounds on
# skew and slew come from the layout tool's hooks, where it has them.
#
# The buffers are SLVT. Each level of an LVT tree took 25 to 42 ps at SS, and SLVT took 44 ps
# off core_clk's mean arrival there, for 28 uW more leakage at TT. The root cell serves every net
# below a clock gate too, so a BUFx8 stands there: with BUFx16f, 469 of them sat behind gates.
set_cts_config -skip_nets [lmap net $pin_nets {$net getName}]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx8_ASAP7_75t_SL \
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

# SPARE FLOPS ON THE TREE
# Each spare flop hangs on the nearest leaf of its domain's own tree that no clock gate drives and
# that clocks no port register. A spare must take every cycle of its clock, and the port
# registers' arrivals are held by the port budgets and the east spread. The two flops of a cluster
# and domain share a leaf, and take it only within 20 um of its buffer: hung on their nearest
# leaf, 14 fab_clk spares up to 75 um away came 37 ps after the domain's mean, and fab_clk's skew
# rose to 43 ps.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_pass_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Registers whose data input or output reaches a port through buffers and inverters alone, the
# clock, scan and test ports left out.
proc port_registers {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [regexp {^(scan_|test_mode)} $name]
        || $name in $::functional_clocks} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
        } elseif {[is_pass_through $master]} {
          set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        }
      }
    }
  }
  foreach {inst y} [east_port_registers] {
    dict set found [$inst getName] 1
  }
  return $found
}

set port_registers [port_registers]
puts "[dict size $port_registers] port registers"

set pairs [dict create]
set spare_roots [dict create]
foreach entry $spare_pins {
  lassign $entry inst root domain cluster
  dict lappend pairs [list $cluster $domain] $inst
  dict set spare_roots $domain $root
}

set domain_leaves [dict create]
dict for {domain root} $spare_roots {
  set leaves {}
  set free 0
  foreach leaf [tree_leaves $root] {
    lassign $leaf net registers
    set ports 0
    foreach iterm $registers {
      if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        incr ports
      }
    }
    lappend leaves [list $net [inst_centre [net_driver $net]] $ports]
    incr free [expr {!$ports}]
  }
  dict set domain_leaves $domain $leaves
  puts "$domain: $free of [llength $leaves] leaves outside the gates clock no port register"
}

set spare_reach [expr {20 * [dbu]}]
set spare_hung {}
set far_pairs {}
dict for {key members} $pairs {
  lassign $key cluster domain
  set points [lmap inst $members {inst_centre $inst}]
  set centre [list [expr {round([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {round([mean [lmap point $points {lindex $point 1}]])}]]
  set nearest ""
  foreach leaf [dict get $domain_leaves $domain] {
    lassign $leaf net location ports
    set d [distance $location $centre]
    if {!$ports && ($nearest eq "" || $d < [lindex $nearest 1])} {
      set nearest [list $net $d]
    }
  }
  if {$nearest eq "" || [lindex $nearest 1] > $spare_reach} {
    lappend far_pairs [list $domain $members $centre]
    continue
  }
  foreach inst $members {
    [$inst findITerm CLK] connect [lindex $nearest 0]
    lappend spare_hung [list $inst -]
  }
}

# FAR SPARES
# A pair with no such leaf within the reach gets a short chain of clock buffers of its own, fed
# from the nearest buffer or gate input of its domain's tree outside the gates, on a net above the
# leaves that feeds no memory buffer. The feed must arrive early enough at the fast corner to
# leave room for the chain: 6 to 42 ps before the domain's mean for a chain beside its pair, and
# 14 to 50 ps for a pair beyond the reach of every feed. Such pairs share one buffer beside their
# feed, so that their long wires hang on that buffer rather than on the tree. The chain grows by a
# buffer beside its pair, up to three in all, while the pair still comes more than 5 ps before
# the mean. Copies of the far leaf fed from the leaf's parent net put seven long wires on one
# fab_clk net, and the registers of that leaf came 46 ps after the domain's mean. Chains fed from
# leaf nets came up to 24 ps late, and tod_clk's leaves moved 8 ps with a buffer of each pair on
# their parent net.
proc feed_points {root} {
  set points {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set pins {}
    set usable 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master] && ![string match clkbuf_memory_* [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        lappend pins [list [lrange [$iterm getAvgXY] 1 2] [$iterm getName]]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [list [lrange [$iterm getAvgXY] 1 2] [$iterm getName]]
      } else {
        set usable 0
      }
    }
    if {$usable} {
      foreach pin $pins {
        lappend points [list $net {*}$pin [pin_arrival [lindex $pin 1] FF]]
      }
    }
  }
  return $points
}

proc add_chain_buffer {feed name location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $::block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

estimate_parasitics -placement
set domain_means [dict create]
dict for {clock pins} [register_arrivals FF] {
  set times {}
  dict for {pin time} $pins {
    if {![string match spare_* $pin]} {
      lappend times $time
    }
  }
  dict set domain_means $clock [mean $times]
}

set feeds [dict create]
set shared [dict create]
set spare_chains {}
set chain_buffers 0
foreach pair $far_pairs {
  lassign $pair domain members centre
  if {![dict exists $feeds $domain]} {
    dict set feeds $domain [feed_points [dict get $spare_roots $domain]]
  }
  set target [dict get $domain_means $domain]
  set nearest ""
  foreach point [dict get $feeds $domain] {
    lassign $point net pin name arrival
    set d [distance $pin $centre]
    set least [expr {$d > $spare_reach ? 14.0 : 6.0}]
    if {$arrival eq "" || $target - $arrival < $least || $target - $arrival > $least + 36.0} {
      continue
    }
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $net $d $pin $name $arrival]
    }
  }
  if {$nearest eq ""} {
    error "no net of the $domain tree outside the gates can feed spare [[lindex $members 0] getName]"
  }
  lassign $nearest feed d pin neighbour before
  set beside [[lindex $members 0] getLocation]
  if {$d > $spare_reach} {
    if {![dict exists $shared $feed]} {
      dict set shared $feed [add_chain_buffer $feed "clkbuf_spare_$chain_buffers" $pin]
      incr chain_buffers
    }
    set first [dict get $shared $feed]
    set buffers [list $first [add_chain_buffer [[$first findITerm Y] getNet] "clkbuf_spare_$chain_buffers" $beside]]
  } else {
    set buffers [list [add_chain_buffer $feed "clkbuf_spare_$chain_buffers" $beside]]
  }
  incr chain_buffers
  foreach inst $members {
    [$inst findITerm CLK] connect [[[lindex $buffers end] findITerm Y] getNet]
  }
  lappend spare_chains [list $domain $members $buffers $feed [expr {$d / double([dbu])}] $neighbour $before]
}

proc chain_gap {chain} {
  lassign $chain domain members
  return [expr {[pin_arrival "[[lindex $members 0] getName]/CLK" FF] - [dict get $::domain_means $domain]}]
}

# The buffer on the tree's net is sized for the worst of the pairs behind it and the shift that it
# makes on that net, four times over, and the pair's own buffers for the pair alone.
set open_chains {}
set firsts [dict create]
for {set at 0} {$at < [llength $spare_chains]} {incr at} {
  lappend open_chains $at
  dict lappend firsts [lindex $spare_chains $at 2 0] $at
}
for {set round 0} {$round < 4 && [llength $open_chains]} {incr round} {
  estimate_parasitics -placement
  dict for {first behind} $firsts {
    if {![llength [lmap at $behind {expr {$at in $open_chains ? 1 : [continue]}}]]} {
      continue
    }
    lassign [lindex $spare_chains [lindex $behind 0]] domain members buffers feed d neighbour before
    set best ""
    foreach name $clock_buffers {
      $first swapMaster [$db findMaster $name]
      set worst [tcl::mathfunc::max {*}[lmap at $behind {expr {abs([chain_gap [lindex $spare_chains $at]])}}]]
      set cost [expr {$worst + 4.0 * abs([pin_arrival $neighbour FF] - $before)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $name $cost]
      }
    }
    $first swapMaster [$db findMaster [lindex $best 0]]
  }

  set still_open {}
  foreach at $open_chains {
    set chain [lindex $spare_chains $at]
    lassign $chain domain members buffers
    foreach buffer [lrange $buffers 1 end] {
      set best ""
      foreach name $clock_buffers {
        $buffer swapMaster [$db findMaster $name]
        set gap [chain_gap $chain]
        if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
          set best [list $name $gap]
        }
      }
      $buffer swapMaster [$db findMaster [lindex $best 0]]
    }
    if {[chain_gap $chain] < -5.0 && [llength $buffers] < 3 && $round < 3} {
      set buffer [add_chain_buffer [[[lindex $buffers end] findITerm Y] getNet] "clkbuf_spare_$chain_buffers" \
        [[lindex $members 0] getLocation]]
      incr chain_buffers
      foreach inst $members {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[$buffer findITerm Y] getNet]
      }
      lset spare_chains $at 2 [concat $buffers [list $buffer]]
      lappend still_open $at
    }
  }
  set open_chains $still_open
}
foreach chain $spare_chains {
  lassign $chain domain members buffers feed d
  foreach inst $members {
    lappend spare_hung [list $inst [list [$feed getName] $d [llength $buffers]]]
  }
}
global_connect
detailed_placement

set lines [list "# spare, leaf net, leaf driver, distance um, and for a far pair its feed net, distance um and buffers"]
set far 0.0
foreach row $spare_hung {
  lassign $row inst feed_row
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  set d [expr {[distance [inst_centre $driver] [inst_centre $inst]] / double([dbu])}]
  set far [expr {max($far, $d)}]
  lappend lines [format "%-26s %-26s %-26s %6.1f %s" [$inst getName] [$net getName] [$driver getName] $d \
    [expr {$feed_row eq "-" ? "-" : [format "%s %.1f %d" {*}$feed_row]}]]
}
set handle [open $out/spares_clocks.txt w]
puts $handle [join $lines \n]
close $handle
puts [format "%d spare flops on the tree, %d pairs on %d buffers of their own, %.1f um from their leaf at most" \
  [llength $spare_hung] [llength $spare_chains] $chain_buffers $far]

# SCAN CHAINS BY LEAF
# The chains are stitched again on the tree, so that a hop joins two flops of one leaf wherever
# placement allows. A hop has no logic between its flops, so any skew between two leaves takes a
# hold cell there, and nearly all of release 2.0's extra hold cells stood on hops. Each scan port
# keeps the domain that the stitch stage gave it, and each domain its number of chains and their
# lengths. A domain's flops are cut into strips of equal count from west to east, leaf by leaf,
# and a chain climbs the leaves of its strip's west half and comes back down those of the east
# half, so that it starts and ends near the scan pins on the south edge.
proc scan_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^SDF} [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![is_pass_through [$driver getMaster]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Hops, hops within one leaf, and the scan wire between flop centres in um.
proc hop_figures {flops} {
  set hops 0
  set within 0
  set wire 0
  foreach inst $flops {
    set before [scan_driver $inst]
    if {$before eq ""} {
      continue
    }
    incr hops
    if {[[$before findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr within
    }
    incr wire [distance [inst_centre $before] [inst_centre $inst]]
  }
  return [list $hops $within [expr {round($wire / double([dbu]))}]]
}

# A synchronizer's first stage is named so in its wrapper. A flop whose data comes through buffers
# and inverters alone from an input port or from another domain's register counts too.
proc is_first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] ni $::functional_clocks}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      set clock [$driver findITerm CLK]
      return [expr {[clock_domain $clock] ne $domain}]
    }
    if {![is_pass_through $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc port_buffer_of {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $inst : ""}]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops of one leaf from the point given: each is followed by the nearest one left, and the
# path is then shortened by turning stretches of it around.
proc leaf_path {members from} {
  set path {}
  set here $from
  while {[llength $members]} {
    set best 0
    set best_d ""
    for {set at 0} {$at < [llength $members]} {incr at} {
      set d [distance $here [lindex $members $at]]
      if {$best_d eq "" || $d < $best_d} {
        set best $at
        set best_d $d
      }
    }
    set here [lindex $members $best]
    lappend path $here
    set members [lreplace $members $best $best]
  }
  set count [llength $path]
  for {set pass 0} {$pass < 3} {incr pass} {
    set shorter 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [expr {$i ? [lindex $path $i-1] : $from}]
      set b [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set c [lindex $path $j]
        set change [expr {[distance $a $c] - [distance $a $b]}]
        if {$j < $count - 1} {
          set d [lindex $path $j+1]
          set change [expr {$change + [distance $b $d] - [distance $c $d]}]
        }
        if {$change < 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set b [lindex $path $i]
          set shorter 1
        }
      }
    }
    if {!$shorter} {
      break
    }
  }
  return $path
}

# The flops of one half strip, leaf after leaf, upwards or downwards from the point given. The next
# leaf is the one whose nearest flop is nearest, with each micron that it takes the chain back
# against its way counted twice.
proc climb {items upwards from} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set order {}
  while {[dict size $groups]} {
    set best ""
    dict for {leaf members} $groups {
      set near ""
      foreach member $members {
        set d [distance $from $member]
        if {$near eq "" || $d < $near} {
          set near $d
        }
      }
      set back [expr {([lindex $from 1] - [mean [lmap member $members {lindex $member 1}]]) * ($upwards ? 1 : -1)}]
      set cost [expr {$near + 2.0 * max(0.0, $back)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $leaf $cost]
      }
    }
    set path [leaf_path [dict get $groups [lindex $best 0]] $from]
    dict unset groups [lindex $best 0]
    foreach member $path {
      lappend order [lindex $member 2]
    }
    set from [lrange [lindex $path end] 0 1]
  }
  return [list $order $from]
}

# Chains per domain as the stitch stage wrote them.
set stitched [dict create]
set handle [open $out/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$} $line -> index domain length]} {
    dict lappend stitched $domain [list $index $length]
  } elseif {[string trim $line] ne "" && ![string match #* $line]} {
    close $handle
    error "unparsed line in $out/scan_chains.txt: $line"
  }
}
close $handle
if {[llength [concat {*}[dict values $stitched]]] != 16} {
  error "$out/scan_chains.txt lists [llength [concat {*}[dict values $stitched]]] chains, not 16"
}

set scan_flops {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {![dict exists $stitched $domain]} {
    error "scan flop [$inst getName] is clocked by [expr {$domain eq "" ? "no single functional clock" : $domain}], which no chain of the stitch stage takes"
  }
  lappend scan_flops $inst
  dict lappend domain_flops $domain $inst
}
dict for {domain chains} $stitched {
  set listed [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
  set count [expr {[dict exists $domain_flops $domain] ? [llength [dict get $domain_flops $domain]] : 0}]
  if {$listed != $count} {
    error "$domain has $count scan flops, and the stitch stage chained $listed"
  }
}
lassign [hop_figures $scan_flops] hops within wire
puts "chains as stitched: $hops hops, $within within one leaf, $wire um of scan wire"

# ORDER
set chains {}
dict for {domain members} $domain_flops {
  set ports [lsort -integer -index 1 [lmap chain [dict get $stitched $domain] {
    list [lindex $chain 0] [lindex [pin_centre [$block findBTerm "scan_in\[[lindex $chain 0]\]"]] 0]
  }]]
  set leaves [dict create]
  foreach inst $members {
    lassign [inst_centre $inst] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
  set keyed {}
  dict for {leaf items} $leaves {
    lappend keyed [list [mean [lmap item $items {lindex $item 0}]] $leaf [lsort -integer -index 0 $items]]
  }
  set flat {}
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry middle leaf items
    foreach item $items {
      lappend flat [concat $item [list $leaf]]
    }
  }
  set size [llength $flat]
  set count [llength $ports]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flat [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set index [lindex $ports $chain 0]
    set from [pin_centre [$block findBTerm "scan_in\[$index\]"]]
    lassign [climb [lrange $strip 0 [expr {$half - 1}]] 1 $from] up from
    lassign [climb [lrange $strip $half end] 0 $from] down from
    set order [concat $up $down]

    # A chain never ends on a first stage: the latest flop before it that is none moves to the end.
    if {[is_first_stage [lindex $order end] $domain]} {
      set at [expr {[llength $order] - 2}]
      while {$at >= 0 && [is_first_stage [lindex $order $at] $domain]} {
        incr at -1
      }
      if {$at < 0} {
        error "every flop of chain $index is a synchronizer's first stage"
      }
      set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    }
    lappend chains [list $index $domain $order]
  }
}

# STITCH
# Every scan input leaves its net first, and each scan output's port buffer its driver, which
# the port buffers' dont_touch blocks. The nets left without a load are then taken out, with the
# buffers and inverters that repair had put on the old hops.
set old_nets {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set tails [dict create]
foreach chain $chains {
  set index [lindex $chain 0]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set buffer [port_buffer_of $scan_out]
  if {$buffer eq ""} {
    error "scan_out\[$index\] has no port buffer"
  }
  lappend old_nets [[[$buffer findITerm A] getNet] getName]
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  dict set tails $index $buffer
}

set report {}
foreach chain $chains {
  lassign $chain index domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer_of $scan_in]
  set net [expr {$buffer eq "" ? [$scan_in getNet] : [[$buffer findITerm Y] getNet]}]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set buffer [dict get $tails $index]
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  lappend report [format "%2d %-8s %5d %s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set removed 0
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
  } elseif {[is_pass_through [$driver getMaster]] && ![$driver isDoNotTouch]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend queue [$input getName]
    }
  }
}

set handle [open $out/cts.scan_chains.txt w]
puts $handle "# chain, domain, length, first flop, last flop"
puts $handle [join [lsort -integer -index 0 $report] \n]
close $handle
puts [join [lsort -integer -index 0 $report] \n]
lassign [hop_figures $scan_flops] hops within wire
puts "chains by leaf: $hops hops, $within within one leaf, $wire um of scan wire, $removed buffers of the old hops removed"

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
puts [repair_hold -hold_margin 5 {*}[step_options hold_first]]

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
