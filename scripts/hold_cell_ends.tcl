# HOLD_DB is any stage's database. Reports go to HOLD_OUT with their own suffixes.
foreach name {HOLD_DB HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 2
  }
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold(_end)?\d*$} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The register output that drives a pin, through buffers and hold cells.
proc launch_of {iterm} {
  set net [$iterm getNet]
  set cells 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $cells]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list [plain [$inst getName]] $cells]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list "" $cells]
    }
    if {[is_hold $inst]} {
      incr cells
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $cells]
}

# ENDS OF THE HOLD CELLS
# Each hold cell is followed forward through buffers and hold cells to the pins it feeds.
set ends [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set queue [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      dict lappend ends "port [$bterm getName]" [$inst getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        dict lappend ends "[plain [$load getName]] [[$iterm getMTerm] getName]" [$inst getName]
      }
    }
  }
}

# A cell that feeds several ends counts for each of them in equal shares.
set fanout [dict create]
dict for {end cells} $ends {
  foreach cell [lsort -unique $cells] {
    dict incr fanout $cell
  }
}
set lines [list "# end, pin, hold cells on its way, their share, launch register of a scan input"]
dict for {end cells} $ends {
  lassign $end name pin
  set cells [lsort -unique $cells]
  set share [tcl::mathop::+ 0.0 {*}[lmap cell $cells {expr {1.0 / [dict get $fanout $cell]}}]]
  set launch ""
  if {$pin eq "SI"} {
    set launch [lindex [launch_of [[$block findInst $name] findITerm SI]] 0]
  }
  if {$launch eq ""} {
    set launch -
  }
  lappend lines [format "%s %s %d %.3f %s" $name $pin [llength $cells] $share $launch]
}
set handle [open $::env(HOLD_OUT).hold_cells w]
puts $handle [join $lines \n]
close $handle
puts "$total hold cells on [dict size $ends] ends"

# SCAN CHAIN HOPS
set lines [list "# launch register, capture register, hold cells between"]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [launch_of [$inst findITerm SI]] launch cells
  if {$launch ne ""} {
    lappend lines [format "%s %s %d" $launch [plain [$inst getName]] $cells]
  }
}
set handle [open $::env(HOLD_OUT).chain w]
puts $handle [join $lines \n]
close $handle
puts "[expr {[llength $lines] - 1}] scan chain hops"
