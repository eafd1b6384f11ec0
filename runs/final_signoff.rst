======================
Whole sign-off, merged
======================

This run took commit 65edf66 (the balanced clock tree, the test-mode hold
repair, the fitted seal ring with the own fill, the Metal5 signal ports and
every RTL change so far) from synthesis to the GDS with ``make final`` at 8
threads, and then ran ``signoff run signoff/bluff_tst.toml -j 14`` on it. The
own checks ran on the same layout afterwards.

Routing ended with no global-route overflow and no router violation. The flow's
own report after routing gave setup +0.308 ns and hold +0.222 ns at the slow
corner in the functional mode.

Sign-off results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, bench, gatesim, coverage
     - pass
   * - crossings (18 items, every crossing listed by scheme)
     - pass
   * - placement, macros, grid, antenna, routing, parasitics, corners
     - pass
   * - power, ir
     - pass; about 47 mW on the workload, worst static drop 1.17% (VSS) and
       1.14% (VDD) of 1.08 V at 1 x power, against 1.6%
   * - lvs
     - pass, 26 of 26
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
   * - slack
     - 82 of 84: hold in shift and capture at the fast corner misses by
       8.6 ps on 5 of 17,857 ends (``hit_y1_data[1]`` into
       ``u_fifo_y1.memory[0][1]``); every other mode and corner meets setup
       and hold
   * - mutants
     - open, 23 of 30 (17 of 20 in control)
   * - goals
     - open, 1,024 seeding cycles at 8 lanes against the locked 512
   * - drc
     - not finished when recorded, see below

::

    FAIL  slack        82 of 84 items passed
          fail hold/shift/fast_1p32V_m40C: -0.008607 ns (at least 0),
          hit_y1_data[1] to u_core.u_fifo_y1.memory[0][1]$_DFFE_PP_/D;
          5 of 17857 endpoints miss, by 0.02363 ns in all

Own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush (``make scan-shift``)
     - pass: four chains, 256 bits each after 2,129 shifts, 0 wrong
   * - four-state reset (``make reset-x``)
     - pass
   * - MBIST on the netlist (``make mbist-netlist``)
     - pass, and a forced vote x output reads back as MBIST_FAIL 0x0100
   * - current density at 1.25 x (``make current-density``)
     - pass: worst 35.6% of the limit (VDD Metal1 at the east end of a
       rail), vias at most 9.0% (TopVia2)
   * - IR per rail at 1.25 x (``make ir-rails``)
     - not run: it reads the run's report, which the unfinished drc held
       back; the sign-off drops scaled by 1.25 give VDD 1.43% and VSS 1.46%
       of 1.08 V, against 2%
   * - clock insertion and skew (``make clock-insertion``)
     - insertion 1.527 to 2.209 ns (3.5 ns allowed); skew 0.682 ns, over
       the 0.6 ns target

The DRC deck runs in parts. The front-end, well, back-end and density rules
and extra-rule parts 1, 2, 3 and 5 ended with no marker but the 672 Pad.fR
markers of the kit's bond pad against its I/O cells, which sign-off notes and
does not count (375 on Metal2, 54 on each of Metal3 to TopMetal1, 81 on
TopMetal2). Extra parts 0 and 4 were still running after 38 minutes when this
record was written, so drc has no verdict from this run.

The skew grew from 0.547 ns on the clock-tree layout of commit c5f583c to
0.682 ns here, after the pad and RTL changes moved the placement. The next
step is to rerun the tree with the skew bound under the latest registers and
a hold margin that covers the 9 ps at the fast corner's hit ports.
