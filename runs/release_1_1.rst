===========
Release 1.1
===========

Release 1.1 of Bluff-TST is the layout built from commit 10d7ff5. It fixes the five faults of the
review of release 1.0 (``tapeout_review_fixes.rst``). That commit was cloned into a fresh folder
with an empty ``build/``, where these ran::

    make signoff SIGNOFF_FLAGS=--release NUM_CORES=11 CPU_SET=0-3,8-14
    make views timing-reports NUM_CORES=11 CPU_SET=0-10
    make timing-record power-integrity picture LAYOUT_COMMIT=10d7ff5 NUM_CORES=11 CPU_SET=0-10

The first command took 29 minutes (23:02 to 23:31), from synthesis through the release run of the
sign-off command to the own checks. Its verdict line was::

    SIGNOFF PASS bluff_tst: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpt of the log is ``signoff_release_10d7ff5.txt``. ``record`` passed 18 of 18 items
against ``runs/signoff.csv``. That file was written by two partial ``--record`` runs on a working
build of the same design files (commits 7c205cb and 9a85994), which together ran every check but
drc. The final DEF of the release is byte for byte the one of that working build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 84 of 84; worst setup +0.609 ns (func, slow), worst hold +0.087 ns (shift and capture,
       fast); trigger outputs' hold +0.551 ns at fast and +2.092 ns at slow
   * - equiv
     - 5 of 5 outputs and 8,510 registers proved equal, with ``scan_en`` and ``test_mode`` at 0
   * - drc
     - main rules clean in 1,232 s; the release leaves out the kit's extra rules above 10,000
       cells; 672 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not
       counted
   * - lvs
     - 26 of 26
   * - power, ir
     - 52.06 mW over the seeding phase; drop 0.39% (VDD) and 0.41% (VSS) against 1.6%
   * - mutants
     - 26 of 30 and 16 of 20 in control, with the design's bench alone
   * - coverage
     - 99.2% of lines, 99.0% of branches
   * - goals
     - 1,024 seeding cycles against 1,024; die area 6,007,245 um2 against 6,007,245
   * - every other check of the design
     - pass

The own checks after the release run all passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - clock insertion and skew
     - insertion 2.311 ns; skew 0.543 ns with the derates and common-path credit (0.475 ns
       underated)
   * - trigger latency
     - 41.619 ns against 44.44 ns, 2.821 ns of spare (bar 43.44 ns)
   * - scan flush
     - four chains of 2,128, 2,127, 2,128 and 2,127 flops, 0 wrong bits
   * - four-state reset, MBIST on the netlist
     - pass; the forced vote x fault sets its fail bit
   * - current density at 1.25 x
     - grid at most 13.2% (bar 32%); pad paths at most 19.7% and pad ring 11.1% (bar 40%)
   * - IR per rail at 1.25 x
     - 5.28 mV (VDD) and 5.47 mV (VSS) against 21.6 mV
   * - pinout table
     - 54 pads match the final DEF

``make views`` built the GDS, the die LEF, the three Liberty models, both netlists, the SPEF of
each corner and the SDC of each mode. Each Liberty model was written in a session with one corner
loaded. ``trig_req`` rises 10.97 ns after ``clk_core`` at slow, 6.61 ns at typical and 4.32 ns at
fast, at the first point of each table, against 8.52, 5.20 and 3.49 ns in release 1.0, because
the output register now sits behind a longer ``clk_half`` branch. ``make timing-reports`` wrote
the reports of ``timing_by_mode.rst``, and ``power_integrity.rst`` and ``layout_routed.png`` were
regenerated from this build.

The release run left out the kit's extra DRC rules and wrote no record. After it,
``signoff run --only drc`` with the extra rules on the same build was stopped after 1 h 38 min
with no verdict, with extra parts 0 and 4 unfinished. The whole run below replaces it.

Whole run
=========

The whole sign-off run was made on commit f74243e. Its RTL, constraints, flow, sign-off
configuration and testbench are those of 10d7ff5. The commits between them changed records,
documents and the bad input of the current-density self-test. It was cloned into a fresh folder
with an empty ``build/``, where these ran::

    make signoff NUM_CORES=11 CPU_SET=0-10

It took 4 h 4 min (02:49 to 06:53), of which 3 h 56 min was the drc check with the kit's extra
rules (14,175 s). Its verdict line was::

    SIGNOFF PASS bluff_tst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own checks ended ``own checks passed``. The excerpt of the log is
``signoff_f74243e.txt``. ``record`` is not applicable in a run that writes the record. The run
rewrote ``runs/signoff.csv`` with its 16 figures, and the file came out byte for byte as
committed, so the record of the two partial runs and that of the whole run agree.

- drc ran 863 rules of the kit's decks with density, on the GDS with seal ring and fill, and found
  no marker. The 672 Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's pad
  cells and are not counted, as in every earlier run. Extra parts 0 and 4, which had not ended
  before, ended clean after 3 h 49 min and 2 h 28 min.
- Every other check gave the figures of the release run: setup +0.609 ns, hold +0.087 ns, 5 of 5
  outputs equal, 26 of 30 and 16 of 20 mutants, 99.2% of lines and 99.0% of branches.
- The own checks gave the release run's figures too: insertion 2.311 ns, skew 0.543 ns judged
  (0.475 ns underated), latency 41.619 ns, four chains with 8,510 flops, grid density at most
  13.2%, pad paths at most 19.7%, and 5.28 mV (VDD) and 5.47 mV (VSS) of drop at 1.25 times the
  peak power.

Rebuild from its commit
=======================

On 2026-12-24 a clean clone of 10d7ff5 with an empty ``build/`` and an empty HOME ran
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=11 CPU_SET=0-3,8-14`` again (16:26 to 17:04),
with release 2.0's lock beside it. The flow rebuilt the final DEF byte for byte (md5
``05a8bf13f22f``, that of the release build), and every own check passed. The verdict was::

    SIGNOFF FAIL bluff_tst (not signed off): 28 passed; failed: lock, mutants; not applicable:
      frozen, rebuilt, levels, faults

``lock`` failed on the one locked file that release 2.0 added, ``signoff/bluff_tst_150.limits.toml``,
which 10d7ff5 does not have; ``mutants`` read 25 of 30, the prover's time limit that release 2.0
lists as a ``tool:`` row (10d7ff5's pending list is empty). Every other check passed as in the
release run above.
