============
Drop records
============

With one link two or more events ahead of the others, release 3.0 lost every event that all eight
links delivered for as long as the lead lasted, and counted most of them as dropped twice. A
record was passed by any claim and by a join of a half claimed after the record was made. A
lagging link's headers of older events claim and join such halves, so they passed records of
events that the link had still to send, and only two records were kept where a lead of L events
needs up to 2L. Release 4.0 mended it with 24 records, which left leads of 24 events or more and
a link that lost an event and joined each later one last. Release 5.0 keeps a record for every
tag and passes records on through the order of the two halves.

Release 4.0
===========

Test
----

``leading_links`` (``+test=scan_enable,...``) holds link x2 in ``LINK_RESET`` while the first two
(or three) tags pass on its wires, then has it send each tag while the others send the one two (or
three) before it, its header a word ahead, at ``TIMEOUT`` 4, one strip a layer and 1 us between
events. The tags are then used again on all links. Its expected frames and counters were worked
out from the interface (Events) by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - 3.0 RTL (0dd318e)
     - 4.0 RTL
   * - Lead of two, x2 served first
     - ``EVENT_COUNT`` 0, ``DROP_COUNT`` 23, no frame
     - 6 and 7: tags 1 to 4 dropped by rule 4; 7, 10 and 13 refused; the rest built
   * - Lead of three, x2 served first
     - 0 and 23, no frame
     - 4 and 9
   * - Lead of two, x2 served after the others
     - 7 and 6 (passes)
     - 7 and 6
   * - Tags used again on all links
     - 13 built, but a further drop after the lead of two
     - 13 built each time, no drop

``drop_capacity`` (same line) fills the 24 records and makes more, checks which record each new
one replaces, keeps a record for a link that lost a whole event and is always served last, and
runs a lead of 16 events over 40, which needs 31 records at once. It failed on scratch copies of
the 4.0 RTL with 25 slots, with the replacement preference off, and on the 3.0 RTL. The reference
model follows the same rules, and its unit tests cover leads of two and three in both served
orders with every link as the leader.

Mend
----

The passing rule was settled first: a link passes a record with its header of that tag, and a
link that joins an event after passing a record passes it on to the links that joined that event
before it, since every link sends the events in the same order. A header of a tag whose record
its link has already passed is a new event. Three stores were then tried, each judged at
synthesis or placement:

.. list-table::
   :header-rows: 1

   * - Store (commit)
     - Synthesis cells (registers)
     - Placement
     - Outcome
   * - 3.0, two records (0dd318e)
     - 37,943 (8,508)
     - 52.0 % at the freeze
     - the defect
   * - A record per tag, with per-half order bits (e26b526)
     - 79,530 (11,794)
     - not run
     - over the 64,000 cells of the size limit
   * - A record per tag (cdf1a3f)
     - 56,978 (11,292)
     - 63.9 %, floorplan check failed (49 to 55 %)
     - routed at +0.066 ns (flow), not kept
   * - 32 records, replaced in turn (uncommitted trial of 150ea0a)
     - 41,540
     - 54.7 %
     - a lead of 17 loses every event in the model
   * - 24 records, a record owed by one link replaced first (150ea0a, acadd80)
     - 41,129 (8,937)
     - 54.3 %
     - kept

A record for each tag covers any lead that the tag range allows, but its 2,300 flops do not fit
the outline, which was fixed at 52 % and cannot grow. With 24 records, a lead of up to 23 events
loses nothing beyond the drops of rules 3 and 4 in the model when every event completes before
the next. A longer lead can still make the other links claim an event that the leading link has
already sent. The interface (Events) states the capacity, the replacement and this limit.

The spare cells could not carry the change (about 460 flops and 2,500 gates against 180 spare
flops), so no ECO was tried, and the layout was built again from synthesis. No ECO script or
patch was made. ``REVISION`` rose to 0x0040, since the base layers change.

