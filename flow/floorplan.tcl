source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesized cells and the macros at the starting utilization. The die is a 3:2
# rectangle standing upright, and the core sits inside it by a margin that leaves room for the pins.
set utilization 0.54
set margin 1.08
set scale [expr {double([dbu]) * [dbu]}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# (W - 2m)(1.5W - 2m) = core area, solved for the die width W
set width [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_target)) / 3.0}]
set width [expr {0.002 * ceil($width / 0.002)}]
set height [expr {1.5 * $width}]

set die_line [format "die: width W from (W - 2 x %.2f)(1.5 W - 2 x %.2f) = %.1f, W = %.3f um, height 1.5 W = %.3f um" \
  $margin $margin $core_target $width $height]

# A release after RTL freeze keeps the frozen die, which FLOW_DIE gives, whatever its netlist.
if {[info exists ::env(FLOW_DIE)] && $::env(FLOW_DIE) ne ""} {
  lassign $::env(FLOW_DIE) width height
  set die_line [format "die: fixed at RTL freeze, W = %.3f um, height %.3f um" $width $height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale}]
set derivation [list \
  [format "standard cells: %d instances, %.1f um2" $cell_count $cell_area] \
  [format "macros: %d instances, %.1f um2" $macro_count $macro_area] \
  [format "core target: (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area $utilization $core_target] \
  $die_line \
  [format "core after snapping to rows and sites: %.3f x %.3f um at (%.3f, %.3f), %.1f um2" \
     [expr {[$core dx] / double([dbu])}] [expr {[$core dy] / double([dbu])}] \
     [expr {[$core xMin] / double([dbu])}] [expr {[$core yMin] / double([dbu])}] $core_area] \
  [format "starting utilization: %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "die_um %.3f %.3f" $width $height] \
  [format "core_um %.3f %.3f %.3f %.3f" \
     [expr {[$core xMin] / double([dbu])}] [expr {[$core yMin] / double([dbu])}] \
     [expr {[$core xMax] / double([dbu])}] [expr {[$core yMax] / double([dbu])}]]]
puts [join $derivation \n]
set file [open $out/outline.txt w]
puts $file [join $derivation \n]
close $file

# TRACKS
# Every routing layer gets tracks at its own pitch, offset by half its width. M2 follows the cell
# rows instead: a track on each rail and six inside each row at the first and last pitch of its rule.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "Pad"} {
    continue
  }
  set name [$layer getName]
  set pitch [expr {[$layer getPitch] / double([dbu])}]
  set offset [expr {[$layer getWidth] / 2.0 / [dbu]}]
  if {$name eq "M2"} {
    set row 0.270
    set first 0.045
    set inner 0.036
    make_tracks M2 -x_offset $offset -x_pitch 0.036 -y_offset 0.0 -y_pitch $row
    for {set y $first} {$y < $row - $first + 0.001} {set y [expr {$y + $inner}]} {
      make_tracks M2 -x_offset $offset -x_pitch 0.036 -y_offset $y -y_pitch $row
    }
  } else {
    make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }
}

# TAPS
# Taps every 25 um in a checkerboard keep each cell within about 13 um of a tap on both wells,
# well inside the kit's 30 um. Each row end gets a tap as its end cap, so short rows are covered too.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

save_stage floorplan
