source [file join [file dirname [info script]] layout_timing.tcl]

load_layout SS
set spef [setting CHECK_SPEF]

# The functional clocks mark the clock nets, which the estimate prices with the kit's clock wires.
set ::clock_tree_built 1
read_sdc [need_file constraints/func.sdc]
source $platform/setRC.tcl

# A routed layout is extracted. One that is only placed gets the placement estimate, and says so.
if {[is_routed]} {
  extract_parasitics -ext_model_file [need_file $platform/rcx_patterns.rules]
  write_spef $spef
  puts "PARASITICS extracted from the routed wires"
} else {
  estimate_parasitics -placement -spef_file $spef
  puts "PARASITICS estimated from the placement, no routed wires found"
}
need_file $spef