The mutant check first refused the whole design as holding a combinational loop: two writes
through a variable index to the converted half's order bits read to synthesis as a mux that feeds
itself. acadd80 writes them as one expression, and the prover then decided mutant 10 again.

Layout
------

``make final NUM_CORES=8 CPU_SET=0-7`` built acadd80 to final DEF md5 ``e4e8e99187b0`` and GDS md5
``05b05b07cea9`` in about 12 minutes. On the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (bcf59df)
     - 4.0 (acadd80)
   * - Setup, slow, 6.666 ns (flow)
     - +0.271 ns
     - +0.278 ns
   * - Hold, fast (flow; shift)
     - +0.066 ns
     - +0.053 ns
   * - Clock insertion, skew (``make clock-insertion`` on the flow's extraction)
     - 2.207 ns, 0.463 ns
     - 2.222 ns, 0.434 ns
   * - Registers on ``clk_core`` (functional)
     - 7,365
     - 7,776
   * - Router DRC count
     - 0
     - 0
   * - Utilization of every cell but fill, with macros (``make spare-check``)
     - 56.83 %
     - 57.94 %

The floorplan check reads 54.3 % (54.8 % with the spares) against its band of 49 to 55 %.
``make spare-check`` passed (90 groups, farthest cell 122.9 um from one, 1,624 clock leaves of at
most 7 loads) and ``make revision-check`` read 0x40 from 8 abutted tie pairs.

Sign-off
--------

Two recorded runs in the working clone (``--record --only`` size, bench, placement, routing,
parasitics, slack, power, exceptions, constrained and goals) wrote the figures of the new layout to
``runs/signoff.csv`` (a345a99). A clean clone of a345a99 with an empty ``build/`` then built the
layout to the same final DEF and GDS, and ran the release runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``make signoff CORE_PERIOD_NS=6.666 SIGNOFF_FLAGS=--release`` (22:54 to 23:24)
     - ``SIGNOFF PASS bluff_tst_150: 30 passed``; own checks passed
     - ``signoff_release_a345a99_150.txt``
   * - ``make signoff CORE_PERIOD_NS=7.407 SIGNOFF_FLAGS=--release`` (23:24 to 23:57)
     - ``SIGNOFF PASS bluff_tst: 30 passed``; own checks passed
     - ``signoff_release_a345a99_135.txt``

Some lines of the first::

    PASS  slack        84 of 84 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    PASS  mutants      2 of 2 items passed, 1670 s
    SIGNOFF PASS bluff_tst_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    mode func: insertion 2.222 ns (underated 2.116), skew 0.434 ns (underated 0.319), 7776 sinks; pass
    PASS trigger latency 36.618 ns, 3.382 ns of spare against 40.000 ns
    PASS scan chains: 8927 flops in 4 chains

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (release runs of 9be2ac6)
     - 4.0 (release runs of a345a99)
   * - Cells after synthesis
     - 37,915
     - 41,101
   * - Setup, 150 MHz and 135 MHz
     - +0.271 ns, +0.271 ns
     - +0.277 ns, +0.386 ns
   * - Hold
     - +0.035 ns
     - +0.054 ns
   * - Trigger latency, 150 MHz and 135 MHz
     - 36.550 ns, 39.514 ns
     - 36.618 ns, 39.582 ns
   * - Power, 150 MHz and 135 MHz
     - 57.65 mW, 52.41 mW
     - 60.98 mW, 55.40 mW
   * - Static drop at 1.25 x the 150 MHz power, VDD and VSS
     - 5.83 mV, 6.20 mV
     - 6.19 mV, 6.37 mV
   * - Mutants over all modules, in control
     - 26 of 30, 16 of 20
     - 26 of 30 caught (mutant 10 proved equivalent besides), 16 of 20
   * - Coverage, lines and branches
     - 99.36 %, 99.17 %
     - 99.37 %, 99.18 %

The kit's extra DRC rules ran on the same GDS in a run of their own in the working clone and
passed (22:37 to 01:41, ``signoff_drc_acadd80_150.txt``). Extra part 0 ended last at 01:41 and
extra part 4 at 00:25, both with 0 errors; the 672 markers where a bond pad meets its I/O cell lie
inside black boxes and are not counted, as in every earlier run.

``make power-integrity`` in the release clone rewrote ``power_integrity.rst`` (least pad share
14.2 %, ``u_pad_vss_n1``), and ``make views timing-reports`` and ``make timing-record`` ran in the
working clone on the same layout (``timing_by_mode.rst``; board hold window 0.74 ns at the fast
corner, was 0.79 ns).

Not checked
-----------

* The limit of a 23-event lead was worked out on the reference model with every event complete
  before the next. After the release runs, commit 5e77676 added to ``drop_capacity`` a lead of 23
  events over 60, whose counters and frames come from the model: it passes on the 4.0 RTL and
  failed on copies with 22 and 23 records. The bench check of sign-off (``--only
  lock,design,bench``) passed with it at both grades, but the release runs of a345a99 did not
  include it, and only the leading link served first was run.
* ``drop_capacity`` reaches the replacement paths with links that send tags in different orders,
  which the sender rules forbid.
* The port comparison of the mutant survivors was not repeated on the 4.0 RTL.

Release 5.0
===========

Release 4.0 kept 24 records and replaced one when all were in use, so a link 24 or more events
ahead of the others, or 30 behind, lost every event while the lead lasted; and a link that lost a
whole event and joined each later event after the links that had passed its record never got the
record, so its header of the tag used again was discarded and the new event dropped.

Tests
-----

Each was seen to fail on the RTL of release 4.0 (a345a99) in the simulator and passes on the RTL
of release 5.0. Counts are ``EVENT_COUNT`` and ``DROP_COUNT`` after the run.

.. list-table::
   :header-rows: 1

   * - Run (bench test)
     - 4.0 RTL
     - 5.0 RTL and expected
   * - Lead of 24 events over 60 (``lagging_links``)
     - 0 and 62, no frame
     - 2 and 58
   * - Lead of 40 events over 92 (``lagging_links``)
     - 0 and 121
     - 2 and 90
   * - One link 30 events behind, 42 events, its events interleaved (``lagging_links``)
     - 2 and 50
     - 4 and 38
   * - The late link sends after the others' last event (``lagging_links``)
     - 2 and 56
     - 2 and 40
   * - Lost link served first when the tag is used again (``lagging_links``)
     - 5 and 2, the reused tag's frame missing
     - 6 and 1
   * - Lost link served last when the tag is used again (``lagging_links``)
     - passes
     - passes
   * - 48 records held and passed in turn, lost link's tag used again (``drop_capacity``)
     - ``DROP_COUNT`` 96 where 48, and 5 and 2 where 6 and 1
     - passes

The expected counts were worked through the interface's rules by hand. The interleaved lag
builds two more events than the late link that sends only after the others' last event (fourth
row), since the halves fall free while the others still send. The reference model's unit tests run the same traffic
for every link as the leader, the late link or the lost link, and a random test (every link sends
tags 1 to 40 in the same order, up to two links begin late, random service, frees and timeouts)
counts every tag exactly once in 400 runs; it failed in 370 of them on the model of release 4.0.

