====================================
Fixes for the review of release 1.0
====================================

The review of the release 1.0 records (commit 5a2833f) found five faults, rows T1 to T5 of
``doc/design_review.rst``. This record gives the cause of each, the change, and its figures before
and after. The "before" figures are the new checks run on the release 1.0 build. The "after" figures
come from the layout of commit 10d7ff5, which the release 1.1 run rebuilt from a clean clone and
signed off (``release_1_1.rst``). Its final DEF is byte for byte the one the same design files gave
in the working build where the checks below were first run.

T1: trigger latency
===================

Output timing judged ``trig_req`` against ``trig_clk``, which leaves the same ``clk_half`` edge, so
no check bounded the delay from the event's last vote to the pad. The new own check
``make trigger-latency`` (``checks/trigger_latency.tcl``) measures it on the routed layout at the
slow corner, on sign-off's slow parasitics, with the 5% derates (1.05 late, 0.95 early) and the
board's 10 pF on ``trig_req``. It starts at the ``clk_core`` edge that loads the last vote into V0,
at the earliest clock pin of the 26 V0 registers of both views (early arrival), and ends at
``trig_req`` at its pad (late arrival). The edge count comes from the comment above the RTL's
latency assertions. It fails above 43.44 ns, which is 6 x 7.407 ns less 1 ns of spare.

On the 1.0 layout it failed::

    trigger edges         5 x 7.407 = 37.035 ns
    trigger launch clock  3.233 ns at u_core.u_coinc.trig_req_q$_DFF_PN0_/CLK, late
    trigger clock to pad  7.855 ns, late, trig_req rise into 10 pF (arrival 11.088 ns)
    trigger vote clock    1.587 ns at u_core.u_rmw_y.v0_count$_DFF_PN0_/CLK, early
    trigger latency       46.536 ns = 37.035 + 3.233 + 7.855 - 1.587
    FAULT latency 46.536 ns is over 43.440 ns (44.440 ns less 1.000 ns of spare)

The cause was one register stage too many. The read-modify-write registered the end flag and the
above flag at edge 3, and the output register then loaded at edge 4 or 5. The view result now leaves
V2 unregistered and the coincidence unit forms the trigger in the cycle before edge 3, so the output
register loads at edge 3 or 4 (``runs/rtl_fixes.rst``, section "Trigger latency"). The threshold
compare uses the old count, which keeps the increment off that path. The RTL assertions now count 4
edges.

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - 1.0 (5a2833f)
     - 1.1 (10d7ff5)
   * - core edges to the output register
     - 37.035 (5 edges)
     - 29.628 (4 edges)
   * - ``clk_half`` launch clock at ``trig_req_q``
     - 3.233
     - 4.992
   * - clock to pad, into 10 pF
     - 7.855
     - 8.648
   * - V0 clock, subtracted
     - 1.587
     - 1.649
   * - latency, against 44.44
     - 46.536
     - 41.619
   * - spare
     - -2.096
     - 2.821

The ``clk_half`` launch clock is 1.76 ns later than on 1.0. Its divider's output buffer was placed
far from the divider flop, and the flow added hold cells in front of ``trig_req_q`` because
``clk_half`` now arrives about 3 ns after ``clk_core`` there. The check's self-test fails with one
edge more and on a placed layout without parasitics.

T2: core supply pads
====================

``add_pdn_ring -connect_to_pads`` joined the core ring to the pad ring's rails only on the west and
east edges, while all ten core supply pads stand on the north and south edges. The middle pads
carried almost nothing, and the Metal1 rail ends at the short edges carried the current into the
core. Each core supply pad now gets a 20 um strap straight to its ring, found by query in
``flow/pdn.tcl``: VDD on TopMetal2 from the pad's TopMetal2 pin into the outer ring, and VSS on
TopMetal1 from the pad's rail, under the VDD ring, into the inner ring through a TopVia2 array. One
strap could carry its whole rail (52 mA at 1.25 times peak) at 32% of the DC limits, which needs
10.8 um of TopMetal1, 10.2 um of TopMetal2 and 17 TopVia2 cuts. The Metal1 rails no longer join
the ring at the core's edge, and a VSS and a VDD strap on TopMetal1 just inside the west and east
edges feed the rail ends from above. Global routing was unchanged: no overflow, 12.74% use against
12.70% on 1.0, and Metal5 resources 1,009,999 against 1,008,853.

