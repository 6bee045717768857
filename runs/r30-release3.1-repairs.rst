Run r30: the seven repairs of release 2.1 in the bench
======================================================

What ran
--------

Release 2.1's RTL and bench, as ``build/r21/src`` holds them, were copied
into a work folder of their own three times: for the APB response, for the
slot count, and for the queues and resets. A fourth copy took the new bench
runs, written from the rules that the repairs must keep. Each copy was built
in Verilator and run at a 0.8 ns core clock. The repairs and the runs now
stand in ``eco/r31-rtl.patch`` and ``eco/r31-bench.patch``, which
``make r31-release-source`` applies after release 2.1's patches.

Each new run was first run on release 2.1's RTL, where each fails at its
fault's step:

.. list-table::
   :header-rows: 1

   * - Run, step
     - First failing check on release 2.1
   * - ``repair_queues``, frame held after beat 40
     - ends with /E/ after 640 bytes, expected 656
   * - ``repair_queues``, core resets at random points, round 17
     - a queued frame of port 1 never leaves
   * - ``repair_queues``, 17 frames aborted after one beat
     - port 2 holds 64 credits, expected 62
   * - ``repair_slots``, strobe onto port 7's count
     - port 0 ends its frame with /E/ in parity slot 27
   * - ``repair_resets``, overlap of 0.05 ns
     - port 0 holds 50 credits, neither 64 nor 39 or 46
   * - ``repair_resets``, ``rst_fab_n`` alone at beat 20
     - ``fab_tready`` high after a first beat, frames lost, 63 credits
   * - ``repair_apb``, core reset during a read
     - 99 of 251 reset times give data 0 without ``apb_pslverr``

The bench's source now abandons its interrupted frames after every fabric
reset, so ``reset_fab`` also fails on release 2.1.

Results on the repaired RTL
---------------------------

With all seven repairs, the first version of the new runs failed in two
runs, ``repair_queues`` and ``repair_resets``::

    BENCH FAIL 66099.799 ns: after 1 aborted frames port 2 holds 64 credits, expected 62 free entries [repair_queues 17 frames aborted after one beat]
    BENCH FAIL 7664.000 ns: port 0 frame cut by the core reset matches nothing sent (LLID aeda, 872 bytes) [repair_resets joint reset 3 among traffic]
    BENCH FAIL 17864.799 ns: port 0 holds 60 credits after a reset overlap of 0.05 ns, rst_core_n first, neither 64 (joint reset) nor 45 or 56 (queue kept) [repair_resets a reset overlap of 0.05 ns, rst_core_n first]

Each was the bench's reading. The repaired ingress ends an aborted frame on
an end entry of its own, so such a frame holds three entries after one beat
(header, beat and end entry), and the reader reads a disabled port's head
frame ahead and returns its credits. After n aborted frames the credits read
64 - 3(n - 1), exactly. The cut-frame check compared a frame cut by a joint
reset with the head of the expected list, where an earlier fabric reset had
left a dropped frame. The bench now counts the end entry, accepts the head
frame's read-ahead (at most five entries), and retires dropped frames before
it matches a cut one.

With that bench, the four new runs and ``reset_fab``, ``errors``,
``reset_core +apb_phase`` and ``workload`` pass on the repaired RTL. The other
eight runs passed on the same bench before its last edit, which changed
only a failure message and removed trace lines. On release 2.1's RTL
``repair_queues`` and ``repair_resets`` still fail at their faults' steps.

Directed checks of each repair in its own folder, outside the bench, gave:
no port served again within 8 cycles in any of the twelve runs (release 2.1
showed gaps of 1 to 7 cycles); 804 of 804 reads across core resets return
the value written; 21 joint and 59 kept decisions with 64 credits each time
over 80 reset overlaps; and 32 records held at once.

Size, synthesis and a first layout
----------------------------------

The queue repairs add 1,460 flops and 128 clock gates, counted by a plain
Yosys synthesis, most of them in the 32-record FIFOs. ``make r31-layout
THREADS=8`` on commit 5ec4d47 (the RTL of this record) ran gated synthesis,
the power patch and release 3.0's layout stages to the routed database in
about 20 minutes. The layout flow's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run r28)
     - Release 3.1 (this run)
   * - Worst setup, SS
     - +33.4 ps
     - +24.7 ps
   * - Worst hold, FF
     - +1.2 ps
     - +2.1 ps
   * - Cell area
     - 9,235.4 um2
     - 10,013.4 um2

Its ``final.def`` has SHA-256 09b714a9... The picture is
``doc/layout.png``. Then ``signoff run signoff/ribwort_mpcp_r31.toml
--only slack,power -j 8`` ran on it and passed both groups::

    PASS  slack        54 of 54 items passed, 661 s
    figures: power_mw=112.13 period_ns=0.8 setup_slack_ns=0.031149 hold_slack_ns=0.001133

Sign-off's worst setup is +31.1 ps (func, SS) and worst hold +1.1 ps (FF).
Standard-cell power on the workload is 18.257 mW (clock 4.853, sequential
8.481, combinational 4.923), against release 3.0's 18.232 mW in run r28 and
the 17.96 mW that release 3.0's plan asked for. Equivalence, the project's
checks and the other sign-off groups did not run on it.

Not done
--------

- The crossing entries that the new handshake and the removed record read
  pointer change, and the interface note's reset table, credit return
  (the end entry), slot and APB rows for release 3.1.
- A frame whose last word leaves in the first cycle of a core reset is
  counted as dropped. This is also true of release 2.1, and is not repaired.
- Equivalence, the checks and sign-off of the layout, and the README's
  move to release 3.1.
