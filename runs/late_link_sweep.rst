=====================================
Late-link sweep at any core period
=====================================

The bench's run ``test=spi`` holds the sweep "link enabled as an event ends". Event A starts
without x3, x3 is enabled by SPI while A seeds, and x3 then sends the header of a newer event B.
A is made 0 to 8 core cycles shorter by merging strip pairs on y3, and each length runs once in
each half. ``DROP_COUNT`` must read 0 after the 8-merge pair of trials, 2 after the 0-merge pair,
and 0 or 2 between, with both halves agreeing. The sweep also catches mutants 107 and 109
(``mutants.rst``, section Tests added).

Failing case
============

Release 2.0 sent B's header at a fixed hit clock cycle, 381 from the aligned start. The sweep was
tuned at 7.407 ns, where that time falls inside the seeding of the longest A and after the free
half of the shortest. The hit clock runs at 10 ns whatever the grade, so at 6.666 ns the same
header reaches the event builder later in core cycles, while A's length in core cycles does not
change. The sign-off run of ``bluff_tst_150`` on release 2.0 failed in the bench, coverage,
mutants and both netlist runs of gatesim with the same line:

::

    BENCH FAIL link enabled as an event ends, 0 merged strips: register 0b reads 0000,
      expected 0002 under mask ffff

By the Bluff-TST interface (section Halves and drops) a header of a newer tag drops a started
event only while it still runs. At 6.666 ns every A had freed its half when B's header came, so
the design dropped nothing and read 0, which is right. The failing item was the bench's
expectation. The RTL trial assertion below shows the timing (release 2.0's fixed header, RTL,
6.666 ns):

::

    LATE LINK TRIAL 16 merges 0 half 0: start 2, header 173, free 161 cycles, after the free half
    LATE LINK CHECK FAIL: 2 of 18 trials

Fix
===

The header time now follows the period of the run (``derive_late_header_cycle`` in
``tb/test_program_pkg.sv``). The bench counts the seeding length of the shortest and the longest
A in core cycles from the events it sends: one cycle for each outer pair and batch of up to 8
middle clusters, in the view that takes longer (Bluff-TST specification, section Seeding). This
gives 136 and 144 cycles. A starts 2 core cycles after its last trailer is handled, and its half
is free 17 cycles after its last seeding cycle (pair generation, window test, vote pipeline and
the views' reports). The header is aimed at the midpoint, 2 + 17 + 140 = 159 core cycles after
the trailer, and is sent on the last hit clock edge not after it:

::

    header = trailer end - 8 + floor(159 x period_ns / 10)

The trailer and the header cross a link receiver and a synchronizer of the same kind, so their
crossing delays cancel, and the 8 is the length of one link word in hit clock cycles. The
period comes from ``+period_ns``, the same plusarg that sets the clock. At 7.407 ns the formula
gives cycle 381, so the program of the 135 MHz grade is release 2.0's. At 6.666 ns it gives 369
and at 7.0 ns 375. Nothing else in ``tb/`` changed except the new RTL-only assertion.

``tb/late_link_check.sv`` is that assertion. It is bound into the bench by the late-link make
targets and checks, for each trial, that the link is enabled and A has started when B's header
is taken, and that the header comes inside A's seeding for the 0-merge trials and after A's half
is free for the 8-merge trials. It reads the event builder's names inside ``dut`` and therefore
runs on the RTL alone. It is not part of the sign-off bench, whose runs must not reach inside the
design, and the netlist runs are judged by the bench's own readings.

Readings
========

RTL, ``make late-link-sweep`` (derived header) and the fixed header of release 2.0 at the same
periods. Header and free are core cycles after A's start, as the assertion prints them. The free
cycle runs from 153 (8 merges) to 161 (0 merges) at every period.

.. list-table::
   :header-rows: 1

   * - Period
     - Header
     - Header cycle
     - Trials inside seeding
     - Result
   * - 6.666 ns
     - fixed (381)
     - 173
     - none
     - BENCH FAIL, ``DROP_COUNT`` 0 where 2 expected; assertion fails at trials 16 and 17
   * - 6.666 ns
     - derived (369)
     - 155
     - 6 to 0 merges
     - BENCH PASS, assertion passes
   * - 7.0 ns
     - fixed (381)
     - 165
     - none
     - BENCH FAIL, ``DROP_COUNT`` 0 where 2 expected; assertion fails at trials 16 and 17
   * - 7.0 ns
     - derived (375)
     - 157
     - 4 to 0 merges
     - BENCH PASS, assertion passes
   * - 7.407 ns
     - derived (381), equal to release 2.0's
     - 156
     - 5 to 0 merges
     - BENCH PASS, assertion passes

At each period one trial takes the header in A's freeing cycle (6 merges at 6.666 ns, 4 at
7.0 ns, 5 at 7.407 ns), which is the case that mutant 109 turns into a drop.

