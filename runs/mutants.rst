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

Two runs were added. ``+test=test_mode`` configures the chip in functional mode,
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
netlists. It has since become one that holds on the RTL and on both netlists,
and is listed in the design's bench. It now starts with a probe in test mode.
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
Which mutant moved between the two runs was not traced.

Survivors left
==============

For each of the four survivors left in the draw over all modules, a search was made for
an input sequence within the specification that changes trig_req, trig_data or
a register read on spi_miso. Those ports were recorded in the eleven bench runs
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

Trigger latency change
======================

The view result now leaves V2 without a register (commit 893d15e, tests in 1ae87db). The
draw follows each expression's own text, so it stayed as it was. With the
bench of release 1.0 the mutants check met both bars exactly, and over all
modules only when the prover decided mutant 10 (``active`` of the x1 list
collar without its reset) within its time. One run of two did not and read 25
of 30. The survivors were 1, 2, 9 and 27 over all modules, as in release 1.0,
and 91, 98, 101, 106, 107 and 109 in control.

Tests added
-----------

Both tests are in the ``+test=spi`` run, which now ends at 1.0 ms instead of
701 us (3.5 s in the sign-off bench).

- Survivor 109 (``event_builder.sv``, ``busy[0]`` stuck at 1 in
  ``busy[drop_half]``) converts a drop request for half 0 even when that half
  is no longer busy. The builder raises such a request for a started event
  when a link enabled after the start sends the header of a newer event. If
  the header is taken in the cycle in which both views free the half, the
  mutant counts a drop and makes a drop record one cycle later, where the
  design does nothing. The Bluff-TST interface (section Events) drops a started
  event only while it runs and frees its half after its votes.
- Survivor 107 (``clusterer.sv``, ``cluster_open`` stuck at 1 in
  ``strip_extends``) lets the first strip of an event on x0 extend the last
  cluster of the event before, when it follows that cluster's last strip.

The test for 109 disables x3 and sends an event A without votes in x, which
starts without x3. An SPI write enables x3 while A seeds, and x3 then sends the
header of a newer event at a fixed time. A is made up to 8 core cycles shorter
by merging 0 to 8 pairs of strips on y3, which removes one pair each and moves
no word on the links. Every length runs twice, once with A in half 0 and once
in half 1, where a lead event holds half 0 when A arrives. The halves must
agree, so ``DROP_COUNT`` must read 0 or 2 after the two trials. The shortest A
must read 0 and the longest 2, which keeps the end of A inside the sweep.

