set name dual_clock_ram_128x64
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "macros"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$name.lef
read_liberty $views/$name.lib

set failures {}
set master [[ord::get_db] findMaster $name]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {$width != 16.72 || $height != 28.08 || [$master getType] ne "BLOCK"} {
    lappend failures "outline $width x $height [$master getType]"
}

# PINS
# Write pins on the west edge and read pins on the east edge, all on M4 and
# on a track, each with its Liberty pin.
set signals 0
foreach term [$master getMTerms] {
    set pin [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    if {![llength [get_lib_pins -quiet $name/$pin]]} {
        lappend failures "$pin has no Liberty pin"
    }
    foreach shape [[lindex [$term getMPins] 0] getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set edge [expr {[string match wr_* $pin] ? "west" : "east"}]
        set at_edge [expr {$edge eq "west" ? [$shape xMin] == 0 : [$shape xMax] == [$master getWidth]}]
        if {$layer ne "M4" || !$at_edge || ($y - 12) % 48 != 0} {
            lappend failures "$pin lies on $layer at x $x, off its $edge track"
        }
    }
}
if {$signals != 146} {
    lappend failures "$signals signal pins, not 146"
}

if {[llength $failures]} {
    puts "MACRO VIEWS FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "MACRO VIEWS PASS: $signals signal pins on their edges and tracks, each with its Liberty pin"
