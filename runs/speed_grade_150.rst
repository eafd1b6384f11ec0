====================
Speed grade 150 MHz
====================

The 150 MHz grade runs ``clk_core`` at 6.666 ns on the die of release 1.1, with a setup
uncertainty of 0.2 ns on ``clk_core`` and 0.4 ns on ``clk_half`` and ``trig_clk``. Before any
change, the release 1.1 layout was timed at that period to see which paths set the gap.

The gap on release 1.1
======================

Two databases of release 1.1 were timed (commit 10d7ff5, the same layout as the build of
21a97b3), both in func mode at the slow corner (slow_1p08V_125C) with the 5% derates of the
constraints:

- the final database, with clocks propagated through the built tree and the slow SPEF that the
  flow's extraction writes as sign-off does (capacitance x 1.12),
- the placed database, with ideal clocks and wires estimated from placement with the platform's
  layer RC.

The constraints are those of 10d7ff5 with the core period and the two setup uncertainties taken
from ``CORE_PERIOD_NS`` (6.666). The present constraints cannot be used, because they name the
``trig_clk`` pad register's buffer, which release 1.1 lacks. Liberty is the flow platform's slow
standard-cell view with the kit's slow pad and SRAM views. The RTL read for the unit names is
that of 10d7ff5. As a check of the setup, the same session at 7.407 ns reads a worst setup
slack of +0.609 ns, the release's sign-off figure.

``flow/reports/path_classes.tcl`` made every figure below. It lists the ends within 0.2 ns,
times each class of paths from its start cells to its end cells, splits the worst path into cell
and net delay, and writes the pins of that path so that a second session can time the same pins
with ideal wires. It runs in the router's Tcl shell (``PNR_CMD`` of the tools make include, here
with ``NUM_CORES=3``) on cores 12 to 14:

::

    CORE_PERIOD_NS=6.666 CLASS_STAGE=routed CLASS_WIRES=extracted \
      CLASS_ODB=<1.1>/6_final.odb CLASS_SPEF=<1.1>/slow_1p08V_125C.spef \
      CLASS_SDC=<1.1 constraints>/func.sdc CLASS_LIBS="<four slow Liberty files>" \
      CLASS_REPORT=routed.txt CLASS_PATH_LIST=routed_paths.txt \
      taskset -c 12-14 $PNR_CMD flow/reports/path_classes.tcl

The placed run sets ``CLASS_STAGE=placed``, ``CLASS_WIRES=placement`` and the placed database.
Each is then repeated with ``CLASS_WIRES=ideal`` and the same ``CLASS_PATH_LIST``. The script
stops with an error on an unknown wire mode, a missing path list or a class pattern that
matches no cell (each tried once).

Wire share is measured in two ways. The net delay is the sum of the increments at input pins in
the path report (``-fields {slew cap input_pins nets}``). It is at most 1% of any class's data
path on the routed database and at most 5% at placement, because most of what a wire costs
shows up as cell delay through the load and slew it puts on its driver. The load share is
therefore taken as the part of the data path that goes away when the same pins are timed with
ideal wires (no parasitics, pin loads only). Data paths are counted from the launch pin (Q or
DOUT) to the end pin, so clock to output is left out. Logic depth is the number of cells on
that stretch, buffers and hold cells included.

Ends below 0.2 ns
-----------------

On the routed database nothing fails and no end lies within 0.2 ns. The worst setup slack is
+0.311 ns (``u_core.u_seed_y.u_prediction.product_r[21]``), and the nearest ``clk_half`` end is
``u_core.u_coinc.trig_req_q`` at +0.325 ns. The grade's planning estimate of -0.29 ns routed
does not follow from release 1.1, whose ``clk_core`` paths read +1.030 ns at 7.407 ns and lose
exactly the 0.741 ns of period less 0.022 ns of uncertainty.

