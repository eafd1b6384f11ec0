============
Drop records
============

With one link two or more events ahead of the others, release 3.0 lost every event that all eight
links delivered for as long as the lead lasted, and counted most of them as dropped twice. A
record was passed by any claim and by a join of a half claimed after the record was made. A
lagging link's headers of older events claim and join such halves, so they passed records of
events that the link had still to send, and only two records were kept where a lead of L events
needs up to 2L. Release 4.0 mends it in the event builder and builds the layout again.

Test
====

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
====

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
======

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
========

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
===========

* The limit of a 23-event lead was worked out on the reference model with every event complete
  before the next. After the release runs, commit 5e77676 added to ``drop_capacity`` a lead of 23
  events over 60, whose counters and frames come from the model: it passes on the 4.0 RTL and
  failed on copies with 22 and 23 records. The bench check of sign-off (``--only
  lock,design,bench``) passed with it at both grades, but the release runs of a345a99 did not
  include it, and only the leading link served first was run.
* ``drop_capacity`` reaches the replacement paths with links that send tags in different orders,
  which the sender rules forbid.
* The port comparison of the mutant survivors was not repeated on the 4.0 RTL.
