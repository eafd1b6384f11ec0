=============================
Bluff-TST integration notes
=============================

Bluff-TST is the track-seed trigger chip of one tracker tower. It takes strip hits from eight
front-end links, is configured over SPI, and sends a trigger request with a primitive frame on
four outputs forwarded with their own clock. The die is 3,595 x 1,671 um with 54 wire-bonded pads
in one ring, and it sits on the tray-edge board between the two front-end hybrid connectors, hit
ports toward the front-end cable. These notes are for the board designers and for chip
integration. What the ports and registers do is given in the Bluff-TST interface, and the bond
pad of every pad is given in the Bluff-TST pinout.

Release 5.0 (commit 0aa0e88, branch ``release-5.0``) is the one to integrate. Figures below come
from its layout, built at commit 0679ed1 with the same layout inputs but the GDS fill, and from the
release runs of the sign-off on 0aa0e88 at both speed grades, unless another run is named. Release
4.0 (commit a345a99) is the previous release. It loses every event while one link runs 24 or more
events ahead of the others, and the next event of a tag whose earlier event a link lost, which
release 5.0 mends (run record "Drop records"), and its ``REVISION`` reads 0x0040. Release 1.1
(commit 10d7ff5) had the 135 MHz grade alone; its figures are in the run record "Release 1.1".


Hand-off GDS
============

The hand-off GDS of release 5.0 is ``build/flow/final/bluff_tst.gds``, with seal ring and fill,
md5 ``d279ec0582fed2036b130b5ec035b768``. It carries no write time, so a clean build gives the
same file:

::

    git checkout 0aa0e88
    make final          # from an empty build/; md5sum build/flow/final/bluff_tst.gds

Two builds, the working clone and the clean clone of the release runs, gave this GDS and the same
final DEF (md5 ``386bd478a52a99436e09f5e8c6889f99``). The views (LEF, Liberty, netlist, SPEF, SDC)
come from ``make views`` on the layout of 0679ed1.


Speed grades
============

One die and one GDS serve two speed grades, which differ only in the core clock:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Grade
     - ``clk_core``
     - ``trig_clk``
     - Trigger latency (limit)
     - Core power, power virus
   * - 135 MHz
     - 7.407 ns
     - 67.5 MHz
     - 39.59 ns (44.44 ns)
     - 72.42 mW
   * - 150 MHz
     - 6.666 ns
     - 75 MHz
     - 36.63 ns (40.0 ns)
     - 79.90 mW

The hit links, SPI, scan clock, port budgets, pads and pinout are the same at both grades. A part
is run at its grade's ``clk_core`` or slower, down to 66.7 MHz (15.0 ns). Below that the links can
lose words when events come without strips (Bluff-TST specification, section Lowest core clock). A
part of either grade is the same die, and the release runs of 0aa0e88 judged the same GDS under
each grade's sign-off configuration (named in the README). Both ended ``SIGNOFF PASS`` with all
30 checks passed, and the project's own checks passed at both grades. The kit's extra DRC rules,
which a release run leaves out, passed on the same GDS in a run of their own.


Board connections
=================

Every signal pad runs at the I/O supply. The kit characterizes the I/O cells from 3.0 to 3.6 V on
``IOVDD`` with the core at 1.08 to 1.32 V on ``VDD``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Pins
     - Dir
     - Connect to
     - Load and timing at the pad
   * - ``hit_<v><l>_clk``, ``hit_<v><l>_data[1:0]`` (8 links)
     - in
     - front-end link of layer l, view v
     - 100 MHz, data valid 0 to 4.5 ns after the clock's rising edge
   * - ``clk_core``
     - in
     - oscillator or clock fan-out at the grade's rate
     - 7.407 ns period (135 MHz grade), 6.666 ns (150 MHz grade)
   * - ``trig_clk``, ``trig_req``, ``trig_data[1:0]``
     - out
     - trigger receiver
     - 10 pF each, see `Trigger output`_
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI master
     - period at least 100 ns, 40 ns input budget
   * - ``spi_miso``
     - out, tri-state
     - SPI master
     - 5 pF, high impedance while ``spi_cs_n`` is high
   * - ``rst_n``
     - in
     - board reset, active low
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - tester, tied low on the flight board
     - static
   * - ``VDD``, ``VSS`` (5 pads each)
     - supply
     - core supply, 1.2 V
     - every pad bonded
   * - ``IOVDD``, ``IOVSS`` (4 pads each)
     - supply
     - I/O supply, 3.3 V
     - one pair on each edge

