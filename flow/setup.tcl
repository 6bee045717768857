set platform $::env(FLOW_HOME)/platforms/asap7
set out [file normalize $::env(FLOW_OUT)]
set top ribwort_mpcp
file mkdir $out

# HOOKS
# A layout tool may add options and checks of its own to some steps, in the file that FLOW_HOOKS
# names. Without it every step runs with the plain commands.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc step_options {step} {
  if {[info procs ::hook_options] eq ""} {
    return {}
  }
  return [hook_options $step]
}

proc wiring_faults {} {
  if {[info procs ::hook_wiring_faults] eq ""} {
    return "unchecked"
  }
  return [hook_wiring_faults]
}

# CELL FLAVOURS
proc netlist_flavours {} {
  set file [open $::env(FLOW_NETLIST)]
  set text [read $file]
  close $file
  set flavours {}
  foreach {match tag} [regexp -all -inline {_ASAP7_75t_(SL|R|L)\M} $text] {
    if {[lsearch $flavours $tag] < 0} {
      lappend flavours $tag
    }
  }
  foreach tag [split [string trim [expr {[info exists ::env(FLOW_EXTRA_VTS)] ? $::env(FLOW_EXTRA_VTS) : ""}]]] {
    if {$tag ne "" && [lsearch $flavours $tag] < 0} {
      lappend flavours $tag
    }
  }
  return $flavours
}

# With more than one corner, each gets its own scene of the same name and its own Liberty. The
# memories have one view, which serves every corner.
set corner_libraries [dict create]

proc read_libraries {{corners SS}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  set flavours [netlist_flavours]
  puts "Cell flavours: $flavours"
  foreach tag $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    set name [dict get {R RVT L LVT SL SLVT} $tag]
    foreach corner $corners {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib*]] 0]
        read_liberty {*}[expr {$several ? [list -corner $corner] : {}}] $file
        dict lappend ::corner_libraries $corner $file
      }
    }
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib $::env(FLOW_MACRO_LIBS) {
      read_liberty {*}[expr {$several ? [list -corner $corner] : {}}] $lib
      dict lappend ::corner_libraries $corner $lib
    }
  }
}

