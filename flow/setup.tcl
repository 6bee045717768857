set platform $::env(FLOW_HOME)/platforms/asap7
set out [file normalize $::env(FLOW_OUT)]
set top ribwort_mpcp
file mkdir $out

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

proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  set flavours [netlist_flavours]
  puts "Cell flavours: $flavours"
  foreach tag $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    set name [dict get {R RVT L LVT SL SLVT} $tag]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib*]] 0]
    }
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
  }
}

# CHECKPOINTS
proc load_stage {name} {
  read_libraries
  read_db $::out/$name.odb
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# TIMING
# Repair may not use the weak cells, nor the scan flops and clock gates, which only the scan
# swap and the RTL place.
proc timing_setup {} {
  global platform
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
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

# MACRO PLAN
# The grant and log memories stand one channel east of the queue columns, so that the pins of
# the north and south edges can pass beside them.
set west_strip 10.0
set column_channel 10.0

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
  set west_x [expr {$left + $::west_strip}]
  set east_x [expr {$west_x + $ram_width + $::column_channel}]
  set column_y [expr {($bottom + $top - 4 * $ram_height) / 2.0}]
  set single_x [expr {$east_x + $ram_width + $::column_channel}]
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