``record_order`` checks the order bits of a record that is passed long after it was made: the
halves claimed before a refused event are dropped by its late pass, and a record made from a
dropped half keeps the other half's place. It was added after sign-off's mutant check left a
fault in those bits (below).

Mend
----

Every tag has a record, addressed by the tag, so nothing is replaced. A link passes a record with
its own header of that tag, or when the chip sees that it has sent a later event:

* links that had joined an event before it was dropped have passed its record;
* a half that a link claims or joins after passing a record holds a later event (two bits per
  record mark such halves), and every link that joins it, before or after, passes the record;
* a half that a link claims or joins after joining the other half holds the later of the two
  events (one bit per half), since rule 4 would otherwise have dropped the other; when the earlier
  half is dropped, or its links pass a record, the links of the later half pass it too.

A record for every tag had already been routed on this outline (cdf1a3f, +0.066 ns in the flow).
The plan's 52 % holds at the freeze; the outline stays, and the floorplan check now bounds later
changes at 70 %.

Three steps followed from the runs:

#. Synthesis of 089e0c0 gave 56,985 cells with the records written in the header's own cycle.
   Placement read -6.5 ns of setup at 6.666 ns before repair, and -8.2 ns with the report's tag
   decoded apart: the report fanned out to all 256 records, the rules decided, and the decision
   fanned out again to about 3,300 record flops. f4ee209 holds each cycle's record change in
   registers and writes it in the next cycle; the header rules read the report's record through
   the pending change. Placement then read -4.56 ns before repair and +0.125 ns after the clock
   tree and its repair. ``make builder-pipeline`` runs the pipelined builder beside the same-cycle
   one on random traffic and compares every output in every cycle; its self-test shows that each
   of the three reads through the pending change is needed (copies without one differ in 45,054,
   12,337 and 56,853 of 100,000 cycles). Two further reads (a pending claim of the report's own
   tag, a pending pass) changed no result and were removed (a301ff9).