The trigger outputs were timed into 10 pF and ``spi_miso`` into 5 pF. Both loads lie above the
output pads' Liberty ``max_capacitance`` (2.1 pF at the slow corner) but within their delay
tables, so a heavier board load needs the pad timing repeated. A link whose front end is not
fitted must have its bit in ``LINK_ENABLE`` cleared, because a hit domain without a clock stays
in reset and its layer would hold every event.


Power-up and reset
==================

No order has been set for the core and I/O supplies. The board must hold ``rst_n`` low until
both supplies are up and ``clk_core`` and every fitted hit clock are running, and then for at
least the minimum below. The chip then needs no further action before the first SPI transaction.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Minimum length
     - Afterwards
   * - ``rst_n`` low
     - 100 ns, with ``clk_core`` and every hit clock running
     - each domain leaves reset on the second edge of its own clock, and ``spi_cs_n`` may fall
       200 ns after ``rst_n`` rises
   * - ``LINK_RESET`` bit l
     - 1 us, met by any two SPI writes
     - the receiver waits for 8 zero cycles and rejoins at the next header
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI slave leaves reset when ``spi_cs_n`` falls with ``spi_sclk`` low

The derivation of these lengths is in the Bluff-TST specification (section Resets), and the
effect of each reset alone in the Bluff-TST interface (section Resets).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Clock
     - Source
     - Frequency
     - Used by
   * - ``clk_core``
     - board oscillator, west pad
     - 135 or 150 MHz, by grade
     - all event logic, the ten SRAMs, MBIST, registers, the trigger outputs
   * - ``hit_<v><l>_clk``
     - each front-end link, forwarded with its data
     - 100 MHz
     - that link's receiver and FIFO write side
   * - ``spi_sclk``
     - SPI master, runs only inside a transaction
     - up to 10 MHz
     - SPI shift logic
   * - ``trig_clk``
     - the chip, ``clk_core`` divided by 2
     - 67.5 or 75 MHz
     - forwarded to the trigger receiver

``clk_core``, the hit clocks and ``spi_sclk`` are asynchronous to each other, and the board need
not relate them. In test mode ``clk_core`` alone drives every register, at up to 25 MHz.


SPI configuration
=================

A transaction is 32 ``spi_sclk`` cycles in mode 0, a 16-bit command (bit 15 set for a write,
address in bits 14:8) followed by 16 bits of data. The register map and the SPI timing are in the
Bluff-TST interface (sections SPI and Registers). Configure the chip in this order:

1. Wait 200 ns after ``rst_n`` rises.
2. Read ``ID`` (command 0x0000), which returns 0xB75E, and ``REVISION`` (command 0x0700), which
   returns 0x0050 on a release 5.0 part.
3. Write the four group sets (0x20 + 16s + i) and ``THRESHOLD_X`` and ``THRESHOLD_Y``.
4. Write 0x0001 to ``CONTROL`` (command 0x8100). This is ``COMMIT``.
5. Read ``STATUS`` (command 0x0800) until bit 0 is clear. The datapath then works on the new set.
6. Write ``TIMEOUT`` and ``LINK_ENABLE`` if they differ from their reset values, and clear the
   counters by writing them.

Group sets and thresholds written without a commit are read back but never used. A commit waits
until both views are idle, so it can be sent during traffic, and no event sees a partly copied
set. ``LINK_ENABLE``, ``LINK_RESET`` and ``TIMEOUT`` act at once.


Link senders
============

Each link sends 16-bit words as 8 cycles of two bits, MSB first, with ``data[1]`` carrying the
higher bit (the Bluff-TST interface, section Hit links). A front end must keep these rules:

* Every word begins with a one. Bit 15 is the start bit, so ``data[1]`` is high in the first cycle
  of every word, and the receiver takes any cycle with ``data[1]`` low as idle.
* Both wires are low for at least 8 consecutive cycles before every header. The receiver finds
  word boundaries again at that gap after any reset.
* An event is a header, its strips in ascending address order, and a trailer with the header's
  tag. Every link sends the events in the same order.
* Data may change between 0 and 4.5 ns after the rising edge of the link's own clock, at the pad,
  and is stable for the rest of the 10 ns period.

The link has no back-pressure. An event that cannot be taken is dropped and counted in
``DROP_COUNT``.


