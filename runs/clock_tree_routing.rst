===========================
Clock tree, routing and GDS
===========================

This run took the placed design through scan stitching, the clock trees,
routing, filler cells and the final GDS with seal ring and metal fill, and
then through one whole sign-off run. Figures are at the slow corner in
functional mode unless a line says otherwise.

Scan
----

Four chains were stitched after global placement by ``flow/scan_stitch.tcl``.
Each takes a quarter of the core's width and runs through it in 30 um bands
from south to north, from the hit pads on the south edge to the output pads on
the north edge. Each synchronizer's first stage is followed in its chain
by its own second stage, so that stage drives nothing new and no chain ends
on it.

::

    scan chain 0: 2076 flops from u_pad_hit_x0_data_0 to u_core.u_scan_out_0.u_cell
    scan chain 1: 2075 flops from u_pad_hit_x2_data_0 to u_core.u_scan_out_1.u_cell
    scan chain 2: 2076 flops from u_pad_hit_y0_data_0 to u_core.u_scan_out_2.u_cell
    scan chain 3: 2075 flops from u_pad_hit_y2_data_0 to u_core.u_scan_out_3.u_cell

The placement's fan-out repair built the scan_en tree: 8,351 loads, at most 8
on any net, 18 levels deep.

Clock trees
-----------

The first pass ran the stock tree builder with the constraints alone.
clk_core got one tree of 2,216 buffers, 1.61 to 2.53 ns of latency and 923 ps
of skew. The next pass gave clk_core a trunk of 30 placed ``sg13g2_buf_16`` from the
west pad to the centre of the logic band and an H-tree to eight taps, with the
tree builder below the taps and below every clock gate and clock mux
(``flow/clock_trunk.tcl``). Two horizontal levels of the H-tree split the core
into four columns, and a vertical level splits each column into a lower and an
upper region of the logic band, so the taps stand in two rows of four. Every
load of the pad's net was moved to its nearest tap, and the taps carry 321 to
1,021 loads. The hit clocks, spi_sclk and clk_half got trees of their own. 566 clock nets above the leaves
were given a rule of double width and spacing.

::

    [INFO CTS-0901]  Latency 206.2 - 543.6 ps, skew 337.4 ps, ... (tap clock_trunk_17_net, 905 sinks)
    [INFO CTS-0901]  Latency 210.6 - 624.6 ps, skew 413.9 ps, ... (tap clock_trunk_29_net, 1021 sinks)

    clk_core (routed, extracted)   1.767 min   3.411 max latency   1.644 skew

The latest register sees 3.41 ns from the pad, within the 3.5 ns budget. The
skew is far over the 0.6 ns target. Most of it lies between the SRAM clock pins
(1.77 ns) and the latest registers, and each local tree adds 310 to 410 ps.

Routing and GDS
---------------

Global routing ended with no overflow (12.9% of the tracks used, the tightest
area at 84%). Antenna repair found 39 violations after global routing and
none after detailed routing. The router ended with 0 violations.
309,751 filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``) fill the rows. The
GDS was merged by the flow, and the kit's seal ring and Metal1 to TopMetal2 fill
were added to it. Activ and poly fill were left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
   * - detailed placement
     - -0.911
     - -5.551
     - -0.570
     - 1,498,457 with macros
   * - clock tree and repair
     - -0.855
     - -1.227
     - 0.164
     - 1,541,073 with macros
   * - routed, extracted
     - -0.184
     - -0.348
     - 0.160
     - 1,558,600 with macros (905,902 without)

Sign-off
--------

The whole run used the routed H-tree layout, with constraints whose port
delays counted from the mean clock arrival. Sign-off times pad ports against
the clock's pin edge, so its ``sdc`` check failed on every port, and the
constraints were then restored to plain ``-clock`` delays. A run of ``slack``,
``electrical``, ``clocks`` and ``sdc`` on the stock-tree layout with those
constraints passed ``sdc`` and ``clocks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Stock tree (partial run)
     - H-tree (whole run)
   * - setup, func, slow
     - -0.693 (spi_miso output)
     - -0.235 (hit_y2_data[0] to the first flop of chain 3)
   * - hold, shift, slow
     - -1.269 (hit_y0_data[0] to a chain's first flop)
     - -0.399 (scan paths between domains, 144 ends)
   * - removal, shift and capture
     - not seen
     - -0.172 (soft reset into a hit-clock synchronizer)
   * - sdc
     - passed
     - failed, port delays against the mean arrival
   * - clocks
     - passed
     - port skew 1.75 ns at u_spi.miso in the test modes

The whole run also failed ``crossings`` (no ``[[crossing]]`` entries yet),
``routing`` (the 36 ports lie on the bond pads' TopMetal2, above the Metal5
limit), ``electrical`` (the spi_miso pad pin carries 10.25 pF against the
tables' 10 pF) and ``lvs`` (a VDD to VSS short at the antenna cell ANTENNA_1,
and faults along x = 1636.7 um at pads, fillers and an SRAM edge). The deck check had
not ended when this record was written. Its main rules' report then held about
2.64 million Seal.l markers and 2,078 on each Seal.b layer, so the seal ring as
placed by the kit's script does not fit this die, as well as 300 M1.b, 167
M2.b, 75 M1.e and 71 M2.e markers. The density report held Activ fill markers
(AFil.g2, no Activ fill was drawn) and Fill.h markers on Metal1 to Metal5.
Every miss is listed in ``signoff/pending``.

After the run, the constraints were restored and the chains' first bands were
turned away from their input pads, and the flow was run again to the GDS
without sign-off. Its own report at the slow corner (extracted wires, one
corner loaded) gave a worst setup slack of -0.999 ns at spi_miso alone, a hold
slack of 0.171 ns, no overflow and no router violations. The first flop of
chain 3 now meets its bound with 0.321 ns to spare.

::

    spi_miso (output)                      57.000   57.999   -0.999 (VIOLATED)

The spi_miso path launches on the falling edge of spi_sclk and has 7 ns for the
clock's way in, the flop and the pad's 4.7 ns into 10 pF, so it needs the SPI
clock path and the output flop placed at the pad.

Not done or not checked: hold repair in the shift and capture modes (the
flow repairs only the functional mode), a skew bound for the local trees,
Activ and poly fill, the kit's stricter antenna deck, and a second whole run
after the constraints were restored and the chains' first bands turned away
from their input pads.
