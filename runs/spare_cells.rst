==============================
Spare cells and revision block
==============================

Release 3.0 adds spare cells and the tie block of the ``REVISION`` register to the layout, so
that a fix or a revision change can be made in metal alone. The grid, the group contents and the
leaf rule are in the specification (section Spare cells). This record gives the three builds
that we compared, what changed between them and what was not checked.

Builds
======

Each build ran ``make final NUM_CORES=4 CPU_SET=0-3`` in one clone, with the stages redone as
their inputs changed:

* before: commit 879a479, the layout of releases 2.0 and 2.1 (final DEF md5 ``f89fcdbbb4e8``);
* spares: commit 5a8d5f0, the spare groups and leaf clusters of 7 on the same RTL (final DEF md5
  ``716c76c96e98``);
* after: commit f8696d3, the spares with the merged RTL of the ``REVISION`` register and its
  placed, fixed tie block (final DEF md5 ``2518de9a8e04``, GDS md5 ``9e4cb9844e8f``).

The timing figures are the flow's own (``build/flow/6_final_timing.txt`` and the fast-corner
reports beside it) at 6.666 ns, and the cone figures come from ``make cone-slack``, which times
the final database with its slow extraction at 6.666 and 7.407 ns. Cell counts, areas,
utilization, leakage and leaf loads come from ``make spare-check``; on the database of the before
build it failed, having no spare, and printed the same figures.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - before (879a479)
     - spares (5a8d5f0)
     - after (f8696d3)
   * - Spare groups, cells, area
     - none
     - 90, 1,710, 26,291 um2
     - 90, 1,710, 26,291 um2
   * - Other cells but fill, area
     - 47,319, 892,942 um2
     - 47,827, 900,412 um2
     - 47,799, 898,739 um2
   * - Utilization with macros, without and with spares
     - 55.82%
     - 56.09%, 57.04%
     - 56.03%, 56.98%
   * - Placed utilization, floorplan check (outline 52%)
     - not kept
     - 52.5%, 53.0% with the spare gates
     - 52.6%, 53.0% with the spare gates
   * - Leakage at slow, flow's estimate (spares)
     - 53.90 uW
     - 56.20 uW (1.42 uW)
     - 55.90 uW (1.42 uW)
   * - Clock leaves, most pins on one
     - 1,374, 8 (498 leaves at 8)
     - 1,509, 7
     - 1,490, 7
   * - Farthest cell from a group
     - no group
     - 123.3 um
     - 121.8 um
   * - Setup, slow, worst (end)
     - +0.243 ns (``hit_y1`` port, ``u_rx_y1.gap_count``)
     - +0.193 ns (``clk_core``, ``u_seed_y`` list capture)
     - +0.261 ns (``clk_core``, ``u_seed_y`` list capture)
   * - Setup, slow, ``clk_core``
     - +0.247 ns
     - +0.193 ns
     - +0.261 ns
   * - Hold, slow / fast func / fast shift
     - +0.321 / +0.072 / +0.033 ns
     - +0.323 / +0.100 / +0.033 ns
     - +0.300 / +0.085 / +0.050 ns
   * - Global route usage, tightest spot, overflow
     - 12.71%, 86%, 0
     - 12.91%, 86%, 0
     - 13.15%, 89%, 0
   * - Router markers (first pass, final), antenna repairs
     - 335, 0; 52 after routing, 0 left
     - 376, 0; 70 after routing, 0 left
     - 421, 0; 56 after routing, 0 left
   * - Hold ECO cells
     - 0
     - 0
     - 0

Worst setup slack of the cones, slow corner, from ``make cone-slack``:

.. list-table::
   :header-rows: 1

   * - Cone (register data, scan and reset pins)
     - before, 6.666 ns
     - after, 6.666 ns
     - after, 7.407 ns
   * - register file (without the counters)
     - +1.544 ns
     - +1.207 ns
     - +1.948 ns
   * - SPI
     - +3.511 ns
     - +2.837 ns
     - +3.578 ns
   * - counters
     - +2.211 ns
     - +2.135 ns
     - +2.853 ns
   * - coincidence (without the trigger outputs)
     - +0.866 ns
     - +1.068 ns
     - +1.787 ns
   * - trigger output registers and ports
     - +0.736 ns
     - +1.037 ns
     - +1.755 ns

The register file's worst end is ``read_data``, under the maximum delay between the SPI and core
clocks, in every build; after the change it also selects the new ``REVISION`` entry. The clock tree has 116 leaves
more than before at 7 sinks each, and the list captures of ``u_seed_y`` moved from +0.247 to
+0.193 ns in the spares build and to +0.261 ns in the after build. No design, constraint or
limit was changed to close timing.

