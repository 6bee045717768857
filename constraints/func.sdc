# The flow sets this to 1 and sources the file again once the tree is built,
# which turns the port delays below to the registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

create_clock -name tod_clk -period 8000 [get_ports tod_clk]
set_clock_uncertainty -setup 240 [get_clocks tod_clk]
set_clock_uncertainty -hold 10 [get_clocks tod_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional operation the clock muxes pass the four functional clocks,
# and every clock gate and scan flop follows its functional enable and data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Synthesis builds each clock mux glitch-free, with a consensus term that
# keeps an arc from scan_clk whatever test_mode holds. The tester keeps
# scan_clk low in functional operation, so hold it there for the timer.
set_case_analysis 0 [get_ports scan_clk]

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

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# East, PCS on core_clk
set outside [at_mean_arrival core_clk]
set pcs_inputs [get_ports {pcs_slot_strobe pcs_codeword_flag}]
set_input_delay {*}$outside -min 0 $pcs_inputs
set_input_delay {*}$outside -max 520 $pcs_inputs
set_output_delay {*}$outside -min 0 [get_ports pcs_tx_word*]
set_output_delay {*}$outside -max 520 [get_ports pcs_tx_word*]

# North, DBA grants on core_clk
set dba_inputs [get_ports {dba_grant_data* dba_grant_port* dba_grant_valid}]
set_input_delay {*}$outside -min 0 $dba_inputs
set_input_delay {*}$outside -max 320 $dba_inputs
set_output_delay {*}$outside -min 0 [get_ports dba_grant_ready*]
set_output_delay {*}$outside -max 320 [get_ports dba_grant_ready*]

# West, fabric stream on fab_clk
set outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports {fab_tdata* fab_tkeep* fab_tlast fab_tdest* fab_tuser* fab_tvalid}]
set fab_outputs [get_ports {fab_tready fab_credit*}]
set_input_delay {*}$outside -min 0 $fab_inputs
set_input_delay {*}$outside -max 560 $fab_inputs
set_output_delay {*}$outside -min 0 $fab_outputs
set_output_delay {*}$outside -max 560 $fab_outputs

# North, ToD on tod_clk
set outside [at_mean_arrival tod_clk]
set tod_inputs [get_ports {tod_time* tod_pps}]
set_input_delay {*}$outside -min 0 $tod_inputs
set_input_delay {*}$outside -max 4000 $tod_inputs

# South, APB on apb_clk
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -min 0 $apb_inputs
set_input_delay {*}$outside -max 5000 $apb_inputs
set_output_delay {*}$outside -min 0 $apb_outputs
set_output_delay {*}$outside -max 5000 $apb_outputs

# CROSSINGS
# Gray-coded queue and record pointers cross both ways through two-flop
# synchronizers. Bound each path to one core period so that the bits of a
# pointer arrive within one capture cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 800
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 800
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ToD samples and the PPS flag cross by four-phase handshake with the data
# held, and the time side's reset state through a two-flop synchronizer. One
# core period keeps the held data ahead of the synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk] 800
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk] 800
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]

# Register accesses, read data and the core reset state cross by four-phase
# handshake with held data and a two-flop synchronizer, bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 800
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 800
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# RAW RESETS
# Each raw reset, asserted and released at any time, reaches only two-flop
# synchronizers in the domains that it resets.
set raw_resets [get_ports {rst_core_n rst_fab_n rst_tod_n rst_apb_n}]
set_max_delay -ignore_clock_latency -from $raw_resets 800
set_false_path -hold -from $raw_resets

# SCAN PORTS
# The chains shift only in the shift mode, which times the scan ports against
# scan_clk. Here they carry nothing, so a bound of one scan period keeps them
# from standing open.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 10000
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 10000
