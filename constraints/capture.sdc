# The flow sets this to 1 and sources the file again once the tree is built,
# which turns the port delays below to the registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In scan capture the clock muxes pass scan_clk to all four trees, so every
# path between the trees, crossings and memory ports included, is a path of
# one clock. scan_en is not held: it falls for the capture pulse and rises
# again for the shift, so it is timed as an input below, to every scan flop
# and clock gate.
set_case_analysis 1 [get_ports test_mode]

# Synthesis builds each clock mux glitch-free, with a consensus term that
# keeps an arc from the functional clock whatever test_mode holds. The mux
# output no longer depends on that clock here, so hold the four still.
set_case_analysis 0 [get_ports {core_clk fab_clk tod_clk apb_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both RAMs have a typical view only, so they carry 10% at every corner.
foreach macro {dual_clock_ram_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT ELECTRICAL
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT DELAYS
# The tester drives and samples every data port on scan_clk, half a period
# from the edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan enable, switched by the tester between shift and capture
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]

# Scan chains, which shift whenever scan_en rises
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]

# Functional ports, held by the tester
set data_inputs [get_ports {
    pcs_slot_strobe pcs_codeword_flag
    dba_grant_data* dba_grant_port* dba_grant_valid
    fab_tdata* fab_tkeep* fab_tlast fab_tdest* fab_tuser* fab_tvalid
    tod_time* tod_pps
    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*
}]
set data_outputs [get_ports {
    pcs_tx_word*
    dba_grant_ready*
    fab_tready fab_credit*
    apb_prdata* apb_pready apb_pslverr
}]
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max 5000 $data_inputs
set_output_delay {*}$outside -min 0 $data_outputs
set_output_delay {*}$outside -max 5000 $data_outputs

# RAW RESETS
# Each raw reset, asserted and released at any time, reaches only two-flop
# synchronizers, all on scan_clk here.
set raw_resets [get_ports {rst_core_n rst_fab_n rst_tod_n rst_apb_n}]
set_max_delay -ignore_clock_latency -from $raw_resets 800
set_false_path -hold -from $raw_resets
