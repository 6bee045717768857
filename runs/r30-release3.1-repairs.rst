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

With all seven repairs, 14 of the 16 runs pass: the twelve runs of release
2.1, ``reset_fab`` under the new source rule included, and ``repair_slots``
and ``repair_apb``. Two fail::

    BENCH FAIL 66099.799 ns: after 1 aborted frames port 2 holds 64 credits, expected 62 free entries [repair_queues 17 frames aborted after one beat]
    BENCH FAIL 91949.600 ns: port 2 frame 2012, sent with credit behind 18 aborted frames, never leaves [repair_queues 18 frames aborted after one to three beats on two ports]
    BENCH FAIL 7664.000 ns: port 0 frame cut by the core reset matches nothing sent (LLID aeda, 872 bytes) [repair_resets joint reset 3 among traffic]
    BENCH FAIL 17864.799 ns: port 0 holds 60 credits after a reset overlap of 0.05 ns, rst_core_n first, neither 64 (joint reset) nor 45 or 56 (queue kept) [repair_resets a reset overlap of 0.05 ns, rst_core_n first]

The repaired ingress ends an aborted frame on an end entry of its own, so an
aborted frame takes one entry more than the source paid for, and the reader
reads a disabled port's head frame ahead. The bench's credit model counts
neither. Which of the RTL and the bench is wrong at these steps is not yet
decided.

Directed checks of each repair in its own folder, outside the bench, gave:
no port served again within 8 cycles in any of the twelve runs (release 2.1
showed gaps of 1 to 7 cycles); 804 of 804 reads across core resets return
the value written; 21 joint and 59 kept decisions with 64 credits each time
over 80 reset overlaps; and 32 records held at once.

Size and synthesis
------------------

The queue repairs add 1,460 flops and 128 clock gates, counted by a plain
Yosys synthesis, most of them in the 32-record FIFOs. Gated synthesis of the
slot and APB repairs, and the proof of the power patch against the repaired
RTL, passed. No layout of the seven repairs, timing, equivalence or sign-off
has run.

Not done
--------

- The two failing runs, the crossing entries that the new handshake and the
  removed record read pointer change, and the interface note's reset table,
  credit return, slot and APB rows for release 3.1.
- A frame whose last word leaves in the first cycle of a core reset is
  counted as dropped. This is also true of release 2.1, and is not repaired.
- Layout, sign-off and the README's move to release 3.1.
