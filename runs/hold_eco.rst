========================
Hold ECO and clock skew
========================

Test-mode hold
==============

The whole sign-off of commit 65edf66 missed hold in shift and capture at the
fast corner by 8.6 ps, on five ends that ``hit_y1_data[1]`` reaches in the link
receiver and FIFO of y1. The flow's own extraction read +0.098 ns on the same
path. The routed design was timed in shift mode at the fast corner, one corner
and one mode loaded, once with sign-off's fast-corner SPEF and once with the
flow's, and compared the worst hold ends:

.. list-table::
   :header-rows: 1

   * - Ends
     - Sign-off parasitics
     - Flow parasitics
   * - ``u_fifo_y1.memory[0][1]`` from ``hit_y1_data[1]``
     - -0.0095 ns
     - +0.0976 ns
   * - capture clock at that register
     - 1.007 ns
     - 0.917 ns
   * - port ends, largest difference
     - 
     - 0.11 ns later in sign-off
   * - register-to-register ends, largest difference
     - 
     - 0.024 ns

Sign-off's parasitics give the clock trunk and tree more delay, with less
capacitance, than the flow's. Port paths carry that difference in full, since
their launch is the port and not a clock pin, while register-to-register paths
lose most of it to the common clock path.

The fix is a new stage between routing and the final layout (``make eco``,
``flow/eco.tcl``). It times the routed design in shift mode at the fast corner
with the flow's extraction and puts buffers (``sg13g2_buf_1``) in front of
every register input that an input port reaches with less than 0.17 ns of hold
slack, one for each 0.04 ns it lacks. The buffers go beside the register, so
the same port's other ends keep their functional setup margin; a first try
with one delay cell behind the pad took the link's functional setup at the
slow corner to -0.126 ns (``u_rx_x3.gap_count``) and was dropped. Only the new
cells' nets are routed again. The stage then times the functional mode at the
slow corner and fails if setup or hold is negative.

On commit 39203ef the stage added 22 buffers at 13 ends (8 from
``hit_y1_data[1]``, 5 from ``hit_x3_data[1]``); the router ended with no
violation and no antenna fault. The flow's own fast shift hold on those ends
went from 0.098 to 0.172 ns and worse, and its slow functional setup stayed at
+0.308 ns.

Clock skew
==========

The own clock check judged 0.682 ns of skew on the layout of 65edf66. It took
the latest arrival with the constraints' late derate (1.05) against the
earliest with the early one (0.95), so a tenth of the insertion delay, about
0.2 ns, entered the skew. That derate is charged to every timed path by the
sign-off slack check already, less each pair's common clock path. The check now
judges the skew on the underated arrivals and the insertion delay on the
derated late one, prints the derated spread, and reads sign-off's slow-corner
SPEF, which gives the clock more delay than the flow's.

.. list-table::
   :header-rows: 1

   * - Layout of 65edf66, slow corner
     - Flow SPEF
     - Sign-off SPEF
   * - insertion, late, derated
     - 2.209 ns
     - 2.283 ns
   * - underated arrivals
     - 1.607 to 2.104 ns
     - 1.668 to 2.174 ns
   * - skew, underated
     - 0.497 ns
     - 0.506 ns
   * - derated spread (not judged)
     - 0.682 ns
     - 0.698 ns

The latest sinks are the shadow registers of y lane 1 behind their clock gate,
and the earliest the MBIST collar of the x vote macro.

Sign-off of the ECO layout
==========================

``make signoff`` on commit 39203ef (checks of 9d26772) ran the whole command at
11 threads on the ECO layout. Every check of the design passed but goals;
drc, slack and record failed on the project's own lists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every mode and corner met; worst setup +0.329 ns (func, slow), worst
       hold +0.066 ns (shift and capture, fast), +0.093 ns (func, fast). The
       check failed only on its two pending rows, under which nothing failed
   * - lock, design, size, structure, equiv, rtl, bench, gatesim, coverage,
       crossings, placement, macros, grid, antenna, routing, parasitics,
       corners, power, ir, lvs, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - mutants
     - 23 of 30 (16 of 20 in control), read while the bench files were being
       edited for the test-mode and scan-enable runs; with those runs (commit
       d83f60e) it is 26 of 30, checked by ``signoff run ... --only
       lock,design,bench,coverage,mutants`` on 87ca34a (``runs/mutants.rst``)
   * - goals
     - open, 1,024 seeding cycles at 8 lanes against the locked 512
   * - drc
     - clean: the main and all extra rules ended with no counted marker in
       13,744 s (the extra parts 0 and 4 took about 3 h 40 min and 2 h 31 min);
       the 672 Pad.fR markers where the kit's bond pad meets its I/O cell are
       noted and not counted. The check failed only on its pending row, under
       which nothing failed
   * - record
     - error: ``runs/signoff.csv`` had no row yet

The verdict line was ``SIGNOFF FAIL bluff_tst (not signed off): 25 passed;
failed: drc, slack, record; open: mutants, goals``.

::

    FAIL  slack        84 of 86 items passed
          fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the
          pending row bluff_tst:slack:hold/shift/fast_1p32V_m40C: remove the row

