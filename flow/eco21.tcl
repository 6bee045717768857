source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

# START
# Release 2.0's routed database, read in place. Every cell keeps its master and place, and only
# the nets whose pins change are routed again.
set start [file normalize $::env(ECO_START)]
read_libraries {SS FF}
read_db $start/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
stop_on_unmatched read_modes
wire_setup

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / [dbu]}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [list $bterm [$bterm getNet]]
}

proc pin_place {bterm} {
  return [centre [$bterm getBBox]]
}

set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# ACCESS-START LOADS
# The access starts from the output of apb_psel's port buffer. Its loads move to the AND of that
# net and apb_penable, so each of them sees the access phase instead of the setup phase.
lassign [port_net apb_psel] select_pin select_port_net
set select_iterms [$select_port_net getITerms]
if {[llength $select_iterms] != 1} {
  error "apb_psel drives [llength $select_iterms] pins, not one port buffer"
}
set select_buffer [[lindex $select_iterms 0] getInst]
set select_net [[$select_buffer findITerm Y] getNet]
set moved {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend moved $iterm
  }
}
if {![llength $moved]} {
  error "[$select_net getName] has no loads"
}
set sum_x 0
set sum_y 0
foreach iterm $moved {
  lassign [centre [[$iterm getInst] getBBox]] x y
  incr sum_x $x
  incr sum_y $y
}
set loads_centre [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
puts "apb_psel: port buffer [$select_buffer getName], net [$select_net getName], [llength $moved] loads:\
  [join [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"

lassign [port_net apb_penable] enable_pin enable_net
if {[llength [$enable_net getITerms]]} {
  error "apb_penable already has loads"
}

# SPARES
# The clusters come from release 2.0's spare list. The buffer nearest the apb_penable pin becomes
# its port buffer, and the NAND2 and inverter nearest the moved loads make the AND.
set clusters {}
set handle [open $start/spares.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(spare_\d+) } $line match name]} {
    lappend clusters $name
  }
}
close $handle
puts "spare clusters: [llength $clusters]"

proc nearest {kinds place} {
  global block clusters
  set best ""
  foreach cluster $clusters {
    foreach kind $kinds {
      set inst [$block findInst ${cluster}_$kind]
      if {$inst eq "NULL"} {
        continue
      }
      set far [distance [centre [$inst getBBox]] $place]
      if {$best eq "" || $far < [lindex $best 1]} {
        set best [list $inst $far]
      }
    }
  }
  if {$best eq ""} {
    error "no spare of kind $kinds"
  }
  return $best
}

set reach_limit [expr {30 * [dbu]}]
set choices {}
lassign [nearest buf [pin_place $enable_pin]] enable_buffer far
lappend choices [list $enable_buffer $far "apb_penable pin"]
lassign [nearest nand2 $loads_centre] nand far
lappend choices [list $nand $far "moved loads"]
lassign [nearest {inv_0 inv_1} $loads_centre] inverter far
lappend choices [list $inverter $far "moved loads"]
set used {}
foreach choice $choices {
  lassign $choice inst far from
  puts "spare [$inst getName] ([[$inst getMaster] getName]), [microns $far] um from the $from"
  if {$far > $reach_limit} {
    error "[$inst getName] lies beyond the spare reach"
  }
  lappend used $inst
}

# DO-NOT-TOUCH
# The spares and their tie nets are set not to be touched, so that no repair takes them. The
# setting is lifted on the three spares used and their tie nets alone, since a connection cannot
# change while it holds. The tie nets keep their other spares and get it back afterwards.
set tie_nets {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      if {[$net getSigType] ni {POWER GROUND} && [lsearch $tie_nets $net] < 0} {
        lappend tie_nets $net
      }
    }
  }
}
foreach net $tie_nets {
  if {![regexp {^spare_\d+_low_\d+$} [$net getName]]} {
    error "a used spare's input is on [$net getName], not a tie net"
  }
  $net setDoNotTouch 0
}
puts "tie nets freed: [join [lmap net $tie_nets {$net getName}] {, }]"