Trigger output
==============

The trigger outputs leave ``clk_core`` registers beside their pads on the core edge that raises
``trig_clk``, which has its own register and buffer beside its pad. The board samples ``trig_req``
and ``trig_data`` on the next rising edge of ``trig_clk``, two core cycles later. ``trig_req``
reaches its pad at most 36.63 ns (150 MHz) or 39.59 ns (135 MHz) after the ``clk_core`` edge
that takes an event's last vote, at the slow corner into 10 pF, against the 6 core cycles of the
requirement (40.0 and 44.44 ns; ``make trigger-latency`` in the release runs of 0aa0e88). The
contract at the pads, into 10 pF, is an output delay of 0 to 6 ns against ``trig_clk``, so the
receiver may need up to 6 ns of setup and no hold beyond the margin below. Four delay cells ahead
of each data pad keep the data behind the forwarded clock.

Measured on the layout of 0679ed1 against ``trig_clk`` at its pad, with the 5% derates and
common-path credit (``make timing-reports`` and the record "Timing by mode", on the extraction
that sign-off makes):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 135 MHz, fast
     - 135 MHz, slow
     - 150 MHz, fast
     - 150 MHz, slow
   * - data changes at the earliest (hold slack plus 0.05 ns)
     - 0.84 ns
     - 2.63 ns
     - 0.84 ns
     - 2.63 ns
   * - setup slack against the 6 ns budget
     - 6.41 ns
     - 3.70 ns
     - 4.97 ns
     - 2.26 ns

The hold window at the board is therefore 0.84 ns at the fast corner at either grade, which must
cover the receiver's hold time and any extra delay of ``trig_clk`` over the data on the board.
Traces of equal length are assumed. The frame format is in the Bluff-TST interface (section
Trigger output).

The Liberty models of ``make views`` carry an arc from ``clk_core`` to ``trig_clk`` beside those of
the trigger data, so the board interface can be timed from them. Clocks must be propagated, or the
timer takes the model's clock insertion off the output arcs. The arcs leave out the 5% derates, and
both contain the ``clk_core`` tree up to the trigger registers, so derates applied to the models
count that shared path twice. ``make clock-arc-check`` held the models' ``trig_clk`` arc at 10 pF
within 0.02 ns of the full design at every corner on the layout of 0679ed1 (late rise 7.25 ns
slow, 3.08 ns fast). The arcs don't depend on the core period, so one set of models serves both
grades; the hand-off constraints are written for each grade's period
(``build/views/sdc/<period>/``).


Scan test
=========

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Chain
     - Scan in
     - Scan out
     - Flops
   * - 0
     - ``hit_x0_data[0]``
     - ``trig_data[0]``
     - 2,232
   * - 1
     - ``hit_x2_data[0]``
     - ``trig_data[1]``
     - 2,232
   * - 2
     - ``hit_y0_data[0]``
     - ``trig_req``
     - 2,231
   * - 3
     - ``hit_y2_data[0]``
     - ``spi_miso``
     - 2,232

The tester sets ``test_mode`` high before the clock starts and holds ``rst_n`` high through shift
and capture. ``scan_en`` high shifts and low captures. ``clk_core`` runs at up to 25 MHz and
clocks every register, so a load takes 2,232 cycles (89 us). Each scan input and output is timed
to a fifth of the 40 ns period on each side of the pad. The flush of all four chains passes on the
final netlist (``make scan-shift``).


MBIST
=====

MBIST runs March C- on all ten macros at once, in about 2,600 core cycles (19 us). It is started
and read over SPI:

1. Write 0x0002 to ``CONTROL`` (``MBIST_START``). ``STATUS`` bit 1 is set.
2. Read ``STATUS`` until bit 2 (done) is set.
3. Read ``STATUS`` bit 3 and ``MBIST_FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Result
   * - ``STATUS`` (0x08)
     - bit 1 busy, bit 2 done, bit 3 a fail bit is set
   * - ``MBIST_FAIL`` (0x09)
     - bits 0 to 3 list x0 to x3, bits 4 to 7 list y0 to y3, bit 8 vote x, bit 9 vote y

A start during traffic puts every link in reset, drops the events that have not started, and
waits for the started ones. The links rejoin at their next header afterwards, and no trigger
comes from the test patterns. The results hold until the next start. The netlist run passes with
every macro and flags a forced fault in the vote x macro alone (``make mbist-netlist``).