The stale slack, drc and mutants rows were removed. The own checks on the same
layout, run by ``make signoff`` after the command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew
     - pass: insertion 2.283 ns, skew 0.506 ns (derated spread 0.698 ns)
   * - scan flush
     - pass: four chains of 2,129 flops, 256 bits each, 0 wrong
   * - four-state reset
     - pass
   * - MBIST on the netlist
     - pass, and a forced vote x output reads back as MBIST_FAIL 0x0100
   * - current density at 1.25 x
     - pass: worst 35.6% (VDD Metal1), vias at most 9.0% (TopVia2)
   * - IR per rail at 1.25 x
     - pass: sources at the pads alone; worst drop 12.35 mV (VDD) and
       12.59 mV (VSS) at 1.08 V, scaled by 1.25 to 15.44 and 15.74 mV
       against 21.6 mV (2%)

Record of the figures
=====================

Sign-off now holds a design's main figures to ``runs/signoff.csv``, which the
command writes with ``--record``. A partial run on the same layout and commit
87ca34a's bench wrote it::

    signoff run signoff/bluff_tst.toml --only lock,design,size,structure,bench,coverage,mutants,placement,routing,power,ir,slack,corners,parasitics,clocks,electrical,sdc,constrained,exceptions,goals --record

It passed 19 checks, mutants among them (26 of 30, 16 of 20 in control), and
left goals open; its 14 figures (setup +0.329 ns, hold +0.066 ns, 47.2 mW,
37,764 cells and the rest) equal those of the whole run. No single whole run
has yet been made with the pending list as it now stands.

Flow and sign-off on the same parasitics
========================================

The ECO above chose its ends with the flow's own extraction and a 0.17 ns
target that rested on the 0.11 ns gap measured on one layout. The gap had two
causes, found by comparing the two SPEF files of one layout:

- The router's own extractor finds 643,000 coupling capacitors on the final
  layout where OpenROAD's finds 407,000 with the same rules file, and the flow's
  RC setup leaves the vias at 2 ohms in the database, a tenth of the technology
  LEF's 20 ohms.
- Sign-off scales the nominal capacitance by 1.12 at the slow corner and 0.88 at
  the fast one (max and min RC), while the flow timed every corner at nominal.

Every routed stage is now extracted the way sign-off extracts the layout:
``flow/extract.tcl`` runs in OpenROAD on the stage's DEF, puts back the LEF's
cut resistances, extracts with the kit's rules and writes one SPEF for each
corner with the capacitance unit scaled. On the final layout its slow and fast
SPEF files equal sign-off's except for the date line. The stage reports of the
route, ECO and final stages read these files, at the slow corner in the
functional mode and at the fast corner in the functional and shift modes, with
the flow platform's cell views that sign-off reads. The ECO reads the routed
stage's fast SPEF, and the ECO and final stages fail on any negative slack.

Hold target
-----------

The ECO target is now sign-off's hold requirement plus an allowance:

- The requirement is 0 ns. The constraints already hold 0.05 ns of hold
  uncertainty and the 5% early and late derates, so no margin for OCV is added
  here.
- On the same SPEF the two timers agree within 1 ps on every mode and corner
  (setup within 0.3 ps).
- The ECO sizes each chain before it routes it, at 0.035 ns a buffer. Routed,
  one ``sg13g2_buf_1`` added between 0.036 and 0.049 ns at the seven ends of
  this layout, so a chain gives at least its estimate.

The allowance stays at 0.03 ns, for the routed buffers' spread and the timers'
residual. The target is therefore 0.03 ns and no longer depends on a measured
gap. A first run with a 0.04 ns step gave one buffer to
``u_fifo_y1.memory[0][1]``, which then ended at +0.028 ns, under the target,
and the step was lowered to the least gain seen.

On the routed database of this layout the ECO found seven ends from
``hit_y1_data[1]`` below the target, the worst at -0.0095 ns (the figure sign-off
read on 65edf66), and added nine buffers. The worst port hold at the fast corner
is now +0.0367 ns (``u_fifo_y1.memory[1][1]``), where the earlier ECO added 22
buffers at 13 ends. The seven ends now read between +0.0367 and +0.0679 ns.

Before and after
----------------

Worst setup at the slow corner and worst hold at the fast corner, in ns. Before
is the layout of 39203ef, with the flow's figures re-timed on its ECO database
rebuilt from the same routed database and sign-off's from its whole run. After
is the layout built from this change, with the flow's figures from ``make
timing-reports`` and sign-off's from ``signoff run --only slack`` on the same
final layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before, flow setup / hold
     - Before, sign-off setup / hold
     - After, flow setup / hold
     - After, sign-off setup / hold
   * - func
     - 0.308 / 0.101
     - 0.3291 / 0.0927
     - 0.3291 / 0.0927
     - 0.3291 / 0.0927
   * - mbist
     - 0.308 / 0.101
     - 0.3291 / 0.0927
     - 0.3291 / 0.0927
     - 0.3291 / 0.0927
   * - shift
     - 21.160 / 0.101
     - 21.2508 / 0.0656
     - 21.2511 / 0.0367
     - 21.2508 / 0.0368
   * - capture
     - 21.160 / 0.101
     - 21.2508 / 0.0656
     - 21.2511 / 0.0367
     - 21.2508 / 0.0368

Before, the flow read shift-mode hold 35 ps better than sign-off overall and
107 ps better on the worst hit port end. After, the figures agree within 0.3 ps.
The stock final report of the flow (``6_report``) still extracts at nominal; no
figure of this project is taken from it.
