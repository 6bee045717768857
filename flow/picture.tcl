source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

read_libraries
read_def $out/placed.def

# PICTURE
# The supply nets stay out of the picture, since at this scale the rails and mesh hide the cells.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $out/placed.png
