signoff-2: layout-5 and the whole sign-off on it
================================================

layout-5 is the first layout with every fix of signoff-1, built from
scratch by ``make -f tools/tools.mk layout`` at commit a84fe88 (RTL as
frozen). It reached GDS with no global-route overflow and no router
violations::

   [INFO FLW-0924] Port registers within 12.7 ps of their clock's mean arrival.
   global route overflow: 0

The whole sign-off then passed every check but the record row, which needs
a run with ``--record``::

   SIGNOFF FAIL aru (not signed off): 28 passed; failed: record; not
   applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup, func SS
     - +24.2 ps
     - +38.5 ps
   * - hold, worst corner
     - -34.6 ps (shift)
     - +7.1 ps (FF)
   * - setup, shift SS
     - -1,896 ps
     - +763.9 ps
   * - port-register skew, SS
     - 19.8 ps
     - 13.6 ps
   * - IR drop VDD / VSS
     - 0.83 / 1.00%
     - 0.70 / 0.87%
   * - power, TT workload
     - 82.4 mW
     - 82.4 mW
   * - gate-level runs
     - ahb failed from random starts
     - 24 of 24
   * - mutants
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - crossings, electrical, sdc
     - failed
     - passed

Our own checks on the same layout: the scan shift simulation passed all 16
chains (634 and 635 flops, 643 pattern bits), the floorplan check passed
all 20 items, the SLVT share is 10.5%, and the hand-off views were written
and checked (``make views``). The mutant survivors that remain (lane 3's
valid reset and ``shift_valid``, an extra drain of parameter set 0, the
scalar unit's ``addend_zero`` loop) change nothing a port shows within the
bench's reach; the drain one moves only timing and stays uncovered.
