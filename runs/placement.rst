=========
Placement
=========

The first placement ran at 16 lanes on a core of 3,060 x 1,020 um, which the
floorplan check found at 51.9% utilization (968,331 um2 of scan-replaced cells
and 652,698 um2 of macros). Global placement ended at an overflow of 0.0999.
Placed setup slack was -1.288 ns, with these worst paths:

::

    u_seed_x.u_votes.count -> u_seed_x.u_generator.outstanding[3:0]   -1.29 .. -0.72
    u_rmw_y.result_above, u_rmw_x.event_above                          -0.35 .. -0.15
    u_builder.report_tag                                               -0.07

The credit counter path carries about 5.6 ns of logic and one long net from
the arbiter back to the pair generator.

After the lane count was set to 8, the same core gave 46.1%, which the floorplan
check rejects (the band is 49% to 55%). The worst slack fell to -0.239 ns, still
on the credit counter, followed by the clusterer's cluster counter
(``u_clus_y0.count``, -0.20 ns).

The floorplan check counts only the cells that the synthesized netlist names,
at their placed size, so repair buffers, tie fan-out, the clock tree, filler
and decap are left out. Scan replacement keeps every name, so each flop counts
at the size of its scan twin.

The core was resized to 52% of the measured area: (788,056 + 652,698) / 0.52 =
2.77 mm2, or 2,884 x 961 um at 3:1. The macro row (2,603 um) fits with 281 um to
spare, split between the two ends. Each side of the die adds the core margin
(35 um), the pad row (180 um), the bond pad (70 um) and the seal ring offset
(70 um). The die is rounded up to whole microns, so that the pad rows take
whole filler cells, and is then 3,595 x 1,671 um.

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Lanes
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - 3,060 x 1,020
     - 16
     - 51.9%
     - -1.288
     - -5.056
     - -0.489
   * - 3,060 x 1,020
     - 8
     - 46.1%
     - -0.239
     - -1.075
     - -0.484
   * - 2,884 x 961
     - 8
     - 52.0%
     - -0.121
     - -0.121
     - -0.505

The placed slack is within 5% of the period (-0.37 ns), so no RTL change was
needed for this stage. The credit counter and the cluster counter are the
first paths to pipeline if the clock tree costs more. Hold misses are all at
SRAM inputs, before any hold repair. Not run yet: clock tree, routing,
extraction and sign-off timing.
