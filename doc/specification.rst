=======================
Bluff-TST specification
=======================

Bluff-TST is the track-seed trigger chip of one tracker tower. It reads strip hits from the four
x and four y layers, forms clusters, and for each view pairs the clusters of the outer layers of
two three-layer groups. Residual lanes test every pair against the middle layer, and accepted
tracks vote into a 32 x 32 array of angle and vertex cells. When both views of an event pass
their thresholds the chip raises a trigger request and sends a primitive frame.

It is built in IHP SG13G2 as one flat level, ``bluff_tst``, with its pad ring, ten two-port
SRAMs and about 32,000 standard cells, on a 135 MHz core clock (150 MHz in the second speed
grade of the same layout). At this size a flat layout runs
in minutes, and partitions would only add abstracts and a split IR budget. Everything seen at the
ports and registers, including the link protocol, the event rules and the seeding arithmetic, is
given in the Bluff-TST interface.

No layout has been run yet. Figures marked as estimates are planning figures, and the run records
in ``runs/`` will replace them with measured ones.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 28

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk_core``
     - pad ``clk_core``
     - 7.407 ns (135 MHz grade), 6.666 ns (150 MHz grade)
     - event logic, all ten SRAMs, MBIST, register file, trigger output registers
   * - ``clk_half``
     - ``clk_core`` divided by 2, named on the buffer after the ``trig_clk`` pad register
     - twice ``clk_core``
     - no register, only the ``trig_clk`` pad
   * - ``trig_clk``
     - generated on output port ``trig_clk`` from ``clk_half``
     - twice ``clk_core``
     - the board
   * - ``hit_x0_clk`` .. ``hit_y3_clk``
     - pads
     - 10 ns
     - one link receiver and FIFO write side each
   * - ``spi_sclk``
     - pad
     - 100 ns
     - SPI shift logic

``clk_core``, the eight hit clocks and ``spi_sclk`` are asynchronous to each other. ``clk_half``
and ``trig_clk`` are derived from ``clk_core``. The die has two speed grades on one layout: 135
MHz, the requirements' grade, and 150 MHz. Only the core period differs between them; the hit,
SPI and scan clocks, the ports' budgets and the test modes are the same.

Trigger output clocking
-----------------------

* The core divider ``half_q`` sits in the coincidence unit, near the trigger pads. Its
  ``half_phase`` marks the core cycle that ends on a rising ``trig_clk`` edge.
* The trigger output registers ``trig_req_q`` and ``trig_data_q`` run on ``clk_core`` and load
  only when ``half_phase`` is high, so they change on the core edge that raises ``trig_clk``. An
  RTL assertion checks that they hold their value on every other edge.
* The ``trig_clk`` pad has its own register, ``u_core.u_trig_clock.toggle_q``, beside the pad.
  It loads the core divider's next state (``half_next``), not its own inverse, so an upset of
  either register is gone after one core edge and the two can't drift apart. An RTL assertion
  holds them equal after reset.
* That register drives one buffer, ``u_core.u_kit_cells.u_half_buffer``, and the pad. ``clk_half`` is defined on
  the buffer's output, since the tree builder fails on a generated clock at a register's own
  output, and the net to the pad is kept out of tree building. No register is clocked by
  ``clk_half``.
* The data leave on the edge that raises ``trig_clk`` and the board takes them on the next rising
  ``trig_clk`` edge, two core cycles later. The constraints say so with a multicycle of 2 (setup)
  and 1 (hold) from ``clk_core`` to ``trig_clk``, both counted at the start clock.
* In the test modes the pad register is a scan flop and the trigger pads carry chain ends.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, MBIST idle
     - all of the above
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, MBIST running
     - all of the above
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk_core`` at 40 ns drives every register
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``clk_core`` at 40 ns drives every register

In test mode a clock mux behind the ``clock_mux`` wrapper puts every domain on ``clk_core``,
every reset comes straight from ``rst_n``, the clock gates are opened by ``scan_en``, and
``spi_miso`` is driven.


Data flow
=========

Normal operation follows one event from the links to the trigger.

* Each hit port delivers one 16-bit word per 8 cycles of its 100 MHz clock (12.5 Mword/s). The
  receiver frames the words, and an 8-word asynchronous FIFO with Gray-coded pointers moves them
  to ``clk_core``.
* A clusterer per layer pops the FIFO, merges strips with consecutive addresses and writes each
  cluster (``{centroid, width}``, 16 bits) through port A of its list SRAM at ``{half, index}``.
  It reports headers and trailers to the event builder and waits one cycle for the answer.
* The event builder claims a half per event tag for all eight layers, keeps the drop records and
  the timeout, and starts complete events in claim order. A started event goes to both seeding
  views with its four cluster counts per view, and to the coincidence unit with its tag and error
  flags.
* Each seeding view runs its two groups on the event. The pair generator produces one outer pair
  per cycle, the prediction unit computes the predicted middle position and the angle and vertex
  terms, and ``LANES`` residual lanes each test the pair against one middle cluster. Accepts go
  through a small vote FIFO to an arbiter that passes one vote per cycle, lowest lane first.
* The vote read-modify-write of each view counts the votes in its vote SRAM, tracks the peak and
  the threshold flag, and reports the result at the end-flagged vote.
