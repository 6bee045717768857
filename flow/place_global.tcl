source [file join [file dirname [info script]] setup.tcl]
source scripts/flow_checks.tcl
set_thread_count 4

load_stage scan_swap
stop_on_unmatched timing_setup

# EAST PORT REGISTERS
# Each register on a pcs_ port stands level with its pin, at the east end of its row, and stays
# there through global placement, so that the pipeline is built around the band.
place_east_registers FIRM

# GLOBAL PLACEMENT
# Timing drives the placement with ideal clocks. The scan inputs are still open, so the shift
# paths play no part in it.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/place_global.paths
report_figures place_global

save_stage place_global
