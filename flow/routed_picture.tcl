source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

read_libraries
read_def $out/final.def

# PICTURE
# At about 600 pixels for the long edge, the supply mesh would cover the wires, so it is left out.
set die [[ord::get_db_block] getDieArea]
set long_edge [expr {max([$die dx], [$die dy]) / double([dbu])}]
save_image -resolution [expr {$long_edge / 600.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $out/routed.png
