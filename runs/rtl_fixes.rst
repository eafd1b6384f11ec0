=========================
RTL changes after layout
=========================

Each change below came from a report of a layout or sign-off run. The bench
passed all its runs after each one (``signoff run --only design,bench``).

.. list-table::
   :header-rows: 1

   * - Commit
     - Report
     - Change
   * - c9277bb
     - The mutant check's baseline, the bench on the RTL as Yosys reads it,
       failed every run: votes to byte lanes 1 to 3 were lost there.
     - The vote byte is written through four constant slices. The synthesized
       netlist is byte-identical before and after.
   * - 5f8f7e0
     - The scan flush on the routed netlist lost 134 of 256 bits on chain 0:
       the hit-clock reset synchronizers took their reset from the link soft
       reset register, a scan flop.
     - In test mode the soft reset is blocked, and those synchronizers reset
       from ``rst_n`` alone.
   * - b502561
     - Sign-off timing: ``spi_miso`` 0.7 to 1.0 ns short in func (launched on
       the falling edge, 10 ns for the pad), and 1.75 ns of port skew in the
       test modes from its inverted clock.
     - MISO is launched on the rising edge and is valid a whole period. Its
       board load is 5 pF, within the tri-state pad's tables.
   * - d572093
     - Placement with scan chains: -0.911 ns into the pair generator's credit
       counter, -0.22 ns into the clusterer's cluster counter.
     - Credits return from a register, with nine queue entries so that the
       power virus still takes 1,024 cycles; the clusterer keeps last + 1 in a
       register. Logic cells rise from 35,621 to 35,942.
   * - f362e3d
     - The gap record at 6.666 ns (``runs/speed_grade_150.rst``, class 1):
       on the routed layout of release 1.1 ``clk_half`` reaches
       ``trig_req_q`` 4.93 ns after the ``clk_core`` source edge, and the
       path into it holds six hold delay cells (3.855 ns of its 7.83 ns).
     - The trigger output registers run on ``clk_core`` with the enable
       ``half_phase``; the core divider moves into the coincidence unit; the
       new ``trigger_clock`` unit holds the ``trig_clk`` pad register, which
       loads the divider's next state, and one buffer; the board-hold delay
       line grows from 2 to 4 stages, since data and ``trig_clk`` now leave
       different registers. Two RTL assertions are added (the two dividers
       equal, the outputs changing only on the enable edge). Every bench run
       passes at 7.407 ns; at 6.666 ns only the late-link sweep of run
       ``test=spi`` fails, as it does on release 1.1's RTL
       (``signoff/pending``).
   * - fa68b12
     - Design review finding R2 of release 2.1: no fix or revision change can
       be made in metal after tape-out, because ``ID`` is a constant folded
       into the read logic and the layout has no spare cells.
     - Release 3.0 adds the read-only ``REVISION`` register at 0x07 (0x0030),
       whose eight bits come from tie-high and tie-low pairs in the new
       wrapper ``kit_cells``. The trigger clock buffer moves into the same
       wrapper (``u_core.u_kit_cells.u_half_buffer``), and ``trigger_clock``
       keeps only its register. Synthesis keeps all 16 ties, and equivalence
       of the synthesized netlist passes. No other RTL line changes.

Placement after d572093 (slow corner, func, ideal clocks, scan flops):

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS (ns)
     - TNS (ns)
     - Worst path
     - Utilization
   * - ef3029f
     - -0.911
     - -5.551
     - ``u_seed_y.u_votes`` to ``u_generator.outstanding``
     - 52.0%
   * - d572093
     - -0.445
     - -1.875
     - ``u_seed_y.u_votes.count`` to ``credit_return``
     - 52.5%

The remaining path holds 4.7 ns of logic and ends on one unbuffered net of
0.12 pF with a 1.5 ns slew into the new register, which the placement-stage
repair did not buffer. Hold misses at placement (-0.50 ns) are all at SRAM
inputs, before hold repair.

Trigger latency
===============

The RTL freeze is lifted for this change alone. Finding T1 of the review of
release 1.0 showed that ``trig_req`` misses its latency, and ``make
trigger-latency`` measured it on the routed layout of 5a2833f: the pad is
reached 46.54 ns after the event's last vote, against 6 x 7.407 = 44.44 ns. On
the release 1.1 layout (10d7ff5) the same check gives 41.62 ns.

The end flag and the above flag were registered in the vote read-modify-write at
edge 3, and the coincidence unit formed the trigger from those registers. The
``clk_half`` output register then loaded at edge 4 when edge 4 was a ``clk_half``
edge and at edge 5 otherwise. Five core cycles (37.0 ns) left 7.4 ns for the
``clk_half`` tree, the register, the delay line and the pad, which take about
8.8 ns on that layout.