Up to release 2.0 the header left x3 at hit clock cycle 381 from the aligned start at every
period. Since release 2.1 the bench derives that cycle from ``+period_ns``: it counts the seeding
length of the shortest and the longest A in core cycles (136 and 144), adds A's start delay (2)
and the delay from its last seeding cycle to its free half (17), aims the header at the midpoint
(159 core cycles after A's last trailer) and sends it on the last hit clock edge not after it.
That gives cycle 381 at 7.407 ns, 375 at 7.0 ns and 369 at 6.666 ns (``late_link_sweep.rst``).

Each trial starts on a clk_core edge at the same phase to the hit clocks (bench
command 8D). At 7.408 ns that phase comes back every 625 edges, and the two
trials of a length then see the same order of edges at every clock crossing.
Without it the header's crossing moved by one core cycle between trials. A
probe in a scratch build, outside the bench, showed that with seed 1 the header
is taken in the freeing cycle at 4 merged strips, and for seeds 1 to 12 at 4 to
6. The RTL passed at all 12 seeds and the copy with the mutant failed at all
12.

The test for 107 ends x0 of event 2B with a cluster of strips 620 to 629 and
starts event 2C, four vertical tracks, at strip 630. The reference model
clusters each event on its own.

Each test was seen to fail on a copy of the RTL under ``build/`` with the
mutant applied (x0's clusterer alone for 107), in ``+test=spi``:

::

    109: BENCH FAIL link enabled as an event ends, 5 merged strips: register 0b reads 0001,
         expected 0000 under mask fffd
    107: BENCH FAIL first strip next to the last strip of the event before: frame
         cb269198287008 received, expected cb2691c8287000 under mask fffffffffffff0

The frame of 2C carries an x peak count of 25 instead of 28. The sign-off bench
passed all 24 items, coverage reached 99.184 % of lines (1215 of 1225) and
98.974 % of branches (579 of 585), and ``+test=spi`` also passed in the
simulator of ``make bench``.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 needed)
     - Control (14 needed)
   * - release 1.0, first run
     - 25 of 30
     - 14 of 20
   * - release 1.0, second run
     - 26 of 30, 10 proved
     - 14 of 20
   * - with the new tests, first run
     - 26 of 30, 10 proved
     - 16 of 20
   * - with the new tests, second and third runs
     - 25 of 30
     - 16 of 20

The first run with the new tests had two loops of the bench written as
``foreach``, with the same commands. The control bar now has a margin of two.
The bar over all modules still rests on the prover's time for mutant 10, and
it failed in two of the three runs. No test can catch that mutant, because it
was proved equivalent twice. Its register is clocked during rst_n and takes the
sequencer's reset value at the first edge.

Survivors left
--------------

No test was found for the survivors below. Each is an argument, backed by
simulation where noted, and not a proof. Scratch copies of 2, 91, 98 and 106
passed all twelve runs, and their trig_req, trig_data and spi_miso
traces were compared with those of the RTL. 1, 9 and 27 lie in code that this change did not
touch, and their arguments above still hold.

- 106 (``peak_half_y`` inverted). The register toggles in every cycle without
  a result. The peak of a result is read exactly two cycles after it, and the
  results of one view are at least 4 cycles apart, so the register has then
  toggled twice and holds the loaded half. The traces matched in all runs.
- 2 (``~fire_direct`` stuck at 0). A trigger that meets a busy path in a
  half_phase cycle is lost instead of waiting. The path is busy for at most 3
  cycles after the trigger before. An event completes with the later of its two results, and
  each view reports in start order at least 4 cycles apart, so two completions
  are at least 4 cycles apart. The traces matched in all runs.
- 91 (``trig_level`` stuck at 1 in ``path_free``). The path is never free, so
  a trigger formed in a half_phase cycle takes the late path and loads the
  output register at edge 5 instead of 3. Frames are unchanged. In the twelve
  runs 114 of 228 pulses came 2 core cycles later and trig_data matched. The
  requirement counts from the last vote, which reaches no port, and the
  specification sets no spacing between trig_req and the frame, so no check
  at the ports can tell this from the design. The RTL latency assertions
  cannot either, because with path_free at 0 their conditions never hold.

  A spacing was then sought between ``trig_req`` and the frame that the
  interface could state. A copy of the bench with prints (outside the
  committed bench) ran the twelve runs on the RTL and on a copy with the
  mutant, and both passed with 228 triggers. With the frame queue idle, the
  frame's first bit follows the pulse by 3 ``trig_clk`` cycles for a trigger
  formed in a half_phase cycle (126 triggers) and by 2 otherwise (98). With a
  frame being sent it follows by 29 or 28. The mutant gives 2 (or 28) in both
  phases. The only rule the interface could state without naming the phase is
  2 or 3 cycles, which the mutant meets, so no check was added. The mutant's
  half_phase triggers reach the pad one core cycle after the 4 edges of the
  latency budget, about 49 ns by that budget's arithmetic (not timed).
- 98 (``write_access`` of the x1 list collar stuck at 1). The BIST port A
  writes the element's background at the current address in every cycle with
  BIST_EN set. In a read cycle that is the value the element writes next, and
  the kit's model returns the old word on a read and a write of one address at
  one edge, so the March result is unchanged. Without BIST_EN the macro ignores
  the BIST pins. It breaks the MEN rule
  around the BIST_EN edges, which the RTL assertion in the list RAM wrapper
  reports in simulation (seen on the copy), but the mutants check simulates
  without assertions. A macro fault that the mutant hides would show it, and
  the bench has no such fault.
- 101 (``close`` inverted as the condition of x0's RAM write register). The
  write then takes the address and data of the cycle before the close. These
  differ only when x0's clusterer popped a word in that cycle too. Words come
  one per 8 hit clock cycles (10.8 core cycles), and the clusterer pops at once
  except while it waits for the builder's answer to a header or trailer. The
  builder answers one report per cycle in round-robin order, held up only by a
  few drop conversions, so the wait ends before two more words can queue
  behind the header. In test mode the words come every 8 core cycles, and
  that case has not been examined.

The sign-off patience was raised from 3 to 6 (commit 9a85994) in the belief
that the prover would then have more time for mutant 10. With it, the partial
record run and the release run of commit 10d7ff5 both scored 26 of 30 (mutant
10 proved equivalent) and 16 of 20 in control, and the release run's
gate-level simulation passed all 24 runs on both netlists, the new tests
included. The next section shows that the patience did not give the prover
more time.

Prover time limit
=================

The project's CI run on commit 7bc04f2, whose design and bench are those of
release 1.1, read 25 of 30 over all modules, with mutant 10 among the
survivors. The mutants check then ran six times on that commit on this
machine (``signoff run --only mutants``, empty HOME, the last run with the lock
check as well):

.. list-table::
   :header-rows: 1

   * - Run
     - Cores (``-j``)
     - Mutant 10
     - All modules
     - Time
   * - 1
     - all 15
     - proved, 16.6 s of CPU
     - 26 of 30
     - 118 s
   * - 2, patience 20
     - all 15
     - proved, 17.1 s
     - 26 of 30
     - 130 s
   * - 3
     - 4
     - proved, 14.1 s
     - 26 of 30
     - 306 s
   * - 4
     - 2
     - undecided
     - 25 of 30
     - 549 s
   * - 5
     - 2
     - proved
     - 26 of 30
     - 514 s
   * - 6, with the pending row
     - all 15
     - proved
     - 26 of 30
     - 123 s

The check runs each proof of a survivor under ``prlimit --cpu``, which its
logs show as 19 s for this design at a patience of 6 and of 20 alike. The
command's source sets the limit to 8 s and 1 s for each MB of the proof's
model, and the patience does not enter it, although the command's help says
that the patience multiplies every time-out. The check tries several models of
each survivor under one log name, so the undecided run kept only the last log
of mutant 10, which ends after 16.6 s of the model checker's time with no
verdict. The first model of mutant 10, copied while run 5 went on, took 16.9 s
of CPU on a core of its own and ended ``Property proved``. The proof therefore
has about 2 s to spare on an idle core and none on a busy or slower host, and
the score over all modules is 25 or 26 of 30 from run to run of one design and
bench.

No test can catch mutant 10, because it is equivalent, and the four other
survivors over all modules are argued above. The item
``bluff_tst:mutants:all`` is therefore listed in ``signoff/pending`` as a fault of the command,
with a reason that starts with ``tool:``. Under such a row a passing run gives
only a note, and a run that reads 25 of 30 is open instead of failed. The
local CI run on a clean clone of commit 016a023, which adds the row, read 25
of 30 with mutant 10 undecided, and the item showed as open. At a release a
pending row excuses nothing, so a release run passes only when the prover
decides mutant 10 in time.

``make mutant-proof`` stands in for the prover on this mutant. It writes a
copy of the collar whose ``active`` register is clocked in reset and never
cleared by it, as the check's mutant is, and proves with SymbiYosys (ABC's PDR
engine) that every output of the copy equals the RTL's (``WIDTH`` 16), from a
start of zeros, under any inputs and any order of clock and reset edges. The
proof is of the collar alone, so it holds for the x1 list collar in any
context. It took under a second. The self-test gives it two bad copies, and
both fail:

::

    fail_ignores_active:           FAIL not equivalent: an output differs at step 7
    active_and_ready_never_reset:  FAIL not equivalent: an output differs at step 7

The second copy also leaves ``check_ready`` without its reset. It differs
from the RTL only after a pulse of rst_n between two clock edges, which shows
that the proof covers such pulses. ``check_ready`` without its reset alone
was proved equal to the RTL, because ``active`` then clears ``fail``.

Both speed grades
=================

Release 2.1 derives the late header of the sweep "link enabled as an event ends" from the core
period (``late_link_sweep.rst``), so every bench run passes at 6.666 ns and the mutants check now
runs under ``bluff_tst_150`` as well as under ``bluff_tst``. The draw follows the RTL's text, and
the RTL is release 2.0's, so both grades draw the same mutants.

.. list-table::
   :header-rows: 1

   * - Run (commit d0b9105, one clean build)
     - All modules (26 needed)
     - Control (14 needed)
     - Survivors
   * - ``bluff_tst_150``, first recorded run (``--record --only bench,coverage,mutants,gatesim``)
     - 25 of 30
     - 16 of 20
     - 1, 2, 9, 10, 28; 91, 98, 101, 106
   * - ``bluff_tst_150``, second recorded run
     - 25 of 30
     - 16 of 20
     - the same
   * - ``bluff_tst_150``, release run
     - 25 of 30
     - 16 of 20
     - the same
   * - ``bluff_tst``, release run
     - 25 of 30
     - 16 of 20
     - the same

The first recorded run was made on d0b9105's parent, whose bench is the same; it still had the
late-link rows in ``signoff/pending``.

Both grades leave the same survivors: 1, 2, 9, 10 and 28 over all modules and 91, 98, 101 and 106
in control. Mutants 107 and 109 are caught at both grades by the sweep, whose header lands in A's
freeing cycle at 6 merged strips at 6.666 ns and at 5 at 7.407 ns. Survivor 28
(``pair_generator.sv``, ``read_real`` without its reset) is the same change as survivor 27 of the
earlier sections, under the number that the draws of releases 2.0 and 2.1 give it, and its
argument above still holds.

Mutant 10 is the equivalent collar mutant of the section Prover time limit, and it decides the
bar over all modules at both grades. In all four runs the prover's CPU limit (20 s for its first
model, 19 s for its second) stopped both models without a verdict. The first model was copied
while the release run of ``bluff_tst_150`` went on and run afterwards on a core of its own with
the check's own prover command and no limit:

::

    No output failed in 7 frames.  Time =     0.02 sec
    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =   313.46 sec
    User time (seconds): 342.47

On this host the proof needs 342 s of CPU against a limit of 20 s, so no run here can decide it,
and both release runs read 25 of 30 and fail the mutants check alone. Release 1.1's runs proved the
same mutant in 14 to 17 s on the machine of that time. ``signoff/pending`` now holds a ``tool:`` row for
``bluff_tst_150:mutants:all`` with these runs, beside the existing one of ``bluff_tst``. At a
release a pending row excuses nothing, and ``make mutant-proof`` stands in for the prover on this
mutant at both grades; it passed after both release runs.

Mutant 91 under the release 2.0 trigger clocking
------------------------------------------------

Release 2.0 moved the trigger output registers to ``clk_core`` with the ``half_phase`` enable, so
the argument for survivor 91 (``trig_level`` stuck at 1 in ``path_free``) was made again on that
structure. With ``path_free`` at 0 no trigger fires directly. A trigger formed in a cycle with
``half_phase`` high then takes the late path and loads ``trig_req_q`` two core edges later, at
edge 5 counted from the last vote's entry into V0 instead of edge 3. A trigger formed with
``half_phase`` low loads at edge 4 in both. The mutant is therefore not equivalent: it moves half
of the pulses by one ``trig_clk`` cycle.