At both grades' periods the timing reports of every mode and corner (``make timing-reports`` on
the after build) read:

.. list-table::
   :header-rows: 1

   * - after (f8696d3)
     - 6.666 ns
     - 7.407 ns
   * - worst setup, all modes (slow)
     - +0.2612 ns
     - +0.3684 ns
   * - ``clk_core`` setup (slow)
     - +0.2612 ns
     - +0.9799 ns
   * - worst hold (shift and capture, fast)
     - +0.0502 ns
     - +0.0502 ns

Release 2.1's figures on the before layout are +0.2428 and +0.2473 ns at 6.666 ns, +0.9660 ns
for ``clk_core`` at 7.407 ns and +0.0330 ns of hold (run record "Timing by mode"). The first
run of the reports failed every report, since the summary took the 1,260 open spare outputs and
the 8 unused revision ties as drivers without parasitics::

    FAIL build/timing/7.407/capture/fast_1p32V_m40C.rpt: parasitics do not fit the layout: 0 drivers partly annotated, 1268 unannotated besides ports, pads and macros (spare_0_a21oi_1_0/Y spare_0_buf_4_0/X spare_0_dlygate4sd3_1_0/X)

Each session now lists the outputs that drive nothing, and the summary admits those alone; its
self-test still fails all four bad copies.

Clock leaves
============

The tree builder fills each leaf cluster up to its sink clustering size, which the flow passes
from ``CTS_CLUSTER_SIZE``. At 8, 498 of the 1,374 leaves of the release layout drove 8 pins,
the kit's limit, and none could take a spare flop. At 7 the spare check reads on the final
database::

    clock leaves: 1490 nets, driven by 7 sg13g2_buf_1, 102 sg13g2_buf_2, 294 sg13g2_buf_4, 42 sg13g2_inv_1, 173 sg13g2_inv_2, 863 sg13g2_inv_4, 9 sg13g2_inv_8
    clock leaf loads: 28 with 1, 67 with 2, 114 with 3, 140 with 4, 141 with 5, 221 with 6, 779 with 7

Tie cells
=========

A group holds five tie cells, not one. A group's 23 gate inputs and 10 flop inputs on one tie
net would break the kit's fanout limit of 8, which sign-off's electrical check applies to every
net. Each tie cell therefore takes at most 8 inputs, three for the gates and two for the flops,
which adds 4 x 7.26 um2 a group.

Sign-off
========

On the after build, ``signoff run signoff/bluff_tst_150.toml --only structure,placement,equiv,antenna,electrical,routing,lvs,parasitics,power,ir,clocks,constrained,slack,rtl -j 4 --out build/signoff-spares``
ended ``SIGNOFF PARTIAL bluff_tst_150 (not signed off): 14 passed``. The open outputs and tied
inputs passed structure, LVS (26 items) and the electrical check, and the spare flops passed
equiv, rtl, clocks and constrained with no entry in the configuration. Its figures::

    figures: die_area_um2=6.0072e+06 core_area_um2=2.7688e+06 cell_area_um2=9.2503e+05 wire_length_um=2.3522e+06 power_mw=57.499 period_ns=6.666 setup_slack_ns=0.26577 hold_slack_ns=0.050579 timed_endpoints=83080

``signoff run signoff/bluff_tst.toml --only drc -j 2 --out build/signoff-drc`` judged the same
GDS with the kit's main rules, since that configuration leaves the extra ones out: ``PASS drc 3
of 3 items passed`` (the 672 bond-pad markers inside the kit's pad cells not counted, as
before).

Release 2.1's run of the same grade read 892,942 um2 of cells, 2.2807e+06 um of wire and
57.41 mW. Of the 57.50 mW, the spare cells draw 0.0012 mW, all leakage (``power/instances.tsv``).
The record check was not run: ``runs/signoff.csv`` still holds release 2.1's figures, and the cell
area alone now lies 3.6% above them.

Own checks
==========

``make own-checks`` ran with the sign-off folder above (``SIGNOFF_OUT`` and
``POWER_SIGNOFF_OUT``). Trigger latency (36.270 ns against the bar of 39.0 ns at 150 MHz), scan
flush (8,508 flops in 4 chains, the 180 spare flops on none), four-state reset, MBIST on the
netlist, current density, IR per rail, the pinout table, the collar proof, the spare check and
the revision check passed. The clock check fails::

    mode func: insertion 2.455 ns (underated 2.338), skew 0.694 ns (underated 0.568), 7357 sinks; FAIL