# CHECKPOINTS
proc load_stage {name {corners SS}} {
  read_libraries $corners
  read_db $::out/$name.odb
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# TIMING
proc timing_setup {} {
  read_sdc $::env(FLOW_SDC)
  wire_setup
}

# Repair may not use the weak cells, nor the scan flops and clock gates, which only the scan
# swap and the RTL place.
proc wire_setup {} {
  global platform
  source $platform/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal M2-M7 -clock M2-M7
  # Clock nets are priced on M5, where the tree's wires run, instead of the platform's average
  # of all layers, which is more than twice as resistive.
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
}

# MODES
# The functional mode times every corner as loaded, and the two test modes get a scene at each
# corner too, so that repair sees the scan chains' hold in shift and the paths between the trees
# in capture. Every mode and its scenes stand before any file is read: the port budgets measure
# the mean arrival in the scenes of their own mode, and find none in a mode without scenes.
set test_modes {shift capture}

proc read_mode_sdcs {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  read_sdc -mode capture $::env(FLOW_CAPTURE_SDC)
  set_mode func
}

# Capture leaves the scan enable free already.
proc free_test_controls {} {
  foreach mode [concat func $::test_modes] {
    set_mode $mode
    foreach port {scan_en test_mode} {
      if {$mode ne "capture" || $port ne "scan_en"} {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  set_mode func
}

proc read_modes {} {
  set_mode func
  foreach mode $::test_modes {
    set_mode $mode
    dict for {corner files} $::corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  read_mode_sdcs
}

proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# FIGURES
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

proc cell_area_um2 {} {
  set scale [expr {double([dbu]) * [dbu]}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical_only $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $scale}]
}

proc report_figures {stage} {
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set lines [list \
    "stage $stage" \
    [format "utilization_pct %.1f" [core_utilization]] \
    [format "cell_area_um2 %.1f" [cell_area_um2]] \
    [format "instances %d" [llength [[ord::get_db_block] getInsts]]] \
    [format "setup_wns_ps %.1f" [expr {min($wns, 0.0)}]] \
    [format "setup_worst_slack_ps %.1f" $wns] \
    [format "setup_tns_ps %.1f" $tns] \
    [format "hold_worst_slack_ps %.1f" $hold]]
  set file [open $::out/$stage.figures w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# MESH
# Each supply net has an M9 strap every 2.7 um, the two nets 1.35 um apart. The offset is that
# of the first strap's centre from the core's edge.
set mesh_width 0.8
set mesh_spacing 0.55
set mesh_pitch 2.7
set mesh_offset 1.0

# MACRO PLAN
# The grant and log memories stand one channel east of the queue columns, so that the pins of
# the north and south edges can pass beside them.
set west_strip 10.0
set column_channel 10.0

# A mesh strap that covers the end of a memory's M4 supply strap in part gets a via array of a
# few cuts there, whose M4 pad breaks M4.W.3 in the GDS, where the abstract's strap is not drawn,
# and came 24 nm from a signal pin's wire (M4.S.2). Each memory is moved east from x until both
# ends of its straps lie between two mesh straps of their own net, 50 nm clear.
proc clear_of_mesh {x master} {
  set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([dbu])}]
  set ends {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend ends [expr {[$box xMin] / double([dbu])}] [expr {[$box xMax] / double([dbu])}]
        }
      }
    }
  }
  set ends [lsort -real -unique $ends]
  set step 0.001
  for {set shift 0.0} {$shift < $::mesh_pitch} {set shift [expr {$shift + $step}]} {
    set clear 1
    foreach end $ends {
      foreach net {0 1} {
        set centre [expr {$core_x + $::mesh_offset + $net * ($::mesh_width + $::mesh_spacing)}]
        set phase [expr {fmod($x + $shift + $end - $centre, $::mesh_pitch)}]
        set phase [expr {$phase < 0 ? $phase + $::mesh_pitch : $phase}]
        set distance [expr {min($phase, $::mesh_pitch - $phase)}]
        if {$distance < $::mesh_width / 2 + 0.05} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return [expr {round(($x + $shift) / $step) * $step}]
    }
  }
  error "no place for $master clear of the mesh straps"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no macro view for $name"
  }
  return [list [expr {[$master getWidth] / double([dbu])}] [expr {[$master getHeight] / double([dbu])}]]
}

proc macro_plan {} {
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[$core xMin] / double([dbu])}]
  set bottom [expr {[$core yMin] / double([dbu])}]
  set top [expr {[$core yMax] / double([dbu])}]
  lassign [master_size dual_clock_ram_128x64] ram_width ram_height
  lassign [master_size fakeram_256x64] log_width log_height
  set west_x [clear_of_mesh [expr {$left + $::west_strip}] dual_clock_ram_128x64]
  set east_x [clear_of_mesh [expr {$west_x + $ram_width + $::column_channel}] dual_clock_ram_128x64]
  set column_y [expr {($bottom + $top - 4 * $ram_height) / 2.0}]
  set single_x [clear_of_mesh [expr {$east_x + $ram_width + $::column_channel}] fakeram_256x64]
  return [dict create \
    columns [list $west_x $east_x] column_y $column_y ram_size [list $ram_width $ram_height] \
    grant [list $single_x [expr {$top - $log_height}]] log [list $single_x $bottom] \
    single_size [list $log_width $log_height]]
}

# CLOCK DOMAINS
# A register's domain is the functional clock port that its clock pin traces back to. The trace
# passes buffers, inverters, the clock pin of a gate and the clock inputs of the mux, and stops
# at registers and macros.
set functional_clocks {core_clk fab_clk tod_clk apb_clk}

