place-1: placement on the designed floorplan
============================================

The first placement of the synthesized netlist (50,553 cells) on the
floorplan of the specification, through detailed placement, with the scan
flops swapped after the floorplan and the chains stitched after global
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 150.768 x 196.020 um (height / width 1.3001)
   * - die
     - 155.088 x 200.340 um
   * - starting utilization
     - 48.08%
   * - placed utilization
     - 49.2%
   * - placed cells
     - 56,998, of them 4,361 taps; SLVT 10.6%
   * - scan
     - 10,157 flops swapped, 4 synchronizer flops plain, 16 chains of
       634 and 635, 1 lockup latch
   * - setup at SS, func, ideal clocks
     - WNS +33.3 ps, TNS 0
   * - SRAM output register to lane input register
     - worst slack +507.7 ps (arrival 370 ps)
   * - hold before the tree
     - -5.7 ps

The read bundle from the SRAM output registers to the lane input registers
takes 370 ps at SS, below the 440 ps that the plan allowed, so the
bank-to-lane transfer does not limit the floorplan. A trial global route
found 2 gcell edges over by 2 tracks in the bank channel on M3 and every
layer at or below 23% use elsewhere.