.. list-table:: Pad shares of the rail's current at 1.25 x peak (bar 10%)
   :header-rows: 1

   * - Pad
     - 1.0 (mA, %)
     - 1.1 (mA, %)
   * - ``u_pad_vdd_n0``
     - 8.10, 15.6
     - 10.72, 20.6
   * - ``u_pad_vdd_n1``
     - 9.93, 19.1
     - 11.21, 21.5
   * - ``u_pad_vdd_s0``
     - 16.23, 31.3
     - 10.54, 20.3
   * - ``u_pad_vdd_s1``
     - 0.10, 0.2
     - 8.20, 15.7
   * - ``u_pad_vdd_s2``
     - 17.51, 33.8
     - 11.40, 21.9
   * - ``u_pad_vss_n0``
     - 12.00, 23.1
     - 9.94, 19.1
   * - ``u_pad_vss_n1``
     - 0.18, 0.3
     - 7.52, 14.4
   * - ``u_pad_vss_n2``
     - 12.92, 24.9
     - 10.17, 19.5
   * - ``u_pad_vss_s0``
     - 13.05, 25.2
     - 12.68, 24.4
   * - ``u_pad_vss_s1``
     - 13.71, 26.4
     - 11.76, 22.6

.. list-table:: Worst grid wire and via per layer, % of the DC limit at 1.25 x peak (bar 32%)
   :header-rows: 1

   * - Layer
     - VDD 1.0
     - VDD 1.1
     - VSS 1.0
     - VSS 1.1
   * - Metal1 wire
     - 39.0
     - 13.2
     - 30.2
     - 12.0
   * - Metal2 to Metal4 wire
     - 1.1
     - none
     - 0.9
     - none
   * - Metal5 wire
     - 4.0
     - 3.1
     - 3.3
     - 4.4
   * - TopMetal1 wire
     - 5.5
     - 4.4
     - 4.1
     - 10.3
   * - TopMetal2 wire
     - 5.1
     - 5.6
     - 3.9
     - 5.5
   * - Via1 to Via4
     - 3.3
     - 2.1
     - 2.8
     - 3.2
   * - TopVia1
     - 8.0
     - 5.9
     - 6.0
     - 11.9
   * - TopVia2
     - 10.3
     - 7.2
     - 7.5
     - 6.7

The IR drop per rail at 1.25 x peak (``make ir-rails``) fell from 17.03 mV (VDD) and 17.37 mV (VSS)
to 5.28 and 5.47 mV, against 21.6 mV. The power-integrity record (``power_integrity.rst``) now gives
each pad's share and fails below 10%. On the 1.0 layout it fails on ``u_pad_vdd_s1`` and
``u_pad_vss_n1`` and on the VDD Metal1 rail end.

T3: pad connections
===================

The current-density check gave the pad ring's vias no cut count, since the LEF has none, and judged
each pad feed across the 70 um bond pad. The 40 (VDD) and 41 (VSS) vias the review counted turned
out to be parts of the 36-cut TopVia2 arrays between the top-metal straps and the pad ring, more
than 10 um from the via's centre. The check now reads each pad ring cell's metal and cuts from the
kit's layout in place (klayout), and the bond pad from the flow platform's layout, which the GDS
merge also uses. It solves the pad ring and bond pads as a resistor network, fed by sign-off's
bond-pad currents and drained by its vias into the core ring, and the two totals must agree within
2%. Each polygon is judged at its narrowest cross-section and each via group per cut. A segment
that cannot be placed, a cut on fewer than two polygons, a missing cell layout or limit, or
unbalanced feeds and drains fail the check. The kit states no current rating for its pad cells, so
the pad paths and the pad ring are held to the 40% bar of the specification, and the grid to 32%.

