source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

# RELEASE 3.0 FINAL STAGE
# The routed database gets a hold ECO before the final checks and views. Sign-off, which times
# one corner at a time on its own extraction, found one end 0.5 ps short of hold at FF where the
# route stage, with both corners loaded, read +1.2 ps. Every end whose hold slack on the route
# stage's extraction is under the margin below, in any scene, takes one delay cell in front of
# its pin, chosen among the hold cells and BUFx2 for the most setup slack that keeps hold at the
# margin. Only the new cells move, the changed nets are routed again, and the fillers are placed
# anew.
set hold_eco_margin 3.0

load_stage route {SS FF}
set ::clock_tree_built 1
stop_on_unmatched read_modes
wire_setup
read_mode_sdcs
read_spef $out/route.spef
set block [ord::get_db_block]

proc scene_slacks {} {
  set text {}
  foreach scene [get_scenes] {
    lappend text [format "%s setup %.1f hold %.1f" [get_name $scene] \
      [worst_slack -max -scene [get_name $scene]] [worst_slack -min -scene [get_name $scene]]]
  }
  return [join $text ", "]
}
puts "before the hold ECO: [scene_slacks]"

# ENDS UNDER THE MARGIN
set ends [dict create]
foreach scene [get_scenes] {
  foreach path [find_timing_paths -path_delay min -scene [get_name $scene] -slack_max $hold_eco_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
}
puts "hold ECO: [dict size $ends] ends under $hold_eco_margin ps"

# Cells that are there stay where they are while the new ones are legalized.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental

set candidates {}
foreach flavour [netlist_flavours] {
  foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
    lappend candidates ${name}_ASAP7_75t_$flavour
  }
}
unset_dont_use $::hold_cells
set mended 0
set missed 0
dict for {name slack} $ends {
  set pin [get_pins $name]
  set best ""
  foreach master $candidates {
    set inst [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold_end -net_name hold_end_net]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_eco_margin && $setup >= 0 && ($best eq "" || $setup > [lindex $best 1])} {
      set best [list $master $setup $hold]
    }
    remove_buffers [get_cells [get_full_name $inst]]
  }
  if {$best eq ""} {
    incr missed
    puts [format "hold ECO end %s at %.1f ps: no cell gives %.1f ps of hold with setup met" $name $slack $hold_eco_margin]
    continue
  }
  insert_buffer -buffer_cell [lindex $best 0] -load_pins $pin -buffer_name hold_end -net_name hold_end_net
  incr mended
  puts [format "hold ECO end %s at %.1f ps: %s, setup %.1f ps, hold %.1f ps" $name $slack {*}$best]
}
set_dont_use $::hold_cells
puts "hold ECO: $mended ends mended, $missed left"

foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/final.route_drc -verbose 1
filler_placement [concat {*}[lmap flavour [netlist_flavours] {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
extract_routes $out/final.spef
puts "after the hold ECO: [scene_slacks]"

# CHECKS
check_placement -verbose
check_supplies $out/final
set wiring [wiring_faults]
drt::check_drc -output_file $out/final.drc
puts "wiring faults: $wiring"
check_port_buffers
set handle [open $out/final.figures w]
puts $handle "hold_eco_ends [dict size $ends]"
puts $handle "hold_eco_mended $mended"
puts $handle "hold_eco_missed $missed"
# The hold cells after the ECO, counted as the route stage counts them. The route stage's tally
# file keeps the tree and route stages' counts as they were.
set scale [expr {double([dbu]) * [dbu]}]
set count 0
set area 0.0
foreach inst [hold_instances] {
  incr count
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale}]
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_standard_cell $master] && ![string match spare_* [$inst getName]]} {
    set total [expr {$total + [$master getWidth] * [$master getHeight] / $scale}]
  }
}
puts $handle [format "hold_cells %d\nhold_area_um2 %.1f\nhold_share_pct %.2f" $count $area [expr {100.0 * $area / ($total - $area)}]]
close $handle

# FINAL VIEWS
# The netlist leaves out the cells that have no logic: taps and fillers.
write_db $out/final.odb
write_def $out/final.def
set physical {TAPCELL_ASAP7_75t_R}
foreach flavour [netlist_flavours] {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $out/final.v
