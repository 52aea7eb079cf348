eco-1: the ECO stage exercised on the signed-off layout
=======================================================

The signed-off layout needed no ECO. To see the scripted ECO stage work on
this design, it ran once on layout-7 (``make -f tools/tools.mk layout`` at
commit 0c34f25, the same DEF as layout-5 and layout-6) with a hold margin of
15 ps, three times what the flow repairs to, so that it had something to
mend: ``make -f tools/tools.mk eco ECO_HOLD_MARGIN=15``, eight threads.
The round, the final report and the GDS of the ``eco`` variant took 26
seconds.

The router's own figures: before the round, setup +35.4 ps and hold
+2.6 ps (its extraction reads hold about 4.5 ps lower than sign-off's
+7.1 ps at FF); 1,382 endpoints under the 15 ps margin took 2,917 hold
buffers; detailed routing of the touched nets went from 39 violations to
0 in three passes; after the round, setup +35.4 ps, hold +15.1 ps, and the
wiring check found no fault.

Sign-off on the ``eco`` variant (placement, routing, slack, clocks,
electrical, drc and lvs; ``runs/reports/eco-1.txt``) passed all seven
checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-5 (signoff-3)
     - eco-1
   * - setup, func SS
     - +38.5 ps
     - +38.3 ps
   * - hold, worst (FF)
     - +7.1 ps
     - +14.6 ps
   * - cell area
     - 8,840 um²
     - 9,010 um² (+1.9%)
   * - placed cells
     - 58,178
     - 61,095
   * - DRC, router violations
     - 0, 0
     - 0, 0

The ECO variant is not the signed-off layout: the whole sign-off was not
run on it, and the buffers it added are not needed for any limit. It shows
that the stage closes on this design and that its result passes sign-off's
layout and timing checks.