At placement 19 ends fail and 14 more lie within 0.2 ns. The worst is -1.272 ns at the trigger
ports and -0.464 ns on core paths, against the planning estimate of -0.55 ns:

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Failing
     - Within 0.2 ns
     - Worst (ns)
   * - ``u_core.u_coinc``
     - ports ``trig_req``, ``trig_data[1:0]``
     - 3
     - 0
     - -1.272
   * - ``u_core.u_rmw_y``
     - ``u_core.u_coinc`` (``count_trigger``, ``pulse_prev``)
     - 2
     - 0
     - -0.464
   * - ``u_core.u_seed_y.u_votes``
     - same (``credit_return[1:0]``)
     - 2
     - 0
     - -0.383
   * - ``u_core.u_fifo_x2``
     - ``u_core.u_clus_x2`` (``count[7:0]``)
     - 8
     - 0
     - -0.109
   * - ``u_core.u_mbist``
     - ``u_core.u_builder`` (``error_backlog``, ``tag``, ``joined``, ``older``)
     - 4
     - 10
     - -0.098
   * - ``u_core.u_list_y0`` (SRAM ``B_DOUT``)
     - ``u_core.u_seed_y.u_generator`` (``list_capture[0]``)
     - 0
     - 4
     - +0.032

Path classes
------------