#. The layout of a301ff9 routed at -0.012 ns (flow), 0.13 ns below the estimate after the clock
   tree, on the header rules. The repair after the clock tree now keeps 0.15 ns of setup in hand
   (db817b5).
#. Sign-off's mutant check on that RTL (``--only lock,design,bench,coverage,mutants`` at 150 MHz)
   read 24 of 30 over all modules against 26. Two survivors were new: mutant 4, the order bit of
   half 1 of tag 0x7B stuck at 0, which ``record_order`` now catches at tags 0x79 to 0x7C
   (69fb567); and mutant 30, the clear of tag 120's record at a claim stuck off. That clear
   changed no output: the claimed half is marked as later than the record, so the joining links
   pass it and it is cleared before the new event can start. The same-cycle builder without the
   clear gave every output equal to the one with it on the random traffic, with link enables and
   resets toggled as well in a copy of the check's bench outside the repository (8 runs of 300,000
   cycles). The clear was removed, since the requirements want every cell to serve the function.

Layout
------

The spare cells could not carry the change (about 2,900 flops against 180 spare flops), so no ECO
was tried, and the layout was built again from synthesis; no ECO script or patch was made.
``REVISION`` rose to 0x0050. ``make final NUM_CORES=8`` built 0679ed1 to final DEF md5
``386bd478a52a``; a clean clone with an empty ``build/`` built the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (acadd80)
     - 5.0 (0679ed1)
   * - Cells after synthesis (registers)
     - 41,101 (8,937)
     - 60,079 (11,847)
   * - Setup after the clock tree, routed, slow, 6.666 ns (flow)
     - +0.077 ns, +0.278 ns
     - +0.132 ns, +0.073 ns
   * - Hold, fast (flow)
     - +0.053 ns
     - +0.003 ns (data inputs of the x vote macro)
   * - Global route over the adjusted capacity
     - 1 track
     - 94 tracks, every edge with free tracks; router 0 violations
   * - Clock insertion, skew (``make clock-insertion``, sign-off parasitics)
     - 2.222 ns, 0.434 ns
     - 2.310 ns, 0.476 ns
   * - Floorplan check
     - 54.3 %
     - 65.9 % (70 % bound)
   * - Scan chains (``make scan-shift``)
     - 8,927 flops
     - 11,837 flops, 2,959 and 2,960 a chain

The first release run (9feba37) failed two checks that the layout's size brought on. The kit's
M2Fil.h read 23.00 % to 24.97 % of Metal2 with its filler in five 800 um windows along the x
macro row, against 25 %: the routed Metal2 there rose by about 1.4 points in many short wires,
and the fixed grids of filler squares fell from about 16 % to 6 to 11 %. The GDS fill now places a
grid per open area, squares at the least filler space and 1 x 4 um bars on Metal2; a first form
with fillers 0.35 um from the wires (4ae6a0f) broke M2Fil.c (0.42 um), and the kept form
(0aa0e88) holds 0.45 um. Gate simulation of the final netlist failed the scan probe, which shifted
2,400 cycles into chains now 2,960 flops long; it shifts 4,000 (aafb9af). Neither change touches
the final DEF.

