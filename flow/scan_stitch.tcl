source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

# A base with spares stitches the spares stage's database, which holds the spare flops.
load_stage [expr {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ? "spares" : "place_global"}]
set block [ord::get_db_block]
set chain_count 16

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register_master $master] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# FIRST STAGES
# A synchronizer's first stage is named so in its wrapper. Any other flop whose data comes, through
# buffers and inverters alone, from another domain's register or from an input port counts too.
proc is_first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port"} {
    return [expr {[lindex $source 1] ni $::functional_clocks}]
  }
  if {[lindex $source 0] eq "cell"} {
    set cell [lindex $source 1]
    set clock [$cell findITerm CLK]
    return [expr {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]] && $clock ne "NULL" && [clock_domain $clock] ne $domain}]
  }
  return 0
}

# DOMAINS
set flops [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend unknown [$inst getName]
  } else {
    dict lappend flops $domain $inst
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] scan flops trace to no single functional clock, such as [lindex $unknown 0]"
}

# CHAINS PER DOMAIN
# Chains go to the domains by their share of the flops, largest remainder first, and every domain
# gets at least one.
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set shares [dict create]
set given 0
dict for {domain members} $flops {
  set exact [expr {double($chain_count) * [llength $members] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $domain $whole
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
  incr given -1
}

# ORDER BY LOCATION
# Each domain's flops are cut into strips of equal count from west to east, one strip a chain.
# A chain climbs the west half of its strip and comes back down the east half, row band by row
# band, so that it starts and ends near the scan pins on the south edge.
set band [expr {round(2.16 * [dbu])}]
proc serpentine {members ascending} {
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    set row [expr {$y / $::band}]
    set key [expr {$row % 2 == ($ascending ? 0 : 1) ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -increasing -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

set chains {}
dict for {domain members} $flops {
  set count [dict get $shares $domain]
  set by_x [lsort -integer -index 0 [lmap inst $members {list [lindex [centre $inst] 0] $inst}]]
  set size [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [serpentine [lmap entry [lrange $strip 0 [expr {$half - 1}]] {lindex $entry 1}] 1]
    set down [serpentine [lmap entry [lrange $strip $half end] {lindex $entry 1}] 0]
    set order [concat $up $down]

    # Never end on a first stage: move such flops off the end of the chain.
    set moved 0
    while {[is_first_stage [lindex $order end] $domain] && $moved < [llength $order]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr moved
    }
    if {[is_first_stage [lindex $order end] $domain]} {
      error "every flop of a $domain chain is a synchronizer's first stage"
    }
    set strip_x [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    lappend chains [list $strip_x $domain $order]
  }
}

# SCAN PORTS
# Chains are numbered from west to east, as the scan pins are.
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list [port_x "scan_in\[$index\]"] $index]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -integer -index 0 $chains]

# Drop what drove a scan output before stitching, a tie or a buffer of one.
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# STITCH
set report {}
foreach port $ports chain $chains {
  set index [lindex $port 1]
  lassign $chain strip_x domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  free_output $scan_out
  $scan_out connect $net
  lappend report [format "%2d %-8s %5d %s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set file [open $out/scan_chains.txt w]
puts $file "# chain, domain, length, first flop, last flop"
puts $file [join [lsort -integer -index 0 $report] \n]
close $file
puts [join [lsort -integer -index 0 $report] \n]

save_stage scan_stitch