Worst path of each class on the routed database (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Start unit
     - End unit
     - Slack
     - Depth
     - Data path
     - Ideal wires
     - Load share
   * - 1 view result
     - ``u_core.u_rmw_y`` (V2, ``v2_from_w1``)
     - ``u_core.u_coinc.trig_req_q`` (``clk_half``)
     - +0.325
     - 32
     - 7.827
     - 6.638
     - 15%
   * - 2 prediction products
     - ``u_core.u_seed_y.u_generator`` (``pair_difference``)
     - ``u_core.u_seed_y.u_prediction`` (``product_r``)
     - +0.311
     - 31
     - 5.166
     - 4.411
     - 15%
   * - 2 prediction fan-out
     - ``u_core.u_seed_y.u_prediction`` (``fanout_t``)
     - ``u_core.u_seed_y.g_lane[7].u_lane``
     - +0.822
     - 28
     - 4.825
     - 3.855
     - 20%
   * - 3 vote increment
     - ``u_core.u_rmw_x`` (V2)
     - ``u_core.u_rmw_x.v3_word``
     - +1.512
     - 19
     - 4.194
     - 3.066
     - 27%
   * - 3 written-map lookup
     - ``u_core.u_rmw_y`` (``v1_cell``)
     - ``u_core.u_rmw_y.v2_written``
     - +1.080
     - 16
     - 4.583
     - 2.307
     - 50%
   * - 3 vote write
     - ``u_core.u_rmw_x`` (``v3_count``)
     - ``u_core.u_vote_x.u_macro`` (``B_MEN``)
     - +4.709
     - 2
     - 0.839
     - 0.773
     - 8%
   * - 4 SRAM outputs
     - ``u_core.u_list_y3.u_macro`` (``B_DOUT``)
     - ``u_core.u_seed_y.u_generator.list_capture[3]``
     - +0.345
     - 1
     - 0.185
     - 0.114
     - 38%
   * - credit return
     - ``u_core.u_seed_x.u_votes`` (``count``)
     - same (``credit_return``)
     - +1.378
     - 19
     - 4.257
     - 3.122
     - 27%
   * - clusterer count
     - ``u_core.u_fifo_x0`` (``read_binary``)
     - ``u_core.u_clus_x0.count``
     - +1.260
     - 20
     - 4.333
     - 3.038
     - 30%
   * - builder backlog
     - ``u_core.u_builder`` (``report_link``)
     - ``u_core.u_builder.error_backlog``
     - +0.679
     - 24
     - 4.826
     - 3.518
     - 27%
   * - trigger ports
     - ``u_core.u_coinc`` (``trig_req_q``)
     - port ``trig_req``
     - +2.344
     - 6
     - 8.283
     - 6.804
     - 18%

The same classes on the placed database (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Start unit
     - End unit
     - Slack
     - Depth
     - Data path
     - Ideal wires
     - Load share
   * - 1 view result
     - ``u_core.u_rmw_y`` (``v2_from_w1``)
     - ``u_core.u_coinc.count_trigger``
     - -0.464
     - 26
     - 5.910
     - 3.178
     - 46%
   * - 2 prediction products
     - ``u_core.u_seed_x.u_generator`` (``pair_difference``)
     - ``u_core.u_seed_x.u_prediction`` (``product_r``)
     - +0.337
     - 29
     - 5.413
     - 4.452
     - 18%
   * - 2 prediction fan-out
     - ``u_core.u_seed_y.u_prediction`` (``fanout_t``)
     - ``u_core.u_seed_y.g_lane[3].u_lane``
     - +0.550
     - 29
     - 5.084
     - 4.056
     - 20%
   * - 3 vote increment
     - ``u_core.u_rmw_x`` (V2)
     - ``u_core.u_rmw_x.v3_word``
     - +1.630
     - 19
     - 4.122
     - 3.047
     - 26%
   * - 3 written-map lookup
     - ``u_core.u_rmw_y`` (``v1_cell``)
     - ``u_core.u_rmw_y.v2_written``
     - +0.991
     - 18
     - 4.729
     - 2.494
     - 47%
   * - 3 vote write
     - ``u_core.u_rmw_y`` (``v3_count``)
     - ``u_core.u_vote_y.u_macro`` (``B_MEN``)
     - +4.872
     - 2
     - 0.640
     - 0.322
     - 50%
   * - 4 SRAM outputs
     - ``u_core.u_list_y0.u_macro`` (``B_DOUT``)
     - ``u_core.u_seed_y.u_generator.list_capture[0]``
     - +0.032
     - 1
     - 0.569
     - 0.104
     - 82%
   * - credit return
     - ``u_core.u_seed_y.u_votes`` (``count``)
     - same (``credit_return``)
     - -0.383
     - 20
     - 5.856
     - 3.199
     - 45%
   * - clusterer count
     - ``u_core.u_fifo_x2`` (``read_binary``)
     - ``u_core.u_clus_x2.count``
     - -0.109
     - 22
     - 5.804
     - 3.474
     - 40%
   * - builder backlog
     - ``u_core.u_mbist`` (``state[0]``)
     - ``u_core.u_builder.error_backlog``
     - -0.098
     - 21
     - 5.913
     - 3.458
     - 42%
   * - trigger ports
     - ``u_core.u_coinc`` (``trig_req_q``)
     - port ``trig_req``
     - -1.272
     - 4
     - 7.873
     - 6.110
     - 22%

**View result into the coincidence unit.** The result leaves V2 of each vote read-modify-write
unregistered, so this class starts in ``u_core.u_rmw_x`` and ``u_rmw_y``, not in the seeding
views. From ``u_seed_x`` and ``u_seed_y`` the worst path into ``u_core.u_coinc`` has +4.248 ns.
At placement the class fails on ``count_trigger`` and ``pulse_prev`` (y view -0.464 and
-0.385 ns, x view -0.133 ns), and almost half of the path is load. The last inverter drives a
long net into the end register, whose setup grows with the slow edge:

::

     2    0.205    1.036    0.762    6.061 v _34735_/Y (sg13g2_inv_1)
                   1.128    0.247    6.308 v u_core.u_coinc.count_trigger$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                           -0.622    5.844   library setup time
                                    -0.464   slack (VIOLATED)

In the routed database the same cell drives 0.014 pF (0.114 ns) and ``count_trigger`` has
+1.300 ns. The routed worst of the class is the crossing into ``trig_req_q``, which ``clk_half``
clocks 2.54 ns after ``clk_core`` reaches the V2 registers (4.460 ns against 1.917 ns). Hold on
that crossing is met by six delay cells, 3.85 ns of the 7.83 ns path:

::

     1    0.004    0.064    0.645   13.631 v hold14028/X (sg13g2_dlygate4sd3_1)
     1    0.005    0.067    0.643   16.188 v hold14032/X (sg13g2_dlygate4sd3_1)
     1    0.004    0.065    0.645   16.833 v hold14033/X (sg13g2_dlygate4sd3_1)
                   0.061    0.000   17.792 ^ u_core.u_coinc.trig_req_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                     0.325   slack (MET)

The window between setup and hold on this crossing is set by the ``clk_half`` latency, not by
the logic (26 cells and 3.98 ns).

**Prediction products and fan-out.** The pair operands come from the three list SRAMs that a
group reads (held, streamed and preloaded layers) through ``list_capture`` and the pair
generator. The products (``product_r``, ``product_k``, ``product_q``) are the worst ``clk_core``
ends of the routed database, in both views within 0.12 ns. The path is a 22-bit multiplier of
31 cells with 15% load, so it is logic depth:

::

     4    0.020    0.092    0.426    2.591 v u_core.u_seed_y.u_generator.pair_difference[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     8    0.046    0.241    0.301    2.894 v rebuffer11925/X (sg13g2_buf_1)
     2    0.013    0.210    0.210    7.756 ^ _51445_/Y (sg13g2_xnor2_1)
                                     0.311   slack (MET)

The fan-out copies reach the lanes through 28 to 31 cells of the residual test (``stage_vertex``
and ``stage_window``), with +0.55 ns placed and +0.82 ns routed and a load share of 20% at both
stages.

**Vote read, increment and write.** The vote SRAM's ``A_DOUT`` goes straight into
``v2_read_word``. From V2 the forwarding select and the byte increment into ``v3_word`` take
19 to 23 cells and keep +1.5 to +1.8 ns at both stages. The written-map lookup (V1, a 256-to-1
select into ``v2_written``) is the tightest path inside the unit (+0.99 ns placed, +1.08 ns
routed) and the one most made of wire, about half. The enables and the write from V3 to the
macro's pins keep +4.7 ns or more.

**SRAM outputs to their first registers.** Clock to ``DOUT`` is 5.41 to 5.43 ns on the list
SRAMs and 5.61 ns on the vote SRAMs in the routed database. After it the vote SRAMs' outputs
reach ``v2_read_word`` with no cell between (+0.452 ns routed). The list SRAMs' ``B_DOUT`` drive two
registers, ``list_capture`` in the pair generator and ``read_word`` in the MBIST collar, so the
first register is not at the pins, and the worst output of six of the eight passes a buffer. At
placement the worst of them is ``u_list_y0`` through a small buffer:

::

     2    0.012    0.086    5.358    5.358 ^ u_core.u_list_y0.u_macro/B_DOUT[12] (RM_IHPSG13_2P_256x16_c2_bm_bist)
     1    0.094    0.598    0.513    5.872 ^ max_cap9618/X (sg13g2_buf_1)
                                     0.032   slack (MET)

Routed, the worst output of ``u_list_y0`` passes a ``sg13g2_buf_4`` in 0.23 ns, and the eight
list SRAMs keep +0.345 to +0.621 ns. The stretch after ``DOUT`` is at most 0.29 ns, within the
0.30 ns of wire and local skew that the Bluff-TST specification allows in its section Memories.

**Other placement failures.** The credit return of the y view's vote queue (-0.383 ns), the x2
clusterer's cluster count from its FIFO's read pointer (-0.109 ns) and the builder's error
backlog from the MBIST state (-0.098 ns) all fail on one or two small cells driving long nets
at placement:

::

     2    0.099    1.289    1.077    6.174 ^ _50437_/Y (sg13g2_nor2_1)
     4    0.083    1.508    1.324    2.914 v _33391_/Y (sg13g2_nand4_1)
     3    0.062    0.800    0.748    1.893 ^ _30168_/Y (sg13g2_nor2_1)

Their load share is 40 to 46%, and the routed database holds them at +0.68 to +1.38 ns.

**Trigger ports.** ``trig_clk`` is generated on its port from ``clk_half`` at
``u_core.u_clocks.u_half_buffer/X``. Routed, its source latency runs from the ``clk_core`` pad
through the divider register (``u_core.u_clocks.half_q``), the clock mux and that buffer
(4.05 to 4.47 ns), then a leaf buffer of the tree to the ``trig_clk`` output pad (4.47 to
4.94 ns) and the pad into 10 pF (8.53 ns early, 9.44 ns late at the port). With ideal clocks
at placement every clock arrives at 0, so the capturing ``trig_clk`` edge loses its own output
pad while the data still pass theirs:

::

                   1.850    0.254    2.796 ^ u_pad_trig_req/c2p (sg13g2_IOPadOut16mA)
     2   10.000    3.749    5.408    8.204 ^ u_pad_trig_req/pad (sg13g2_IOPadOut16mA)
                   0.000   13.332   13.332   clock trig_clk (rise edge)
                            0.000   13.332   clock network delay (ideal)
                                    -1.272   slack (VIOLATED)

Routed, the output register is clocked at 4.930 ns and the port's ``trig_clk`` edge arrives at
8.534 ns:

::

                   0.061    0.000    4.930 ^ u_core.u_coinc.trig_req_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                           13.332   13.332   clock trig_clk (rise edge)
                            8.534   21.866   clock network delay (propagated)
                                     2.344   slack (MET)

These 3.60 ns account for the step from -1.272 to +2.344 ns, less the 0.44 ns by which repair
and a hold cell lengthen the routed path from the register's clock pin, plus 0.45 ns of
common-path credit. The three port
entries at placement are therefore an effect of ideal clocks and say nothing of the layout.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ns)
     - Routed (ns)
     - Cause
   * - 1 view result into ``u_coinc``
     - -0.464
     - +0.325
     - placed, wire (46%); routed, logic depth and 3.85 ns of hold cells forced by the
       ``clk_half`` latency
   * - 2 prediction products
     - +0.337
     - +0.311
     - logic depth (31 cells, 15% wire)
   * - 2 prediction fan-out to the lanes
     - +0.550
     - +0.822
     - logic depth (28 to 31 cells, 20% wire)
   * - 3 vote increment and write
     - +0.991
     - +1.080
     - wire in the map lookup (47 to 50%), logic depth in the increment
   * - 4 SRAM outputs to first registers
     - +0.032
     - +0.345
     - clock to ``DOUT``, then wire to a register shared with the collar
   * - vote credit return
     - -0.383
     - +1.378
     - wire (45%)
   * - clusterer count
     - -0.109
     - +1.260
     - wire (40%)
   * - builder error backlog
     - -0.098
     - +0.679
     - wire (42%)
   * - trigger ports
     - -1.272
     - +2.344
     - ideal clocks at placement

At 6.666 ns none of these classes needs an RTL change or a placement change on the release 1.1
layout. Every class meets on the routed database, and every placement failure is either a long
net that the later stages shorten or the trigger ports' ideal-clock entry. The thinnest margins
are the prediction products (logic depth), the view result into ``trig_req_q`` (hold cells that
the ``clk_half`` latency forces) and the list SRAM captures. A pipeline stage in the products, a
shorter ``clk_half`` branch and list captures at the SRAM pins would be the changes if a build
at 6.666 ns loses them.

Not checked here:

- Hold was not timed by these sessions. An earlier timing of the same final database at
  6.666 ns reads a worst hold slack of +0.309 ns, unchanged from 7.407 ns.
- Only func mode at the slow corner was timed, with the two setup uncertainties of the grade.
- The release 1.1 database was repaired and hold-fixed for 7.407 ns. A build at 6.666 ns repairs
  against the new period, so its slacks will differ from these.
- With ideal wires the routed clock tree loses its wires too, so only data path delays are
  compared between the two sessions, never slacks.
- The final database leaves 36 nets without parasitics, the nets between pads and ports.


The release 2.0 layout
======================

The release 2.0 layout is the build of commit ae8bc39 (DEF md5 ``f89fcdbbb4e8``, the same in
the two clean clones of that commit and in the working build of cf965f8, whose design and flow
files it shares). It closes the flow at 6.666 ns. The one RTL change (f362e3d,
``runs/rtl_fixes.rst``) and the placement script ``flow/trigger_cells.tcl`` follow from class 1.
Classes 2 to 4 met on the routed release 1.1 layout at 6.666 ns, and got no change.

Each class at its cause
-----------------------

* **Class 1, view result into the coincidence unit.** On 1.1 the routed path into
  ``trig_req_q`` met setup by +0.325 ns only because ``clk_half`` came 2.54 ns after the V2
  registers' ``clk_core``, and hold was met by six delay cells (3.855 ns); at placement the
  class was wire-bound (-0.464 ns, 46% load share). The cause was the clock, not the logic, so
  the change is in the clock: the trigger output registers run on ``clk_core`` with the enable
  ``half_phase``, the divider sits in the coincidence unit, and ``flow/trigger_cells.tcl``
  places each output register and its pad-side cells below its pad after global placement.
* **Class 2, prediction products and fan-out.** Logic depth (25 to 31 cells, 15 to 22% load).
  No change: the products keep +0.328 ns routed and the fan-out +0.780 ns.
* **Class 3, vote increment and write.** Wire in the map lookup, logic depth in the increment.
  No change; +0.987 ns routed.
* **Class 4, SRAM outputs to first registers.** Clock to ``DOUT`` and a short wire. No change;
  these are now the closest ends on the core clock (+0.247 ns at ``list_capture[3]`` of the y
  seeding view), since the classes with logic gained from the repair at the new period.

Before and after
----------------

Worst slack of each class at 6.666 ns, func, slow corner, 5% derates (ns). The release 1.1
columns are those of the tables above. The release 2.0 columns come from the same script on the
build of ae8bc39: placed on ``3_place.odb`` with wires estimated from placement, routed on
``6_final.odb`` with the slow SPEF of the release run of ``bluff_tst_150`` on that build. The
load share is the part of the data path that goes when the same pins are timed with ideal wires.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 placed
     - 1.1 routed
     - 2.0 placed
     - 2.0 routed
     - 2.0 depth, routed load share
   * - 1 view result into ``u_coinc`` (``count_trigger``, ``trig_req_q``)
     - -0.464
     - +0.325
     - -0.378
     - +0.736
     - 25 cells, 31%
   * - 2 prediction products
     - +0.337
     - +0.311
     - +0.313
     - +0.328
     - 27 cells, 17%
   * - 2 prediction fan-out to the lanes
     - +0.550
     - +0.822
     - +0.646
     - +0.780
     - 28 cells, 18%
   * - 3 vote increment and write (V1 to V2 and V2 to V3)
     - +0.991
     - +1.080
     - +1.182
     - +0.987
     - 17 cells, 48%
   * - 4 SRAM outputs to first registers
     - +0.032
     - +0.345
     - +0.123
     - +0.247
     - 1 to 2 cells, 42 to 68%
   * - vote credit return
     - -0.383
     - +1.378
     - +0.667
     - +1.311
     - 19 cells, 27%
   * - clusterer count
     - -0.109
     - +1.260
     - +0.360
     - +0.966
     - 19 cells, 32%
   * - trigger ports
     - -1.272
     - +2.344
     - -1.911
     - +2.555
     - 10 cells, 3%

Each row is the worst of its class's sub-classes in the script's output (x and y view, and for
class 3 the step from V1 to V2 and the increment into V3), as in the 1.1 summary. The trigger
ports fail at placement only because clocks are ideal there: the port budget is measured from
``trig_clk`` at its pad, which then has no latency while the data still pass their pad, the same
effect as on 1.1. The worst placed core path, ``count_trigger`` at -0.378 ns with 45% load
share, is wire that the later stages shorten, as on 1.1: the same class reads +0.866 ns
routed.

On the release run of ``bluff_tst_150`` on this build, sign-off's slack check passed all 84
items, with ``setup_slack_ns = 0.24218`` (a hit input port, whose budget is the same at both
grades) and ``hold_slack_ns = 0.032566``. ``make timing-reports`` on the same layout gives the
worst ``clk_core`` setup as +0.247 ns at 6.666 ns and +0.966 ns at 7.407 ns
(``runs/timing_by_mode.rst``).

Trigger clock before and after
------------------------------

Figures at the slow corner with the derates, on sign-off's slow SPEF of each layout (1.1: the
gap session above; 2.0: the path classes session and ``make trigger-latency`` of the release
run of ``bluff_tst_150``, commit ae8bc39):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (10d7ff5)
     - Release 2.0 (ae8bc39)
   * - clock at ``trig_req_q``, late / early (ns after the ``clk_core`` source edge)
     - 4.930 / 4.460 (``clk_half``)
     - 1.921 / 1.738 (``clk_core``)
   * - ``trig_clk`` at its port, late / early (ns)
     - 9.438 / 8.534
     - 7.528 / 6.803
   * - hold delay cells on the internal paths into the trigger output registers
     - six, 3.855 ns, in front of ``trig_req_q``
     - none (the latency check looks for them and fails on one)
   * - registers clocked by ``clk_half``
     - the three trigger output registers
     - none (the latency check fails on one)
   * - latency at 135 MHz, last vote register to ``trig_req`` at its pad
     - 41.62 ns (bar 43.44)
     - 39.038 ns = 29.628 + 1.960 + 9.139 - 1.688 (bar 43.44)
   * - latency at 150 MHz
     - 41.62 - 4 x 0.741 = 38.66 ns by arithmetic, never built
     - 36.074 ns = 26.664 + 1.960 + 9.139 - 1.688 (bar 39.0)

The launch clock of the trigger outputs fell from about 4.9 ns to 1.96 ns, which is most of the
gain; the register-to-pad part grew from 8.65 to 9.14 ns with the two further delay-line stages
for board hold.

Sign-off of release 2.0
=======================

Release runs
------------

A clean clone of commit ae8bc39 with an empty ``build/`` (``/var/cache`` folder, HOME empty) ran::

    make final NUM_CORES=8 CPU_SET=7-14
    make signoff CORE_PERIOD_NS=6.666 SIGNOFF_FLAGS=--release NUM_CORES=8 CPU_SET=7-14 CHECK_CPU_SET=7-14
    make signoff CORE_PERIOD_NS=7.407 SIGNOFF_FLAGS=--release NUM_CORES=8 CPU_SET=7-14 CHECK_CPU_SET=7-14

The flow took 11 minutes (15:01 to 15:12) and gave a final DEF with md5 ``f89fcdbbb4e8``, the
same as a second clean clone built beside it and as the working build of cf965f8. The release
run of ``bluff_tst_150`` and its own checks took 35 minutes, those of ``bluff_tst`` 29 minutes,
with the flow's stages found unchanged. Verdicts:

::

    SIGNOFF FAIL bluff_tst_150 (not signed off): 25 passed; failed: bench, coverage, mutants,
      gatesim, record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL bluff_tst (not signed off): 28 passed; failed: mutants, record; not applicable:
      frozen, rebuilt, levels, faults

* ``bluff_tst_150``: bench, coverage, mutants and both netlist runs of gatesim fail or stop on
  run ``test=spi``, the locked bench's late-link sweep, as ``signoff/pending`` lists. ``record``
  failed because ``runs/signoff.csv`` had no row for the name yet. Every other check passed:
  slack 84 of 84 (setup +0.242 ns, hold +0.033 ns), clocks 74 of 74, sdc 47 of 47, equivalence,
  LVS, DRC with the main rules, power (57.41 mW), IR.
* ``bluff_tst``: mutants read 25 of 30 against 26, the prover's time limit of the existing
  ``tool:`` row; ``record`` compared the run with release 1.1's rows (setup +0.609 ns there,
  +0.242 ns now, and the exception counts of the new constraints). Every other check passed,
  bench and gatesim among them, with power 52.18 mW.