proc is_register_master {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc clock_ports_of_net {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::functional_clocks} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        set inputs [list [$inst findITerm CLK]]
      } elseif {[is_register_master $master]} {
        continue
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
      }
      foreach input $inputs {
        set next [$input getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

set domain_of_net [dict create]

proc clock_domain {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set id [$net getId]
  if {![dict exists $::domain_of_net $id]} {
    set ports [clock_ports_of_net $net]
    dict set ::domain_of_net $id [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
  }
  return [dict get $::domain_of_net $id]
}

# EAST PORT REGISTERS
proc register_on_net {net direction} {
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "output" && [$iterm isOutputSignal]} {
        if {[regexp {^(DFF|SDF)} $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      } elseif {$direction eq "input" && [$iterm isInputSignal]} {
        if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc east_port_registers {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach bterm [$block getBTerms] {
    if {![string match pcs_* [$bterm getName]]} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    set register [register_on_net [$bterm getNet] $direction]
    if {$register eq "" && $direction eq "output"} {
      error "no register drives port [$bterm getName]"
    }
    if {$register eq ""} {
      puts "Port [$bterm getName] feeds logic before any register"
      continue
    }
    set box [$bterm getBBox]
    lappend pairs $register [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $pairs
}

proc place_east_registers {status} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
  set done [dict create]
  foreach {inst y} [east_port_registers] {
    if {[dict exists $done $inst]} {
      continue
    }
    dict set done $inst 1
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMax] - $tap_width - $width}]
    set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    foreach candidate [$block getRows] {
      set origin [$candidate getOrigin]
      if {[lindex $origin 1] == [$core yMin] + $row * $row_height && [[$candidate getBBox] xMax] == [$core xMax]} {
        set orientation [$candidate getOrient]
      }
    }
    $inst setOrient $orientation
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus $status
  }
}

# EXTRACTION
# The kit has one set of extraction rules, which serves both corners. Its technology gives the
# cuts no resistance, so each via layer takes the platform's value per cut, in kilohms there.
# The timer reads the result back from the file. The port budgets are then measured again on
# the extracted tree, and since the constraints set the port loads, which are timed right only
# once the parasitics are read after them, the file is read once more.
proc extract_routes {spef} {
  global platform
  set handle [open $platform/setRC.tcl]
  foreach {match layer kilohms} [regexp -all -inline -line {set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
  }
  close $handle
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_mode_sdcs
  read_spef $spef
}

# CLOCK ARRIVALS
# A register's arrival is the middle of its early and late rising edge, as the port budgets take
# it. Memories and clock gates are left out, as sign-off leaves them out of the mean.
proc register_arrivals {scene} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set found $clock $name [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc pin_arrival {name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $name]}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text match clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers that take an input port or drive an output port, clock ports, the scan ports and the
# test controls left out.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set names "$name/CLK" 1
    }
  }
  return $names
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# One line per clock and scene: registers, mean, earliest, latest and their spread, the port
# register furthest from the mean, and the spread of the east port registers about their own mean.
proc report_clock_arrivals {file scenes} {
  set ports [port_register_pins]
  set east [dict create]
  foreach {inst y} [east_port_registers] {
    dict set east "[string map {\\ {}} [$inst getName]]/CLK" 1
  }
  set lines [list [format "%-8s %-9s %6s %8s %8s %8s %7s %9s %9s" \
    clock scene pins mean_ps early_ps late_ps skew_ps port_off east_off]]
  foreach scene $scenes {
    dict for {clock pins} [register_arrivals $scene] {
      set values [dict values $pins]
      set average [mean $values]
      set port_off 0.0
      set east_values {}
      dict for {pin time} $pins {
        if {[dict exists $ports $pin]} {
          set port_off [expr {max($port_off, abs($time - $average))}]
        }
        if {[dict exists $east $pin]} {
          lappend east_values $time
        }
      }
      set east_off 0.0
      foreach time $east_values {
        set east_off [expr {max($east_off, abs($time - [mean $east_values]))}]
      }
      lappend lines [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %7.1f %9.1f %9s" $clock $scene [llength $values] \
        $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_off \
        [expr {[llength $east_values] ? [format %.1f $east_off] : "-"}]]
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Setup and hold at each scene, beside the totals of report_figures.
proc report_scenes {stage} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-9s setup_worst_ps %8.1f  hold_worst_ps %8.1f" $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  set handle [open $::out/$stage.scenes w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# HOLD REPAIR
# The kit's hold cells are barred with the other weak cells, but for hold they give the same delay
# as a chain of the smallest buffers in about half the area, so hold repair alone may use them.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {args} {
  set block [ord::get_db_block]
  set before [llength [hold_instances]]
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
  return "hold cells added: [expr {[llength [hold_instances]] - $before}]"
}

# HOLD TALLY
# Every hold cell counts against 8% of the other standard cells. The setup repair inserts hold
# cells as well, under the same names (108 in the tree stage of one run), and later sizing changes
# their area, so the tally counts the named cells as each stage leaves them rather than summing
# what each repair reported. The layout check counts the same cells the same way.
proc hold_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold(_end)?\d*$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![is_physical_only $master]
    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc record_hold_tally {stage} {
  set scale [expr {double([dbu]) * [dbu]}]
  set count 0
  set area 0.0
  foreach inst [hold_instances] {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale}]
  }
  # Unused spare cells are no part of the logic that the hold cells serve.
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master] && ![string match spare_* [$inst getName]]} {
      set total [expr {$total + [$master getWidth] * [$master getHeight] / $scale}]
    }
  }

  set order {cts route}
  set kept {}
  if {[file exists $::out/hold.tally]} {
    set handle [open $::out/hold.tally]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line ne "" && [lsearch $order [lindex $line 0]] < [lsearch $order $stage]} {
        lappend kept $line
      }
    }
    close $handle
  }
  lappend kept [format "%s %d %.1f %.1f" $stage $count $area [expr {$total - $area}]]
  set handle [open $::out/hold.tally w]
  puts $handle [join $kept \n]
  close $handle
  return [hold_tally]
}

