=======
Mutants
=======

The sign-off draw of 30 mutants over all modules caught 23 with the bench of
commit 65edf66. Three of the seven survivors act only in test mode, which no
bench run entered:

- the test clock input of link 2's clock mux stuck at 0 (survivor 21);
- the test reset input of link 3's reset mux stuck at 1 (survivor 15);
- the test enable of the register file's working clock gate stuck at 0
  (survivor 18).

We added two runs. ``+test=test_mode`` configures the chip in functional mode,
sends an event through all eight links with test_mode high and the hit clock
pins following clk_core, asserts rst_n in test mode in the middle of link
traffic, and then checks the frames, the counters and a reconfigured event in
functional mode. It catches survivors 21 and 15, and passes on the RTL and on
both netlists. ``+test=scan_enable`` writes a shadow threshold without COMMIT,
shows that the trigger is unchanged, holds scan_en high for one clk_core edge
and shows that the working threshold has taken the shadow value. It catches
survivor 18.

A netlist with scan chains shifts on that edge instead, so the run first stood
as an ``[[extra_bench]]`` of the sign-off configuration and stayed off the
netlists. We have since made it one that holds on the RTL and on both netlists,
and listed it in the design's bench. It now starts with a probe in test mode.
The bench drives ones into the four chain heads (bit 0 of hit_x0_data,
hit_x2_data, hit_y0_data and hit_y2_data) with scan_en high for 2,400 cycles,
then a single zero and ones again for 2,400 more, and watches the four chain ends (trig_data,
trig_req and spi_miso):

- The RTL and the synthesized netlist have no chains, so the scan outputs stay
  at 0. The run then resets the chip and checks the shadow load as before.
- The layout's netlist must show ones at every chain end, and then the zero
  exactly once per chain. The run skips the shadow load there.

Any other pattern on the scan outputs fails the run. In both cases the probe
ends with rst_n in test mode, and the run leaves test mode, checks that no
frame follows, resets again and sends a triggering event in functional mode.
The sign-off gate-level check then passed 24 of 24 items with the twelve runs
of the design's bench (three random starts and all ones on each netlist), and
the new run printed:

::

    synthesized netlist: scan chains: none, the scan outputs stayed at 0 for 2400 shift cycles
    layout's netlist:    scan chains: the zero reached trig_data[0], trig_data[1], trig_req
                         and spi_miso after 2129, 2129, 2129 and 2129 cycles

Each new test was seen to fail on a copy of the RTL with its fault:

::

    survivor 21: BENCH FAIL event sent in test mode: 1 expected frames not received
    survivor 15: BENCH FAIL rst_n in test mode in mid-traffic: frame e461d0e8687140
                 received, expected e461d0e8687000 under mask fffffffffffff0
    survivor 18: BENCH FAIL threshold taken on scan_en: frame ec6041c8205801 was not expected

The run with the probe fails on the copy with survivor 18 at the same step,
after the probe has found no chains (``BENCH FAIL threshold taken on scan_en:
frame ec6041c8205801 was not expected (at 38439.1 ns)``).

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 needed)
     - Control (14 needed)
   * - commit 65edf66
     - 23 of 30
     - 17 of 20
   * - commit 87ca34a, with the extra bench
     - 26 of 30
     - 16 of 20
   * - commit 87ca34a, the design's bench alone (what a release counts)
     - 25 of 30
     - 16 of 20
   * - commit 579945a, the design's bench with the scan_enable run and no
       extra bench
     - 26 of 30
     - 16 of 20

The last row is the mutants check of a partial sign-off run (every check but
drc) on commit 158d23f, whose bench is that of 579945a. It catches survivor 18 with ``test=scan_enable`` and leaves the
same survivors as before: 1, 2, 9 and 27 over all modules, and 91, 98, 102 and
108 in control.

The control draw is a separate sample of 20. It read 17 of 20 in the run of
65edf66 and 16 of 20 in the whole run of 39203ef, on the same RTL; the bench
files were being edited for the new runs while that run read them. Its four
survivors there are 91, 98, 102 and 108, and the same four survive on 87ca34a.
We have not traced which mutant moved between the two runs.

Survivors left
==============

For each of the four survivors left in the draw over all modules we looked for
an input sequence within the specification that changes trig_req, trig_data or
a register read on spi_miso. We recorded those ports in the eleven bench runs
and four further trial runs on the RTL and on a copy with each mutant (60 runs),
and no trace differed. The comparison itself was seen to fail on a mutant that
sets the MBIST element to all ones.

- Survivor 9 (``mbist_sequencer.sv``, the element value of the quiet states).
  The mutant inverts the choice of that branch, not the value: the element is
  then held in the quiet states and cleared in IDLE, DRAIN and FINISH. MARCH is
  still entered with element 0, and outside MARCH the element takes only 0 and
  5, for which the background and expected data are both 0. The collars, the
  March sequence and the fail flags are unchanged.
- Survivor 27 (``pair_generator.sv``, read_real without a reset). Its input is
  0 while the view's registers are in reset, and the reset lasts at least two
  clk_core edges in functional mode (the synchronizer) and about 13 in test
  mode (the specified 100 ns). Even 2 ns pulses of rst_n in test mode, outside
  the specification, left the ports unchanged.
- Survivor 1 (``clusterer.sv``, the width of layer y0's clusters). Layer 0 is
  only an outer layer, whose centroid alone the pair generator reads; widths
  enter only through the middle layers' window. The list RAM contents differ,
  but no register reads them and MBIST writes every word before it reads.
- Survivor 2 (``coincidence.sv``, '~fire_direct' stuck at 0). It matters only
  when a trigger arrives while the trigger path is busy in a half-clock cycle,
  which needs two end votes within 3 core cycles. Each view spaces its
  end-flagged votes at least 4 cycles apart, and 16 pairs of events at that
  minimum in both phases left the pending count at 0.

These are arguments with simulation, not proofs. Sign-off's own prover did not
decide these mutants within its time. The design's bench alone now meets both
bars, so the release figure no longer depends on an extra bench.