Netlists, ``make late-link-netlists`` on the build of the release clone (synthesized netlist and
the routed one, final DEF md5 ``f89fcdbbb4e8``):

.. list-table::
   :header-rows: 1

   * - Period
     - Header
     - Synthesized netlist
     - Routed netlist
   * - 6.666 ns
     - fixed (381)
     - BENCH FAIL, ``DROP_COUNT`` 0 where 2 expected, 0 merged strips
     - BENCH FAIL, the same line
   * - 6.666 ns
     - derived (369)
     - BENCH PASS
     - BENCH PASS
   * - 7.0 ns
     - fixed (381)
     - BENCH FAIL, ``DROP_COUNT`` 0 where 2 expected, 0 merged strips
     - BENCH FAIL, the same line
   * - 7.0 ns
     - derived (375)
     - BENCH PASS
     - BENCH PASS
   * - 7.407 ns
     - fixed and derived (381)
     - BENCH PASS
     - BENCH PASS

These runs are four-state and start from X, with cell models written from the kit's Liberty. The
sign-off gate-level check runs the same bench on both netlists from four start states in the
release runs (section Sign-off).

Checks
======

- ``make late-link-program``: at 7.407 ns the program of ``test=spi`` (3009 commands) equals
  ``tests/programs/spi_release_2_0.hex``, which ``make late-link-reference`` writes from the
  bench of commit 5bd4337. Its self-test shows the program at 6.666 ns differing in 288 idle
  commands of the late link alone.
- ``make late-link-sweep-selftest``: every bad input fails.

  ::

      fixed header, RTL, 6.666 ns:  LATE LINK CHECK FAIL: trial 16 (0 merged strips): B's header
                                    came after A's half was free, 173 cycles after A's start
      fixed header, 6.666 ns:       BENCH FAIL ... 0 merged strips: register 0b reads 0000,
                                    expected 0002
      never-drop copy, 6.666 ns:    BENCH FAIL ... 0 merged strips: register 0b reads 0000,
                                    expected 0002
      never-drop copy, 7.407 ns:    the same
      mutant 109 copy, 6.666 ns:    BENCH FAIL ... 6 merged strips: register 0b reads 0001,
                                    expected 0000
      mutant 109 copy, 7.407 ns:    BENCH FAIL ... 5 merged strips: the same reading
      mutant 107 copy, 6.666 ns:    BENCH FAIL three events: 3 expected frames not received
      mutant 107 copy, 7.407 ns:    the same

  The never-drop copy lets a header overtake only a half whose event has not started. It fails
  at both grades. The mutant 107 copy now fails at an earlier step of the run than in release
  1.1's record (three events, where 1.1's copy failed at the first strip next to the last strip
  of the event before), and the bench fails in both cases.
- The sign-off mutants check caught 107 and 109 at both grades (``mutants.rst``).

All four run in CI (``make ci``).

Sign-off
========

The release runs of release 2.1 (commit d0b9105, one clean build, final DEF md5 ``f89fcdbbb4e8``)
passed the bench (24 of 24 items), coverage (3 of 3) and gatesim (24 of 24, both netlists from
three random starts and all ones) at both grades, with the sweep included:

::

    PASS  bench        24 of 24 items passed, 225 s          (bluff_tst_150)
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 1978 s
    PASS  bench        24 of 24 items passed, 64 s           (bluff_tst)
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 1702 s

Both release runs failed the mutants check alone, on the prover's limit for mutant 10
(``mutants.rst``, section Both speed grades). The excerpts are
``signoff_release_d0b9105_150.txt`` and ``signoff_release_d0b9105_135.txt``.
