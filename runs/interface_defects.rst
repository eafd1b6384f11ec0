=================
Interface defects
=================

Five places where the RTL of release 3.0 broke the interface were mended together, each with a
bench test that failed on the old RTL and passes on the new. The mends change the netlist, so the
layout was built again from synthesis. The same build also closes the clock skew that release
3.0's layout had missed (0.694 ns against 0.6 ns), by a change to the clock trunk.

Mends and tests
===============

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Bench test (run)
     - On the old RTL
   * - A drop record was passed only by a header of its own tag, so the tag of an event that one
       link lost whole was discarded when it came round again
     - 51afa03: a header that claims a half, or joins a half claimed after the record was made,
       also passes it
     - ``drop_records`` (``+test=scan_enable,...``)
     - 17 mismatches, for example "tag of the lost event used again: 1 expected frames not
       received"
   * - A ``CONTROL`` write with bit 0 clear cancelled a pending ``COMMIT``
     - 9032e97: only a write of 1 sets ``COMMIT`` and only the copy clears it; a write in the
       cycle of a copy asks for a new copy
     - ``commit_pending`` (``+test=spi,...``)
     - 6 mismatches, ``STATUS`` read 0 and the next event used the old set
   * - Error flags 2 and 4 were lost when an event without a frame started in between
     - 6be36da: the flags of an event that queues no frame go into the next frame queued
     - ``carried_flags`` (``+test=spi,...``)
     - D's frame carried flags 0x00, not 0x14
   * - Flag 3 went into the next frame sent, which could have been queued before the loss
     - c86d9fd: the flag is written into the frame pushed after the loss
     - ``lost_frame`` (``+test=scan_enable,...``), at a 100 MHz core clock
     - 6 mismatches, for example a frame queued before the loss with flag 3 set
   * - A link enabled during a started event dropped it after sending its header and trailer
     - b30f8c9: the link is attached to the started half, its trailer sets the done flag, and the
       counts taken at the start stay
     - ``late_join`` (``+test=scan_enable,...``)
     - flag 2 in F's frame and ``DROP_COUNT`` 1

The failures were seen in the simulator and, one test at a time with a raised error limit, in
Verilator with the same counts. With all five mends merged, sign-off's bench (``signoff run
--only lock,design,bench``, commit 4651f23) passed all 24 items at both grades, in 18 and 19 s.
The reference model already carried flags 2 and 4 and let a late link join, and it has no frame
queue. Its drop records now follow the new passing rule (ecb0349), and two unit tests that failed
on the old model pass.

Clock skew
==========

Release 3.0's layout read 0.694 ns of skew on sign-off's extraction. The tree-stage arrivals
(estimated from placement, with the constraints' derates) showed why: every register of tap 11
arrived 2.44 to 2.58 ns after the pad, 0.4 ns behind the earliest taps, and the tree below that tap
began with chains of single buffers. The hit-link clock muxes of links 2 to 7 hung at the top of
that tree, their own trees reach 142 registers each about 1.1 ns behind the mux in the test modes, and
the register file's working-set gate (336 registers, six inverter levels) hung there too. The tree
builder delayed the whole tap to match them.

Commit bcf59df hangs every clock mux, and every clock gate with more registers than two levels of
leaves reach, on the trunk net one stage above its nearest tap. One more stage for the muxes alone
was tried at the tree stage and not kept: link 7's branch came only 0.05 ns earlier.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (b269d6c, 3.0 RTL)
     - after (bcf59df)
   * - Tree stage, functional arrivals (estimate)
     - 2.02 to 2.58 ns
     - 1.97 to 2.30 ns
   * - ``make clock-insertion``, slow extraction of the flow, skew judged (underated)
     - 0.694 ns (0.568)
     - 0.463 ns (0.378)
   * - Insertion, judged
     - 2.455 ns
     - 2.207 ns
   * - Setup (slow, 6.666 ns), hold (fast, functional), flow's reports
     - +0.261, +0.050 ns
     - +0.271, +0.066 ns

Layout
======

``make final NUM_CORES=8 CPU_SET=0-7`` built the layout of bcf59df to final DEF md5
``3fb612ac68dd`` and GDS md5 ``22bc8bfba3b1``. ``make spare-check`` and ``make revision-check``
passed on it: 90 spare groups, every cell within 122.1 um of one, 1,515 clock leaves of 7 loads at
most, utilization with macros 56.83%, and ``REVISION`` 0x30 from 8 abutted tie pairs.

Sign-off
========

A clean clone built the layout at ecb0349 to the same final DEF and GDS. Two recorded runs
(``--record --only`` size, bench, placement, routing, parasitics, slack, power, exceptions,
constrained and goals) wrote the new layout's figures to ``runs/signoff.csv``, and the release
runs of 9be2ac6 followed:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``make signoff CORE_PERIOD_NS=6.666 SIGNOFF_FLAGS=--release`` (17:46 to 18:15)
     - ``SIGNOFF PASS bluff_tst_150: 30 passed``; own checks passed
     - ``signoff_release_9be2ac6_150.txt``
   * - ``make signoff CORE_PERIOD_NS=7.407 SIGNOFF_FLAGS=--release`` (18:15 to 18:44)
     - ``SIGNOFF PASS bluff_tst: 30 passed``; own checks passed
     - ``signoff_release_9be2ac6_135.txt``

Some lines of the first::

    PASS  slack        84 of 84 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 1511 s
    PASS  mutants      2 of 2 items passed, 1632 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bluff_tst_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    mode func: insertion 2.207 ns (underated 2.102), skew 0.463 ns (underated 0.378), 7365 sinks; pass
    PASS trigger latency 36.550 ns, 3.450 ns of spare against 40.000 ns

The mutants check passed because the prover decided mutant 10 (the collar's ``active`` without
a reset) within its fixed CPU limit, as it had not in earlier runs; CI at ecb0349 still left it
undecided. The coincidence cone lost setup slack with the flag mends, +0.415 ns at 150 MHz where
release 3.0's first layout had +1.037 ns (``runs/timing_by_mode.rst``).

The kit's extra DRC rules ran on the same GDS in a run of their own and passed (17:37 to 20:46,
``signoff_drc_9be2ac6_150.txt``). Extra part 0 ended last after 11,147 s and extra part 4 after
6,865 s, both with 0 errors; on release 2.2's GDS they had run 17,151 s and more than 18,000 s.
The 672 markers where a bond pad meets its I/O cell lie inside black boxes and are not counted,
as in every earlier run.

Not checked
===========

* ``commit_at_copy`` (``+test=mbist,...``) writes ``COMMIT`` again in each of 16 core cycles
  across the copy of a pending ``COMMIT`` and failed on the old register file at both grades. Its
  window rests on a measured copy time (1,080 cycles after the links go idle, for its event at 8
  lanes), and the test can't tell by itself that one write landed in the copy cycle. A probe
  inside the chip, not kept, showed one step in each run doing so.
* The reference model has no frame queue, so it does not predict flag 3.
