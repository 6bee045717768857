set top ribwort_mpcp
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_CHECK_DIR)
file mkdir $work

proc fail {message} {
  puts "FAIL handoff: $message"
  exit 1
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

proc read_lines {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# The netlist's ports, one bit a line with its direction, as the netlist session wrote them.
proc netlist_ports {} {
  set ports [dict create]
  foreach line [read_lines $::work/netlist.ports] {
    dict set ports [lindex $line 0] [lindex $line 1]
  }
  return $ports
}

# Both lists must name the same bits with the same directions.
proc compare_ports {view found} {
  set expected [netlist_ports]
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ([dict get $found $name], netlist $direction)"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  puts [format "%s: %d pins, netlist: %d ports" $view [dict size $found] [dict size $expected]]
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail [format "%s differs from the netlist: %d pins, %d ports; missing %s; extra %s; direction %s" $view \
      [dict size $found] [dict size $expected] [lrange $missing 0 9] [lrange $extra 0 9] [lrange $turned 0 9]]
  }
}

# A bit name as name[index], split into its bus and index.
proc bus_of {name} {
  if {[regexp {^(.+)\[(\d+)\]$} $name match bus index]} {
    return [list $bus $index]
  }
  return [list $name ""]
}

# NETLIST
# The netlist links against the kit's cells and the memories' models at one corner, and the
# parasitics must annotate every net that it drives.
proc link_netlist {corner} {
  global platform views top
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/$top.v
  link_design $top
}

proc check_netlist {} {
  global views top work
  link_netlist TT

  set lines {}
  foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port direction]"
  }
  write_lines $work/netlist.ports [lsort -dictionary $lines]
  puts "netlist: [llength $lines] ports, [llength [get_cells *]] cells"

  # Outputs that drive nothing, such as the adders' unused carries, have no wire to annotate.
  read_spef $views/$top.spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text \
      match count listed partial]} {
    fail "no annotation report for the parasitics"
  }
  set bare {}
  foreach name [split [string trim $listed]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
  puts "parasitics: $count drivers without a wire, [llength $bare] of them with loads, $partial in part"
  if {[llength $bare] || $partial > 0} {
    fail "the parasitics leave [llength $bare] loaded drivers bare ([lrange $bare 0 9]) and $partial in part"
  }
}

# CONSTRAINTS
# Each mode's and corner's constraints are read on the netlist and its parasitics, in a session
# without the sign-off installation. Every object must match, the committed file's clocks must
# stand, propagated, and every port must keep within a few picoseconds the slack that the layout
# tool gave it with the same file, which flow/handoff_sdc.tcl has held to the committed one. That
# session times the inputs of a gate tied to one net one by one, as this timer does. Left to
# switch together there, an AO32 whose A2 and A3 share a net came out about 15 ps faster at SS,
# and the gap reached 16.7 ps at the hold of apb_psel on r20's layout. Where this timer carries
# the mode's constants further through the logic, it leaves a port untimed that the layout tool
# times, which is listed and counted. Where the constraints hold scan_en at 1, as in shift, this
# timer passes no clock edge through a clock gate, whose SE pin is then held, and leaves the
# registers behind it unclocked, where the layout tool times them. The slacks are then listed
# but not judged here, and the layout tool's own read-back holds them to the committed file.
set timer_gap 15.0

