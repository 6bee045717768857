# CLOCK GATING
# The synthesis script bars every ICG cell, so the kit's gate is freed and inference turned on
# just before the script's read_rtl, and the script itself is sourced unchanged.
# A flop that holds its value still takes about 0.65 fJ a cycle at SS (0.45 fF of clock pin and
# 0.47 fJ inside), and a shut ICGx1 about 0.92 fJ (2.06 fF and 0.10 fJ), so a gate pays from two
# bits. The layout builds a tree behind every gate, as it does behind the RTL's own gates of up to
# 217 flops, so -max_bits only keeps the estimate from splitting a set by the drive of one ICGx1.
# No enable of the design holds more than 72 bits, and 128 leaves every set whole. Within that
# limit the estimate counts no tree behind a gate, so the enables' slack is read again once the
# tree is built.
rename read_rtl read_rtl_plain
proc read_rtl {args} {
    unset_dont_use ICGx1_ASAP7_75t_R
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2 -max_bits 128
    read_rtl_plain {*}$args
}

source tools/synth.tcl

# HINTS
write_hints [lindex $argv 2]/hints
