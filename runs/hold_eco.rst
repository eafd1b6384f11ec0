========================
Hold ECO and clock skew
========================

Test-mode hold
==============

The whole sign-off of commit 65edf66 missed hold in shift and capture at the
fast corner by 8.6 ps, on five ends that ``hit_y1_data[1]`` reaches in the link
receiver and FIFO of y1. The flow's own extraction read +0.098 ns on the same
path. We timed the routed design in shift mode at the fast corner, one corner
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
11 threads on the ECO layout. Every check that ended passed but goals:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every mode and corner met; worst setup +0.329 ns (func, slow), worst
       hold +0.066 ns (shift and capture, fast), +0.093 ns (func, fast)
   * - lock, design, size, structure, equiv, rtl, bench, gatesim, coverage,
       crossings, placement, macros, grid, antenna, routing, parasitics,
       corners, power, ir, lvs, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - mutants
     - 23 of 30 with the bench of that commit; the test-mode and scan-enable
       runs added after it (commit d83f60e) bring it to 26 of 30, checked by
       ``signoff run ... --only lock,design,bench,coverage,mutants`` on 87ca34a
   * - goals
     - open, 1,024 seeding cycles at 8 lanes against the locked 512
   * - drc
     - the front-end, well, back-end and density rules and extra-rule parts
       1 to 5 ended with no marker but the kit's Pad.fR markers of its bond
       pad; extra part 4 (latch-up) took 2 h 31 min, and part 0 was still
       running after 3 h when this was written

::

    FAIL  slack        84 of 86 items passed
          fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the
          pending row bluff_tst:slack:hold/shift/fast_1p32V_m40C: remove the row

The two rows were removed. The own checks on the same layout:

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
     - waits for the run's report, which the unfinished drc holds back;
       the sign-off drops (1.14% VDD, 1.17% VSS of 1.08 V at 1 x) scaled by
       1.25 give about 1.3% of 1.2 V, against 2%