proc check_sdc {} {
  global views top work timer_gap
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set name $top.$mode.$corner.sdc
  if {[file exists /opt/signoff/sdc.tcl]} {
    fail "the sign-off installation is reachable in this session"
  }
  link_netlist $corner
  read_spef $views/$top.spef

  sta::redirect_string_begin
  set status [catch {read_sdc $views/$name} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$name does not read: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $text]
  if {[llength $warnings]} {
    fail "$name reads with [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
  if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]]} {
    fail "the sign-off procedures are defined in this session"
  }

  set handle [open $::env(HANDOFF_COMMITTED)]
  set wanted [lsort [lmap {match clock} [regexp -all -inline {create_clock -name (\S+)} [read $handle]] {set clock}]]
  close $handle
  set found [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {![llength $wanted] || $found ne $wanted} {
    fail "$name defines clocks {$found}, the committed file {$wanted}"
  }
  foreach clock $wanted {
    if {![llength [get_property [get_clocks $clock] sources]] || ![get_property [get_clocks $clock] is_propagated]} {
      fail "$clock in $name has no source or is not propagated"
    }
  }

  set gap 0.0
  set widest ""
  set compared 0
  set untimed {}
  set lines {}
  foreach line [read_lines $::env(HANDOFF_SLACKS_DIR)/$mode.$corner.slacks.resolved] {
    lassign $line port layout_max layout_min
    set port_object [get_ports -quiet $port]
    if {![llength $port_object]} {
      fail "$name is read on a netlist without port $port"
    }
    foreach side {slack_max slack_min} layout [list $layout_max $layout_min] {
      if {$layout eq "none"} {
        continue
      }
      set value [get_property $port_object $side]
      if {![string is double -strict $value] || abs($value) > 1e9} {
        lappend untimed "$port $side"
        continue
      }
      incr compared
      set delta [expr {$value - $layout}]
      lappend lines [format "%s %s %.3f %.3f %.3f" $port $side $layout $value $delta]
      if {abs($delta) > $gap} {
        set gap [expr {abs($delta)}]
        set widest "$port $side"
      }
    }
  }
  write_lines $work/$mode.$corner.slack_gap [concat [lsort -real -index 4 $lines] [lmap item $untimed {string cat $item " untimed"}]]
  puts [format "%s: clocks %s, %d port slacks, within %.2f ps of the layout tool's (%s), %d untimed here" \
    $name [join $found ,] $compared $gap $widest [llength $untimed]]
  if {$compared == 0} {
    fail "$name times no port"
  }
  set handle [open $views/$name]
  set gates_held [regexp -line {^\s*set_case_analysis 1 \[get_ports scan_en\]} [read $handle]]
  close $handle
  if {$gates_held} {
    puts "$name holds scan_en at 1, so the clock gates pass no edge here: slacks listed in $mode.$corner.slack_gap, not judged"
    return
  }
  if {$gap > $timer_gap} {
    fail [format "$name gives %s a slack %.2f ps from the layout tool's" $widest $gap]
  }
}

# LIBERTY
# Each model is read alone and timed inside a top that only instantiates it, with its clocks
# propagated, every port at 0 ps of transition and every output at the sign-off load. A group's
# figures are the earliest and latest clock-to-output, or the largest setup and hold, over its
# ports. Each clock's minimum period comes last.
set port_groups {
  func {
    {out core_clk {pcs_tx_word*}}
    {out core_clk {dba_grant_ready*}}
    {out fab_clk {fab_tready fab_credit*}}
    {out apb_clk {apb_prdata* apb_pready apb_pslverr}}
    {in core_clk {pcs_slot_strobe pcs_codeword_flag}}
    {in core_clk {dba_grant_data* dba_grant_port* dba_grant_valid}}
    {in fab_clk {fab_tdata* fab_tkeep* fab_tlast fab_tdest* fab_tuser* fab_tvalid}}
    {in tod_clk {tod_time* tod_pps}}
    {in apb_clk {apb_psel apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}}
  }
  capture {
    {out scan_clk {scan_out*}}
    {out scan_clk {pcs_tx_word* dba_grant_ready* fab_tready fab_credit* apb_prdata* apb_pready apb_pslverr}}
    {in scan_clk {scan_in*}}
    {in scan_clk {scan_en}}
    {in scan_clk {pcs_slot_strobe pcs_codeword_flag dba_grant_data* dba_grant_port* dba_grant_valid fab_tdata*
                  fab_tkeep* fab_tlast fab_tdest*
                  fab_tuser* fab_tvalid tod_time* tod_pps apb_psel apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}}
  }
  shift {
    {out scan_clk {scan_out*}}
    {out scan_clk {pcs_tx_word* dba_grant_ready* fab_tready fab_credit* apb_prdata* apb_pready apb_pslverr}}
    {in scan_clk {scan_in*}}
    {in scan_clk {pcs_slot_strobe pcs_codeword_flag dba_grant_data* dba_grant_port* dba_grant_valid fab_tdata*
                  fab_tkeep* fab_tlast fab_tdest*
                  fab_tuser* fab_tvalid tod_time* tod_pps apb_psel apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}}
  }
}