Supply pads and the IR and EM figures
=====================================

The ``VDD`` and ``VSS`` pads alternate along the south and north edges, five on each, and one
``IOVDD`` and ``IOVSS`` pair sits on each edge. The core ring lies in the core margin on TopMetal1
and TopMetal2. Each core supply pad joins it by a 20 um strap of its own (VDD on TopMetal2, VSS on
TopMetal1), and the pad ring's rails join it on the west and east edges too. The grid runs Metal1
rails, TopMetal1 and TopMetal2 straps, and Metal5 over the macros.

The IR and current-density figures rest on sign-off's static analysis of the workload run, the
testbench's back-to-back power-virus events on the final netlist, with the power taken over the
steady seeding phase between the third and the last trigger pulse, at the slow corner (1.08 V,
125 C). Each grade's sign-off run measures its own power on the same layout: 79.90 mW at
150 MHz and 72.42 mW at 135 MHz (release runs of 0aa0e88). Every figure below is taken at 1.25
times the 150 MHz power, the higher of the two, and so covers both grades. The record "Power
integrity" (``make power-integrity``) gives them in full, with each pad's share of its rail's
current and both grades' power; the figures below are those of the release run of
``bluff_tst_150`` on 0aa0e88 (``make current-density`` and ``make ir-rails``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at 1.25 times the 150 MHz peak workload's power
     - Measured
     - Limit
   * - static drop, VDD and VSS
     - 8.2 and 8.8 mV
     - 21.6 mV (2 %)
   * - least share of a rail's current at one pad (``u_pad_vss_n1``)
     - 14.9 %
     - at least 10 %
   * - worst grid wire (Metal1 rail, VSS)
     - 29.0 % of the DC limit
     - 32 %
   * - worst grid via (TopVia1, VSS)
     - 17.5 % of the DC limit
     - 32 %
   * - worst pad path (Via3 in the rail stack of ``u_pad_vss_s1``)
     - 31.6 % of the DC limit
     - 40 %

The current-density figures of the pad paths come from the kit's layout of the pad cells. The SRAM
figures are estimates, because the SRAM power comes from single access energies and the grid sees
each macro only through its LEF abstract. The board should plan for about 93 mA of core current at
1.25 times the 150 MHz peak workload's power at 1.08 V (about 84 mA at 135 MHz), shared by the
five core supply pads of each rail, no pad with less than 14.9 % of its rail.
The I/O supply and the pads' own current were not analysed.


Known weaknesses and open items
===============================

* The trigger outputs leave 0.84 ns of hold at the board at the fast corner, and the 10 pF load
  is outside the pads' Liberty limit.
* A link that lost a whole event (in ``LINK_RESET`` while it passed) is taken as past it only once
  it shares a later event with a link that passed the event's drop record. If the front end sends
  that event's tag again before then, and the lost link's header comes first, the new event is
  dropped (interface, Events). Leads and lags of any length are otherwise served.
* The release runs leave the same survivors of the mutant draw at both grades: 1, 2, 9 and 29
  over all modules and 91, 98, 104 and 109 in control. They are the changes that survived in
  release 2.2, where 29, 104 and 109 were numbered 28, 101 and 106. Every one but 91 was argued
  to leave the ports unchanged on a fault-free part (104 in the functional mode only), which is an
  argument, not a proof. On the RTL of 3.0 the bench runs' port traces of each of them equal the
  design's (run record "Mutants", section Release 3.0), and releases 4.0 and 5.0 change none of
  the logic they sit in. Survivor 91, a trigger that waits an extra core edge, is not caught by
  the testbench. It delays the pulse of a trigger formed in one phase of ``half_phase`` by one
  ``trig_clk`` cycle and would put it beyond the latency limit on the layout, but no rule of the
  interface at the ports tells it from the design.
* Both release runs proved the equivalent MBIST collar mutant (10) within the prover's fixed CPU
  limit and read 26 of 30 over all modules, the least that passes. Earlier runs on other RTL
  (the CI run of ecb0349 among them) stopped that proof at the limit and read 25 of 30, so a rerun
  of the sign-off can fail on this item alone. The item stays open as a fault of the sign-off command, and the mutant
  is proved equivalent by the project's own check (``make mutant-proof``), which passed in both
  release runs.
* No order has been set for the core and I/O supplies at power-up.
