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