The skew limit is 0.6 ns, and release 2.1 read 0.541 ns. The late end is
``u_core.u_regs.threshold_x[5]``, behind the register file's clock gate
``u_core.u_regs.u_working_gate`` and six levels of inverters under it (2.455 ns), and the early
one ``u_core.u_rmw_y.v3_cell[9]`` (1.681 ns). The spares build read 0.564 ns with the flow's own
extraction, so the rise came with the after build's tree, whose leaves hold 7 sinks too, and not
with the spare cells alone. It is left open for closure. The first run of the own checks also
failed the clock check in the test modes on the 180 spare flops' clock pins and the latency
check on the 1,268 open outputs without parasitics; both checks now count those apart, and their
self-tests still fail on their bad inputs.

Checks
======

* ``make spare-check`` passed on the spares and after builds. ``make spare-check-selftest``
  removed group 37 from a copy of the final database and the check failed with ``FAULT group 37
  is missing`` and one cell at 152.7 um from its nearest group. A first try of the self-test
  could not delete the cells, because the router refuses to destroy a dont_touch instance or to
  disconnect a dont_touch net (ODB-0362, ODB-0372); the copy now clears both first.
* ``make revision-check`` passed on the after build's final database and on its placed one
  (``revision-check-placed``), with 8 of 8 pairs abutted and 0x30 read from the ties that
  reach ``read_data[7:0]``. ``make revision-check-selftest`` floorplanned the same netlist with
  the revision cells left out of the keeping hook: all 16 ties were gone (dead-logic removal and
  tie repair) and the check failed on every bit, while the build's own floorplan passed.
* The floorplan check stayed clean on the spares and after builds.

Skew attempt
============

A clean clone of 3688409 rebuilt this layout to the same final DEF (md5 ``2518de9a8e04``) and GDS
(md5 ``9e4cb9844e8f``), and ``make clock-insertion`` on the flow's extraction, which equals
sign-off's, read 0.694 ns of skew in every mode. The working-set gate's branch clocks 301
registers over 1,110 x 325 um from one gate placed at their centroid. With leaves of 7 it has 58
leaves where release 2.1 had 48, and 15 cells between the gate and the leaves where 2.1 had 8. Its
latest register is reached through the trunk to ``clock_trunk_11`` (7.987 ns at slow, underated),
two buffers of that tap's tree, the gate and six inverters, 0.90 ns after the tap. The earliest
register, ``u_core.u_rmw_y.v3_cell[9]``, is 0.39 ns after its tap (``clock_trunk_20``).

One attempt was made: the tree builder was allowed to copy that gate, with the gate's dont_touch
lifted for the tree alone and set on every clock gate again after it. The tree builder made no
copy, and its tree and estimate (492 ps of skew inside the tree, against 491 ps before) were
unchanged, so the change was dropped and the run stopped before routing.

A second attempt split the gate by script in the clock trunk hook: the registers behind it were
grouped by their nearest trunk tap, and each group beyond the first got a copy of the gate on the
root, which the hook then moved to the middle of its group and joined to its tap like the gate.
The registers were nearest 4 taps, so 3 copies were made. The layout was built to the GDS and
timed:

.. list-table::
   :header-rows: 1

   * - Figure (6.666 ns)
     - one gate (3688409)
     - four gates
   * - Skew judged (underated)
     - 0.694 ns (0.568)
     - 0.690 ns (0.570)
   * - Latest sink, insertion
     - ``threshold_x[5]``, 2.455 ns
     - ``config_x_g1[24]``, 2.392 ns
   * - Earliest sink
     - ``u_rmw_y.v3_cell[9]``, 1.681 ns
     - ``u_rmw_x.written_map[344]``, 1.623 ns
   * - Setup, worst (slow); hold, worst (fast)
     - +0.261 ns; +0.050 ns
     - +0.280 ns; +0.050 ns

The latest sinks stayed behind the working-set gates, now 2.39 ns, and the earliest branch came
0.06 ns earlier, so the skew fell by 4 ps only. The tree builder's own estimate reads the gap
(CTS-0927, a gate reached 0.90 ns before its last register) and does not delay the ungated
branches to meet it. The split was not kept. Neither attempt closes the target, and the skew
stays open: the next step is to delay the early branches at their taps, or to make the branches
behind gates shallower, and to judge it at the clock tree stage before routing.

Not checked
===========

* The spare cells have not been used in an ECO; no metal change was tried.
* The sign-off checks not named above (bench, coverage, mutants, gatesim, crossings, the kit's
  extra DRC rules and the rest) were not run on the after build, nor was the 135 MHz grade's
  sign-off but for DRC. The early sign-off of the placed layout passed (``signoff run --early``,
  4 passed).
* ``make power-integrity`` was only tried with this grade's run standing in for both grades, so
  ``runs/power_integrity.rst`` was not rewritten.
* The scan trace's new fault for a spare flop on a chain has no bad input of its own.
* The before and after builds differ in RTL as well, so the after column mixes the revision
  register with the spares; the spares column has the spares alone.