proc hold_tally {} {
  set handle [open $::out/hold.tally]
  set last [lindex [split [string trim [read $handle]] \n] end]
  close $handle
  lassign $last stage count area base
  return [format "hold_cells %d\nhold_area_um2 %.1f\nhold_share_pct %.2f" $count $area [expr {100.0 * $area / $base}]]
}

# HOLD ENDS BEFORE REPAIR
# Endpoints that miss hold in each scene, and how far, as the tree leaves them.
proc report_hold_ends {file} {
  set bins {10 25 50 100}
  set lines [list [format "%-11s %6s %9s %10s  %s" scene ends worst_ps total_ps "ends missing by <10 <25 <50 <100 >=100 ps"]]
  set ends_by_scene [dict create]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set slacks [dict create]
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    dict set ends_by_scene $scene [dict keys $slacks]
    set counts [lrepeat [expr {[llength $bins] + 1}] 0]
    set worst 0.0
    set total 0.0
    dict for {end slack} $slacks {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      set bin 0
      while {$bin < [llength $bins] && -$slack >= [lindex $bins $bin]} {
        incr bin
      }
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    lappend lines [format "%-11s %6d %9.1f %10.1f  %s" $scene [dict size $slacks] $worst $total $counts]
  }

  # Ends that miss in capture alone, which the other modes' repair would not mend.
  set others {}
  foreach scene [dict keys $ends_by_scene] {
    if {![string match capture_* $scene]} {
      lappend others {*}[dict get $ends_by_scene $scene]
    }
  }
  foreach scene [dict keys $ends_by_scene] {
    if {[string match capture_* $scene]} {
      set own {}
      foreach end [dict get $ends_by_scene $scene] {
        if {$end ni $others} {
          lappend own $end
        }
      }
      lappend lines "$scene: [llength $own] ends miss in capture alone"
      foreach end [lrange $own 0 29] {
        lappend lines "  $end"
      }
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# HOLD ENDS
# Hold repair can leave an end whose setup has no room for the delay of the cell that it picks,
# as at the PCS inputs, whose window between setup at SS and hold in shift at FF is a few
# picoseconds wide. Each such end tries every hold cell and the smallest buffers of every flavour
# in front of its pin, and keeps the one that meets hold with setup still met, if any.
proc mend_hold_ends {} {
  set candidates {}
  foreach flavour [netlist_flavours] {
    foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
      lappend candidates ${name}_ASAP7_75t_$flavour
    }
  }
  set ends [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $end endpoint]] 1
  }
  set count 0
  unset_dont_use $::hold_cells
  foreach name [dict keys $ends] {
    set pin [get_pins $name]
    set best ""
    foreach master $candidates {
      set inst [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold_end -net_name hold_end_net]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= 0 && $setup >= 0 && ($best eq "" || $setup > [lindex $best 1])} {
        set best [list $master $setup $hold]
      }
      remove_buffers [get_cells [get_full_name $inst]]
    }
    if {$best eq ""} {
      puts "hold end $name: no cell meets hold with setup met"
      continue
    }
    set inst [insert_buffer -buffer_cell [lindex $best 0] -load_pins $pin -buffer_name hold_end -net_name hold_end_net]
    incr count
    puts [format "hold end %s: %s, setup %.1f ps, hold %.1f ps" $name {*}$best]
  }
  set_dont_use $::hold_cells
  return $count
}