Sign-off
--------

Two recorded runs in the working clone (``--record --only`` size, bench, placement, routing,
parasitics, slack, power, exceptions, constrained and goals; 10 passed each) wrote the figures of
the layout of 0679ed1 to ``runs/signoff.csv`` (9feba37). A clean clone with an empty ``build/``
built the same final DEF; the release runs of ``bluff_tst_150`` at 9feba37 and 4ae6a0f failed on
the GDS and the scan probe as described above, and the clone, updated to 0aa0e88, rebuilt only
the GDS (``d279ec0582fe``, the same in the working clone) and ran:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``make signoff CORE_PERIOD_NS=6.666 SIGNOFF_FLAGS=--release`` (06:45 to 07:31)
     - ``SIGNOFF PASS bluff_tst_150: 30 passed``; own checks passed
     - ``signoff_release_0aa0e88_150.txt``
   * - ``make signoff CORE_PERIOD_NS=7.407 SIGNOFF_FLAGS=--release`` (07:31 to 08:17)
     - ``SIGNOFF PASS bluff_tst: 30 passed``; own checks passed
     - ``signoff_release_0aa0e88_135.txt``

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (release runs of a345a99)
     - 5.0 (release runs of 0aa0e88)
   * - Cells after synthesis
     - 41,101
     - 60,079 (60,051 in sign-off's synthesis)
   * - Setup, 150 MHz and 135 MHz
     - +0.277 ns, +0.386 ns
     - +0.073 ns, +0.411 ns
   * - Hold
     - +0.054 ns
     - +0.003 ns
   * - Trigger latency, 150 MHz and 135 MHz
     - 36.618 ns, 39.582 ns
     - 36.629 ns, 39.593 ns
   * - Power, 150 MHz and 135 MHz
     - 60.98 mW, 55.40 mW
     - 79.90 mW, 72.42 mW
   * - Static drop at 1.25 x the 150 MHz power, VDD and VSS
     - 6.19 mV, 6.37 mV
     - 8.17 mV, 8.78 mV
   * - Worst grid current density, worst pad path (of the DC limit)
     - 17.0 %, 23.2 %
     - 29.0 % (VSS grid, bar 32 %), 31.6 % (VSS pad path, bar 40 %)
   * - Mutants over all modules, in control
     - 26 of 30 caught (10 proved equivalent besides), 16 of 20
     - 26 of 30 caught (10 proved equivalent besides), 16 of 20
   * - Coverage, lines and branches
     - 99.37 %, 99.18 %
     - 99.37 %, 99.34 %

The kit's extra DRC rules, which release runs leave out, ran on GDS ``d279ec0582fe`` in the working
clone from 06:45 (``signoff run signoff/bluff_tst_150.toml --only drc -j 7``): it started at 06:45
and had no verdict when these records were written (08:17): extra parts 1 to 5 had ended with no
marker, and part 0 was still running (on release 4.0's GDS part 0 took about three hours). The main
rules passed in both release runs.

Local CI on 0aa0e88 (``bash .ci/run`` in a clean clone with an empty ``HOME``, 7 cores): 20
passed, 0 failed, with ``builder-pipeline`` and its self-test among the steps.

Not checked
-----------

* The rule that passes records through the order of the halves rests on the links sending events
  in the same order; the bench, the reference model's random test and the record-pipeline check
  exercise it, but no proof covers every order of service.
* The claim clear was removed on an argument and on equal outputs on random traffic against the
  builder that keeps it, not on a proof.
* Hold at the fast corner is +0.003 ns on the data inputs of the x vote macro, and setup at
  150 MHz +0.073 ns: a change in metal has little room.
