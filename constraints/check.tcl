set top $::env(TOP)
set netlist $::env(NETLIST)
set mode_sdc $::env(MODE_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty macros/dual_clock_ram_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_verilog $netlist
link_design $top

set failures {}
set notes {}

with_output_to_variable read_text [list read_sdc $mode_sdc]
puts $read_text
foreach line [split $read_text "\n"] {
    if {[string match "*Warning*" $line] || [string match "*Error*" $line]} {
        lappend failures "reading the constraints: $line"
    }
}

# UNCONSTRAINED
# check_setup lists ports and endpoints without a delay or clock. A port or
# endpoint whose paths are all bounded by set_max_delay is intended, and one
# that no path reaches yet (a scan port before stitching) is only noted.
proc path_kinds {args} {
    set kinds {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        dict set kinds [expr {[$end is_path_delay] ? "bounded" : "clocked"}] 1
    }
    if {[llength [find_timing_paths {*}$args -path_delay max -unconstrained]] && ![llength $kinds]} {
        dict set kinds open 1
    }
    return [dict keys $kinds]
}

proc port_or_pin {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return $port
    }
    return [get_pins $name]
}

proc judge {what object kinds} {
    global failures notes
    if {![llength $kinds]} {
        lappend notes "$what $object reaches no timed path in this mode"
    } elseif {"open" in $kinds} {
        lappend failures "$what $object has paths with no constraint"
    } else {
        lappend notes "$what $object is bounded by set_max_delay"
    }
}

with_output_to_variable setup_text [list check_setup -verbose]
puts "CHECK SETUP"
puts $setup_text
set section ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> _ section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    switch -glob -- $section {
        "input port*" {
            judge "input" $name [path_kinds -from [get_ports $name]]
        }
        "output port*" {
            judge "output" $name [path_kinds -to [get_ports $name]]
        }
        "unconstrained endpoint*" {
            judge "endpoint" $name [path_kinds -to [port_or_pin $name]]
        }
        default {
            lappend failures "$section: $name"
        }
    }
}

# CROSSINGS
# Every path between two clocks must end in a set_max_delay bound. A pair
# with no path leaves its bound matching nothing.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        set from [get_name $launch]
        set to [get_name $capture]
        set kinds [path_kinds -from $launch -to $capture]
        if {"clocked" in $kinds || "open" in $kinds} {
            lappend failures "paths from $from to $to are timed as synchronous"
        } elseif {[llength $kinds]} {
            lappend notes "paths from $from to $to are bounded by set_max_delay"
        } else {
            lappend notes "no path from $from to $to"
        }
    }
}

# REGISTERS
set registers [all_registers -edge_triggered -cells]
set clocked [all_registers -edge_triggered -cells -clock [all_clocks]]
lappend notes "[llength $clocked] of [llength $registers] registers are reached by a clock"

# REPORTS
puts "CLOCKS"
report_clock_properties
puts "CASE ANALYSIS"
report_constant [get_ports {test_mode scan_en}]
puts "WORST SLACK"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "SETUP PATHS"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
puts "HOLD PATHS"
report_checks -path_delay min -group_path_count 20 -format end

# VERDICT
puts "NOTES"
foreach note $notes {
    puts "  $note"
}
if {[llength $failures]} {
    puts "CONSTRAINTS FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CONSTRAINTS PASS"