A probe bound into the bench in a scratch build, outside the committed bench, ran the twelve
sign-off runs on the RTL and on a copy with the mutant at 6.666 and 7.407 ns. It sampled
``trig_req`` and ``trig_data`` at each rising edge of ``trig_clk``, as the board does, and read
``half_phase`` at each trigger's formation. All 48 runs passed. What it found:

.. list-table::
   :header-rows: 1

   * - Trigger formed with
     - RTL load edge
     - Mutant load edge
     - Pulse in the mutant
     - Pulse to frame start (``trig_clk`` cycles, queue idle)
   * - ``half_phase`` high
     - 3
     - 5
     - 2 core cycles later
     - RTL 3, mutant 2
   * - ``half_phase`` low
     - 4
     - 4
     - unchanged
     - 2 in both

Frames had the same contents and start times in both, every pulse was one ``trig_clk`` cycle wide,
and the shortest gap between pulses was one low cycle in both. The only other bench output that
moved was the workload figure, which is taken from pulse times (14.8 ns at 7.407 ns). In
``test=resets`` at 7.407 ns the RTL gave one pulse more than the mutant, in the cycle where
``rst_n`` fell, and the bench counts neither.

The interface (section Trigger output) fixes the pulse width, the gap between pulses, the frame
and the launch edge, and all of them hold for the mutant. Its latency rule counts from the last
vote's entry into the vote pipeline, which is not seen at any port, and the spacing between a
pulse and its frame is not specified. A test at the ports could only compare pulse times with the
RTL's own, which is not a rule of the interface, so no test was added and 91 stays a survivor.
It is not harmless. Adding the layout's figures after the output register (1.960 + 9.139 - 1.688
ns, the 135 MHz trigger-latency check) to edge 5 gives about 42.7 ns against the 40.0 ns limit at
150 MHz and 46.4 ns against 44.4 ns at 135 MHz, by arithmetic and not by a timing run. The RTL
assertions on the edge count are conditioned on ``path_free`` and hold trivially under the
mutant, and the mutants check runs without assertions. It stays listed as a known weakness in
``doc/integration.rst``.