# NEW NETS
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_wires [$net getName] [lsort [lmap iterm [$net getITerms] \
      {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
}

set enable_buffered [new_net eco21_apb_penable_buffered]
set access_n [new_net eco21_access_phase_n]
set access [new_net eco21_access_phase]
reconnect $enable_buffer A $enable_net
reconnect $enable_buffer Y $enable_buffered
reconnect $nand A $select_net
reconnect $nand B $enable_buffered
reconnect $nand Y $access_n
reconnect $inverter A $access_n
reconnect $inverter Y $access
foreach iterm $moved {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $access
}

# PORT BUFFER
# The new port buffer and its port net are held as the clock tree stage holds every port's.
$enable_buffer setDoNotTouch 1
$enable_net setDoNotTouch 1
foreach net $tie_nets {
  $net setDoNotTouch 1
}
check_port_buffers

# CHANGED NETS
# Every net whose pins changed loses its wires and is routed again. The rest keep theirs.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $pins} {
    lappend changed $name
  }
}
puts "nets whose pins changed: [llength $changed]: [join [lsort $changed] {, }]"

# ROUTE
# The incremental global route takes the changed nets only, and the detailed router then
# routes the nets that have no wires.
global_route -start_incremental
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $out/eco.drc \
  -verbose 1

# TIMING OF THE NEW PATH
# Both ports' paths through the AND, at every mode and corner, on the extracted wires.
extract_routes $out/eco.spef
report_scenes eco_routed
set handle [open $out/eco.paths w]
foreach scene [get_scenes] {
  set name [get_name $scene]
  foreach port {apb_psel apb_penable} {
    foreach delay {max min} {
      puts $handle [format "%-10s %-12s %-4s slack %8.1f ps" $name $port $delay \
        [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $name] 0] slack]]
    }
  }
}
close $handle
report_checks -from [get_ports {apb_psel apb_penable}] -path_delay min_max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out/eco.paths
report_net -digits 3 [$access getName] >> $out/eco.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/eco.paths

# FIGURES
set moved_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "a cell was added: $name"
  }
  if {[dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved_cells
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $start_places] - [llength [$block getInsts]]}]
set antennas [check_antennas -report_file $out/eco.antenna]
set wiring [wiring_faults]
drt::check_drc -output_file $out/eco.check_drc
set handle [open $out/eco.check_drc]
set markers [regexp -all {violation type} [read $handle]]
close $handle

set handle [open $out/eco.figures w]
puts $handle "cells_added 0"
puts $handle "cells_removed $removed"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved_cells"
puts $handle "nets_changed [llength $changed]"
puts $handle "drc_markers $markers"
puts $handle "antenna_violations $antennas"
puts $handle "wiring_faults $wiring"
puts $handle [format "setup_worst_ps %.1f" [worst_slack -max]]
puts $handle [format "hold_worst_ps %.1f" [worst_slack -min]]
close $handle
set handle [open $out/spares_used.txt w]
foreach inst $used {
  puts $handle [$inst getName]
}
close $handle
set handle [open $out/eco.changes w]
foreach choice $choices {
  lassign $choice inst far from
  puts $handle "[$inst getName] [[$inst getMaster] getName] [microns $far] um from the $from"
}
puts $handle "# nets routed again"
puts $handle [join [lsort $changed] \n]
close $handle
if {$moved_cells || $resized || $removed} {
  error "cells changed: $moved_cells moved, $resized resized, $removed removed"
}
if {$markers} {
  error "$markers routing markers after the ECO"
}

# FINAL VIEWS
write_db $out/final.odb
write_def $out/final.def
set physical {TAPCELL_ASAP7_75t_R}
foreach flavour [netlist_flavours] {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $out/final.v
