# SETTINGS
# The stage writes its reports and database into FLOW_OUT, so it must name a scratch folder that
# holds a copy of place_detail.odb. TREE_UNTIL=hold stops where the setup repair starts and saves
# that state as tree.odb, and TREE_UNTIL=end runs the whole stage, which saves cts.odb.
# TREE_SPARES sets what the spare flops' clock pins do while the tree is built:
#   tree  stay on the domain's net, as in the flow
#   off   leave the net before the tree and stay off (the spares go unclocked)
#   leaf  leave the net before the tree, then join the nearest leaf of the domain's own tree
#   copy  as leaf, but a spare beyond 20 um of that leaf gets a copy of the leaf beside it, fed by
#         a copy of the leaf's parent beside the parent, as the far memory pins are
set stage flow/cts.tcl

proc choice {name default allowed} {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
  if {$value ni $allowed} {
    puts "ERROR $name must be one of $allowed, not $value"
    exit 2
  }
  return $value
}

set spares [choice TREE_SPARES tree {tree off leaf copy}]
set until [choice TREE_UNTIL hold {hold end}]

# The release folders are never a trial's output.
set folder [file normalize $::env(FLOW_OUT)]
foreach release {build/flow build/eco1/flow build/r2/flow build/r21/flow} {
  if {$folder eq [file normalize $release]} {
    puts "ERROR FLOW_OUT names $release"
    exit 2
  }
}

set handle [open $stage]
set text [read $handle]
close $handle
set marks {}
foreach mark {"\n# TREE\n" "\nset ::clock_tree_built 1\n" "\n# SETUP\n"} {
  set at [string first $mark $text]
  if {$at < 0} {
    puts "ERROR $stage has no line [string trim $mark]"
    exit 2
  }
  lappend marks $at
}
lassign $marks tree_at built_at setup_at

# SPARE FLOPS
proc spare_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_leaf {inst net} {
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [tree_leaves $net] {
    set driver [net_driver [lindex $leaf 0]]
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list [lindex $leaf 0] $driver $distance]
    }
  }
  return $best
}

# STAGE UP TO THE TREE
info script $stage
eval [string range $text 0 $tree_at]

set spare_roots {}
if {$spares ne "tree"} {
  foreach inst [spare_flops] {
    set iterm [$inst findITerm CLK]
    lappend spare_roots [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "[llength $spare_roots] spare flop clock pins off the tree"
}

# TREE AND MEMORIES
eval [string range $text $tree_at $built_at]

# SPARES ON THE LEAVES
proc copy_buffer {model name feed location} {
  set buffer [odb::dbInst_create $::block [$model getMaster] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return $net
}

# The copies join the tree's leaves as they are made, so a later spare may take an earlier
# spare's copy as its nearest leaf.
if {$spares in {leaf copy}} {
  set reaches {}
  set copies 0
  foreach entry $spare_roots {
    lassign $entry inst root
    lassign [nearest_leaf $inst $root] net leaf distance
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {$spares eq "copy" && $distance > 20 * [dbu] && $parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
      set upper [copy_buffer $parent "clkbuf_spare_${copies}_upper" [[$parent findITerm A] getNet] [$parent getLocation]]
      set net [copy_buffer $leaf "clkbuf_spare_$copies" $upper [$inst getLocation]]
      incr copies
    }
    [$inst findITerm CLK] connect $net
    lappend reaches [expr {$distance / double([dbu])}]
  }
  if {$copies} {
    global_connect
    detailed_placement
  }
  set far [llength [lmap reach $reaches {expr {$reach > 20.0 ? 1 : [continue]}}]]
  puts [format "%d spare flops hung on their nearest leaf, %d of them beyond 20 um (%.1f um at most), %d on copies" \
    [llength $reaches] $far [tcl::mathfunc::max {*}$reaches] $copies]
}

# REPORTS BEFORE REPAIR
if {$until eq "hold"} {
  eval [string range $text $built_at $setup_at]
  write_db $out/tree.odb
  puts "tree before repair saved as $out/tree.odb"
} else {
  eval [string range $text $built_at end]
}
