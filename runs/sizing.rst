Sizing: STAMP_CONTEXTS
======================

What ran
--------

Synthesis of the full RTL at commit 1f2fe20 with each legal value of
``STAMP_CONTEXTS``, and the layout flow through detailed placement at the
planned value (run r06).

.. list-table::
   :header-rows: 1

   * - STAMP_CONTEXTS
     - Synthesized cells
     - Placed instances
   * - 1
     - 37,853
     - about 45,000 (estimate)
   * - 2
     - 41,720
     - 49,351 (run r06)
   * - 3
     - 45,879
     - about 54,500 (estimate)

A step costs about 4,000 synthesized cells over all ports, more than the
2,500 that the plan expected, because each context holds the captured
correctionField, the ingress time and the adder pipeline. The placed figures
for 1 and 3 add the same taps, tie cells and repair buffers as at 2.

What it decided
---------------

``STAMP_CONTEXTS`` stays at 2, which comes nearest 50,000 placed instances
(649 below). The outline is derived from the synthesis at this value once the
RTL is frozen.
