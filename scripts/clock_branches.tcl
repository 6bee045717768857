source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
set_thread_count 4

# INPUTS
# BRANCH_DB is a tree stage's database, before or after repair. Reports go to BRANCH_OUT with
# their own suffixes.
foreach name {BRANCH_DB BRANCH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 2
  }
}
set report $::env(BRANCH_OUT)
set scene [expr {[info exists ::env(BRANCH_SCENE)] ? $::env(BRANCH_SCENE) : "FF"}]
set hold_scenes [list $scene shift_$scene capture_$scene]

read_libraries {SS FF}
read_db $::env(BRANCH_DB)
stop_on_unmatched read_modes
wire_setup
set ::clock_tree_built 1
read_mode_sdcs
estimate_parasitics -placement
set block [ord::get_db_block]

# BRANCH OF EACH REGISTER
# From the clock pin up to the domain's mux: the buffers below the clock gate, the gate, and the
# buffers between the mux and the gate (or the register, where no gate stands between).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set below {}
  set above {}
  set gate ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^BUF} $master]} {
      if {$gate eq ""} {
        lappend below [$source getName]
      } else {
        lappend above [$source getName]
      }
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^ICG} $master] && $gate eq ""} {
      set gate [$source getName]
      set net [[$source findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {$gate eq ""} {
    set above $below
    set below {}
  }
  if {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {$gate eq ""} {
    set kind free
  } else {
    set kind gated
  }
  # Buffers from the mux down, so that index 2 is the third level of the root tree.
  set chain [lreverse $above]
  set leaf [expr {[llength $below] ? [lindex $below 0] : [lindex $above 0]}]
  return [list $kind $gate [llength $above] [llength $below] $leaf [lindex $chain 2]]
}

proc arrival_ps {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text match clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  set pin [get_pins "[$inst getName]/CLK"]
  set time [arrival_ps $pin $scene]
  if {$domain eq "" || $time eq ""} {
    continue
  }
  lassign [branch_of $inst] kind gate above below leaf third
  dict set registers [get_full_name [get_cells -of_objects $pin]] \
    [list $domain $kind $gate $above $below $leaf $third $time [arrival_ps $pin shift_$scene]]
}

set lines [list "# register, domain, branch, gate, buffers above and below the gate, leaf, arrival at $scene and shift_$scene"]
dict for {name entry} $registers {
  lassign $entry domain kind gate above below leaf third time shift_time
  lappend lines [format "%s %s %s %s %d %d %s %.1f %.1f" [string map {\\ ""} $name] $domain $kind \
    [expr {$gate eq "" ? "-" : [string map {\\ ""} $gate]}] $above $below $leaf $time $shift_time]
}
set handle [open $report.registers w]
puts $handle [join $lines \n]
close $handle

# BRANCH TABLE
# Per domain and kind of branch, and per number of buffers from the mux to the register.
proc summary {values} {
  set sorted [lsort -real $values]
  return [format "%6d %8.1f %8.1f %8.1f %7.1f" [llength $sorted] [mean $sorted] [lindex $sorted 0] \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set groups [dict create]
dict for {name entry} $registers {
  lassign $entry domain kind gate above below leaf third time
  dict lappend groups [list $domain $kind all] $time
  dict lappend groups [list $domain $kind [expr {$above + $below}]] $time
  dict lappend groups [list $domain all all] $time
}
set lines [list "# scene $scene, arrival at the clock pin, mid of early and late rise, ps" \
  [format "%-9s %-6s %6s %6s %8s %8s %8s %7s" domain branch levels pins mean_ps early_ps late_ps spread_ps]]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key domain kind levels
  lappend lines [format "%-9s %-6s %6s %s" $domain $kind $levels [summary [dict get $groups $key]]]
}

# Gates of each domain: the gate's own clock arrival against its registers'.
set gates [dict create]
dict for {name entry} $registers {
  lassign $entry domain kind gate above below leaf third time
  if {$kind eq "gated"} {
    dict lappend gates [list $domain $gate $above $below] $time
  }
}
set gate_rows [dict create]
dict for {key times} $gates {
  lassign $key domain gate above below
  set at [arrival_ps [get_pins $gate/CLK] $scene]
  dict lappend gate_rows $domain [list $gate $above $below [llength $times] $at [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lappend lines "" [format "%-9s %6s %8s %8s %8s %8s %8s %8s" domain gates gate_ps gate_late reg_mean reg_early reg_late levels]
dict for {domain rows} $gate_rows {
  set at [lmap row $rows {lindex $row 4}]
  set means [lmap row $rows {lindex $row 5}]
  set levels [lsort -unique -integer [lmap row $rows {expr {[lindex $row 1] + [lindex $row 2]}}]]
  lappend lines [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $domain [llength $rows] [mean $at] \
    [tcl::mathfunc::max {*}$at] [mean $means] [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 6}]] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 7}]] [join $levels ,]]
}

# Branches of the root trees at their third level, and what hangs below each.
set thirds [dict create]
dict for {name entry} $registers {
  lassign $entry domain kind gate above below leaf third time
  dict lappend thirds [list $domain $third $kind] $time
}
lappend lines "" [format "%-9s %-28s %-6s %6s %8s %8s %8s %7s" domain branch_buffer branch pins mean_ps early_ps late_ps spread_ps]
foreach key [lsort -dictionary [dict keys $thirds]] {
  lassign $key domain third kind
  lappend lines [format "%-9s %-28s %-6s %s" $domain $third $kind [summary [dict get $thirds $key]]]
}

# GATES BY DEPTH
# Clock gates grouped by the buffers above them (from the mux) and below them (to their registers).
set depths [dict create]
dict for {domain rows} $gate_rows {
  foreach row $rows {
    lassign $row gate above below count at mean early late
    dict lappend depths [list $domain $above $below] $row
  }
}
lappend lines "" [format "%-9s %5s %5s %6s %6s %8s %8s %8s %8s" domain above below gates pins gate_ps reg_mean reg_early reg_late]
foreach key [lsort -dictionary [dict keys $depths]] {
  set rows [dict get $depths $key]
  lappend lines [format "%-9s %5d %5d %6d %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $rows] \
    [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]] [mean [lmap row $rows {lindex $row 4}]] \
    [mean [lmap row $rows {lindex $row 5}]] [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 6}]] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 7}]]]
}
set handle [open $report.branches w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# LEAVES OF THE ROOT TREES
# Each buffer that drives registers hung on the domain's own net, with how many of them are
# spares, how far its farthest register stands from it, and its registers' arrivals.
set leaves [dict create]
dict for {name entry} $registers {
  lassign $entry domain kind gate above below leaf third time
  if {$kind ne "gated"} {
    dict lappend leaves [list $domain $leaf] [list $name $kind $time]
  }
}
set rows {}
dict for {key members} $leaves {
  lassign $key domain leaf
  set buffer [$block findInst $leaf]
  lassign [expr {$buffer eq "NULL" ? {0 0} : [$buffer getLocation]}] leaf_x leaf_y
  set far 0.0
  set spares 0
  foreach member $members {
    lassign $member name kind
    if {$kind eq "spare"} {
      incr spares
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $buffer ne "NULL"} {
      lassign [$inst getLocation] x y
      set far [expr {max($far, (abs($x - $leaf_x) + abs($y - $leaf_y)) / double([dbu]))}]
    }
  }
  set times [lmap member $members {lindex $member 2}]
  lappend rows [list $domain $leaf [llength $members] $spares $far [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set lines [list [format "%-9s %-28s %5s %6s %7s %8s %8s %8s" domain leaf pins spares far_um mean_ps early_ps late_ps]]
foreach row [lsort -real -decreasing -index 7 $rows] {
  lappend lines [format "%-9s %-28s %5d %6d %7.1f %8.1f %8.1f %8.1f" {*}$row]
}
set handle [open $report.leaves w]
puts $handle [join $lines \n]
close $handle

# LATEST AND EARLIEST
# The registers at either end of core_clk's spread, with their branch.
set core {}
dict for {name entry} $registers {
  if {[lindex $entry 0] eq "core_clk"} {
    lappend core [list $name {*}$entry]
  }
}
set core [lsort -real -index 8 $core]
set lines [list [format "%-52s %-6s %-24s %5s %5s %-28s %8s" register branch gate above below leaf ${scene}_ps]]
foreach row [concat [lrange $core 0 19] [list {}] [lrange $core end-39 end]] {
  if {$row eq ""} {
    lappend lines ...
    continue
  }
  lassign $row name domain kind gate above below leaf top time
  lappend lines [format "%-52s %-6s %-24s %5d %5d %-28s %8.1f" $name $kind $gate $above $below $leaf $time]
}
set handle [open $report.latest w]
puts $handle [join $lines \n]
close $handle

# HOLD ENDS
# Each end that misses hold, with its worst path's launch register and the clock arrivals of
# both registers in the path's own scene. Ports and memories stand as themselves.
proc end_class {name} {
  global registers
  if {$name eq ""} {
    return port
  }
  if {[dict exists $registers $name]} {
    lassign [dict get $registers $name] domain kind
    return "$domain/$kind"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return other
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memory
  }
  return [expr {[regexp {^ICG} [$master getName]] ? "gate" : "other"}]
}

set lines [list [format "%-11s %-56s %-4s %8s %-56s %-16s %-16s %8s %8s" scene end pin slack_ps start \
  launch capture launch_ps capture_ps]]
set pairs [dict create]
foreach hold_scene $hold_scenes {
  set column [expr {$hold_scene eq $scene ? 7 : 8}]
  foreach path [find_timing_paths -scenes $hold_scene -path_delay min -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end [get_full_name $end_pin]
    set start [get_full_name $start_pin]
    set slack [expr {[get_property $path slack]}]
    set end_cell [expr {[get_property $end_pin is_port] ? "" : [get_full_name [get_cells -of_objects $end_pin]]}]
    set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]
    set capture [end_class $end_cell]
    set launch [end_class $start_cell]
    set capture_ps ""
    set launch_ps ""
    if {[dict exists $registers $end_cell]} {
      set capture_ps [format %.1f [lindex [dict get $registers $end_cell] $column]]
    }
    if {[dict exists $registers $start_cell]} {
      set launch_ps [format %.1f [lindex [dict get $registers $start_cell] $column]]
    }
    set end_name [lindex [split $end /] end]
    set pin_name [expr {$end_cell eq "" ? "port" : ($capture eq "memory" ? "mem" : $end_name)}]
    lappend lines [format "%-11s %-56s %-4s %8.1f %-56s %-16s %-16s %8s %8s" $hold_scene $end $pin_name $slack \
      $start $launch $capture $launch_ps $capture_ps]
    set key [list $hold_scene $pin_name $launch $capture]
    set skew [expr {$launch_ps ne "" && $capture_ps ne "" ? $capture_ps - $launch_ps : ""}]
    dict lappend pairs $key [list $slack $skew]
  }
}
set handle [open $report.ends w]
puts $handle [join $lines \n]
close $handle

# PAIRS
# Failing ends per scene, capture pin, launch and capture branch: how many, their total slack, and
# the mean of capture minus launch arrival where both are registers.
set lines [list [format "%-11s %-4s %-16s %-16s %6s %10s %9s" scene pin launch capture ends total_ps skew_ps]]
foreach key [lsort -dictionary [dict keys $pairs]] {
  set rows [dict get $pairs $key]
  set skews [lsearch -all -inline -not [lmap row $rows {lindex $row 1}] {}]
  lappend lines [format "%-11s %-4s %-16s %-16s %6d %10.1f %9s" {*}$key [llength $rows] \
    [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 0}]] \
    [expr {[llength $skews] ? [format %.1f [mean $skews]] : "-"}]]
}
set handle [open $report.pairs w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
