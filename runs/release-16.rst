release-16: the two-lane derivative
===================================

Release 1.6 is a second part: release 1.4.1's function with LANES = 2 at
the base grade's clock, on an outline that its own netlist gives. Its
sources are release 1.4.1's patched copies with one patch of its own, the
top's LANES default (``rel16/rtl.patch``). No path report of the
derivative called for an RTL change. The constraints are the base grade's
functional and shift SDC, unchanged, since the clock, the port budgets and
the shift mode are the base's. Figures below come from run
signoff-28 (sign-off of run r16-5, the release layout, in the working
tree) unless a line names another run.

Sign-off runs
-------------

- signoff-28, sign-off of run r16-5 with ``--record``: ``SIGNOFF PASS
  aru_l2: 28 passed`` (the record check is not applicable on a run that
  writes the record). ``make views`` gave ``VIEWS PASS`` and ``make
  views-check`` against this report ``HANDOFF PASS``. Every own check of
  ``make signoff-r16`` passed on the same layout in the working tree.
  Excerpt: ``runs/reports/signoff-28-aru_l2.txt``.
- signoff-29, ``make signoff`` on a clean checkout of 9cac880, the release
  commit, 148 minutes beside ci-15. Releases 1.4, 1.4.1 and 1.5 were
  rebuilt byte for byte (routed DEF MD5 c3d098a4..., 55958d79... and
  6d25c4df...) and gave ``SIGNOFF PASS`` with 29, 30 and 29 passed. The
  derivative's layout came out as run r16-5's (MD5
  b561b2f2352c24196aa08b712e8a791e), and sign-off gave ``SIGNOFF PASS
  aru_l2: 29 passed``, the record equal, with every figure as in
  signoff-28. ``HANDOFF PASS`` for each release, every own check passing
  (the pin comparison by edge and order and its swapped pair among them),
  and ``make signoff: releases 1.4, 1.4.1, 1.5 and 1.6, every step ran and
  passed``. Excerpt: ``runs/reports/signoff-29-aru_l2.txt``.
- ci-15, CI on a clean clone of 9cac880, the release commit: passed in
  28.1 minutes with four layout threads, beside signoff-29, with the
  derivative's sign-off subset, its flow through placement and the placed
  checks, equivalence of the placed netlist and the early check.

.. image:: release16_layout.png
   :alt: release 1.6: the routed layout of the two-lane derivative

The picture is ``make rel16-picture``'s: the routed layout of run r16-5.

Outline
-------

The rule of the base (specification, Outline), applied to the two-lane
synthesized netlist by ``flow/outline.py``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cells, flops
     - 34,780 and 9 macros, 7,914 flops
   * - cell area, scan flops added, macros
     - 5,258.9, 576.9 and 5,979.1 um²
   * - core at 48%, snapped to eight sites and two rows
     - 137.376 x 178.740 um = 24,554.6 um², 48.12%, height 1.3011 times
       width
   * - die, 2.16 um on every side
     - 141.696 x 183.060 um = 25,938.9 um² (goal at most 27,000)
   * - bank column with halos
     - 172.68 um of the 178.74 um core

Floorplan
---------

.. image:: release16_placed.png
   :alt: release 1.6: the placed layout, banks on the west, the 128x64 at the north edge beside bank 7

The placed layout of run r16-5 (``make rel16-picture``): cells and macros
after global and detailed placement.

- The bank columns are the base's from the core's south-west corner, with
  the 15.12 um channel. No other order of the banks shortens a path.
- The 128x64 keeps the base's place by the data flow: at the north edge
  against the inner column, pins east toward the scalar unit. The column
  leaves 6.06 um of the core's height, so it now stands beside bank 7.
  The write into it keeps +123.5 ps at SS (est.).
- The placer put the two lanes' input registers at y = 30 to 62 um and 69
  to 104 um, west of the lanes, and the read bundle is 256 bits. The
  farthest word register is 135.3 um from its lane input; the worst path
  into a lane input, the rotator's select, keeps +148.2 ps.
- The band where banks 1 and 5 meet banks 2 and 6 (y = 79 to 108 um) is
  kept clear of cells, decided by runs r16-1 and r16-2 below.
- Pins, power grid, clock tree and repair settings are the base's
  (``flow/derivative_l2.mk``), each judged on runs r16-1 and r16-5.

Runs that decided something
---------------------------

