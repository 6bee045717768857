Run r14: capture mode, memory strap ends and the hold tally
==========================================================

What ran
--------

Three layouts were built from synthesis to GDS with ``make layout
THREADS=4`` in one build folder, each in 14 to 16 minutes:

- r14a, the memory abstract with its supply straps starting 96 nm in from
  the edge, and the capture mode in the flow (commit df82769);
- r14b, the same with 120 nm straps, which stopped in the grid stage;
- r14c, the memories placed clear of the mesh straps (commit c2354d9).

On r14a, sign-off's slack, electrical, clocks, sdc, constrained, exceptions
and crossings groups ran with ``--only``. On r11's final layout the same
groups ran once with the capture mode added, before any repair for it. The
deck's M4 to M9 rules ran over the whole die of r11, r14a and r14c, as
described under Strap ends below.

Capture mode
------------

In capture ``scan_clk`` clocks all four trees and ``scan_en`` is timed as an
input. The cts stage now lists, per scene, the ends that miss hold after the
tree and before any repair (``cts.hold_before_repair``). On r11's placement,
which r14a keeps::

    scene         ends  worst_ps   total_ps  ends missing by <10 <25 <50 <100 >=100 ps
    FF            1028     -36.2   -12893.1  557 256 215 0 0
    shift_FF      1196     -52.2   -20049.0  641 169 384 2 0
    capture_FF    1237     -52.2   -20475.7  669 182 384 2 0
    capture_FF: 41 ends miss in capture alone

The 41 ends are all scan enable pins of ``u_stamper.queue_entry`` flops.
No path between two trees misses in capture alone. The four trees are
level under ``scan_clk`` already, because the tree builder balances the
scan clock's branches to the four muxes against the trees below them:
``scan_clk`` spreads over 36 ps across all 15,405 sinks at SS. Run r11's
final layout, timed in capture without any repair for it, missed hold at
the same 41 ends only, by up to 37.0 ps at SS and 32.7 ps at FF.

We therefore kept hold buffers and the existing trees. Levelling the trees
further would gain nothing that the figures show, and capture enables per
domain would change the frozen RTL and the port list for 41 ends that a few
cells mend. The flow now repairs hold in a capture scene at SS and FF. It
also gives ``scan_en`` a port buffer, since it switches in capture.

On r14a, sign-off's slack group passed all 54 items. Setup and hold in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 15.0
     - 91.9
     - 131.0
     - 24.9
     - 15.5
     - 5.4
   * - shift
     - 599.1
     - 668.8
     - 706.6
     - 24.9
     - 15.5
     - 5.4
   * - capture
     - 599.1
     - 668.8
     - 706.6
     - 24.9
     - 15.5
     - 5.4

The worst hold end is the same input port path in all three modes.

Strap ends
----------

A run of the deck's M4 to M9 rules over the whole die of r11 found 32
M4.S.2 markers and one M4.W.3 marker in the via cell ``VIA45_1_4_114_114``,
which stands 56 times in the layout. Both come from the mesh straps on M9
that cover the end of a memory's M4 supply strap in part. The grid generator
puts a via array of three or four cuts there, whose M4 pad is 374 to 422 nm
wide and 96 nm tall. The GDS has no abstract strap beneath it, so the pad
alone breaks M4.W.3 (no M4 narrower than 481 nm may be an even multiple of
24 nm tall). At the ends next to the memories' pin edges the pad also
stood 24 nm from the end of a pin's wire, where M4.S.2 asks for 40 nm.

- The memory generator now starts the supply straps 96 nm in from the edge
  instead of 48 nm. Alone, this left the via arrays where they were (r14a):
  the 32 M4.S.2 markers went, and M4.W.3 stayed on the narrower three-cut
  pads.
- 120 nm straps (r14b) would have met M4.W.3, but the grid generator then
  dropped every via stack over the two log memories, whose kit abstract has
  96 nm straps, and the grid check stopped the stage.
- The floorplan now moves each memory column east to the first place where
  both ends of every memory supply strap lie 50 nm clear of the mesh straps
  of their net (r14c). The west strip became 10.80 um and the two channels
  10.28 and 10.33 um. The grid then holds only whole six-cut arrays over the
  memories, 800 nm wide.

Markers of the whole-die run of the M4 to M9 rules; every other class that
it found (M4.S.3 to M4.S.5, M5.W.2, M5.S.5, the via arrays' AUX.2 rules and
the M8 and M9 rules) is one that stock blocks break too:

.. list-table::
   :header-rows: 1

   * - Layout
     - M4.S.2
     - M4.W.3 (via cells, instances)
   * - r11
     - 32
     - 1, 56
   * - r14a
     - 0
     - 1, 56
   * - r14c
     - 0
     - 0
   * - r15 (r14c with the rebuilt clock tree)
     - 0
     - 0

Hold tally
----------

The flow's tally in r11 was 6,738 cells and 440.0 um2, and the layout check
counted 6,864 cells and 450.5 um2. The flow summed the cells that each call
of hold repair reported. The setup repair inserts hold cells as well, under
the same names: its logs show 108 in the tree stage and 11 in the route
stage of r11, which accounts for 119 of the 126 cells. The rest was not
traced. The flow now counts the cells named by hold repair (``hold`` and a
number, and ``hold_end`` for the mended ends) at the end of the tree and
route stages, with their sizes as they stand, and the check counts the same
names.

Not checked
-----------

Sign-off's drc group did not run on the r14 layouts; on r15's it ran with
two extra window draws (see run record r15). The whole-die runs cover only the
deck's M4 to M9 rules. Run r14a's cell area was not kept.
