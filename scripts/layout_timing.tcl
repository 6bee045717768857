set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "ERROR $path is missing"
    exit 2
  }
  return $path
}

# LAYOUT
# Libraries of one corner, so that no latency mixes corners.
proc load_layout {corner} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef [need_file macros/dual_clock_ram_128x64.lef]
  read_lef $platform/lef/fakeram_256x64.lef
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
      if {![llength $found]} {
        puts "ERROR no $group $flavour Liberty at corner $corner"
        exit 2
      }
      read_liberty [lindex [lsort $found] 0]
    }
  }
  read_liberty [need_file macros/dual_clock_ram_128x64.lib]
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_def [need_file [setting CHECK_DEF]]
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# CONSTRAINTS
# The mode's constraints as after the tree, with propagated clocks, and the parasitics that
# the layout's own run wrote.
proc load_mode {mode} {
  global platform
  set ::clock_tree_built 1
  read_sdc [need_file constraints/$mode.sdc]
  source $platform/setRC.tcl
  read_spef [need_file [setting CHECK_SPEF]]
  sta::worst_slack_cmd max
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc write_lines {lines} {
  set file [open [setting CHECK_OUT] w]
  puts $file [join $lines \n]
  close $file
}