All at eight threads. Worst setup by class is the flow's at SS on the
stage's estimated wires (``make rel16-paths``), in ps; the routed figures
are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Run
     - Change
     - Result
   * - r16-1
     - the base's settings on the derivative's outline (variant r16a)
     - placement: lane +37.1, ingress +40.0, scalar +54.0; after the
       tree: lane +28.4, scalar +26.0, egress +31.8, ingress +45.9;
       channel 82.32% (M3) at most, overflow 0. Routed, sign-off: setup
       +14.4 at SS, hold +4.1 at FF, cell area 6,272.9 um², leakage
       0.0296 mW, logic power 20.36 mW, IR 0.86%. Its first sign-off
       failed power, ir and goals because the workload named the bench
       run without ``lanes=2``; with the name fixed they passed.
   * - r16-2
     - r16-1 without the band kept clear of cells (variant r16b)
     - global route: M3 88.14% and M7 89.47% in the band's slices, M5
       84.58%, overflow 1. Stopped. The band stays.
   * - r16-3
     - the release variant r16 with r16-1's settings
     - byte-identical to r16-1 (DEF MD5 47fba85a...). The spares check
       failed: a cell in the band at (27.6, 91.4) um was 25.68 um from a
       cluster. The grid's centre row falls in the band, and its channel
       cluster would have moved 13 um, more than half the 25 um pitch, so
       it was dropped.
   * - r16-4
     - spare rows 22 um apart (variant r16c), through placement
     - 40 clusters instead of 34; the farthest cell 21.44 um from a
       cluster
   * - r16-5
     - r16-3 with the 25 x 22 um spare grid: the release layout
     - placement: lane +38.0, ingress +41.9, scalar +50.8; after the
       tree: lane +18.5, scalar +23.1, egress +28.0; global route: lane
       +14.6, scalar +17.7, SRAM write +20.3; channel 83.08% (M3) at
       most, overflow 0. Routed, sign-off: setup +10.9 at SS, hold +4.0
       at FF, 624 hold cells, 600 spares, every own check passing

Worst paths of the release layout by class are in the specification (The
two-lane derivative, measured). The block's worst setup path is the
ingress's ``in_first`` to ``u_ingress.distance[6]``, +10.9 ps, as in the
base grade (``distance[7]``, +16.9 ps in release 1.4).

What fills the channel
----------------------

``make rel16-channel-nets`` (``flow/channel_nets.py``) sums the routed
signal wire inside the channel by kind and layer. Over the whole channel
(15.14 x 178.74 um) and in the band (y = 79 to 108 um), run r16-5:

.. list-table::
   :header-rows: 1

   * - Kind
     - Channel, share of wire
     - Band, share of wire
     - Band, share of M3 / M5 / M7
   * - write rotator (the logic from the held registers to ``wd_in``)
     - 40.4%
     - 53.7%
     - 62.1 / 59.1 / 60.0%
   * - ingress registers
     - 23.3%
     - 11.7%
     - 16.0 / 14.3 / 5.4%
   * - bank write data
     - 13.1%
     - 17.8%
     - 15.1 / 19.3 / 22.9%
   * - bank read data
     - 5.3%
     - 7.6%
     - 1.1 / 2.8 / 0.0% (72.1% of M4)
   * - hold and repair buffers
     - 4.4%
     - 1.9%
     -
   * - clock, scan, ports, addresses, read bundle, spares, other
     - 13.5%
     - 7.3%
     -

The write rotator fills the channel's vertical layers. In release 1.4's
layout it is 31.9% of the channel's wire and 46.5% of the band's, on the
same logic (25,264 um against 31,133 um of its wire inside the channel).
The channel is the base's and the core 17.28 um lower. The
band's slices keep 1.9 points of margin at the base grid's pitch (83.08%
on M3), against 0.7 points in release 1.5 with M5 at twice the pitch.

Why the rotator's wire grew was looked at after the release, on the routed
layouts of release 1.4 and of run r16-5 as ``make signoff`` rebuilt them in
signoff-29, with ``make rel16-channel-cells`` (``flow/channel_cells.py``).
It cuts the channel along y at the band and at the banks' top edge
(173.76 um in both):

.. list-table::
   :header-rows: 1

   * - Channel zone
     - Release 1.4: cell area um², rotator pins, held flops
     - Release 1.6
   * - below the band
     - 427.3, 3,852, 496
     - 478.0, 4,615, 577
   * - the band (kept clear)
     - 7.8, 46, 3
     - 10.3, 56, 5
   * - above the band, beside the banks
     - 427.8, 4,271, 530
     - 412.0, 3,491, 491
   * - above the banks
     - 92.8, 1, 163
     - 33.8, 0, 69

- The rotator is placed in the channel in both layouts: 99.5% and 98.6%
  of its wire lies there, so the channel's share is its whole wire
  (25,387 against 31,585 um) and no rotator logic moved into the channel.
  The cells are the same in number (8,170 against 8,162 pins).
