source [file join [file dirname [info script]] setup.tcl]

load_stage final

# SUPPLY NETLIST
# Every cell with its VDD and VSS pins, taps and fillers among them, as LVS against the GDS wants
# them.
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