* The coincidence unit takes the results in start order, raises ``trig_req`` for one ``trig_clk``
  cycle when both views are above threshold, and queues a frame. Frames leave on
  ``trig_data[1:0]`` at half rate.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Instance
     - Module
     - Work
   * - ``u_core``
     - ``bluff_tst_core``
     - everything inside the pad ring (``bluff_tst`` holds the 54 pads)
   * - ``u_clocks``
     - ``clock_reset``
     - divider, test clock muxes, reset synchronizers, test bypass
   * - ``u_link_x0`` .. ``u_link_y3``
     - ``link_receiver``, ``async_fifo``
     - word framing and the crossing to ``clk_core``
   * - ``u_clus_x0`` .. ``u_clus_y3``
     - ``clusterer``
     - clusters into the list SRAM
   * - ``u_list_x0`` .. ``u_list_y3``
     - ``list_ram``
     - wrapper of ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - ``u_builder``
     - ``event_builder``
     - halves, drops, timeout, commit, event start
   * - ``u_seed_x``, ``u_seed_y``
     - ``seed_view``
     - pair generator, prediction, residual lanes, vote FIFO and arbiter
   * - ``u_rmw_x``, ``u_rmw_y``
     - ``vote_rmw``
     - vote counting, written maps, peak, threshold flag
   * - ``u_vote_x``, ``u_vote_y``
     - ``vote_ram``
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``u_coinc``
     - ``coincidence``
     - trigger request, frame queue and frame output
   * - ``u_spi``, ``u_regs``
     - ``spi_slave``, ``register_file``
     - SPI shift logic and the registers in ``clk_core``
   * - ``u_mbist``, ``u_collar_<name>``
     - ``mbist_sequencer``, ``mbist_collar``
     - March C- on all ten macros

SRAMs, clock gates (``sg13g2_slgcp_1``), clock muxes (``sg13g2_mux2_1``), synchronizers (two
flops) and the trigger delay line (``sg13g2_dlygate4sd3_1`` chain) sit behind wrappers of their
own. ``LANES`` is a parameter of ``bluff_tst``, ``bluff_tst_core`` and ``seed_view``, legal from 8 to
24. The first synthesis set it to 8 (see Cell budget).


Seeding
=======

The pair generator walks the vote order given in the Bluff-TST interface (section Seeding and
votes). For a group with outer layers A and C and middle layer M, a batch loads up to ``LANES``
clusters of M into the lanes, and then issues its P = nA x nC pairs one a cycle, in every cycle
in which the vote FIFO has room. A row is nA pairs in group 1 and nC pairs in group 2.

Batches follow each other by this rule. Let the running batch issue its first pair in cycle T,
and let the next batch, of the same event or the next one, have m middle clusters.

* The next batch is set up in cycle T + 1 and reads its middle clusters one a cycle from T + 2 on.
  Its first pair issues in the cycle after its last read, but not before the cycle after the
  running batch's last pair (T + P when the vote FIFO has room throughout). With no read held
  back, it starts at T + max(P, m + 2).
* A read is held back in every cycle in which the running batch starts a row in the same list.
  This happens when the next batch is in the other group, that is at a group change and at an
  event change from one group to the other. The running batch then reads L2 (group 1) or L1
  (group 2) at each row start. With rows of one pair every cycle is a row start, and the next
  batch starts at max(T + 2, T + P) + m.
* An event is offered to the view from the cycle after its start. The generator takes it in the
  cycle after the last batch of the event before was set up, or later if it is offered later. Its
  first batch is set up in the later of T + 1 and the cycle after it was taken. An event without
  pairs takes one issue cycle for its end flag.

At 8 lanes, for example, a batch of fewer than 10 pairs before a full batch costs 10 cycles, and
rows of one pair before a change of group delay a full next batch by up to 8 cycles.

The list SRAMs have one read port each for seeding, and the loads use the slots the pairs leave
free:

* In group 1, L2 (C) is held and read once per row, and L0 (A) streams. The free L2 slots preload
  the middle clusters of group 2 into the lanes' shadow registers.
* In group 2, L1 (A) is held and L3 (C) streams. The free L1 slots preload the middle clusters of
  the next event's group 1.
* Lanes swap their shadow and active registers at a batch boundary.

The prediction unit of a view computes ``pred``, the angle term and the vertex term ``t`` once
per pair. Its results are registered into one copy for every four lanes. Synthesis must not merge
these copies, because each one keeps the load of a prediction result to four lanes.

A lane that accepts puts a vote into the vote FIFO. The arbiter takes one vote per cycle, so a
pair with k accepts costs k vote cycles. The pair generator holds credits for the FIFO, so no
stage between it and the FIFO ever stalls. The end of an event is a flag on its last vote, and it
takes a slot of its own only when the event gives no vote or its last pairs gave no accept. The
arbiter keeps every end-flagged slot at least 4 core cycles after the view's previous one, which
gives each trigger its own pulse (see `Hazards`_).


Vote read-modify-write
======================

