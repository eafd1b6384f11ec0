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