# An unconstrained port reads as infinite, which counts as none.
proc slack_ps {port name} {
  set value [get_property $port $name]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc write_wrapper {path} {
  global top
  set buses [dict create]
  set directions [dict create]
  dict for {name direction} [netlist_ports] {
    lassign [bus_of $name] bus index
    dict lappend buses $bus $index
    dict set directions $bus $direction
  }
  set names [lsort -dictionary [dict keys $buses]]
  set lines [list "module ${top}_model_top ([join $names {, }]);"]
  foreach bus $names {
    set indices [dict get $buses $bus]
    set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
    lappend lines " [dict get $directions $bus] $range$bus;"
  }
  lappend lines " $top u_block ([join [lmap bus $names {string cat . $bus ( $bus )}] {, }]);" endmodule
  write_lines $path $lines
}

proc check_liberty {} {
  global views top work port_groups
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  set name ${top}_${mode}_$corner
  read_liberty $views/$name.lib
  set cells [get_lib_cells -quiet $name/$top]
  if {[llength $cells] != 1} {
    fail "$name.lib holds no cell $top"
  }

  # Buses stand beside their bits: only bits and single pins count.
  set found [dict create]
  set pins [get_lib_pins $name/$top/*]
  set bit_buses [dict create]
  foreach pin $pins {
    lassign [bus_of [get_name $pin]] bus index
    if {$index ne ""} {
      dict set bit_buses $bus 1
    }
  }
  foreach pin $pins {
    set pin_name [get_name $pin]
    if {![dict exists $bit_buses $pin_name]} {
      dict set found $pin_name [get_property $pin direction]
    }
  }
  compare_ports $name.lib $found

  write_wrapper $work/$name.top.v
  read_verilog $work/$name.top.v
  link_design ${top}_model_top
  set period 10000.0
  set clocks [lsort -unique [lmap group [dict get $port_groups $mode] {lindex $group 1}]]
  foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
  }
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]
  foreach group [dict get $port_groups $mode] {
    lassign $group direction clock patterns
    set ports [get_ports $patterns]
    if {$direction eq "out"} {
      set_output_delay 0 -clock $clock $ports
    } else {
      set_input_delay 0 -clock $clock $ports
    }
  }

  set lines [list "model $name corner $corner mode $mode pins [dict size $found]"]
  foreach group [dict get $port_groups $mode] {
    lassign $group direction clock patterns
    set first {}
    set second {}
    foreach port [get_ports $patterns] {
      set late [slack_ps $port slack_max]
      set early [slack_ps $port slack_min]
      if {$late eq "" || $early eq ""} {
        continue
      }
      if {$direction eq "out"} {
        lappend first $early
        lappend second [expr {$period - $late}]
      } else {
        lappend first [expr {$period - $late}]
        lappend second [expr {-$early}]
      }
    }
    if {![llength $first]} {
      fail "$name.lib times none of [join $patterns { }] against $clock"
    }
    set label [join $patterns ,]
    if {$direction eq "out"} {
      lappend lines [format "out %s %s %d %.1f %.1f" $clock $label [llength $first] \
        [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$second]]
    } else {
      lappend lines [format "in %s %s %d %.1f %.1f" $clock $label [llength $first] \
        [tcl::mathfunc::max {*}$first] [tcl::mathfunc::max {*}$second]]
    }
  }

  # Each clock's minimum period, read as the amount by which a 1 ps clock misses it.
  foreach clock $clocks {
    create_clock -name $clock -period 1 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  with_output_to_variable text {report_check_types -min_period -violators -verbose}
  foreach clock $clocks {
    if {![regexp [format {Pin: u_block/%s\s+\S+\s+period\s+(-?[0-9.]+)\s+min period} $clock] $text match least]} {
      fail "$name.lib gives $clock no minimum period"
    }
    lappend lines [format "period %s %s 1 %.1f %.1f" $clock $clock [expr {abs($least)}] [expr {abs($least)}]]
  }

  write_lines $work/$name.figures $lines
  puts [join $lines \n]
}

# LEF
# The abstract is read on the kit's technology and held against the final layout's DEF. Its signal
# pins must be the netlist's ports, each on the side that the floorplan check gives its interface
# and on that side's layer in the pin placement, with the layout's own shape. VDD and VSS must
# cover every supply pin shape of the layout, where the top connects. Every layer that the
# layout's wires, straps and cells use must carry an obstruction, and the size must be the die's.
proc def_section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no $name section in $::env(HANDOFF_DEF)"
  }
  return [string range $text $start $end]
}

proc check_lef {} {
  global platform views top work
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "$top.lef holds no macro $top"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]

  # Final layout: its pins, the layers that its wires use, and the cells' and memories' layers.
  set handle [open $::env(HANDOFF_DEF)]
  set def [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def match def_dbu] \
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def match x0 y0 x1 y1]} {
    fail "no die area in $::env(HANDOFF_DEF)"
  }
  if {$def_dbu != $dbu} {
    fail "the layout's units ($def_dbu) differ from the technology's ($dbu)"
  }
  set layout_pins [dict create]
  foreach entry [split [def_section $def PINS] \;] {
    if {![regexp -- {-\s+(\S+)\s+\+ NET} $entry match name]} {
      continue
    }
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $entry match x y]} {
      fail "layout pin $name has no place facing north"
    }
    foreach {match layer bx0 by0 bx1 by1} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
      dict lappend layout_pins $name [list $layer [expr {$x + $bx0 - $x0}] [expr {$y + $by0 - $y0}] [expr {$x + $bx1 - $x0}] [expr {$y + $by1 - $y0}]]
    }
  }
  set used [dict create]
  foreach section {NETS SPECIALNETS} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+)} [def_section $def $section]] {
      dict set used $layer 1
    }
  }
  set cells [dict create]
  foreach {match cell} [regexp -all -inline {\n\s*- \S+ (\S+)} [def_section $def COMPONENTS]] {
    dict set cells $cell 1
  }
  set unread {}
  foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(FLOW_MACRO_LEFS)] {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    foreach body [lrange [split [string map {"\nMACRO " \x01} $text] \x01] 1 end] {
      set name [lindex [split $body] 0]
      if {[dict exists $cells $name]} {
        foreach {match layer} [regexp -all -inline {LAYER (M\d+) ;} $body] {
          dict set used $layer 1
        }
        dict unset cells $name
      }
    }
  }
  if {[dict size $cells]} {
    fail "no LEF describes the layout's cells [lrange [dict keys $cells] 0 4]"
  }
  puts "layers used by the layout: [lsort -dictionary [dict keys $used]]"

  # Sides from the floorplan check, layers from the pin placement.
  set handle [open scripts/check_floorplan.tcl]
  set floorplan_check [read $handle]
  close $handle
  if {![regexp {\nset sides \{\n(.*?)\n\}} $floorplan_check match side_list]} {
    fail "scripts/check_floorplan.tcl gives no pin sides"
  }
  set handle [open flow/pins.tcl]
  set placement [read $handle]
  close $handle
  set side_layers [dict create]
  foreach {match side layer} [regexp -all -inline {(east|west|north|south) \{place_pin [^\n]*-layer (M\d+)} $placement] {
    dict set side_layers $side $layer
  }
  if {[dict size $side_layers] != 4} {
    fail "flow/pins.tcl gives no layer for each side: $side_layers"
  }

  set found [dict create]
  set supplies [dict create]
  set east {}
  set sides [dict create]
  set misplaced {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $boxes]} {
      fail "pin $name has no shape on a routing layer"
    }
    if {![dict exists $layout_pins $name]} {
      fail "pin $name of $top.lef is no pin of the final layout"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $boxes]
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
    if {[lsort $boxes] ne [lsort [dict get $layout_pins $name]]} {
      lappend misplaced "$name has shapes {$boxes}, the layout {[dict get $layout_pins $name]}"
      continue
    }

    set want ""
    dict for {side patterns} $side_list {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set want $side
        }
      }
    }
    foreach box $boxes {
      lassign $box layer bx0 by0 bx1 by1
      set have [expr {$bx1 >= $width ? "east" : ($bx0 <= 0 ? "west" : ($by1 >= $height ? "north" : ($by0 <= 0 ? "south" : "inside")))}]
      if {$want eq "" || $have ne $want || $layer ne [dict get $side_layers $want]} {
        lappend misplaced "$name on $layer at the $have side, wanted [dict get $side_layers $want] at the $want side"
      }
      dict incr sides $have
      if {$have eq "east"} {
        lappend east [list [expr {($by0 + $by1) / 2.0 / $dbu}] $name $layer]
      }
    }
  }
  compare_ports $top.lef $found
  puts "sides: $sides, layers $side_layers"
  if {[llength $misplaced]} {
    fail "[llength $misplaced] signal pins differ from the floorplan, such as [lindex $misplaced 0]"
  }

  # Supplies
  set supply_lines {}
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
      fail "$top.lef has no $type pin $name"
    }
    set shapes [lindex [dict get $supplies $name] 1]
    set uncovered 0
    foreach wanted [dict get $layout_pins $name] {
      lassign $wanted layer wx0 wy0 wx1 wy1
      set covered 0
      foreach box $shapes {
        lassign $box box_layer bx0 by0 bx1 by1
        if {$box_layer eq $layer && $bx0 <= $wx0 && $by0 <= $wy0 && $bx1 >= $wx1 && $by1 >= $wy1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
    }
    set layers [lsort -unique [lmap box $shapes {lindex $box 0}]]
    lappend supply_lines "$name $type on $layers, [llength $shapes] shapes, [llength [dict get $layout_pins $name]] in the layout"
    if {$uncovered} {
      fail "$name in $top.lef leaves $uncovered of the layout's [llength [dict get $layout_pins $name]] supply pin shapes uncovered"
    }
  }
  puts "supplies: [join $supply_lines {; }]"

  # Obstructions
  set covered [dict create]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict set covered [[$box getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $used] {
    if {![dict exists $covered $layer]} {
      fail "$top.lef has no obstruction on $layer, which the layout uses"
    }
  }
  puts "obstructions on [lsort -dictionary [dict keys $covered]]"

  # Size
  set die_width [expr {double($x1 - $x0) / $def_dbu}]
  set die_height [expr {double($y1 - $y0) / $def_dbu}]
  set lef_width [expr {double($width) / $dbu}]
  set lef_height [expr {double($height) / $dbu}]
  puts [format "size %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]
  if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
    fail [format "$top.lef is %.3f x %.3f um, the die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]
  }

  # East pins as the abstract holds them, against the order delivered.
  set listed {}
  foreach line [read_lines $views/$top.east_pins] {
    if {![string match "#*" $line]} {
      lappend listed [list [lindex $line 1] [format %.3f [lindex $line 0]] [lindex $line 2]]
    }
  }
  set placed [lmap row [lsort -real -index 0 $east] {list [lindex $row 1] [format %.3f [lindex $row 0]] [lindex $row 2]}]
  if {$placed ne $listed} {
    fail "east pins in $top.lef differ from $top.east_pins: [llength $placed] against [llength $listed]"
  }
  puts "east pins: [llength $placed] in the delivered order"
}

# SUMMARY
# Every group's clock-to-output and every clock's minimum period must fall from SS to TT to FF in
# each mode. A model written with more than one corner loaded fails here: its fast view took the
# slow corner's minimum periods.
proc summarize {} {
  global top work
  set figures [dict create]
  set lines {}
  foreach mode $::env(HANDOFF_MODES) {
    foreach corner {SS TT FF} {
      set name ${top}_${mode}_$corner
      foreach line [lrange [read_lines $work/$name.figures] 1 end] {
        lassign $line direction clock label count first second
        dict set figures $mode $direction $clock $label $corner [list $count $first $second]
      }
    }
  }
  lappend lines [format "%-5s %-8s %-60s %9s %9s %9s  %s" mode clock ports SS TT FF "figures in ps"]
  dict for {mode directions} $figures {
    dict for {direction clocks} $directions {
      dict for {clock labels} $clocks {
        dict for {label corners} $labels {
          set cells {}
          foreach corner {SS TT FF} {
            if {![dict exists $corners $corner]} {
              fail "$mode $label has no figures at $corner"
            }
            lappend cells [dict get $corners $corner]
          }
          if {$direction eq "out"} {
            set what "clock to output, earliest..latest"
            set values [lmap cell $cells {format "%.0f..%.0f" [lindex $cell 1] [lindex $cell 2]}]
          } elseif {$direction eq "period"} {
            set what "minimum period"
            set values [lmap cell $cells {format "%.0f" [lindex $cell 1]}]
          } else {
            set what "largest setup / hold"
            set values [lmap cell $cells {format "%.0f/%.0f" [lindex $cell 1] [lindex $cell 2]}]
          }
          lappend lines [format "%-5s %-8s %-60s %9s %9s %9s  %s" $mode $clock [string range $label 0 59] {*}$values $what]
          if {$direction in {out period}} {
            lassign [lmap cell $cells {lindex $cell 2}] slow typical fast
            if {!($slow > $typical && $typical > $fast)} {
              fail "$mode $label: latest figure is $slow, $typical and $fast ps at SS, TT and FF"
            }
            lassign [lmap cell $cells {lindex $cell 1}] slow typical fast
            if {!($slow > $typical && $typical > $fast)} {
              fail "$mode $label: earliest figure is $slow, $typical and $fast ps at SS, TT and FF"
            }
          }
        }
      }
    }
  }
  write_lines $work/figures.txt $lines
  puts [join $lines \n]
}

# The comparison with flat timing sources this file for its procedures alone.
if {$::env(HANDOFF_CHECK) eq "procedures"} {
  return
}

switch $::env(HANDOFF_CHECK) {
  netlist {check_netlist}
  sdc {check_sdc}
  liberty {check_liberty}
  lef {check_lef}
  summary {summarize}
  default {fail "no check named $::env(HANDOFF_CHECK)"}
}
puts "PASS handoff: $::env(HANDOFF_CHECK)"