Port A of the vote SRAM reads and port B writes in every cycle. The array is never cleared in
bulk. Instead, two written maps per view (one per event parity, 256 bits each) mark the words
touched by an event, and a word whose bit is clear reads as zero. A cell is byte ``cell[1:0]`` of
word ``cell[9:2]``. Counting from the edge at which a vote enters V0 (edge 0), it reads at
edge 1 and writes at edge 4.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - V0
     - word address to port A, sampled at edge 1
   * - V1
     - DOUT registered at the macro, with no logic before the register
   * - V2
     - apply the written map of the vote's parity, forward from V3, W1 and W2 (youngest first) on a
       word and parity match, increment the byte with saturation at 255, and set the sticky above
       flag when the new count reaches the threshold
   * - V3
     - write the full word to port B at edge 4, set the map bit, compare the new count with the
       peak and update it (a tie keeps the earlier cell)
   * - W1, W2
     - the two words written before, kept for forwarding

The end flag, the vote's parity and the above flag leave V2 without a register, and the
coincidence unit registers them at edge 3. The threshold compare uses the old count (a new count
reaches the threshold exactly when the old one reaches threshold - 1), so the increment is not on
that path. When the end-flagged vote leaves W2, that parity's map is cleared and the view reports
the half done. The peak cell and count are registered at edge 4.


Hazards
=======

Each hazard below has a rule in the design. The Bluff-TST design review gives the failing case
that led to each.

* **Read after write in the vote array.** Vote m reads at edge m+1, while votes m-1, m-2 and m-3
  write at edges m+3, m+2 and m+1. The macro has no conflict handling for a read and a write of
  one word on the same edge, so V2 forwards from all three (V3, W1, W2), youngest first.
* **Event boundary.** Votes of consecutive events can be in the pipeline together. Every vote
  carries its event parity, forwarding and map bits match on parity, and there are only two maps.
  A half is freed only when both views have cleared its parity's map, so the map is clean before
  that parity is used again.
* **Peak.** Compare and update happen in the same stage (V3), so adjacent votes never compare
  against a stale peak.
* **Half allocation.** A half is claimed once per event tag for all layers, and an event starts
  only when every enabled layer has completed it. A lost header or trailer is recovered by the
  drop rule or the timeout, and the drop records keep late links of a dropped event out of
  the halves.
* **Register copy.** The datapath uses working copies of the group sets and thresholds. The copy
  is made only on ``COMMIT``, with the next start held until both views are idle.
* **Close event ends.** ``trig_req`` is a one-cycle pulse of ``trig_clk``. Two events whose
  results arrive one core cycle apart would load the same ``trig_clk`` cycle, so each view spaces
  its end-flagged slots by at least 4 core cycles. Two results are then at least two ``trig_clk``
  cycles apart and leave a low cycle between pulses.
* **SRAM timing.** DOUT goes straight into a register at the macro pins (see `Memories`_).
  Address hold at the slow corner is about 0.85 ns, so hold buffers are expected on every SRAM
  input.
* **MBIST.** ``MEN`` is held low for a cycle before and after every ``BIST_EN`` edge, as the
  macro requires, and MBIST starts only on an idle datapath (see `MBIST`_).
* **Clock crossings.** Hit words cross in the Gray-pointer FIFOs. Completed SPI writes cross by a
  toggle handshake with data held stable until the next toggle, synchronized on the ``clk_core``
  side only. The read holding register is loaded in ``clk_core`` at least 7 ``spi_sclk`` periods
  before the SPI logic shifts it out, so it is quasi-static for that domain. Resets are released
  through two-flop synchronizers. There is no other crossing.


Latency and throughput
======================

The trigger request must reach its pad within 6 core cycles of the event's last vote, at each
grade's core period: 44.44 ns at 135 MHz and 40.0 ns at 150 MHz. The last vote enters V0 at
edge 0 and is in V2 between edges 2 and 3. The coincidence unit takes the end flag and the above
flag of both views from V2 in that cycle and forms the trigger there:

* If ``half_phase`` is high in that cycle, the trigger goes straight into ``trig_req_q``, which
  loads at edge 3.
* Otherwise it is held in a core register at edge 3 and loaded into ``trig_req_q`` at edge 4.

The output register therefore loads at edge 3 or 4 depending on the phase, and an RTL assertion
checks that it loads by edge 4 in both phases. Both are ``clk_core`` edges, and the register
sits beside its pad, so the launch has the core tree's latency and no hold delay cell stands on
the internal paths into it.

The latency is measured on the routed layout by ``make trigger-latency`` at the slow corner, on
sign-off's slow parasitics, with the 5% derates and 10 pF on ``trig_req``. It runs from the
earliest clock pin of the V0 registers (early arrival) to ``trig_req`` at its pad (late arrival),
with the 4 core edges at the grade's period. The check fails above the grade's limit less 1 ns
of spare (43.44 ns and 39.0 ns), if any register is clocked by ``clk_half`` or ``trig_clk``, or
if a hold delay cell stands in the fan-in of a trigger output register. The one layout of
release 2.0 (commit ae8bc39, release runs of both grades) gives:

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Part (ns)
     - 135 MHz
     - 150 MHz
   * - 4 core cycles to the output register edge
     - 29.628
     - 26.664
   * - ``clk_core`` at ``trig_req_q``'s clock pin, late
     - 1.960
     - 1.960
   * - ``trig_req_q`` to ``trig_req`` at its pad into 10 pF, late: clock to Q 0.89, delay line
       2.63, scan-out mux and two repair inverters 0.69, pad 4.90
     - 9.139
     - 9.139
   * - less ``clk_core`` at the earliest V0 register, early
     - -1.688
     - -1.688
   * - total
     - 39.038
     - 36.074
   * - limit (6 core cycles) and bar (limit less 1 ns)
     - 44.44, 43.44
     - 40.00, 39.00

