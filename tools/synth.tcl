lassign $argv design_file sdc_file out_dir view
file mkdir $out_dir
set_thread_count 4

# DESIGN DESCRIPTION
proc design_value {text key} {
    set depth 0
    set length [string length $text]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $text $index]
        switch -- $char {
            "\{" - "\[" { incr depth }
            "\}" - "\]" { incr depth -1 }
            "\"" {
                set close [string first "\"" $text [expr {$index + 1}]]
                set word [string range $text [expr {$index + 1}] [expr {$close - 1}]]
                if {$depth == 1 && $word eq $key} {
                    set rest [string range $text [expr {$close + 1}] end]
                    if {[regexp {^\s*:\s*\[([^\]]*)\]} $rest -> items]} {
                        return [regexp -all -inline {[^\s",]+} $items]
                    }
                    regexp {^\s*:\s*"([^"]*)"} $rest -> value
                    return $value
                }
                set index $close
            }
        }
    }
    error "$design_file has no top-level \"$key\""
}

set handle [open $design_file]
set design [read $handle]
close $handle
set top [design_value $design top]
set rtl_files [design_value $design files]
set macros [design_value $design macros]

# LIBRARIES
# The first file sets the units to ps and fF, so the macros' views, which
# are in ns and pF, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    if {[file exists macros/$macro.lib]} {
        read_liberty macros/$macro.lib
    } else {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    if {[file exists macros/$macro.lef]} {
        read_lef macros/$macro.lef
    } else {
        read_lef $platform/lef/$macro.lef
    }
}

# CELLS
# The platform's bars, and flops without a scan twin: scan insertion swaps
# each flop for its SDF twin after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# RTL
# The module view keeps every module apart, optimized across the borders,
# only to count cells and area by unit. The flat netlist is the one used.
if {$view eq "modules"} {
    set_keep_hierarchy -all -across
}
read_rtl -top $top $rtl_files
link_design $top

# Clock gates that the RTL places keep their cells, enabled or not.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort medium

if {$view eq "modules"} {
    write_netlist -flat -paths $out_dir/$top.modules.v
    report_cell_usage > $out_dir/cells.rpt
    exit 0
}

write_netlist $out_dir/$top.synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 40 > $out_dir/paths.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
write_register_record $out_dir/registers.tsv
