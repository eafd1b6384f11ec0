====
Runs
====

One row for each run that decided something. Slack is in ns at the slow corner
(1.08 V, 125 C) in the functional mode, with scan flops, 5% derates and 3%
setup uncertainty. Hold is before the clock tree on placed rows and after it on
routed ones, where the mode is named if it is not the functional one. Area is
the standard-cell area that the floorplan check counts, without macros, or on
routed rows every cell but fill. DRC on routed rows is the router's count.

The tests added for the mutant draw, and the survivors left, are recorded in
``mutants.rst``. The fixes for the review of release 1.0, with their figures before and
after, are in ``tapeout_review_fixes.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `first_synthesis`_ at 16 lanes
     - acb2571
     - synthesis
     - -1.09 (estimate)
     - -148.4 (estimate)
     - n/a
     - n/a
     - n/a
     - 1,465,000 (synthesis, no scan)
   * - `first_synthesis`_ at 8 lanes
     - acb2571
     - synthesis
     - -1.20 (estimate)
     - -58.2 (estimate)
     - n/a
     - n/a
     - n/a
     - 1,295,000 (synthesis, no scan)
   * - `placement`_ 16 lanes, core 3,060 x 1,020
     - acb2571
     - detailed placement
     - -1.288
     - -5.056
     - -0.489
     - 0.0999
     - n/a
     - 968,331
   * - `placement`_ 8 lanes, core 3,060 x 1,020
     - acb2571
     - detailed placement
     - -0.239
     - -1.075
     - -0.484
     - n/a
     - n/a
     - 788,025
   * - `placement`_ 8 lanes, core 2,884 x 961
     - 85fd4d1
     - detailed placement
     - -0.121
     - -0.121
     - -0.505
     - 0.0995
     - n/a
     - 788,056
   * - `clock_tree_routing`_ stock tree, routed (partial sign-off)
     - ef3029f
     - GDS with seal ring and fill
     - -0.693 (sign-off)
     - n/a
     - -1.269 (shift, sign-off)
     - 0
     - 0 (router)
     - n/a
   * - `clock_tree_routing`_ trunk and H-tree, routed (whole sign-off)
     - ef3029f
     - GDS with seal ring and fill
     - -0.235 (sign-off)
     - -0.235 (sign-off)
     - -0.399 (shift, sign-off)
     - 0
     - 0 (router)
     - 905,902 (every cell, fill left out)
   * - `clock_tree_routing`_ H-tree, constraints restored, routed (no sign-off)
     - ef3029f
     - GDS with seal ring and fill
     - -0.999 (spi_miso)
     - -0.999
     - 0.171
     - 0
     - 0 (router)
     - 903,965 (every cell, fill left out)
   * - `rtl_fixes`_ credit register, placement
     - d572093
     - detailed placement
     - -0.445
     - -1.875
     - -0.500
     - n/a
     - n/a
     - 802,079
   * - `clock_skew_hold`_ earlier flow rebuilt, routed (partial sign-off)
     - c5f583c
     - GDS with seal ring and fill
     - 0.725 (sign-off)
     - 0
     - -2.135 (shift, sign-off)
     - n/a
     - n/a
     - n/a
   * - `clock_skew_hold`_ balanced tree, hold in all modes, routed (partial sign-off)
     - c5f583c
     - GDS with seal ring and fill
     - 0.442 (sign-off)
     - 0
     - 0.023 (shift, fast, sign-off)
     - 0
     - 0 (router)
     - 885,723 (every cell, fill left out)
   * - `gds_decks`_ seal ring, fill and ports (decks only)
     - e231997
     - GDS with seal ring and fill
     - 0.570 (flow report)
     - 0.000
     - -0.581
     - 1 track
     - 0 (router), 0 (decks, Pad.fR noted)
     - 1,554,857 with macros
   * - `final_signoff`_ merged layout, whole sign-off
     - 65edf66
     - GDS with seal ring and fill
     - met (sign-off)
     - 0
     - -0.0086 (shift and capture, fast, sign-off)
     - 0
     - 0 (router); decks see the record
     - 1,546,037 with macros, 56% (flow report)
   * - `hold_eco`_ hold ECO on the routed design, whole sign-off
     - 39203ef
     - GDS with seal ring and fill
     - +0.329 (sign-off)
     - 0
     - +0.066 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, Pad.fR not counted)
     - 22 buffers added to the layout of 65edf66

   * - `closure_signoff`_ ECO on sign-off's parasitics, whole sign-off from a clean clone
     - 161bfa9
     - GDS with seal ring and fill, SIGNOFF PASS
     - +0.329 (sign-off)
     - 0
     - +0.037 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, Pad.fR not counted)
     - 9 buffers added to the routed layout

   * - `release_1_0`_ release run from a clean clone
     - 5a2833f
     - GDS with seal ring and fill, SIGNOFF PASS (release)
     - +0.329 (sign-off)
     - 0
     - +0.037 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - final DEF equal to that of 161bfa9

   * - `release_1_1`_ fixes of the review of 1.0, release run from a clean clone
     - 10d7ff5
     - GDS with seal ring and fill, SIGNOFF PASS (release)
     - +0.609 (sign-off)
     - 0
     - +0.087 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - trigger latency 41.62 ns, pad straps, skew 0.543 ns with OCV

   * - `release_1_1`_ whole run from a clean clone, with the kit's extra DRC rules
     - f74243e
     - GDS with seal ring and fill, SIGNOFF PASS (whole run, record written)
     - +0.609 (sign-off)
     - 0
     - +0.087 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, 863 rules with the extra ones)
     - design files of 10d7ff5; figures equal to the release run's

   * - `speed_grade_150`_ release 2.0, release run of ``bluff_tst_150`` from a clean clone
     - ae8bc39
     - GDS with seal ring and fill, SIGNOFF FAIL (release): bench, coverage, mutants and gatesim
       stop on the locked bench's late-link sweep at 6.666 ns, and no recorded row yet
     - +0.242 (sign-off, a hit port; clk_core +0.247)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - trigger latency 36.07 ns at 150 MHz, no register on ``clk_half``, no hold cell before the
       trigger registers

   * - `speed_grade_150`_ release 2.0, release run of ``bluff_tst`` on the same build
     - ae8bc39
     - GDS with seal ring and fill, SIGNOFF FAIL (release): mutants 25 of 30 (the prover's time
       limit, ``tool:`` row) and record, whose rows are still release 1.1's
     - +0.242 (sign-off, a hit port; clk_core +0.966)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - trigger latency 39.04 ns at 135 MHz; every other check passed

   * - `speed_grade_150`_ release 2.0, whole run of ``bluff_tst_150`` with ``--record`` and the
       kit's extra DRC rules, from a clean clone
     - 33dbde0
     - GDS with seal ring and fill, SIGNOFF FAIL: gatesim (late-link sweep, rows added after that
       commit); bench, coverage, mutants open
     - +0.242 (sign-off)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, every rule with the extra ones)
     - layout of ae8bc39; figures written to ``signoff.csv``

   * - `speed_grade_150`_ release 2.0, recorded run of ``bluff_tst`` on the same build
     - 33dbde0
     - GDS with seal ring and fill, SIGNOFF PASS (record written)
     - +0.242 (sign-off)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules; the extra ones in the run above)
     - mutants 26 of 30; every own check passed

   * - `late_link_sweep`_ release 2.1, ``test=spi`` with the derived late header at 6.666, 7.0
       and 7.407 ns, RTL with the timing assertion and both netlists
     - 4381e66
     - simulation; release 2.0's fixed header fails at 6.666 and 7.0 ns on the RTL and both
       netlists, the derived one passes everywhere
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - netlists of the release clone (final DEF ``f89fcdbbb4e8``)

   * - `mutants`_ release 2.1, two recorded runs of ``bluff_tst_150``
       (``--record --only bench,coverage,mutants,gatesim``)
     - 4381e66, d0b9105
     - bench, coverage and gatesim pass; mutants 25 of 30 (``tool:``), control 16 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench figures written to ``signoff.csv``, unchanged

   * - `late_link_sweep`_ release 2.1, release run of ``bluff_tst_150`` on a clean clone
     - d0b9105
     - GDS with seal ring and fill, SIGNOFF FAIL (release): mutants 25 of 30 (the prover's limit,
       ``tool:`` row); 29 passed
     - +0.242 (sign-off, a hit port; clk_core +0.247)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - layout of ae8bc39, GDS md5 ``c659bd634278``; every own check passed

   * - `late_link_sweep`_ release 2.1, release run of ``bluff_tst`` on the same build
     - d0b9105
     - GDS with seal ring and fill, SIGNOFF FAIL (release): mutants 25 of 30 (the prover's limit,
       ``tool:`` row); 29 passed
     - +0.242 (sign-off, a hit port; clk_core +0.966)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - trigger latency 39.04 ns; every own check passed

   * - `late_link_sweep`_ release 2.1, ``signoff run --only drc`` of ``bluff_tst_150`` with the
       kit's extra DRC rules on the same GDS
     - 5bd4337 (same GDS)
     - no verdict: ended by the stop at 03:07 on 2026-12-25 with part 0 still running; five of six
       extra-rule parts had ended with no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - not judged
     - GDS md5 ``c659bd634278``

   * - `release_2_2`_ reproducible GDS, ``make final`` in two clean clones, ``make gds-repeat`` and
       ``make gds-xor`` against release 2.1's GDS
     - 879a479, fef4e97, 35472fc
     - GDS with seal ring and fill, md5 ``2de64724fcfe`` in every build; XOR empty on 57 layers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final DEF md5 ``f89fcdbbb4e8``

   * - `release_2_2`_ release run of ``bluff_tst_150`` on a clean clone
     - fef4e97
     - GDS with seal ring and fill, SIGNOFF FAIL (release): mutants 25 of 30 (the prover's limit,
       ``tool:`` row); 29 passed
     - +0.242 (sign-off, a hit port; clk_core +0.247)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - GDS md5 ``2de64724fcfe``; every own check passed

   * - `release_2_2`_ release run of ``bluff_tst`` on the same build
     - fef4e97
     - GDS with seal ring and fill, SIGNOFF FAIL (release): mutants 25 of 30 (the prover's limit,
       ``tool:`` row); 29 passed
     - +0.242 (sign-off, a hit port; clk_core +0.966)
     - 0
     - +0.033 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - trigger latency 39.04 ns; every own check passed

   * - `release_2_2`_ ``signoff run --only drc`` of ``bluff_tst_150`` with the kit's extra DRC
       rules on the same GDS
     - 879a479 (same GDS)
     - no verdict: nine of ten parts clean, extra part 0 still running at 09:12
     - n/a
     - n/a
     - n/a
     - n/a
     - not judged
     - GDS md5 ``2de64724fcfe``

   * - `spare_cells`_ spares alone, ``make final``
     - 5a8d5f0
     - GDS with seal ring and fill; spare check passed
     - +0.193 (flow, clk_core)
     - 0
     - +0.033 (shift, fast, flow)
     - 0
     - 0 (router)
     - 926,703 (26,291 of them spares)

   * - `spare_cells`_ spares and revision block, ``make final``, ``signoff run --only`` 14 checks
       of ``bluff_tst_150``
     - f8696d3
     - GDS with seal ring and fill; SIGNOFF PARTIAL, 14 passed (LVS, electrical, equiv, rtl,
       clocks, slack among them); own checks passed but the clock check (skew 0.694 ns)
     - +0.266 (sign-off, clk_core)
     - 0
     - +0.051 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main rules)
     - 925,030 (26,291 of them spares)
   * - `interface_defects`_ mends and clock trunk, ``make final`` on a clean clone, release runs
       of both grades
     - bcf59df (layout), 9be2ac6 (release runs)
     - GDS with seal ring and fill; ``SIGNOFF PASS`` at both grades (30 passed each); own checks
       passed, skew 0.463 ns; extra DRC rules passed
     - +0.271 (sign-off, hit port; ``clk_core`` +0.289)
     - 0
     - +0.035 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main and extra rules)
     - 920,696

   * - `drop_records`_ a record per tag, ``make final`` stopped in the fill step
     - cdf1a3f
     - global and detailed route; floorplan check failed at 63.9 % utilization
     - +0.066 (flow, route)
     - 0
     - +0.313 (flow, route)
     - 0
     - 0 (router)
     - 1,117,063 (floorplan check)
   * - `drop_records`_ 32 records replaced in turn, ``make place`` (150ea0a with ``RECORDS`` = 32 and no
       replacement preference, not committed)
     - 150ea0a (changed)
     - detailed placement; floorplan check 54.7 %
     - -1.704 (flow, placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - 862,978 (floorplan check)
   * - `drop_records`_ 24 drop records, ``make final`` in the working clone and a clean clone,
       release runs of both grades
     - acadd80 (layout), a345a99 (release runs)
     - GDS with seal ring and fill; ``SIGNOFF PASS`` at both grades (30 passed each); own checks
       passed, skew 0.434 ns; extra DRC rules passed
     - +0.277 (sign-off, ``clk_core``)
     - 0
     - +0.054 (shift and capture, fast, sign-off)
     - 0
     - 0 (router), 0 (decks, main and extra rules)
     - 977,920
   * - `drop_records`_ a record per tag written in the header's cycle, ``make place``
     - 089e0c0
     - detailed placement
     - -6.525 (flow, placement, before repair)
     - -14,514.7
     - n/a
     - n/a
     - n/a
     - n/a (69 % in the flow's count)
   * - `drop_records`_ the same with the report's tag decoded apart (uncommitted step after 089e0c0)
     - 089e0c0 (changed)
     - detailed placement
     - -8.215 (flow, placement, before repair)
     - -10,536.6
     - n/a
     - n/a
     - n/a
     - n/a (69 % in the flow's count)
   * - `drop_records`_ record changes written from registers in the next cycle, ``make final``
     - f4ee209, a8eaaaa
     - GDS with seal ring and fill; +0.125 after the clock tree
     - +0.059 (flow, route)
     - 0
     - +0.082 (fast, flow)
     - 1,501 tracks on 530 edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 1,171,727 (floorplan check, 65.9 %)
   * - `drop_records`_ two dead reads of the pending change removed, ``make final``
     - a301ff9
     - route; the ECO stage stopped on negative slack
     - -0.012 (flow, route; +0.120 after the clock tree)
     - -0.012
     - n/a
     - n/a
     - 0 (router)
     - n/a
   * - `drop_records`_ setup repair margin of 0.15 ns after the clock tree, ``make final``, recorded
       runs (``--only``, 10 passed each), mutant check at 150 MHz
     - db817b5
     - GDS with seal ring and fill; mutants 24 of 30 over all modules (26 needed)
     - +0.031 (flow, route; +0.118 after the clock tree)
     - 0
     - +0.047 (shift, fast, flow)
     - 1,501 tracks on 530 edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 1,175,285 (floorplan check, 66.0 %)
   * - `drop_records`_ the claim clear removed; ``make final`` in the working clone and a clean
       clone, recorded runs of both grades, release run of ``bluff_tst_150`` at 9feba37
     - 0679ed1 (layout), 9feba37
     - GDS; release run 28 passed, failed drc (M2Fil.h, 23.00 to 24.97 % in five windows) and
       gatesim (scan probe shorter than the chains)
     - +0.073 (sign-off, 150 MHz), +0.411 (135 MHz)
     - 0
     - +0.003 (fast, sign-off)
     - 94 tracks over the adjusted capacity, all with free tracks
     - 0 (router); 5 (M2Fil.h)
     - 1,334,570
   * - `drop_records`_ Metal2 fill nearer the wires, release run of ``bluff_tst_150``
     - 4ae6a0f
     - GDS; release run 29 passed, failed drc (M2Fil.c, fillers 0.35 um from wires)
     - +0.073 (sign-off)
     - 0
     - +0.003 (fast, sign-off)
     - as above
     - 0 (router); 256,954 (M2Fil.c)
     - 1,334,570
   * - `drop_records`_ Metal2 fill at 0.45 um with bars, ``make final`` in both clones, release
       runs of both grades
     - 0679ed1 (layout), 0aa0e88 (release runs)
     - GDS with seal ring and fill; ``SIGNOFF PASS`` at both grades (30 passed each); own checks
       passed; extra DRC rules: no verdict at 08:17, parts 1 to 5 with no marker, part 0 unfinished
     - +0.073 (sign-off, ``clk_core``)
     - 0
     - +0.003 (shift and capture, fast, sign-off)
     - 94 tracks over the adjusted capacity, all with free tracks
     - 0 (router), 0 (decks, main rules)
     - 1,334,570

.. _speed_grade_150: speed_grade_150.rst
.. _first_synthesis: first_synthesis.rst
.. _placement: placement.rst
.. _clock_tree_routing: clock_tree_routing.rst
.. _rtl_fixes: rtl_fixes.rst
.. _clock_skew_hold: clock_skew_hold.rst
.. _gds_decks: gds_decks.rst
.. _final_signoff: final_signoff.rst
.. _hold_eco: hold_eco.rst
.. _closure_signoff: closure_signoff.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _tapeout_review_fixes: tapeout_review_fixes.rst
.. _late_link_sweep: late_link_sweep.rst
.. _mutants: mutants.rst
.. _spare_cells: spare_cells.rst
.. _release_2_2: release_2_2.rst
.. _interface_defects: interface_defects.rst
.. _drop_records: drop_records.rst