The split of the register-to-pad part comes from the path report of the same session without
derates, which reads 9.109 ns for it. On release 1.1 the output registers were clocked by
``clk_half``, which reached them 4.93 ns after the ``clk_core`` source edge, and the path into
``trig_req_q`` held 3.855 ns of hold cells; the latency was 41.62 ns at 135 MHz
(``runs/speed_grade_150.rst``, section Trigger clock before and after).

The delay line exists for hold at the board. ``trig_clk`` leaves its own register beside the
pad through one buffer, and the data leave ``trig_req_q`` and ``trig_data_q`` on the same core
edge through four ``sg13g2_dlygate4sd3_1`` cells, the scan-out mux and the same pad type. The
line gives about 2.6 ns at slow and 1.0 ns at fast. The board then sees a hold margin of
0.544 ns at the fast corner (``trig_req``, with the 0.05 ns hold uncertainty taken) and 2.049 ns
at slow, the same at both grades since hold doesn't depend on the period
(``runs/timing_by_mode.rst``). The 10 pF board load is above the pads' Liberty
``max_capacitance`` (2.1 pF at slow), so the sign-off configuration holds the pad pins to their
table range instead.

Seeding throughput for the power-virus event (16 clusters in every layer, one accept per pair)
follows from the vote order and the batch rule in `Seeding`_. Each group runs ceil(16 / ``LANES``)
batches of 16 x 16 = 256 pairs. A batch loads at most 16 middle clusters, and rows of 16 pairs hold
back at most one read in 16 at a change of group, so each load ends well before the 256 pairs of the
running batch. Every batch then starts in the cycle after the last pair of the one before, and two
groups give

    cycles per event = 2 x 256 x ceil(16 / ``LANES``) = 512 x ceil(16 / ``LANES``)

which is 512 cycles (3.79 us) at 16 or 24 lanes and 1,024 at 8 to 15 lanes. The 512 votes per
view need exactly 512 cycles in the read-modify-write, because the end travels as a flag and takes
no slot of its own. The links are not the limit. A 16-strip event is 18 words plus the 8-cycle
gap, (18 x 8 + 8) x 10 ns = 1.52 us. A frame takes 28 ``trig_clk`` cycles (56 core cycles), well
below the event interval, so the queue of 4 fills only under bursts of short events.

Lowest core clock
-----------------

The links and SPI cannot be held off, so they set a floor under ``clk_core``. The rest of the
design only runs slower.

* A clusterer pops one strip a cycle. A header or trailer holds its link for 4 core cycles (pop,
  request, report, answer) plus its wait for the builder, which serves one report a cycle, links in
  round-robin order.
* Events without strips give the most reports. Each link then sends a header, a trailer and the
  8-cycle gap in 3 word times (240 ns), and the eight links give 16 reports in 240 ns. The builder
  keeps up with them at a period of 15 ns. Round robin then serves each link every 8 cycles
  (120 ns), its own rate of reports, and the turn-around of 4 cycles fits in those 8.
* A report waits behind at most the seven other links, so it holds its link for at most 11 cycles
  (165 ns at 15 ns), about two words, which the 8-word FIFO takes up.
* Strips alone need 12.5 MHz, one cycle for each word of 80 ns.
* For an SPI read the address toggle changes at the 8th rising ``spi_sclk`` edge, passes the
  two-flop synchronizer and loads the read holding register within 3 core cycles. Bit 15 leaves at
  the 16th rising edge, 8 periods (800 ns) later, which allows a core period of up to about 260 ns.

The links therefore set the floor at 66.7 MHz (15.0 ns). The count leaves out drop conversions,
which go ahead of reports and occur only when events are dropped.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 34 18 12 12

   * - Instances
     - Macro
     - Size (um)
     - Port A
     - Port B
   * - ``u_list_x0`` .. ``u_list_y3``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - clusterer writes
     - seeding reads
   * - ``u_vote_x``, ``u_vote_y``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - vote reads
     - vote writes

Every macro runs on ``clk_core``, with ``A_DLY`` and ``B_DLY`` tied high and the BIST pins
driven by its MBIST collar. The list macros hold two halves of 128 clusters. The vote macros hold
1,024 eight-bit counters, four to a word.

Clock to DOUT is long against the core period, so DOUT is captured by a register placed at the
macro pins with no logic in between. The capture margin at the slow corner, from the largest
entries of the Liberty tables, is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part (ns)
     - 256x16, 135 MHz
     - 256x32, 135 MHz
     - 256x16, 150 MHz
     - 256x32, 150 MHz
   * - period
     - 7.407
     - 7.407
     - 6.666
     - 6.666
   * - clock to DOUT
     - -5.28
     - -5.46
     - -5.28
     - -5.46
   * - setup uncertainty
     - -0.22
     - -0.22
     - -0.20
     - -0.20
   * - register setup
     - -0.20
     - -0.20
     - -0.20
     - -0.20
   * - wire and local skew (estimate)
     - -0.30
     - -0.30
     - -0.30
     - -0.30
   * - margin
     - 1.41
     - 1.23
     - 0.69
     - 0.51