What the kit's layout gave for the supply pads:

.. list-table::
   :header-rows: 1

   * - Cell
     - Bond-pad side stack (cuts)
     - Rail stack (cuts)
     - Narrowest metal
   * - ``sg13g2_IOPadVdd``
     - Via3 70, Via4 70, TopVia1 35, TopVia2 35
     - TopVia2 224, TopVia1 266, Via4 234, Via3 92
     - TopMetal2, 54.99 um
   * - ``sg13g2_IOPadVss``
     - TopVia2 35, TopVia1 35, Via4 70, Via3 70
     - Via2 4,218, Via3 92, Via4 234, TopVia1 266
     - Metal2, 55.41 um

On 1.0 the worst pad path was 19.5% (VSS, the 92-cut Via3 group of a pad's rail stack) and on 1.1
it is 19.7% (``u_pad_vss_s0``, the same group). The pad ring's worst is 11.1% (VSS) and 1.4%
(VDD). The self-test judges ``sg13g2_IOPadVss`` with at most 4 cuts per Via3 group, and its pad
paths then fail at 47 to 56%.

T4: skew with OCV
=================

The clock check judged the underated arrivals, because the derated spread (0.682 ns at the time)
failed. That spread credits nothing for the common clock path. The check now walks the ``clk_core``
tree from the pad through buffers, inverters and clock gates, reads late (1.05) and early (0.95)
arrivals on sign-off's slow parasitics, and at each branching point combines the latest late
arrival and the earliest early arrival of different child subtrees, less that point's late minus
early difference. That covers every sink pair (7,354 register and macro clock pins on 1.1). A cell
of unknown kind, a sink reached twice or a sink not reached fails it. Each run compares the walk
with a pairwise search over about 600 sinks, and on 901 timed flop pairs the credit agreed with the
timer's clock reconvergence pessimism within 1 fs.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.0 (5a2833f)
     - 1.1 (10d7ff5)
   * - judged: derated, common path credited (bar 0.6)
     - 0.572
     - 0.543
   * - underated
     - 0.506
     - 0.475
   * - derated, without credit
     - 0.698
     - 0.671
   * - insertion, late (bar 3.5)
     - 2.283
     - 2.311

Both layouts pass, so the tree was not rebalanced. On 1.1 the pair is
``u_core.u_seed_x.g_lane[3].u_lane.active_window[8]`` (late) and
``u_core.u_rmw_y.written_map[172]`` (early), diverging at ``clock_trunk_14``. The check uses the
kit's standard-cell Liberty. Sign-off times with the flow platform's copy, an earlier revision, on
which the 1.0 figure is 0.504 ns. Skew in the shift and capture modes, and the trees of the other
clocks, are not judged.

T5: equivalence of the outputs
==============================

``trig_req``, ``trig_data[1:0]`` and ``spi_miso`` were listed with the scan inputs in the inserted
ports, so equivalence did not compare them. Their scan-out mux is in the RTL, and ``test_mode = 0``
selects the functional data. With only the four scan inputs left in the list, equivalence proved 5
of 5 outputs equal on the 1.0 layout (1 of 1 before), and on 1.1 as well. Nothing else had to
change.

Whole run
=========

The release run leaves the kit's extra DRC rules out above 10,000 cells. The whole sign-off run
with those rules and ``--record`` was made afterwards on commit f74243e, which has the design files
of 10d7ff5, from a clean clone. It ended ``SIGNOFF PASS`` with no DRC marker, every own check
passed with the figures above, and its record equals ``runs/signoff.csv`` as committed
(``release_1_1.rst``, section Whole run).
