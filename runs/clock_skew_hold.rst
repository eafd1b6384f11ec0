========================
Clock skew and test hold
========================

This run closed the clk_core skew, hold in all four modes and setup after
routing. It started from the routed layout of the previous run, rebuilt from
this branch, and ended with a routed GDS that a partial sign-off run (``slack``,
``clocks``, ``electrical``, ``sdc``) and the own clock insertion check accept.
Figures are at the slow corner unless a line names another.

Skew
----

The clock insertion check measured 1.726 ns of skew on the rebuilt layout. The
earliest pins were the SRAMs at 1.77 ns, the latest the 336 registers behind the
register file's working clock gate at 3.50 ns, just inside the 3.5 ns budget::

    insertion max 3.495 ns at u_core.u_regs.config_x_g2[67]$_DFF_PP0_/CLK
    insertion min 1.769 ns at u_core.u_list_x0.u_macro/A_BIST_CLK
    skew          1.726 ns

There were three causes. The tree builder was given one net for each tap and
for each gate and mux behind it, and it balances no tree against another, so the
registers behind the 49 clock gates came 0.5 to 1.0 ns after the rest. Under
each tap the builder spent 310 to 410 ps of skew on data paths, since nothing
bounded it. The working gate stood at the west end of its registers, which span
1.1 mm, so its own tree was five levels deep.

The tree was changed as follows:

- The builder now grows one tree for each clock below the taps, through the
  gates and test muxes, and balances the branches behind them. The trunk and
  H-tree cells and every net above the taps are marked untouched, so the
  builder keeps the H-tree as placed and hangs the deepest gates and muxes
  right on the taps.
- The tool layer bounds the tree's skew (``CLOCK_TREE_OPTIONS`` in
  ``tools/tools.mk``).
- Each clock gate is moved to the middle of its registers before the tree is
  built.
- The trunk repeats every 500 um instead of 250 um. A repeater then takes about
  0.14 ns, against 0.22 ns for two, and the taps are reached at 1.24 ns instead
  of 1.9 ns.
- Leaf clusters may span 100 um instead of 60 um. On otherwise equal routed
  layouts this gave 0.520 ns of skew, against 0.595 ns at 60 um, 0.530 ns at
  150 um and 0.661 ns at 40 um, with 1,831 clock buffers instead of 2,370.

Two other variants were measured on placement estimates and dropped. Letting the
builder also rework the trunk and H-tree gave 0.42 ns, but it inserted buffers
between the trunk cells and moved the taps. Hanging the working gate one level
above the taps raised the routed skew to 0.829 ns, because the builder then
balanced the other branches against it badly.

Hold in the test modes
----------------------

The flow repaired hold in the functional mode only. A partial sign-off run on
the rebuilt layout found 342 hold ends in shift and capture, worst -2.135 ns.
Most were the hit ports, timed against the clk_core pad edge with the far
registers' clock 2 ns and more behind it, and the rest scan and reset paths
between domains that only the test modes time together::

    hold/shift/slow_1p08V_125C: -2.135 ns, hit_y1_data[1] to u_core.u_rx_y1.in_word$_DFFE_PP0P_/D; 342 of 17427 endpoints miss
    removal/shift/slow_1p08V_125C: -0.31707 ns, spi_cs_n to u_core.u_spi.miso$_DFF_PP0_/RESET_B; 8 of 2894 endpoints miss
    hold/func/slow_1p08V_125C: -0.52741 ns, u_core.u_clocks.half_q$_DFF_PP0_/Q to u_core.u_regs.threshold_y[6]$_DFF_PP0_/SCD

``flow/modes.tcl`` now reads shift and capture as timing modes beside the
functional one, each at both corners, and is sourced after the tree and before
global routing, so both repairs see all six scenes. Functional setup keeps its
own bound on the hit ports, where the hold cells for shift lie.

The first run with all modes still missed hold by 0.75 ns at the four scan
inputs. Each chain began on a flop of clk_core, so in the functional mode the
pad's path was a crossing from the hit clock, bounded to one core period. The
input pad rises in 0.23 ns but falls in 1.47 ns, so the delay that hold needs in
shift did not fit that bound. Each chain now begins on the flop of its input
pad's own link that stands nearest the pad (``flow/scan_stitch.tcl``). In the
functional mode the pad's path is then timed within the link clock.

The next run passed every hold check but one, at the fast corner in shift and
capture (-0.026 ns on five hit port ends). The flow had left 0.1 ns there, so
the hold margin was raised to 0.15 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_core skew, own check
     - 1.726
     - 0.547
   * - clk_core insertion, own check (min to max)
     - 1.769 to 3.495
     - 1.939 to 2.486
   * - setup, func and mbist, slow
     - 0.725
     - 0.442
   * - setup, func and mbist, fast
     - 1.628
     - 2.803
   * - hold, func and mbist, slow
     - -0.527 (1 end)
     - 0.297
   * - hold, func and mbist, fast
     - -0.238 (7 ends)
     - 0.081
   * - hold, shift and capture, slow
     - -2.135 (342 ends, -339 ns in all)
     - 0.293
   * - hold, shift and capture, fast
     - -1.085
     - 0.023
   * - removal, shift and capture, slow
     - -0.317 (8 ends)
     - met
   * - clock skew, sign-off
     - 1.110
     - 0.276
   * - port skew, sign-off
     - 0.626
     - 0.194

Setup and hold are sign-off's figures, and TNS is 0 in every mode and corner.
The typical corner met both in every mode (hold 0.112 ns at worst, in shift).
The routed layout has no global-route overflow and no router violation, and the
cells other than fill take 885,723 um2 (1,538,421 um2 with macros). Repair added
about 1,940 hold cells after the tree and 540 after global routing. The partial
sign-off run ended with::

    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       74 of 74 items passed
    PASS  sdc          47 of 47 items passed

The rows of the pending list for setup, hold and removal, the spi_miso pad load,
port skew and the port delays no longer fail and were removed.

Not done or not checked
-----------------------

The skew meets the 0.6 ns target with 53 ps to spare. About 0.3 ns of it comes
from the 5% derates on a 2.5 ns tree, and the rest from the spread of arrivals
between gated branches. Hold at the fast corner in shift has 23 ps left, on the
hit ports. Only ``slack``, ``clocks``, ``electrical`` and ``sdc`` were run, on
this layout; the other checks, the scan flush and the equivalence check were
not run again after the chain heads changed.