On the release 2.0 layout at 6.666 ns, with sign-off's slow parasitics and the 5% derates, the
list captures (256x16) keep +0.247 ns at the least and the vote captures (256x32) +0.470 ns
(``runs/speed_grade_150.rst``, section Before and after). The derates and the macros' clock
arrival take the rest of the estimate.


Floorplan
=========

Outline
-------

The core is 3:1. Utilization is the standard-cell area of the scan-replaced netlist plus the
macro area, over the core area. Clock tree, repair buffers, filler and decap are not counted.

* Cells (estimate): 6,500 scan flops and 27,000 other cells, about 0.700 mm2.
* Macros: 8 x 419.95 x 136.97 + 2 x 702.83 x 136.97 = 0.460 + 0.193 = 0.653 mm2.
* Core area at 52 %: (0.700 + 0.653) / 0.52 = 2.60 mm2.
* Core at 3:1: width sqrt(3 x 2.60) = 2.79 mm, height 0.93 mm.
* Die: each side adds 35 um of core margin, 180 um of pad and 70 um of seal ring offset, 285 um
  in all, which gives 3.36 x 1.50 mm.

The outline is fixed from the measured area at RTL freeze. Clock tree and repair then add 15 to
20 % of cell area, which brings the final density to about 57 % (estimate).

At 8 lanes the placed, scan-replaced netlist measures 0.788 mm2 of cells, so the core is
(0.788 + 0.653) / 0.52 = 2.77 mm2, or 2,884 x 961 um at 3:1, and the floorplan check reads
52.0 % (run record "Placement"). The flow places the 70 um bond pads outside the pad row, which
adds 70 um a side to the estimate above: the die is 3,595 x 1,671 um.

The drop records of release 5.0, one for each of the 256 tags, bring the placed cells to
1.172 mm2 after the freeze (0.788 mm2 at the freeze). The outline stays as the freeze fixed it,
and the floorplan check reads 65.9 %. Its bound for later changes is 70 %: the layout at 65.9 %
routes with no router violation and meets timing (run record "Drop records").

Macro rows
----------

Each view's four list macros and its vote macro form one row along a long edge, x along the south
and y along the north, with pins facing the logic band between them. The row is

    4 x 419.95 + 702.83 = 2,382.63 um of macro
    + 30 (L0 to L1) + 60 (L1 to L2) + 30 (L2 to L3) + 60 (L3 to vote) + 2 x 20 (ends)
    = 2,602.63 um

so the core must be at least 2.61 mm wide. The estimate gives 2.79 mm, 191 um to spare. A
2.61 mm core holds 2.61 x 0.87 = 2.27 mm2, which at 52 % allows 1.18 mm2, so the row stops fitting
if the freeze netlist falls below about 0.53 mm2 of cells. In that case the vote macros move to
the short edges, and the utilization stays. Two rows of 136.97 um leave 0.93 - 0.27 = 0.66 mm of
core height for the logic band and the link strip.

Pads
----

Pads are 80 um wide and 180 um deep, and the corner cells are 180 x 180 um. The usable length of
an edge between the corners is the core side plus twice the 35 um margin.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Edge
     - Pads
     - Needed (um)
     - Available (um)
   * - south
     - 24 hit, 5 core supply, 2 I/O supply (31)
     - 2,480
     - 2,864
   * - north
     - 4 trigger, 4 SPI, 3 control, 5 core supply, 2 I/O supply (18)
     - 1,440
     - 2,864
   * - west
     - ``clk_core``, 2 I/O supply (3)
     - 240
     - 1,001
   * - east
     - 2 I/O supply (2)
     - 160
     - 1,001

The trigger pads sit at the east end of the north edge, nearest the coincidence unit, and the SPI
pads at the west end.

Placement
---------

::

   north pads: SPI, control, 5 core supply, trigger at the east end
   +----------------------------------------------------------------------+
   | list y0 | list y1 | list y2 | list y3 |        vote y                |  R0, pins south
   |  y clusterers    y pair gen + prediction, y lanes      y RMW         |
   W clk_core     trunk to the core centre, then H-tree     coincidence   E
   |  x clusterers    x pair gen + prediction, x lanes      x RMW         |
   | list x0 | list x1 | list x2 | list x3 |        vote x                |  MX, pins north
   |  link receivers and FIFOs                                            |
   +----------------------------------------------------------------------+
   south pads: 8 hit ports (24 pads), 5 core supply

* The lanes of a view sit over the boundary of L1 and L2, with the prediction unit between them
  and the macros.
* Each vote RMW sits at its vote macro, and the coincidence unit between the two.
* The link receivers and FIFOs sit in a cell strip between the south pads and the x row. Hit
  signals of the y view cross the x row in its channels.
* Soft blockages cover the macro channels.

Spare cells
-----------

