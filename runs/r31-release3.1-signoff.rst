Run r31: release 3.1 signed off
===============================

What ran
--------

Run r30's layout of release 3.1 (``final.def`` SHA-256 09b714a9...) first
went through sign-off's logic groups. Two failed:

- design: the bench had 16 runs, and sign-off takes twelve at most.
- crossings: the joint-reset handshake's four levels were unlisted, and the
  entry for the frame-end record FIFO's read pointer matched nothing, since
  release 3.1 no longer returns that pointer.

Commit 9ca3067 makes each repair test follow a standard run on the same
block (``+then=NAME``), lists the handshake's levels as synchronised
crossings in release 3.1's configuration, and moves the read pointer's entry
to a file that only releases 1.0 to 3.0 include. ``make r31-checks`` also
failed the four-state check. Its simulation stopped on the write pointer
assertion of ``queue_pair`` in every fabric cycle of power-up, since the
pointers stay unknown until the handshake's joint reset clears them, where
release 2.1's joint reset acted at once. The assertion now also waits for
known pointers. Synthesis gave the same netlist, so make kept the layout.
All twelve runs pass on release 3.1's RTL. On release 2.1's RTL the four
combined runs fail, and each repair test alone still fails at its fault's
step::

    FAIL test=repair_queues: ... ends with /E/ after 640 bytes, though its beat 40 was transferred 601.1 ns before the /E/ word [repair_queues newest entry held]
    FAIL test=repair_slots: ... port 0 ends its frame with /E/ in parity slot 27 [repair_slots strobe moved onto port 7's count ...]
    FAIL test=repair_resets: ... fab_tready is high in the cycle after a first beat [repair_resets rst_fab_n alone at beat 20 of 63]
    FAIL test=repair_apb: ... completes without apb_pslverr and with data 00000000, expected 0000d32b or apb_pslverr [...]

Commit 8cbc157 makes ``make signoff``, CI and the hand-off take release 3.1
alone. ``make signoff THREADS=8`` then ran in the development build. Sign-off
passed 31 groups (antenna and levels not applicable) and stopped only on the
record row, which release 3.1 did not yet have::

    SIGNOFF FAIL ribwort_mpcp-r31 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Of the project's checks, the gate and reset check failed to start, since it
forced the synchronizer flops of the raw-reset copies that release 3.1
removed. Commit 85af242 lets it force the handshake's
registers instead, and all 329 inferred gates pass in the six reset and
handshake states. A copy of the netlist with every core_clk gate's enable
tied high fails it with 1,068 faults. ``make r31-checks`` then passed every
check.

``signoff run --record`` on the groups that give the recorded figures (size,
placement, bench, slack, routing, power, exceptions, constrained and goals)
passed each of them in about 25 minutes and wrote release 3.1's rows of
``runs/signoff.csv``.

A new clone of commit dbbc717, with an empty build folder, built release
2.0's and release 3.1's layouts with ``make r31-layout release2.0-identity
THREADS=4``. Its ``final.def`` is the development build's (SHA-256
09b714a9...), and release 2.0's is run r20's. The clone was then moved to
commit d269e6e, which changes no input of a stage, and beside the project's
tree, where sign-off's lock group finds the locked files. A first start
elsewhere had given that group as not applicable and was stopped. There
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` rebuilt no stage, and
sign-off ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ribwort_mpcp-r31: 32 passed; not applicable: antenna, levels

The project's checks beside it failed at the utilization check, whose
netlist, release 2.1's synthesis, ``make signoff`` no longer built::

    ERROR cannot read netlist build/r21/synth/ribwort_mpcp.synth.v: No such file or directory
    FAIL utilization: the check did not finish, see build/r31/checks/utilization.log

The checks that follow it in ``make r31-checks`` did not run. Commit 3edc5a7
makes ``r31-checks`` build that synthesis first. The same clone, moved to
that commit, then ran ``make r31-checks THREADS=8`` alone, and every check
passed: scan shift, four-state reset, hold buffers, SLVT share, clock
trees, utilization (54.26%), east spread, spares, the gates against resets
(0 faults), the power patch's proof, both equivalence jobs, the register
checks through all twelve runs and the asynchronous reset check. Sign-off did not run again at that commit, since only the build rule
of the project's checks changed.

Beside them, ``.ci/run`` ran in a new clone of commit d269e6e with an empty
HOME: 5 of 5 steps passed (function 1,506 s, early 500 s, equivalence
205 s, place 89 s, floorplan 37 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
   * - Worst setup, func at SS
     - +31.1 ps
   * - Worst hold, FF
     - +1.1 ps
   * - Hold cells
     - 1,390 cells, 115.0 um2, 1.18% (limit 2.5%)
   * - core_clk skew SS / TT / FF, insertion SS
     - 55.2 / 42.1 / 39.3 ps, 303.2 ps
   * - fab_clk skew SS / TT / FF
     - 38.9 / 32.7 / 33.0 ps
   * - Standard-cell power (clock, sequential, combinational)
     - 18.257 mW (4.853, 8.481, 4.923)
   * - Whole block on the workload
     - 112.13 mW
   * - IR drop, VDD / VSS
     - 1.47% / 1.24%
   * - Placed standard cells at sign-off
     - 50,162
   * - Frame throughput, small frames, PTP error
     - 68.825 Gb/s, 57.009 Gb/s, 173 ps (411 ps over the sweep)
   * - Lines and branches covered
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
   * - Bench runs together (``rtl_simulation_s``)
     - 44.1 s

The three surviving mutants are ``queue_reader`` ``doomed[2]``,
``tdm_scheduler`` ``tail_now[2]`` and the inverted clock of one record
register, which the verification notes discuss.

Readings
--------

- The bench's twelve runs take 44.1 s by sign-off's count, over the 40 s
  that sign-off asks for. The bench group does not fail on it.
- The power figure is 86.4% of release 2.1's 21.135 mW. Release 3.1's
  configuration records it without a bound. Release 3.0's goal of 85% is not
  met, and its pending rows stay.
