=============================
Sign-off of the closed layout
=============================

Commit 161bfa9 was cloned into a fresh folder with an empty ``build/``, where it ran
``make signoff NUM_CORES=11 CPU_SET=0-10``. The flow went from synthesis to the
GDS in 7 minutes, through the hold ECO on sign-off's parasitics
(``hold_eco.rst``). Its ECO database was byte for byte the one of the working
build that the timing, views and pinout records were taken from. The sign-off
command then ran whole with ``--record`` from 09:42 to 12:50 (3 h 8 min), and
the own checks after it.

The verdict line was::

    SIGNOFF PASS bluff_tst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
file in the repository is the one this run wrote. The excerpt of the log is
``signoff_161bfa9.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 84 of 84; worst setup +0.3291 ns (func, slow), worst hold +0.0368 ns
       (shift and capture, fast)
   * - drc
     - main and extra rules clean in 11,310 s; 672 Pad.fR markers where the
       kit's bond pad meets its I/O cell are noted and not counted
   * - lvs
     - 26 of 26
   * - power, ir
     - 51.88 mW over the seeding phase (74.2 to 157.6 us of the workload run);
       drop 1.29% against 1.6%
   * - mutants
     - 26 of 30 and 16 of 20 in control, with the design's bench alone
   * - goals
     - 1,024 seeding cycles against 1,024; die area 6,007,245 um2 against
       6,007,245
   * - every other check of the design
     - pass

The own checks, run by the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew
     - insertion 2.283 ns (late, derated) against 3.5; skew 0.506 ns
       (underated) against 0.6; derated spread 0.698 ns, not judged
   * - scan flush
     - four chains of 2,129 flops, 256 bits each, 0 wrong
   * - four-state reset
     - pass
   * - MBIST on the netlist
     - pass, and a forced vote x fault reads back as ``MBIST_FAIL`` 0x0100
   * - current density at 1.25 x
     - worst 39.0% of the DC limit (VDD Metal1 rail end at the east side of
       the core ring) against 40%; vias at most 10.3% (TopVia2)
   * - IR per rail at 1.25 x
     - 17.03 mV (VDD) and 17.37 mV (VSS) against 21.6 mV
   * - pinout table
     - 54 pads match the final DEF

Against the whole run of 39203ef, the power rose from 47.24 to 51.88 mW,
because it is now taken over the seeding phase instead of the whole run, and
with it the drop (1.17% to 1.29%) and the worst current density (35.6% to
39.0%). The current density is the figure with the least margin left. Hold at
the fast corner fell from +0.066 to +0.037 ns, because the ECO now aims at
0.03 ns on sign-off's parasitics instead of 0.17 ns on the flow's own.

CI on a clean clone of 857be09 (same design and flow as 161bfa9) passed 9 of 9
steps. The release run (``--release``) was made later on commit 5a2833f, whose
final DEF is this one (``release_1_0.rst``).