We keep groups of spare cells on the die, so that a late functional change or a hold fix can be
made in metal alone. Each group holds 19 cells:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``, ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
     - 1 each
     - 2 each
   * - ``sg13g2_inv_1``
     - 2
     - 1 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 1 each
     - 3 each
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_buf_4``
     - 1
     - 1
   * - ``sg13g2_dlygate4sd3_1``, to mend a hold miss
     - 1
     - 1
   * - ``sg13g2_sdfrbpq_1``, the scan flop of 8,430 of the design's 8,508 registers
     - 2
     - 5 each
   * - ``sg13g2_tielo``
     - 5
     -

Every input is tied low and every output is left open, so a spare flop sits in reset with its
clock low. The kit's fanout limit of 8 holds on tie nets too, so the 23 gate inputs of a group
take three tie cells and the 10 flop inputs two.

Every standard cell must have a group within 150 um in a straight line. On a rectangular grid the
farthest point lies half a diagonal from the grid points, so a pitch of at most
150 x sqrt(2) = 212 um in both directions is enough. We use:

* 15 columns across the 2,884 um core, 192.3 um apart, each point at the middle of its share.
* One row along the middle of the link strip, and four rows over the 605.7 um logic band, 151.4
  um apart. Every point of the band is then within 122 um of a group.
* A group halfway up each channel and each end of both macro rows. The rows with their keep-outs
  are 157 um high, and the grid alone leaves cells there up to 160 um (x row) and 230 um (y
  row) from a group.
* One group at the centroid of each of the register file (``u_core.u_regs``), the coincidence
  unit (``u_core.u_coinc``) and the trigger output registers, where late changes are likeliest.

That makes 15 x 5 + 2 x 6 + 3 = 90 groups, 1,710 cells and 26,291 um2, 0.95% of the core.

* The gates and their tie cells are made after global placement, on the free sites nearest each
  point, where only macros, keep-outs and fixed cells count as taken. They are fixed and
  dont_touch at once, so detailed placement moves the logic off them, and repair and buffer
  removal leave them alone.
* The flops and their tie cells are made after the clock tree, since a dont_touch flop stops the
  tree builder. They take the free sites nearest their group's gates, so the built tree stays.
* No spare joins a scan chain or a clock tree. Spares count in no logic figure: the floorplan
  check and the scan trace leave them out, and the spare check gives area, utilization and
  leakage with and without them.
* Every clock leaf drives at most 7 pins, one below the kit's fanout limit, so a spare flop can
  join any leaf in metal. The tree builder fills each leaf cluster up to its sink clustering
  size, so the flow sets that size to 7.

``make spare-check`` judges all of this on the final database. On the layout of commit f8696d3 it
found every cell within 121.8 um of a group and all 1,490 clock leaves at 7 pins or fewer. The
final utilization with macros, which the outline's 52% does not count, is 56.0% without spares
and 57.0% with them.


Clock tree
==========

``clk_core`` enters at the west pad. A trunk of placed buffers runs to the core centre, and an
H-tree feeds eight regions. Every clock net above the leaf level is routed at double width and
spacing. The insertion budget from the pad, at the slow corner, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part (estimate)
     - ns
   * - input pad
     - 0.4
   * - trunk to the core centre (about 1.4 mm)
     - 1.2
   * - H-tree
     - 1.0
   * - local tree
     - 0.7
   * - total, against 3.5
     - 3.3

That leaves 0.2 ns, with skew held to 0.6 ns.

