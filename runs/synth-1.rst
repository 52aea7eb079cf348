synth-1: first synthesis and the lane count
===========================================

The first synthesis of the full RTL ran at SS with LVT and SLVT cells under
the functional constraints, once for each lane count (``make synth`` and
``make synth LANES=2``), on the RTL of the commit that added it.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - cells (all, macros not counted)
     - 50,553
     - 34,868
   * - logic cells (no buffers or ties)
     - 50,413
     - 34,848
   * - flip-flops
     - 10,161
     - 7,846
   * - clock gates
     - 75
     - 56
   * - SLVT share
     - 12.8%
     - 10.1%
   * - cell area, um²
     - 7,489.4
     - 5,253.3
   * - cell area with scan flops, um²
     - 8,230.1
     - 5,825.2
   * - slack at 941 ps, layout estimate
     - +14 ps
     - 0 ps

The specification sets LANES to the value nearest 50,000 cells, so LANES
stays at 4. One lane is about 8,000 cells as planned. The scalar unit came
out at about 8,200 cells against the 6,000 planned, most of it the stored
entries and the shared multiplier.

LANES = 2 was simulated once before the choice: the control bench of the
RTL passed at both lane counts with head_cycles 64.00 and a read latency
of 14 cycles (LANES = 4) and 15 cycles (LANES = 2).

The worst paths of the estimate, all later met after placement, were the
ingress window decision from ``in_first`` (-146 ps before the RTL
registered the tag distance), the scalar unit's 32 x 8 partial products
(-97 ps) and the lanes' leading-zero count into the normalization
(-68 ps). The scan flop adds 0.0729 um² to each flop.
