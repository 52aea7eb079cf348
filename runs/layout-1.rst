layout-1 to layout-4: clock tree, routing and GDS
=================================================

These runs took the placed design through the clock tree, global and
detailed routing, fill and the merged GDS (``make -f tools/tools.mk
layout``). A whole run takes about four minutes on eight threads and
repeats exactly.

route-0: first pass on an earlier netlist
-----------------------------------------

The back half of the flow first ran on a copy of place-1's database. With
the global-route reserves of M3 lowered to 0.2 and M5 and M7 to 0.15 it
reached GDS with no overflow and no router violations, setup +28.7 ps at
SS and hold +2.9 ps at FF after extraction. At the old reserves the bank
channel overflowed by one track.

layout-1: port register out of the flow's bound
-----------------------------------------------

The tree hook stopped the run::

   [ERROR FLW-0923] A port register sits 41.3 ps from its clock's mean arrival (limit 30 ps).

The hook's bound was wrong: sign-off allows 5% of the period or 30 ps,
whichever is more, which is 47.06 ps on ``clk_core``. The bound became
45 ps, keeping 2 ps in hand.

layout-2: overflow in the bank channel
--------------------------------------

Global route ended with an overflow of 2, vertical congestion in the bank
channel (x 30 to 34 um, y 79 to 86 um)::

   global route overflow: 2
   FAIL global route overflow 2

The scan chains were stitched in bands of 10.8 um, snaking east and west,
so inside the narrow channel each chain zigzagged north and south, and the
scan wires and their hold buffers took about 43% of the vertical wiring
there. The bands became 2.16 um. On the same placement the chains'
vertical wiring fell from 30.7 mm to 7.2 mm, and inside the channel from
5.3 mm to 1.2 mm.

layout-3: SRAM clock buffers on a far feed
------------------------------------------

The tree hook stopped again: ``u_egress.read_pointer[3]`` was clocked at
328 ps against a mean of 277 ps, 47.3 ps away. The hook hangs each SRAM
clock pin on the net above the nearest leaf that drives only registers.
Almost every register near the south-west banks is gated, so banks 0, 1, 4
and 5 all took the feed of a leaf at the egress, 100 um away, and their
buffers loaded that net. Each SRAM now takes the nearest free-running net
when no register leaf lies within the cluster diameter, and its buffer
stands at that net's pin nearest the SRAM.

Hold buffers were about 6,900. About 1,860 fed ingress registers, whose
inputs have a zero minimum delay against the mean arrival while they sit
24 ps late in the tree, and about 1,700 fed scan inputs. We freed the
hold-buffer delay cells of the kit (HB1xp67 to HB4xp67, the other xp sizes
stay barred) and reorder each chain by clock leaf after the tree, keeping
its members and ends.

The M6 and M7 straps were 21.6 um apart, so the flow's own IR estimate
read 17.9% on VDD. At 5.4 um, with M8 and M9 at 10.8 um, it reads 2.24%.
This costs about a sixth of the M6 and M7 tracks.

layout-4: clean to GDS
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-3
     - layout-4
   * - port-register spread from the mean, SS / FF
     - 47.3 / 21.3 ps
     - 10.0 / 5.6 ps (11.0 / 6.6 routed)
   * - clk_core latency at SS
     - 269.8 to 328.0 ps
     - 268.7 to 289.0 ps
   * - hold buffers (tree + global route)
     - 6,929 at the tree
     - 2,034 + 1,580
   * - global-route overflow
     - 2 (layout-2)
     - 0
   * - rotator and lane region, track use M2 to M7
     - 73 / 43 / 44 / 33 / 38 / 36%
     - 73 / 46 / 45 / 37 / 46 / 45%
   * - router violations
     -
     - 0
   * - setup WNS SS / FF after route
     -
     - +27.7 / +254.6 ps
   * - hold WNS SS / FF after route
     -
     - +18.6 / +3.4 ps
   * - flow IR estimate VDD / VSS
     - 17.9 / 16.9%
     - 2.24 / 2.49%

Track use includes the router's reserves and the macros' obstructions, and
is measured by ``flow/congestion.py`` over the rectangle from the inner bank
column's east edge to the egress area's west edge. The bank-5 pin edge reads
90 to 92% on M3, M5 and M7 including the reserve, with no overflow; this is
the thinnest margin of the layout. Banks 1 and 5 are clocked about 75 ps
ahead of the register mean at SS, because no free-running net lies nearer;
timing is met at both corners. Sign-off had not yet run on this layout.