The built tree comes in well under the budget. The trunk of ``sg13g2_buf_16`` repeats every
500 um (about 0.14 ns a step at the slow corner) and reaches the H-tree taps at about 1.24 ns.
Below the taps one tree per clock is built and balanced across the clock gates, and each leaf
keeps a free slot for a spare flop (see `Spare cells`_). The clock muxes of the hit links and SPI,
and any clock gate with more registers than two levels of leaves reach (the register file's
working-set gate), take ``clk_core`` from the trunk one stage above their nearest tap. Hung on the
tap, their deeper branches made the tree builder delay every register of that tap to match. Skew,
not insertion, is the binding figure. The layout of commit bcf59df measures 0.463 ns of skew
against 0.6 ns and 2.207 ns of insertion, with the derates, in every mode (run record "Interface
defects").


Power grid
==========

Metal1 carries the cell rails, TopMetal1 the vertical straps and TopMetal2 the horizontal ones. A
core ring is fed from the ten core supply pads, five on each long edge. The macros block Metal1
to Metal4, so Metal5 stripes cross their Metal4 supply pins and are tied up to TopMetal1. Signals
use Metal1 to Metal5 only.

The peak load is the power-virus event, with all lanes and both vote arrays busy. Its power comes
from the workload run's activity, and no figure exists yet. Both budgets are set at 1.25 times
that power.

* IR drop must stay within 2 % of the supply on each rail. Static drop scales with current, so
  this is 2 / 1.25 = 1.6 % at the measured power, which is the ``ir_drop_pct`` limit. At the slow
  corner (1.08 V) that is 17.3 mV per rail.
* Every grid wire, via and pad connection must carry less than 40 % of its DC current limit from
  the technology LEF, which is less than 0.4 / 1.25 = 32 % at the measured power. The 40 % stands
  for a 125 C junction over a 15-year orbit. It applies to the whole die, because the hottest
  region sets the derating temperature.

Straps sized for this take Metal5 and TopMetal1 tracks beside the macros, where the hit signals
of the y view also cross.

Each core supply pad joins its ring by a strap of its own, 20 um wide: VDD on TopMetal2 into the
outer ring, VSS on TopMetal1 under it into the inner ring through TopVia2. One such strap can carry
its rail's whole current at 32 % of the limits, so no pad's connection depends on the others. The
pad ring's own joins to the core ring, on the short edges, carry the rest. The Metal1 rails end at
the core's edge and take their current from the TopMetal1 straps, with one strap per net just
inside the west and east edges. The grid's wires and vias are held to 32 % of their limits, four
fifths of the 40 %, so that a later change to the load or the floorplan does not reach the bar.
The pad cells and the pad ring are held to the 40 % itself, at the narrowest point of each path
from the bond pad.


Cell budget
===========

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Unit (estimate)
     - Count
     - Cells each
     - Cells
   * - link receiver and FIFO
     - 8
     - 350
     - 2,800
   * - clusterer
     - 8
     - 300
     - 2,400
   * - event builder
     - 1
     - 400
     - 400
   * - pair generator and prediction
     - 2
     - 2,000
     - 4,000
   * - residual lane
     - 32
     - 500
     - 16,000
   * - vote FIFO and arbiter
     - 2
     - 400
     - 800
   * - vote RMW, written maps and peak
     - 2
     - 1,300
     - 2,600
   * - coincidence and trigger output
     - 1
     - 600
     - 600
   * - SPI and register file
     - 1
     - 1,800
     - 1,800
   * - MBIST sequencer and collars
     - 1
     - 2,000
     - 2,000
   * - clocks, resets, test muxes
     - 1
     - 300
     - 300
   * - total
     -
     -
     - 33,700

After the first synthesis ``LANES`` is set within 8 to 24 to bring the count nearest 32,000,
counting logic cells without synthesis buffers and ties. The throughput goal is then locked at
512 x ceil(16 / ``LANES``) cycles, so any value from 8 to 15 doubles it.

The first synthesis gave 43,346 logic cells at 16 lanes and 35,621 at 8, about 966 cells for
each lane of both views. No legal value comes nearer to 32,000 than 8, so ``LANES`` is 8 and the
power-virus event takes 1,024 cycles. The overshoot against the budget above lies mostly in the
vote FIFOs, the event builder and the written maps (run record "First synthesis").


Errors and drops
================

The link has no back-pressure, so the chip never stalls a link. An event that cannot be built is
dropped, counted in ``DROP_COUNT`` and flagged in the next frame. This happens when no half is
free at its header, when a link reports a trailer with the wrong tag, when a link moves on to a
newer event without completing it (a lost header or trailer), and at the timeout. A reserved word
or a bad trailer tag counts as a link error, and a layer with more than 128 clusters keeps the
first 128 and sets its overflow flag. The rules and their order are in the Bluff-TST interface
(section Events).

The builder serves one header or trailer report per cycle, links in round-robin order. One bit
holds the claim order of the two halves, and one bit per half marks a half that a link joined
after joining the other, which therefore holds the later event. Each of the 256 tags has a drop
record, addressed by the tag: the links that have passed it and, for each half, whether the half
was claimed before the record's event and whether it holds an event after it. Nothing is
replaced, so a lead or a lag of any length that the tag range allows is served. A cycle makes a
record, joins a half or passes a record, never two, so every record is written from one vector of
links a cycle. A dropped half that has not started is freed
at once. The clusterers still writing into it get an abort and discard until their next header.


Resets
======

``rst_n`` asserts asynchronously in every domain. Its release passes a two-flop synchronizer in
each domain with a free-running clock (``clk_core`` and each hit clock). A link
soft reset is asserted in the same way on its hit domain, on the read side of its FIFO and on its
clusterer, and released through the synchronizer of each side. The SPI shift logic is held in
asynchronous reset while ``rst_n`` is low or ``spi_cs_n`` is high. It leaves reset when
``spi_cs_n`` falls with ``spi_sclk`` low, so it needs no ``spi_sclk`` edge, and the first write
after reset is kept. In test mode every reset comes straight from ``rst_n``.

The minimum lengths are in the Bluff-TST interface (section Resets). Every flop takes its reset
asynchronously, so the ``rst_n`` minimum of 100 ns only has to exceed the pad and reset tree, and
it also spans two cycles of every free-running clock (2 x 10 ns for a hit clock). A link
soft reset must clear both sides of its FIFO, which needs two cycles of each clock (20 ns and
15 ns). The 1 us minimum is met by construction, because the bit is set and cleared by two SPI
writes at least 3.2 us apart.


Test modes and scan
===================

Scan replaces every flop and forms 4 chains, stitched by placement. No chain ends on the first
stage of a synchronizer. The chains shift in on ``hit_x0_data[0]``, ``hit_x2_data[0]``,
``hit_y0_data[0]`` and ``hit_y2_data[0]`` and out on ``trig_data[0]``, ``trig_data[1]``,
``trig_req`` and ``spi_miso``, at up to 25 MHz.

The RTL has no scan ports. Each scan output pad is fed through a ``scan_out_mux`` wrapper selected
by ``test_mode``, whose second input is a net ``scan_out_<n>`` tied low in the RTL. The scan
insertion connects the chain end to that net. With about 6,500 flops (estimate), a chain holds
about 1,600 flops and takes about 65 us to load at 25 MHz.


MBIST
=====

The MBIST sequencer runs March C- at ``clk_core`` on all ten macros at once:

    up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

It writes through port A and reads through port B of every macro, using the macros' BIST pins
with ``BIST_EN`` set. The sequencer broadcasts the operation, address and background through a
pipeline to a collar at each macro. The collar expands the background to the macro width,
registers the port B data with no logic before the register, compares it, and keeps a sticky fail
bit. The test makes 10 x 256 = 2,560 operations per macro.

Before the test, the sequencer puts every link in soft reset and waits until both halves are free
and both views and read-modify-writes are idle. ``MEN`` (both the functional and the BIST copy
the macro sees) is held low for at least one cycle before and after every ``BIST_EN`` edge, and an
assertion in each RAM wrapper checks it. Afterwards the sequencer clears the half records and the
written maps and releases the links, which rejoin at their next header.


Metal revision
==============

We keep the base layers of a tape-out reusable for a fix or a revision change made in metal
alone. The read-only register ``REVISION`` (0x07) holds the base-layer revision in bits [7:4]
and the metal revision in bits [3:0], and reads 0x0050 at release 5.0.

* Each of the eight bits comes from its own pair of kit cells, a tie-high
  (``u_revision_high_N``) and a tie-low (``u_revision_low_N``), in the wrapper ``kit_cells``
  (instance ``u_core.u_kit_cells``). The bit's net is joined to one of the two, chosen by the
  wrapper's ``REVISION`` parameter.
* The two cells of a pair abut in one row, and the eight pairs form one fixed block beside the
  register file. A bit flips when its net is moved from one tie's output pin to the other's, a
  change of Metal1 and Via1 alone.
* The block is placed after global placement, in one row of 64 free sites nearest the centroid of
  the register file's cells. ``make revision-check`` counts the abutted pairs and reads each
  bit from the tie that reaches the register file's read data, on the final layout and, in CI,
  on the placed one.
* The tie whose output is unused has no load. Synthesis keeps both cells of each pair, and the
  layout sets the 16 cells and their output nets (the 8 bit nets and the 8 unloaded ones)
  dont_touch before the floorplan step, which otherwise removes unloaded cells and gives every
  tie load a tie of its own.
* ``kit_cells`` also holds the trigger clock buffer ``u_half_buffer``, so that the cells which
  the layout must keep as drawn sit in one module. The other kit cells of the core stay behind
  their one-cell wrappers (``clock_gate``, ``clock_mux``, ``reset_mux``, ``scan_out_mux``,
  ``delay_line``), and the four scan chain end ties (``u_scan_tie_N``) stay in the core as in
  release 2.1.
* Equivalence sees the register's bits as constants. A metal change of the revision therefore
  changes the RTL parameter with it, and the two are compared again.


RTL freeze
==========

The RTL is frozen from commit b502561 on. After it, an RTL change needs a reason from a report, a
review or a failing test, and its commit message gives that reason. The freeze netlist at
``LANES`` = 8 sets the outline:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - scan-replaced cell area
     - 0.788 mm2
   * - macro area
     - 0.653 mm2
   * - core at 52 %, 3:1
     - 2,884 x 961 um (2.77 mm2)
   * - utilization by the definition above
     - 52.0 %
   * - die
     - 3,595 x 1,671 um
   * - macro row against core width
     - 2,602.6 um in 2,884 um, 281 um to spare

The figures come from the floorplan check on the placed design (run record "Placement").


Targets
=======

The run records in ``runs/`` give the measured results.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Target
     - Where it is measured
   * - setup, hold, ports, OCV and uncertainty in all four modes, at each grade
     - sign-off timing, against the locked limits of each grade
       (``signoff/bluff_tst.limits.toml``, ``signoff/bluff_tst_150.limits.toml``)
   * - IR drop 2 % at 1.25 times peak power
     - sign-off IR at the slow corner with ``ir_drop_pct`` = 1.6, and the own check at 1.25
       times the 150 MHz power, the higher grade's
   * - current density under 40 % of the DC limit at 1.25 times peak power
     - own script on the IR current tables of the 150 MHz run, scaled by 1.25
   * - insertion 3.5 ns and skew 0.6 ns
     - own script at the slow corner, from the ``clk_core`` pad, in every mode, with the 5%
       derates and common-path credit
   * - trigger latency, 6 core cycles to the pad, at each grade
     - own script on the routed layout at the slow corner (``make trigger-latency``), and the RTL
       assertion on the edge count
   * - utilization 52 %, pin sides, macro orientation, chains, routing layers
     - own floorplan check in CI
   * - seeding throughput, 512 x ceil(16 / ``LANES``) cycles
     - the workload run prints ``FIGURE seed_cycles``, the steady interval between
       ``trig_req`` pulses under back-to-back power-virus events
   * - scan, MBIST, no unknown control output after reset
     - netlist simulations