Release 3.0
===========

The RTL of release 3.0 draws the same mutants but for numbering: read_real without a reset is
survivor 29. Both release runs of 9be2ac6 read 26 of 30 over all modules, with survivors 1, 2, 9
and 29 and mutant 10 proved equivalent by sign-off's prover within its fixed limit, and 16 of 20
in control, with survivors 91, 98, 102 and 107 (``runs/signoff_release_9be2ac6_150.txt``). The CI
run of ecb0349, whose RTL is the same, left mutant 10 undecided and read 25 of 30 at both grades.

Port comparison on the release 3.0 RTL
--------------------------------------

The arguments of the section Survivors left were made on the RTL of release 2.2. Since then the
coincidence unit carries flags 2, 3 and 4 into the next queued frame, the event builder lets later
claims and joins pass drop records, and the register file keeps a pending COMMIT across a CONTROL
write. The trigger request path and the peak half registers of the coincidence unit are as they
were, and so are the clusterer, the MBIST sequencer and collars and the pair generator.

We repeated the comparison on the RTL of 9be2ac6, which is still the RTL at the head of the
branch. Each survivor was written into its own copy of the RTL outside the repository, in the
instance that the draw names:

- 1, the width of u_clus_y0's clusters written as ``span[3:0] + 4'd0``;
- 2, ``new_trigger & ~fire_direct`` in the half_phase update of ``pending`` replaced by 0;
- 9, ``element`` held in the quiet states and cleared in IDLE, DRAIN and FINISH;
- 29, ``read_real`` of u_seed_y's generator in a flop without reset, so it follows
  ``issue_pair`` during reset;
- 91, ``~trig_level`` in ``path_free`` replaced by 0;
- 98, port A's BIST MEN and WEN of u_collar_list_x1 tied high;
- 102, u_clus_x0's ``ram_data`` loaded when ``close`` is low, with ``ram_address`` unchanged;
- 107, the output of ``peak_half_y`` inverted for every reader, including its own hold path, so
  it toggles in every cycle without a y result.

The RTL and every copy ran the twelve runs of the design's bench in the simulator at 6.666 and
7.407 ns, 24 runs each. A probe bound into the testbench, outside the committed bench, wrote every
change of ``trig_req`` and ``trig_data`` with its time, the ``spi_miso`` bit at each rising
``spi_sclk`` of every transaction, and the count of ``trig_clk`` edges. It also wrote the mutated
signal itself, so each copy shows whether the mutant changed anything inside the chip. Two runs of
the RTL gave the same records. A copy with mutant 101, which sign-off caught (``dropped_carry``
held on retire), gave different port records in the spi, mbist and scan_enable runs at both
periods and failed the spi and scan_enable runs, so the comparison does see a change at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutated signal differs from the RTL's (runs of 24)
     - Port records differ (runs of 24)
     - Bench
   * - 1
     - 24, every word written to the y0 list RAM
     - none
     - passed 24
   * - 2
     - none
     - none
     - passed 24
   * - 9
     - 4, the spi and mbist runs
     - none
     - passed 24
   * - 29
     - 24, at time zero, and once more where ``rst_n`` falls in the resets run
     - none
     - passed 24
   * - 91
     - 24
     - 23, all but the workload run at 6.666 ns
     - passed 24
   * - 98
     - 24
     - none
     - passed 24, with assertion failures in 4
   * - 102
     - none
     - none
     - passed 24
   * - 107
     - none
     - none
     - passed 24

Only survivor 91 moves a port. In the RTL and in the copy alike, every pulse sent while the core
clock runs at the grade's period is one ``trig_clk`` cycle wide with at least one low cycle before
the next. The 295 frames at 6.666 ns and the 294 at 7.407 ns have the same contents and start
times. What moves is the pulse:

.. list-table::
   :header-rows: 1

   * - Period
     - Pulses
     - One ``trig_clk`` cycle later in the copy
     - Pulses in the first cycle of a frame (RTL, copy)
   * - 6.666 ns
     - 297
     - 162
     - 2, 3
   * - 7.407 ns
     - 297
     - 161
     - 1, 2

In the directed run at both periods a delayed pulse falls into the first cycle of the frame of
the trigger before it. The RTL does the same elsewhere, and the interface sets no spacing between
a pulse and a frame. In the resets run at 7.407 ns the copy's pulse starts at the instant
``rst_n`` falls and has no width, where the RTL's pulse had one cycle before the reset. The
Bluff-TST interface (section Trigger output) counts latency from the last vote's entry into the
vote pipeline, which no port shows, and the pulse width, the gap between pulses and the frames all
hold. No rule at the ports is broken, so no test was added, and 91 stays a survivor with the
latency weakness already noted above.

