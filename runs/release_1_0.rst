===========
Release 1.0
===========

Release 1.0 of Bluff-TST is the layout built from commit 5a2833f. That
commit was cloned into a fresh folder with an empty ``build/``, where these ran::

    make signoff SIGNOFF_FLAGS=--release NUM_CORES=11 CPU_SET=0-10
    make views timing-reports NUM_CORES=11 CPU_SET=0-10
    make timing-record power-integrity picture LAYOUT_COMMIT=5a2833f

The flow went from synthesis to the GDS in 6 minutes (14:41 to 14:47), the
release run of the sign-off command took 19 minutes (14:47 to 15:06), and the
own checks ran after it. Its verdict line was::

    SIGNOFF PASS bluff_tst: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpt of the log is ``signoff_release_5a2833f.txt``. ``record`` passed 18
of 18 items, so each figure in ``runs/signoff.csv`` was met again. The final
DEF is byte for byte the one of commit 161bfa9, whose whole run is
``closure_signoff.rst``. Commits between the two changed documents, the
picture target and the wording of the power-integrity generator only.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 84 of 84; worst setup +0.3291 ns (func, slow), worst hold +0.0368 ns
       (shift and capture, fast)
   * - drc
     - main rules clean in 1,110 s; the release leaves out the kit's extra
       rules above 10,000 cells (they were clean in the whole run of 161bfa9
       on the same DEF); 672 Pad.fR markers where the kit's bond pad meets its
       I/O cell are noted and not counted
   * - lvs
     - 26 of 26
   * - power, ir
     - 51.88 mW over the seeding phase (74.2 to 157.6 us of the workload run);
       drop 1.26% (VDD) and 1.29% (VSS) against 1.6%
   * - mutants
     - 26 of 30 and 16 of 20 in control, with the design's bench alone
   * - goals
     - 1,024 seeding cycles against 1,024; die area 6,007,245 um2 against
       6,007,245
   * - every other check of the design
     - pass

The own checks after the release run all passed with the figures of the whole
run: clock insertion 2.283 ns and skew 0.506 ns, four scan chains of 2,129
flops flushed with 0 wrong bits, four-state reset, MBIST on the netlist with
its forced fault, current density 39.0% of the DC limit (bar 40%), IR per rail
17.03 mV (VDD) and 17.37 mV (VSS) against 21.6 mV at 1.25 x, and the pinout
table against the final DEF.

``make views`` built the GDS, the die LEF, the three Liberty models, both
netlists, the SPEF of each corner and the SDC of each mode. Each Liberty model
was written in a session with one corner loaded, and their clock-to-output
delays follow the corner (``trig_req`` rises 8.52 ns after ``clk_core`` at
slow, 5.20 ns at typical and 3.49 ns at fast, at the first point of each
table).
``make timing-reports`` read 12 reports with the same worst slack per mode and
corner as sign-off. ``timing_by_mode.rst``, ``power_integrity.rst`` and
``layout_routed.png`` were regenerated from this build. Only the commit named
in the two records changed, and the picture is the same file.

Not run in the release: the kit's extra DRC rules (see above) and the whole
run's ``--record``, which writes ``runs/signoff.csv`` and was made on
161bfa9.
