=========================
Seal ring, fill and ports
=========================

The first whole sign-off run failed ``drc``, ``lvs`` and ``routing`` on the
final GDS. This run traced the faults to the seal ring, the fill and the port
layer, mended the last layout step, and ran
``signoff run signoff/bluff_tst.toml --only drc,lvs,routing`` on the result.

Seal ring
---------

Every LVS fault and almost every DRC marker lay on or beside the line
x = 1636.7 um. The kit's ``sealring.py`` passes its ``width`` argument to the
ring's ``w`` parameter, which the PCell takes as its y extent, and ``height``
to ``l``, the x extent. With the die's width and height passed in that order,
the ring came out 1,671 um wide and 3,595 um tall. Its east side then ran
straight through the core, the south pads and an SRAM, and its metal stack
joined every net it crossed, so VDD, VSS and the hit_y0_clk pad net met. The
antenna diode named in the short was only the point the report chose on each
net. The layout's extent grew to 3,595 x 3,595 um, so everything east of the
ring counted as Seal.l, and the kit's fill, which works only inside the ring,
left that part of the die empty.

::

    top cell extent (0,0;3595,3595) before, (0,0;3595,1671) after
    fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (1885.68, 489.51)] with VSS [ANTENNA_1/VSS (1885.68, 489.51)] with _00636_ [ANTENNA_3/A (1125.84, 568.89)]

The Makefile now passes the die's height as ``width`` and its width as
``height``. The fill step reads the ring's boundary and stops if it differs
from the die. On a GDS sealed the old way it fails as it should:

::

    klayout -zz -r flow/fill.py -rd input=build/gds_work/sealed_swapped.gds -rd output=build/gds_work/bad.gds -rd width=3595 -rd height=1671
    ERROR: RuntimeError: the seal ring spans (0,0;1671000,3595000), not the die (0,0;3595000,1671000)

With the ring in place LVS passed and the main rules found only the Pad.fR
markers of the kit's bond pad against its I/O cells, which sign-off notes and
does not count. The density rules still failed: Activ 32.7% and GatPoly 9.2%
against 35% and 15%, and 5 or 6 windows of 800 um on each of Metal2 to Metal5
at 18% to 24% against 25%, all across the middle of the core.

Fill
----

``flow/fill.py`` now draws the Activ, GatPoly and Metal1 to Metal5 fillers in
the top cell, and the kit's ``filler.py`` adds only TopMetal1 and TopMetal2.
The kit's Activ step does not end in useful time at this size, so the Activ
and GatPoly fill keeps every instance that holds a device layer clear as a
whole, plus 1 um, and fills what is left inside the ring (1.29 mm2) with one
tile: an Activ filler of 2.6 x
4.9 um and a GatPoly filler of 4.9 x 4.9 um, 1.1 um apart. GatPoly gets the
larger share because the cells bring 0.55 mm2 of it, against 0.90 mm2 needed.

The kit's metal fill keeps 1.5 to 2 um between its squares. Between the core's
routes that left too little, so the metal fill uses squares of 2.5 um (2.0 um on
Metal4 and Metal5, whose straps bring them near the 60% limit) on a 3.2 um
pitch, then squares of 1 um in what is left, 0.6 um from the layer's shapes
(0.45 um on Metal2, the sparsest layer in the core). The whole step takes about
5 minutes and 3.5 GB.

::

    FEOL: 19174 tiles in 1.290 mm2
    layer 8: 1.003 mm2 of fill
    layer 10: 1.899 mm2 of fill
    layer 30: 1.148 mm2 of fill
    layer 50: 1.030 mm2 of fill
    layer 67: 0.970 mm2 of fill

Ports
-----

The 36 signal ports stood on the bond pads' TopMetal2, which the routing check
counts against the Metal5 limit for signal nets. The bond pad's pin and its
drawn stack cover the same 70 x 70 um on Metal2 to TopMetal2, joined by vias,
so a port on its Metal5 is the same conductor. ``flow/pads.tcl`` now moves each
signal port to the routing's top layer after the bond pads are placed. Supply
ports stay on TopMetal2, where the pad grid and the IR analysis feed them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - Seal ring mended
     - Seal ring, fill and ports
   * - Seal.l
     - 2,644,166
     - 0
     - 0
   * - Seal.b (each of 9 layers)
     - 2,079
     - 0
     - 0
   * - M1.b, M2.b, M1.e, M2.e
     - 301, 168, 76, 72
     - 0
     - 0
   * - Other main rules (M3.b to M5.b, V1.a to V4.a, Pas.b)
     - 150
     - 0
     - 0
   * - Pad.fR (noted, not counted)
     - 678
     - 672
     - 672
   * - Activ density (AFil.g, min 35%)
     - 15.2% of a 3,595 um square
     - 32.7%
     - 36.8%
   * - GatPoly density (GFil.g, min 15%)
     - 4.3% of a 3,595 um square
     - 9.2%
     - 16.9%
   * - Local windows (AFil.g2, MnFil.h)
     - 40 and 136
     - 0 and 23
     - 0 and 0
   * - Metal1 to Metal5 density (min 35%, max 60%)
     - 23.2% to 28.7%
     - 37.0% to 45.4%
     - 46.1% to 53.1%
   * - LU.a (extra rules)
     - 6
     - 0
     - 0
   * - LVS shorts, macro faults, devices
     - 1, 1,206, 8
     - 0, 0, 0
     - 0, 0, 0
   * - routing top_layer
     - 36 ports on TopMetal2
     - 36 ports on TopMetal2
     - passed

The first run's main-rule counts come from its report before that deck had
ended. Its density figures were taken over the square extent that the
misplaced ring gave the layout, so they are not comparable with the later two.
The middle run reused the earlier routed database. The last one comes from
``make final`` on this commit, which synthesized and laid out the design
again.

Not checked
-----------

Of the six parts of the extra rules, two (one of them with the filler widths
and spacings) had not ended when this record was written, and the other four
found nothing. The kit's stricter antenna deck was not run.

The routed hold slack that the flow's own report gives for this layout is
-0.581 ns (``u_core.u_regs.threshold_x[6]`` to ``u_core.u_rmw_x.event_above``,
1.4 ns of clock skew), against 0.171 ns in the last record. The layout was
synthesized afresh for this run, and the cause was not examined.