For 1, 9 and 29 the chip differs inside and the ports do not, as their arguments say. The y0
widths reach no register, the element in the quiet states selects no data, and ``read_real``
differs only before the first edge and in the cycle after a reset begins. For 98 the simulator
reported the list RAM wrapper's MEN rule in the spi and mbist runs at both periods, as on release
2.2. The mutants check runs without assertions.

For 2, 102 and 107 the mutated signal never left the RTL's value, so the bench did not reach the
condition in which these mutants act, and the comparison adds nothing to their arguments. A
second probe on the RTL measured how close the 24 runs come to those conditions:

- 2 needs a trigger in a half_phase cycle while the path is busy. Triggers came at least 4 core
  cycles apart (directed run), which is the spacing the argument gives, and none met a busy path.
- 107 needs a y peak an odd number of cycles after the last y result. Every y peak came exactly 2
  cycles after its result, and y results were at least 4 cycles apart.
- 102 needs x0's clusterer to pop in two consecutive cycles with a close in the second. No
  clusterer did so. The longest wait of a clusterer for the builder's answer to a header was 11
  core cycles, about one word time, so at most one word can have queued behind the header.

The arguments for 2 and 107 rest on the spacing of each view's results, which this release did not
change. That of 102 rests on how fast the event builder answers a header, and it was not worked out
again for the new drop record rules, so the 11 cycles above are a measurement and not a bound. Test
mode, where words come every 8 core cycles, is still unexamined for 102.

Not run: the start run's random register start in Verilator (the simulator starts the registers
at x), any stimulus beyond the design's bench, and the sign-off bench check, since neither the
bench nor the design description changed.

Release 4.0
===========

The drop records of release 4.0 change only the event builder, and the draw is the same as on the
release 3.0 RTL. The first run of the check on the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``) refused the whole design as holding a combinational loop
before any proof, so mutant 10 stayed undecided and the score read 25 of 30. The loop was the
order bits of a converted half, written through two variable indices, which synthesis read as a
mux feeding itself. Once they were written as one expression (acadd80), the prover decided
mutant 10 again.

Both release runs of a345a99 read 26 of 30 over all modules, with survivors 1, 2, 9 and 29 and
mutant 10 proved equivalent, and 16 of 20 in control, with survivors 91, 98, 102 and 107
(``runs/signoff_release_a345a99_150.txt``, ``runs/signoff_release_a345a99_135.txt``). No mutant
fell in the new drop-record logic. The builder still answers a header in the cycle after its
report, so the argument for 102 is unchanged; the port comparison above was not repeated on the
4.0 RTL.

Release 5.0
===========

The per-tag drop records of release 5.0 change the event builder again, and two mutants of the
draw over all modules fell in the new logic. The check on the RTL of a301ff9 (``signoff run
--only lock,design,bench,coverage,mutants``, ``bluff_tst_150``) read 24 of 30 caught, with mutant
10 proved equivalent, against 26:

- 4, the order bit of half 1 of tag 0x7B's record (``earlier[t][h] && !claim_clear[h]`` stuck at
  0 for that bit). A late pass of that record then keeps a half claimed before it. The bench's
  ``record_order`` used tags 0x21 to 0x24; it now runs the refused-record part again at 0x79 to
  0x7C (69fb567), which a copy of the RTL with that bit stuck fails (``DROP_COUNT`` 2 where 3).
- 30, the clear of tag 120's record when a link that passed it claims the tag, stuck off. That
  clear changed no output, since the claim also marks the half as later than the record and every
  joining link passes it. The same-cycle builder with and without the clear gave every output
  equal on the random traffic of ``make builder-pipeline``, with link enables and resets also
  toggled at random (8 runs of 300,000 cycles, in a copy of that bench outside the repository),
  and the clear was removed (0679ed1) as logic that serves no function.

On 0679ed1 the check read 26 of 30 caught over all modules (mutant 10 proved equivalent besides)
and 16 of 20 in control, with survivors 1, 2, 9 and 29 and 91, 98, 104 and 109; 104 and 109 are
the 102 and 107 of release 4.0, renumbered by the new draw in the event builder. The release
runs' figures are in ``runs/drop_records.rst`` (section Release 5.0).
