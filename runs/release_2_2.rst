=============================
Release 2.2: reproducible GDS
=============================

Release 2.2 is commit 35472fc on the ``release-2.2`` branch, which main merges. Its RTL, bench,
constraints and layout steps are those of release 2.1 (commit d0b9105). Only the way the GDS is
written changed.

Failing case
============

Release 2.1's GDS carried the time it was written. Two builds of the same final DEF (md5
``f89fcdbbb4e8``) gave GDS files of different md5, ``c659bd634278`` in the release clone of
d0b9105 and another in the whole run of 33dbde0. A verdict of the kit's extra DRC rules, which
take more than four hours here, then held only for the one file it read. The README of 2.1 also
said that the release GDS had been judged with the extra rules, while that run had no verdict when
it was written (part 0 of six was still running).

Fix
===

``flow/gds_time.py`` writes a GDS again with every time field zero: the library header and the
head of every structure, twelve two-byte fields each. It changes no other byte. It walks the
stream record by record and stops on a record it can't read, a file without its end, or bytes
after the end other than padding. The final stage runs it on each GDS the flow writes: the merged
GDS of the flow's own step and its copy, the sealed GDS of the kit's seal ring script, the filled
GDS of ``flow/fill.py``, and the final GDS of the kit's filler script. The two kit scripts can't be
told to leave the time out. ``flow/fill.py`` is told (``gds2_write_timestamps``), so its output
needs no rewrite, and the rewrite finds nothing to change there.

Library name and cell order did not change between builds, so only the time fields needed
rewriting. The final stage's inputs now include ``flow/gds_time.py``, so a build of release 2.1's
stage stamps redoes the final stage only.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Bad input, seen to fail
   * - ``make gds-time-selftest`` (CI)
     - A two-cell GDS written twice a second apart gives two files; once rewritten, one file, and
       the time check passes
     - the GDS with its write times; the same GDS with bytes after its end
   * - ``make gds-repeat``
     - The GDS steps run again from the final DEF into ``build/flow/gds_repeat``; the merged and the
       final GDS equal the build's byte for byte
     - two builds without the rewrite (``make gds-repeat-selftest``)
   * - ``make gds-xor GDS_XOR_REF=...`` (``checks/gds_xor.py``)
     - Every layer of two GDS files XORed in tiles of 250 um over the whole top cell, fill and seal
       ring included, and their texts compared as sets
     - a copy of the final GDS with one shape of the top cell moved by 1 um (``make
       gds-xor-selftest``)

Results
=======

Two clean clones with empty ``build/`` folders built the layout from commit 879a479 (the DRC
clone, ``make final`` at 8 threads, 03:34 to 03:56) and from fef4e97 (the release clone, 6
threads, 03:50 to 04:13). Both gave the same files:

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - final DEF
     - ``f89fcdbbb4e8b6757f4fd20e8a9e3a75`` (release 2.1's)
   * - merged GDS (``6_final.gds``)
     - ``e9d1b2fd4a85708f53c8e60b540a7fbb``
   * - final GDS, with seal ring and fill
     - ``2de64724fcfe30bb8b1bba59cf1942fd``

On the DRC clone, moved to 35472fc (whose stage inputs are those of 879a479, so no stage ran
again), these ran on two cores beside the DRC run below:

- ``make gds-repeat`` (05:16 to 05:36): the GDS steps from the final DEF into a second folder gave
  the same merged and final GDS, byte for byte.
- ``make gds-xor GDS_XOR_REF=...`` against the final GDS that a clean clone of d0b9105 built (md5
  ``c659bd634278``, release 2.1): ``PASS all 57 layers equal (top cell bluff_tst)``, with no
  polygon in any layer's XOR and the same texts.
- ``make gds-xor-selftest``: the copy with one Metal1 rail of the top cell moved by 1 um failed
  with ``FAIL 1 of 57 layers differ: 8/0`` (0.44 um2 of XOR).
- ``make gds-repeat-selftest`` (06:00 to 06:33): two GDS builds without the rewrite, two seconds
  apart, differed, and the time check failed on them.

Release runs
------------

On the release clone, with the GDS above and the flow finding every stage unchanged:

::

    make signoff CORE_PERIOD_NS=6.666 SIGNOFF_FLAGS=--release NUM_CORES=6 CPU_SET=0-5   04:14 to 05:16
    SIGNOFF FAIL bluff_tst_150 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    make signoff CORE_PERIOD_NS=7.407 SIGNOFF_FLAGS=--release NUM_CORES=6 CPU_SET=0-5   05:16 to 06:36
    SIGNOFF FAIL bluff_tst (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    make views timing-reports                                                          06:36 to 06:37

Every check but mutants passed at both grades, with release 2.1's figures. The mutants check read
25 of 30 over all modules (the limit is 26) and 16 of 20 in control at both grades, with the
survivors of 2.1: 1, 2, 9, 10 and 28, and 91, 98, 101 and 106. Mutant 10 is the equivalent collar
mutant whose proof needs more CPU than the prover's fixed limit (``tool:`` rows of
``signoff/pending``), and ``make mutant-proof`` proved it equivalent after both runs. The own
checks passed after both runs. The excerpts, compared line by line with release 2.1's after
sorting, differ only in the run folder named in the mutants line (``signoff_release_fef4e97_150.txt``
and ``signoff_release_fef4e97_135.txt``). ``make views timing-reports`` gave the figures of
``timing_by_mode.rst`` (setup +0.2428 ns, ``clk_core`` +0.2473 ns at 6.666 ns and +0.9660 ns at
7.407 ns, hold +0.0330 ns). The GDS md5 was ``2de64724fcfe`` after every run.

The kit's extra DRC rules
-------------------------

``signoff run signoff/bluff_tst_150.toml --only drc -j 8 --out build/signoff-drc/bluff_tst_150``
started on the DRC clone at 03:56, pinned to cores 7 to 14, with the kit's extra rules, on the GDS
``2de64724fcfe``. It had no verdict at 09:12, when this was written before the session's stop,
which ends every run:

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - End
     - Time
     - Markers
   * - density
     - 04:04
     - 04:27
     - 1,404 s
     - 0
   * - extra 1
     - 04:04
     - 04:25
     - 1,231 s
     - 0
   * - extra 2
     - 04:04
     - 04:32
     - 1,659 s
     - 0
   * - back (main rules)
     - 04:25
     - 04:39
     - 841 s
     - 672 Pad.fR inside the kit's pad cells, not counted, as in every earlier run
   * - wells
     - 04:39
     - 04:50
     - 696 s
     - 0
   * - extra 5
     - 04:32
     - 04:46
     - 845 s
     - 0
   * - front (main rules)
     - 04:46
     - 04:58
     - 716 s
     - 0
   * - extra 3
     - 04:51
     - 05:15
     - 1,482 s
     - 0
   * - extra 4
     - 04:04
     - 08:50
     - 17,151 s
     - 0
   * - extra 0
     - 04:04
     - running at 09:12
     - more than 18,000 s
     - no verdict

Nine of the ten parts ended with no marker that counts. Part 0 of the extra rules, on a core of
its own since 05:16, was still running, so the extra rules have no verdict on this GDS yet. In
release 2.1's run the same part had also not ended after 5 h 19 min. Because every rebuild gives this same file, the run can start again from a clean build
of 35472fc and its verdict will hold for this GDS.