The change (commit 893d15e):

- The read-modify-write passes the end flag, the parity and the above flag on
  from V2 without a register. The coincidence unit's event records register
  them at edge 3, and the trigger is formed in the cycle before that edge.
- The above flag compares the old count with the threshold and with
  threshold - 1, which is equal to comparing the new count (checked for all
  65,536 pairs) and takes the increment off the path. Without it the placed
  design missed by 0.035 ns into ``pending``.
- The coincidence unit holds the half of each view's result for its peak, which
  now follows the result by two cycles.
- The latency assertions count 4 edges.

Events still retire, and frames are still queued, at the edge at which both
peaks are in. Only the request pulse and the ``TRIGGER_COUNT`` increment move.

.. list-table:: Edge at which the output register loads (last vote into V0 at edge 0)
   :header-rows: 1

   * - ``clk_half`` edges at
     - 5a2833f
     - 893d15e
   * - edges 2 and 4
     - 4
     - 4
   * - edges 3 and 5
     - 5
     - 3
   * - worst case
     - 5 (37.0 ns)
     - 4 (29.6 ns)

With edges at 2 and 4 the register cannot load before edge 4, because the count
is known only in V2, between edges 2 and 3.

A trigger formed in a ``half_phase`` cycle must come within 3 edges of the end
vote entering V0, and one formed in the other phase within 2, so the register
loads by edge 4 in both phases. On a copy of the RTL with the result registers
put back into the read-modify-write (loads at edge 4 or 5), the second assertion
failed in the simulator 10 times in bench run 1 and 15 times in run 3. It never
failed on the RTL itself.

The sign-off command's bench passed all 24 items, and coverage reached 99.184 %
of lines (1215 of 1225) and 98.803 % of branches (578 of 585). The mutants check
ran twice on the same inputs:

::

    first run:   FAIL  mutants      1 of 2 items passed, 314 s
                   all:     83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
                   control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    second run:  PASS  mutants      2 of 2 items passed, 308 s
                   all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                   control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

Mutant 10 (``mbist_collar.sv``, ``active`` never reset) was proved equivalent
after 14.8 s of CPU time in the second run, against a limit of about 20 s, and
the first run ran out of time on it. The bar over all modules therefore rests on
the prover's speed. The survivors over all modules are those of release 1.0 (1,
2, 9 and 27). In control logic, 91 and 98 are those of release 1.0, 101 and 107
are its 102 and 108, and two are new:

- 106, ``peak_half_y`` inverted. The mutant inverts the register's output and
  its hold path, so the register toggles in every cycle without a result. The
  peak is read exactly two cycles after the result, when the toggled value
  equals the loaded one, and no input changes that spacing. A copy with the
  output inverted and the value held fails bench run 1. No test was found that
  catches the mutant as drawn.
- 109, ``event_builder.sv``, ``busy[0]`` stuck at 1 in ``busy[drop_half]``.
  It lies outside the change. A later bench case catches it (``mutants.rst``).

Layout timing at the slow corner in func (placement with ideal clocks, final
with propagated clocks on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 5a2833f
     - 893d15e
   * - placement, worst setup slack
     - -0.717
     - +0.165
   * - placement, worst into the trigger logic
     - +4.538 (``trig_req_q``)
     - +0.255 (``count_trigger``)
   * - final, worst setup slack
     - +0.329
     - +0.425
   * - final, into ``trig_req_q``
     - +3.956
     - +1.059
   * - final, into ``pending``, ``count_trigger``, ``trig_level``
     - +4.105, +4.530, +4.516
     - +1.893, +1.996, +2.087
   * - final hold, slow / fast func / fast shift
     - +0.301 / +0.093 / +0.037
     - +0.265 / +0.088 / +0.088
   * - ``clk_half`` source latency, latest
     - 3.016
     - 4.673
   * - ``trig_req`` at its pad after the ``clk_core`` edge
     - 10.997
     - 13.539

The worst final paths into the trigger logic start at the V2 forwarding select
of a read-modify-write and end on the coincidence unit's registers. The path
into ``trig_req_q`` also holds six hold delay cells (3.8 ns), because
``clk_half`` arrives there about 3 ns after ``clk_core``.

The ``clk_half`` tree is 1.66 ns later than in 1.0. The divider's output buffer
was placed 950 um from the divider flop, and its input net needs two repair
buffers. The pad path after the register is also 0.57 ns longer. From the final
timing report, the last vote's V0 register clock (1.70 ns at the earliest) to
the pad takes 4 x 7.407 + 13.539 - 1.70 = 41.5 ns. The same reading gives
46.4 ns for 1.0. This is a reading of the flow's report, not of the latency
check, which has not been run on this layout. Sign-off timing, gate-level
simulation, equivalence and the own checks have not been run on it either.
