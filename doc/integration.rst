Integration notes
=================

The block is delivered as a hard macro with the views that ``make views``
writes. The die carries eight copies, one per scale-up link group.

Outline and pins
----------------

- Die 155.088 x 200.340 um, core 150.768 x 196.020 um, 2.16 um from the die
  edge on every side. The outline was derived from the synthesized area at
  48% utilization with height 1.3 times width (:doc:`spec`, Floorplan).
- Ingress pins (``in_*``) on M6 along the west edge, for the link controller
  that abuts it. Egress pins (``out_*``) on M4 and M6 along the east edge.
  AHB, scan, clocks and resets on M5 and M7 along the north edge. Nothing on
  the south edge.
- Supply pins VDD and VSS on M9 only, 14 shapes each across the block. The
  block's own grid uses M1 to M9, with horizontal straps on M8 at a 10.8 um
  pitch. The abstract LEF obstructs M1 to M7 over the whole block and, on
  M8, the 36 strap shapes themselves (1.6 um wide), so the top may route M8
  between them. M9 is free over the block apart from the supply pins.
- Signals are routed on M2 to M7 only.

Clocks and resets
-----------------

- ``clk_core`` 1.0625 GHz and ``clk_fab`` 400 MHz, asynchronous, each a
  single port on the north edge with its own tree inside the block. The
  ``clk_core`` insertion delay is about 262 ps at SS, 192 ps at TT and 152 ps
  at FF (mean over the registers, signoff-1).
- ``rst_core_n`` and ``rst_fab_n`` are asynchronous, active low, and
  synchronized inside in assertion and release. A reset must last at least
  two cycles of its clock to be seen, and the clocks must run during it.
- Port budgets count from the mean clock arrival at the block's registers:
  376 ps for the ingress, 425 ps for the egress and 1.25 ns for AHB in
  functional mode, 2 ns in shift mode at 5 ns.

Timing models
-------------

The Liberty models at SS, TT and FF are written from the routed layout
with extracted parasitics, one corner per session. They leave out the port
driver and our 5% and 10% derates, which the top applies itself. The
SRAMs have a typical view only, used at every corner, so every arc through
them is an estimate. Each mode has its own set: ``aru_ss.lib``,
``aru_tt.lib`` and ``aru_ff.lib`` for functional mode (``scan_en`` and
``scan_mode`` at 0), and ``aru_shift_ss.lib``, ``aru_shift_tt.lib`` and
``aru_shift_ff.lib`` for shift mode at 200 MHz, with ``scan_in`` setup and
``scan_out`` clock-to-output arcs on all 16 chains.

Power
-----

Sign-off gives 82.4 mW at TT on the sustained workload, with 4 mW for
each 256x64 SRAM and 2 mW for the 128x64 added. The block's own static IR
drop is 1.0% at most with ideal supplies on its M9 pins. The 3% limit is
shared with the chip grid above it, since the drops add: the chip's share
is what is left after the block's figure.

Software
--------

After both resets, software writes BASE_TAG with the first tag the link
will send and then sets CTRL.ENABLE. After a core reset the block stays
idle until software has done both again. :doc:`interface` gives the
register map and the upstream ordering rule that the link must keep.