* The own checks passed after both runs (clock insertion and skew in every mode, trigger latency,
  scan flush, four-state reset, MBIST on the netlist, current density and IR at the 150 MHz
  power, pinout table, collar mutant proof).

The excerpts are ``signoff_release_ae8bc39_150.txt`` and ``signoff_release_ae8bc39_135.txt``.
``make views timing-reports`` then ran on the same clone (at commit 346fd42, whose flow files are
those of ae8bc39): every view was written, ``make clock-arc-check`` held the ``trig_clk`` arc
within 0.02 ns at each corner, and the 24 timing sessions gave the figures of
``timing_by_mode.rst``, the same as the working build's. ``make power-integrity`` on it wrote
``power_integrity.rst``. ``make own-checks-selftest`` at 6.666 ns then showed every self-test
failing as expected but the four-state reset one, whose bad netlist (``trig_req_q`` without its
reset) now passes, since that register loads on every enabled core edge while ``rst_n`` is low;
its bad input is now the core divider without its reset, which leaves ``trig_clk`` unknown and
fails as expected.

Whole run and recorded run
--------------------------

A clean clone of commit 33dbde0 (whose design and flow files are those of ae8bc39) with an empty
``build/`` rebuilt the layout (final DEF md5 ``f89fcdbbb4e8``) and ran
``make signoff CORE_PERIOD_NS=6.666 SIGNOFF_FLAGS=--record`` at 8 threads, 15:15 to 20:02. The
kit's extra DRC rules judged the GDS clean (drc 3 of 3, 17,106 s; 672 Pad.fR markers inside the
kit's pad cells noted and not counted). Its verdict::

    SIGNOFF FAIL bluff_tst_150 (not signed off): 25 passed; failed: gatesim; open: bench,
      coverage, mutants; not applicable: frozen, rebuilt, levels, faults, record

gatesim failed rather than stood open only because the two pending rows of the netlist runs were
added after 33dbde0. The own checks passed. On the same build, ``make signoff CORE_PERIOD_NS=7.407
SIGNOFF_FLAGS=--record`` ran from 19:46 to 20:14, alongside the last extra DRC part of the run
above, so that both could land in the session; the flow found every stage unchanged::

    SIGNOFF PASS bluff_tst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its mutants check read 26 of 30 this time. The own checks passed after it, with IR and current
density read from the 150 MHz run. The two runs wrote ``runs/signoff.csv`` (17 figures each),
committed as they left it. The excerpts are ``signoff_whole_33dbde0_150.txt`` and
``signoff_whole_33dbde0_135.txt``.
