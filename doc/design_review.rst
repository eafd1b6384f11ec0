=======================
Bluff-TST design review
=======================

The plan was reviewed against the requirements before design work started. The review worked
concrete cases through the data flow, the hazards and the budgets, and kept only faults that
could be shown with a failing case. It found eleven. A second review of the revised design found
five more, rows 12 to 16. Every fault is fixed in the Bluff-TST specification and the Bluff-TST
interface, and each row names the test or run that covers it. Directed cases are files in
``tests/cases`` that the testbench runs and checks against the reference model. Bench runs are
numbered in the order of ``design.json``: 1 directed and review cases, 2 split, lost, commit and
close cases, 3 and 4 random traffic, 5 resets, 6 SPI, 7 MBIST, 8 workload, 9 random start,
10 sweep and link errors, 11 test mode, 12 scan enable.

The review also recomputed the SRAM output capture margin, the pad count per edge, the hit and
SPI port budgets, the clock insertion budget, the supply current density and the IR limit, and
found that they close. Their arithmetic is in the Bluff-TST specification.

Later changes to the architecture get the same review and add rows here. Row 17 is a finding on
the layout flow rather than the design. Rows T1 to T5 come from a reading of the release 1.0
records (commit 5a2833f), made without a new run. Rows S1 to S4 are the findings on the plan
for the 150 MHz speed grade of release 2.0, read before its RTL and constraints were changed.
Rows R1 and R2 come from a reading of the release 2.1 records (commit d0b9105 and its records up
to 2b642ec), and rows E1 to E5 from a reading of the plan for spare cells and the metal revision
of release 3.0, both made without a new run. Rows D1 to D4 are the findings on the per-tag drop
records of release 5.0, each shown by the run or test that it names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A vote reads its word one edge after entering the pipeline and writes it three edges
       later, so three older writes can be pending. Votes to cells 5, 100, 200 and 5 in
       consecutive cycles lose a count, because the fourth reads word 1 on the edge where the
       first writes it.
     - high
     - Forward from V3, W1 and W2, youngest first.
     - directed case ``review_forwarding``
     - passes in bench run 1 (commit 3229b4c)
   * - 2
     - The last vote of event N to word 129 is still in flight when the first vote of event N+1
       to word 129 reaches V2. It forwards N's word, so N+1 starts from N's count.
     - high
     - Every vote carries its event parity. Forwarding and map bits match on parity.
     - directed case ``review_boundary``
     - passes in bench run 1 (commit 3229b4c)
   * - 3
     - With the peak compared in V2 and updated in V3, two adjacent votes that each make a new
       maximum leave the older peak in place (cell 300 with 4 instead of cell 200 with 5). Ties
       fail the same way.
     - high
     - Compare and update the peak in one stage, V3. Set the threshold flag from each new count.
     - directed case ``review_peak``
     - passes in bench run 1 (commit 3229b4c)
   * - 4
     - With drops decided per link at header arrival, a half that frees between the headers of
       two links lets some layers drop event E while others write it. Layers of two events then
       share a half. A link reset released in mid-event does the same.
     - high
     - Claim a half once per event tag for all layers. Start only events that every enabled
       layer has completed, and drop and count the others.
     - directed case ``review_split``
     - passes in bench runs 2 and 5 (commit 3229b4c)
   * - 5
     - The latency budget stopped at the output register. With that register at edge 6,
       ``trig_req`` reaches its pad at 49.8 ns (6.7 core cycles), because the pad takes up to
       4.6 ns into 10 pF.
     - high
     - Set the threshold flags in V2, register them at edge 3 and load their AND into the
       half-rate output register by edge 5. The pad is reached by 43.5 ns.
     - RTL assertion on the 5 edges, sign-off output timing of ``trig_req``
     - assertion holds in every bench run; sign-off output timing of the trigger ports passes at every corner (layouts of commits 65edf66 and 39203ef). The 43.5 ns rested on estimates and was missed, see row T1
   * - 6
     - An end marker in a slot of its own makes 513 slots for the 512 votes of the power-virus
       event. The pair generator stalls once per event and misses 512 cycles.
     - high
     - Carry the end as a flag on the last vote. It takes its own slot only when the last pairs
       gave no accept.
     - workload run, ``FIGURE seed_cycles``
     - 1,024 cycles at LANES = 8, which is 512 x ceil(16 / 8); the locked 512 is open
   * - 7
     - A release synchronizer clocked by ``spi_sclk`` takes the first two edges of the first
       transaction after reset. ``spi_sclk`` stops between transactions, so that write is lost
       whatever the reset length.
     - high
     - Hold the SPI logic in asynchronous reset while ``rst_n`` is low or ``spi_cs_n`` is high,
       and release it when ``spi_cs_n`` falls with ``spi_sclk`` low. Synchronize on the core side
       only, and give the least time from ``spi_cs_n`` falling to the first
       ``spi_sclk`` edge.
     - spi run
     - passes in bench run 6 (commit 3229b4c)
   * - 8
     - MBIST started during traffic switches ``BIST_EN`` while the vote macros are accessed,
       against the macro's timing rule, and leaves the March patterns as vote counts that give
       false triggers.
     - medium
     - Put every link in reset and wait for free halves and idle views. Hold ``MEN`` low for a
       cycle around each ``BIST_EN`` edge, and clear the half records and maps at the end.
     - mbist run, ``MEN`` assertion in the RAM wrappers
     - passes in bench run 7 (commit 3229b4c)
   * - 9
     - At the estimated 33,700 cells, choosing the lane count nearest 32,000 cells gives 14
       lanes. Every count from 8 to 15 needs 1,024 cycles for the power-virus event, against a
       locked 512.
     - high
     - Count logic cells without synthesis buffers and ties, keep ``LANES`` within 8 to 24, and
       lock the throughput goal at 512 x ceil(16 / ``LANES``) once ``LANES`` is chosen.
     - first-synthesis record in ``runs/``
     - done, ``runs/first_synthesis.rst``
   * - 10
     - Trigger data and ``trig_clk`` leave the same half-rate edge through the same pad type,
       and the pad rises slower than it falls. Hold at the board is -0.43 ns at the fast corner
       and -0.41 ns at the slow one. The 10 pF load is also above the pads' Liberty
       ``max_capacitance``.
     - medium
     - Put a fixed delay of about 0.5 ns (fast) and 1.1 ns (slow) before the ``trig_req`` and
       ``trig_data`` pads, counted in the sum of row 5. Hold the pad pins to their table range.
     - sign-off output hold at the fast and slow corners
     - sign-off output hold of ``trig_req`` and ``trig_data`` passes at the slow, typical and fast corners (layouts of commits 65edf66 and 39203ef)
   * - 11
     - Area counted after clock tree and repair is 15 to 20 % above the freeze netlist, and the
       scan swap shrinks it further. The core (2.67 to 2.81 mm wide) then falls near or under a
       2.70 mm macro row.
     - medium
     - Define utilization on the scan-replaced netlist plus macros. Tighten the macro row to
       2,603 um, and move the vote macros to the short edges before changing utilization.
     - own floorplan check in CI
     - passes in CI (52.0% at freeze, 52.5% after d572093, 54.3% with the drop records of release
       4.0, acadd80)
   * - 12
     - A link that loses a header or a trailer never completes its layer. The half stays claimed
       for ever and every later event is dropped.
     - high
     - A header from an enabled link drops every older event that link has not completed, and a
       timeout drops an event that stays incomplete. Drop records stay until every enabled link
       has passed them. A mask change applies to the next start at once.
     - directed case ``review_lost``
     - passes in bench run 2 (commit 3229b4c)
   * - 13
     - With a single written map, the clear at the end of one event races the first votes of the
       next, so votes of one event can count in the next.
     - high
     - Keep only two maps, one per parity. Free a half only after its end-flagged vote has left
       W2 in both views and that parity's map is cleared.
     - directed case ``review_boundary``
     - passes in bench run 1 (commit 3229b4c)
   * - 14
     - Copying the registers at every event boundary can take a set that SPI has only partly
       written, and judges pairs still in flight by the new cone.
     - medium
     - Add a commit bit. The next start waits until both views are idle, and then the whole set
       is copied.
     - directed case ``review_commit``
     - passes in bench run 2 (commit 3229b4c)
   * - 15
     - Two triggered events that end close together give a single trigger request.
     - high
     - Make ``trig_req`` a pulse of one ``trig_clk`` cycle, and space the end-flagged votes of
       each view at least 4 core cycles apart.
     - directed case ``review_close``
     - passes in bench run 2 (commit 3229b4c)
   * - 16
     - A link receiver reset in mid-traffic cannot find the word boundary again.
     - high
     - Start every word with a 1, send at least eight all-zero cycles before every header, and
       let the receiver wait for such a gap after reset.
     - resets run, link framing test
     - passes in bench run 5 (commit 3229b4c)
   * - 17
     - The flow's routed reports and the hold ECO extract with the router's own extractor at
       nominal RC, while sign-off times the slow corner at max RC and the fast corner at min RC.
       On the layout of 65edf66 the flow read +0.098 ns of shift-mode hold at the fast corner on
       a hit port end where sign-off read -0.0095 ns, and the ECO target of 0.17 ns rested on
       that one measured gap.
     - medium
     - Extract every routed stage as sign-off does (OpenROAD on the DEF, the kit's rules, the
       LEF's cut resistances, capacitance x 1.12 at slow and x 0.88 at fast), time each corner
       on its own SPEF in the stage reports and the ECO, and set the ECO target to the hold
       requirement plus a 0.03 ns allowance.
     - ``runs/hold_eco.rst``, flow against sign-off in every mode; the ECO and final stages
       fail on negative slack
     - flow and sign-off agree within 0.3 ps in every mode (commit 67dd5c4)
   * - T1
     - Trigger latency is not measured. Output timing is judged against the forwarded
       ``trig_clk``, which leaves the same ``clk_half`` edge, so it never bounds the absolute
       delay. With the output register loading at edge 5 and the figures of
       ``runs/timing_by_mode.rst`` (func, slow), the last vote reaches the pad about 45.8 ns
       later, against 6 x 7.407 = 44.44 ns.
     - high
     - Measure the latency on the routed layout at slow with OCV and 10 pF, from the clock pin of
       the register that takes the last vote to ``trig_req`` at its pad. Load the output
       register one core edge earlier in every phase, with at least 1 ns to spare.
     - own latency check, RTL assertion on the edge count, the specification's budget
     - fixed: 46.54 ns on 1.0, 41.62 ns on 10d7ff5 (release run)
   * - T2
     - The core ring joins the pad ring only on the west and east edges. The north and south
       supply pads carry under 0.2 mA of about 52 mA per rail, and a VDD Metal1 rail end runs at
       39.0% of the DC limit against the 40% bar.
     - high
     - Join the core ring to every core supply pad with straps on the top metals, and feed the
       Metal1 rail ends near the ring.
     - each pad at least 10% of its rail's current, grid density at most 32% of the DC limit, IR
       per rail no worse than 1.0's
     - fixed: least pad share 14.4%, grid at most 13.2%, IR 5.5 mV (10d7ff5, release run)
   * - T3
     - The current-density check leaves out 40 (VDD) and 41 (VSS) vias inside the pads' pin
       stacks, which have no cut count in the LEF, and judges each pad feed across the 70 um bond
       pad, which is not its narrowest point.
     - medium
     - Judge every wire and via of each pad's path at its narrowest point, with cut counts and
       widths read from the kit's layout of the pad cell. A via that cannot be judged fails.
     - ``make current-density`` and its self-test
     - fixed: every pad path judged, worst 19.7% against 40% (10d7ff5, release run)
   * - T4
     - Skew with OCV is not judged. The check judges underated arrivals (0.506 ns), and the
       derated spread (0.698 ns) gives no credit for the common clock path.
     - medium
     - Judge skew at slow on sign-off's parasitics with the 5% derates and the common path
       credited, over every sink pair of the tree. Rebalance the extreme branches if it is over
       0.6 ns.
     - ``make clock-insertion`` and its self-test
     - fixed: 0.572 ns on 1.0, 0.543 ns on 10d7ff5 (release run)
   * - T5
     - Equivalence leaves out ``trig_req``, ``trig_data[1:0]`` and ``spi_miso``, which are listed
       as inserted ports, although their scan-out mux is in the RTL.
     - medium
     - Take the four outputs out of the inserted ports, so that every output is compared with
       ``test_mode = 0`` held.
     - sign-off equiv
     - fixed: 5 of 5 outputs proved equal (10d7ff5, release run)
   * - S1
     - ``clk_half`` at the toggle register's own output. The tree builder fails on a generated
       clock at a register's output, and with the toggle register driving only its pad there is
       no later buffer to name it on. Both grades' limits bind ``clk_half`` in func and mbist,
       so the name can't go either, and the flow would stop at clock tree synthesis.
     - medium
     - One buffer beside the ``trig_clk`` pad after the register (``u_half_buffer``, kept from
       optimization). ``clk_half`` is generated on its output, ``trig_clk`` on the port from it,
       and the net is kept out of tree building, with the reason in the constraints.
     - clock tree synthesis; sign-off's clocks and sdc checks at both grades
     - fixed: the flow builds the tree; clocks 74 of 74 and sdc 47 of 47 passed in the release
       run of ``bluff_tst_150`` on ae8bc39
   * - S2
     - Two dividers can drift apart. ``half_phase`` comes from a core divider and ``trig_clk``
       from the pad toggle, which agree only because they leave reset together. One upset puts
       ``trig_clk`` a core cycle off the data until the next ``rst_n``, leaving at most 5.44 ns
       against the 6.0 ns budget at 150 MHz.
     - medium
     - The pad register loads the core divider's next state, so an upset is gone after one
       edge; an RTL assertion holds the two equal after reset. The core divider sits in the
       coincidence unit, near the trigger pads.
     - RTL assertion in every bench run; sign-off timing of the path from the core divider to
       the pad register at both grades
     - fixed: the assertion holds in every bench run at both grades; slack 84 of 84 in the
       release run of ``bluff_tst_150`` on ae8bc39
   * - S3
     - A setup uncertainty computed as 3% of the period falls under the locked numbers
       (0.19998 ns against 0.2 ns at 150 MHz, 0.22221 ns against 0.2223 ns at 135 MHz).
     - low
     - The constraints write the locked numbers for each grade, chosen by ``CORE_PERIOD_NS``, and
       stop on any other period.
     - sign-off's sdc check at both grades
     - fixed: sdc 47 of 47 in the release run of ``bluff_tst_150`` on ae8bc39
   * - S4
     - The pad straps sized for 1.1 (17 TopVia2 cuts for one strap to carry its whole rail at
       32% of the DC limit) are short at 1.25 times the 150 MHz power, which needs 19.
     - low
     - Size the straps and via arrays for the 150 MHz power. One strap's whole rail, about 58 mA
       at 1.25 times, needs 19 cuts; the 20 um straps of 1.1 hold 20, so they stay, and the
       flow configuration gives the 150 MHz sizing.
     - ``make current-density`` and ``make ir-rails`` on the 150 MHz grade's power, whichever
       grade the checks run for, and ``make power-integrity``
     - fixed: at 1.25 times the 57.41 mW of the release run of ``bluff_tst_150`` on ae8bc39, the
       VDD pads carry 57.4 mA together, the least pad share is 14.3%, the grid reads at most
       15.4% and the worst pad path 21.6% of the DC limit, and IR 6.38 mV against 21.6 mV
   * - R1
     - The README of release 2.1 said that its GDS (md5 ``c659bd634278``) was judged by every check
       of both grades with the kit's extra DRC rules, while that run had no verdict (part 0 of six
       still running). The GDS also held its write time, so a rebuild of the same final DEF gave
       another md5, and no verdict on one file held for a rebuild.
     - medium
     - Write every GDS with zero time fields, show that two builds give one md5 and that the
       geometry equals release 2.1's, run the extra rules on that file to a verdict, and state only
       what ran.
     - ``make gds-repeat`` and two clean builds; ``make gds-xor`` against the 2.1 GDS with its
       self-test on a moved shape; ``signoff run --only drc`` with the extra rules on the GDS
       ``2de64724fcfe`` (``runs/release_2_2.rst``)
     - open: one GDS md5 ``2de64724fcfe`` in two clean builds and ``make gds-repeat``; XOR against 2.1 empty on 57 layers, its self-test failed on a moved shape; the extra rules on that GDS had no verdict at 09:12 (``runs/release_2_2.rst``); on release 3.0's GDS ``22bc8bfba3b1`` and release 4.0's ``05b05b07cea9``, also written without time, the extra rules passed (``runs/signoff_drc_9be2ac6_150.txt``, ``runs/signoff_drc_acadd80_150.txt``)
   * - R2
     - No fix can be made in metal after tape-out. The layout has no spare cells, and ``ID`` is a
       constant folded into the read logic, so even a revision change needs new base layers.
     - medium
     - Spare groups over the core, and a ``REVISION`` register built from metal-programmable tie
       pairs.
     - ``make spare-check`` and ``make revision-check`` on the final database; the bench reads
       ``REVISION`` on the RTL and both netlists; sign-off of both grades on the new layout
     - fixed in release 3.0: both own checks pass on the layout of bcf59df, the clock check reads
       0.463 ns of skew, and the release runs of 9be2ac6 end ``SIGNOFF PASS`` at both grades
       (``runs/spare_cells.rst``, ``runs/interface_defects.rst``)
   * - E1
     - The revision's tie pairs do not survive a normal build. The unused tie of each pair has no
       load, and the floorplan step removes dead logic and gives every tie load a tie of its own,
       so the build ends with loose ties while ``REVISION`` still reads 0x0030.
     - high
     - keep on the 16 instances in the RTL and in synthesis, dont_touch on them and their nets in
       the hook before the floorplan step, and a fixed block placed by script.
     - ``make revision-check`` (8 abutted pairs, each bit read from its tie), ``revision-check-placed``
       in CI, and its self-test on a floorplan without the keeping step
     - fixed on the layout of 3688409: 8 of 8 pairs read 0x30; the self-test lost all 16 ties and
       failed
   * - E2
     - Spare flip-flops left without dont_touch are sized, removed or rebuilt by the flow, and one
       that survives can't be clocked in metal, because the tree builder fills leaf clusters to
       the kit's fanout limit of 8.
     - high
     - Spare flops made after the clock tree, tied, fixed and dont_touch; leaf clusters of at most
       7 sinks.
     - ``make spare-check`` by cell type, status, ties and leaf loads after the final stage;
       sign-off fanout and skew on the 3.0 tree
     - fixed: every leaf drives at most 7 pins and the spare check passes on bcf59df; the own
       clock check reads 0.463 ns of skew, and sign-off's fanout, clocks and electrical checks
       passed at both grades in the release runs of 9be2ac6
   * - E3
     - A metal-only change can't be held to the touched nets: the router moves neighbours and
       clock trunks, antenna repair adds diodes, and the frozen check reads the database, not the
       GDS.
     - high
     - In release 3.1, hold every other net as special wiring while routing, mend antennas by
       jumpers, keep ``clock_tree`` frozen, and XOR the 3.1 GDS against 3.0's below Metal1.
     - release 3.1's ECO stage and its base-layer XOR
     - open: belongs to release 3.1, not started
   * - E4
     - No timing headroom is left for a change. A spare gate 150 um away costs about 0.36 ns at
       slow, against +0.24 ns of setup at 150 MHz, and a hold miss could not be mended without a
       delay cell.
     - medium
     - The register file, SPI and counter cones keep at least 0.5 ns of setup at 150 MHz; each
       group has a delay cell and drive-2 NAND2 and NOR2 gates.
     - cone slacks in ``make timing-reports``, whose summary fails below 0.5 ns
     - met on the layout of 3688409 at slow: register file +1.207 ns, counters +2.135 ns, SPI
       +2.837 ns at 150 MHz; coincidence and trigger outputs +1.037 ns; 3.0 not yet signed off
   * - E5
     - The count does not give the reach: the core is 3,025 x 1,101 um, and a reach of 150 um in a
       straight line needs a pitch of at most 212 um, about 78 groups.
     - medium
     - About 80 groups on a pitch of at most 212 um.
     - the spare check's reach from every standard cell
     - fixed on 3688409: 90 groups (the macro rows' channels and ends need their own), the
       farthest cell 121.8 um from a group
   * - D1
     - A drop record for each of the 256 tags adds about 2,900 flops: 60,079 cells after
       synthesis against the size limit of 64,000, and placed cells that fill 65.9 % of the outline
       fixed at the freeze. The floorplan check's band of 49 to 55 % rejects the layout.
     - medium
     - Keep the outline (die area and cell limit are the locked figures; 52 % held at the freeze)
       and bound later changes at 70 %, below which the layout must still route clean and meet
       timing.
     - own floorplan check in CI; sign-off size, routing and slack at both grades
     - passes in CI (65.9 % on the layout of 0679ed1); sign-off size (60,051 cells), routing (0
       router violations) and slack passed in the release runs of 0aa0e88 (run record "Drop
       records", release 5.0)
   * - D2
     - Writing the 256 records in the cycle of the header that changes them puts the report's
       fan-out to every record, the header rules and the decision's fan-out to about 3,300 flops in
       one cycle: -6.5 ns and -8.2 ns of setup at 6.666 ns on the placed design.
     - high
     - Hold the cycle's record change in registers and write it in the next cycle; the header rules
       read the report's record through the pending change.
     - flow timing of each stage; sign-off slack at both grades; bench and random traffic unchanged
       at the ports
     - +0.132 ns after the clock tree and +0.073 ns routed at 6.666 ns on the layout of 0679ed1
       (flow); sign-off +0.073 ns at 150 MHz in the release run of 0aa0e88
   * - D3
     - A header in the cycle after a change of its own record reads a stale record: a second
       link's header of a tag refused one cycle before finds no record and counts the drop
       again, a header after a join that passes its record on discards a new event, and a pass
       after a claim drops the just-claimed half under rule 4.
     - high
     - Read a record made afresh, a join that passes the record on, and a claim's order bit
       through the pending change.
     - ``make builder-pipeline`` (every output equal to the same-cycle reference on random traffic)
       and its self-test, which fails on copies without each of the three reads; bench test
       ``lagging_links``
     - passes in CI; the copies differ in 45,054, 12,337 and 56,853 of 100,000 cycles
   * - D4
     - A link that lost a whole event cannot be told from a link still to send it until it shares a
       later event with a link that passed the record. If it sends that tag again first, the new
       event is lost.
     - low
     - None in the design: the interface (Events) states it. The links' same order of events gives
       no other evidence.
     - bench test ``lagging_links`` (the lost link shares later events, in both orders of service)
     - open, stated in the interface and the integration notes