- In release 1.4 the channel runs 24.4 um past the banks' top edge, and
  163 held flops stand there. In release 1.6 that room is 7.1 um and holds
  69. The area below the band grew by 50.7 um², and 81 more held flops and
  763 more rotator pins stand there; 780 fewer rotator pins stand above the
  band.
- The rotator's nets of fanout 2 to 4, its mux trees, span 20.2 um in y on
  average against 13.2 um, and carry 24,433 against 15,843 um of wire.
  Those with pins on both sides of the band are 239 nets and 16,520 um
  against 143 nets and 7,879 um; the others carry 7,913 against 7,963 um.
  Over all fanouts the wire of nets across the band grew from 13,071 to
  18,575 um, 5,504 um of the rotator's growth of 6,198 um, and the
  rotator's share of the band's wire rose from 46.5% to 53.7%.

So the growth comes with the rotator's shift to the south, which follows
the held registers that lost their room north of the banks. That the lost
room is the cause is not shown: no run placed release 1.6 with room north
of the banks, and why the placer moved the rotator south rather than
beside the upper banks was not traced.

Release 1.6 beside release 1.4.1
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (signoff-22)
     - Release 1.6 (signoff-28)
   * - LANES, ID
     - 4, 0x41520404
     - 2, 0x41520402
   * - die area
     - 31,070.3 um²
     - 25,938.9 um²
   * - synthesized cells, placed cells
     - 50,574, 56,222
     - 34,780, 38,843
   * - cell area (goal)
     - 8,742.1 um² (8,840.0)
     - 6,249.4 um² (6,500)
   * - setup at SS / TT / FF
     - +16.9 / +176.3 / +246.1 ps
     - +10.9 / +162.5 / +240.0 ps
   * - hold at FF
     - +3.6 ps
     - +4.0 ps
   * - shift setup at SS
     - +603.8 ps
     - +680.5 ps
   * - port-register spread (bar 47.1 ps)
     - 38.2 ps
     - 32.3 ps
   * - standard-cell leakage at TT (goal)
     - 0.0521 mW (0.0795)
     - 0.0296 mW (0.045)
   * - logic power at TT (goal)
     - 20.47 mW (21.055)
     - 20.37 mW (20.46)
   * - IR drop
     - 0.87%
     - 0.86%
   * - hold cells (limit)
     - 620 (1,708)
     - 624 (1,319)
   * - SLVT share
     - 7.5%
     - 5.6%
   * - spares
     - 705 in 47 clusters, 17.97 um
     - 600 in 40 clusters, 21.37 um
   * - channel slices, highest
     - 83.8% (M7)
     - 83.08% (M3)
   * - scan chains
     - 16 of 639 to 640 flops
     - 16 of 494 to 495 flops
   * - read latency, head_cycles
     - 14, 64
     - 15, 64

Checks seen to fail
-------------------

- ``make lef-order-bad`` swaps ``in_data[0]`` and ``in_data[1]`` in a copy
  of the derivative's abstract; the comparison by edge and order then
  fails and names both pins, and it passes on the abstract itself. The
  exact comparison of the two LEFs fails on all 856 pins, as it must for
  another outline.
- ``make sched-check`` (run sched-1) binds a monitor into the scheduler
  and runs ``workload``, ``backpressure`` and ``shuffle`` at
  ``+lanes=2``: 3,983, 1,106 and 135 contests for the banks, no read
  waited, and no write waited more than one cycle (review finding D4).
  ``make sched-check-bad`` makes writes always win on a copy of the RTL;
  the monitor reports a read waiting two cycles and more, and the bench
  stops on ``head_cycles`` 95.
- The spares check failed on run r16-3 (above).
- Sign-off's power, ir and goals checks failed on run r16-1 while the
  workload named the bench run without ``lanes=2``.

Open, weak or unchecked
-----------------------

- Logic power is 20.37 mW against the goal of 20.46 mW, 0.09 mW under it.
- Hold at FF is +4.0 ps, on a scan hop, under the repair's 5 ps margin as
  the flow's extraction judges it.
- The bench and model are release 1.4.1's, run with ``+lanes=2``; every
  run passes, so no two-lane miss is listed.
- The outline rule's 1.3 ratio makes the core 6.06 um taller than a bank
  column, so the 128x64 stands beside bank 7; no other place was laid out.
- The open items of release 1.4.1 stand (M1, mutants 17 and 92, mutant 11,
  sign-off's partly random rtl check), as does review finding G10.
