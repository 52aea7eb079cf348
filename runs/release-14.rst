release-14: release 1.3's function laid out anew, with spare cells and a metal-programmable REVISION
====================================================================================================

Release 1.4 is the block's next base layout. It has release 1.3's function,
with REVISION 3 in ID, laid out by the full flow at release 1.2.1's frozen
outline, with clusters of spare cells for metal-only changes. Every figure
below comes from run signoff-19, ``make signoff`` on a clean checkout of
commit 1945602, unless the line names another run. Its routed DEF has MD5
c3d098a48ec1fadbad653f798aaacf5c, the same as the layout of runs r14-2,
signoff-17 and signoff-18 in the working tree.

.. image:: release14_layout.png
   :alt: release 1.4: the spare clusters marked on the whole layout (left), and the REVISION tie cells beside their inverters (right)

The picture is written by ``make rel14-picture``: on the left the whole
layout with the 705 spare cells marked, on the right 12 by 12 um around the
REVISION tie cells, marked in the second colour, with a spare cluster in
the first.

Sources
-------

Release 1.4's sources are release 1.3's patched copies (``eco/``) with the
patches in ``rel14/``, applied by ``make rel14-sources`` into
``build/rel14/src``. The project's RTL and the locked testbench stay release
1.2.1's.

- ``rel14/rtl.patch``: ID.REVISION is 3. Each of its eight bits is read
  through a TIEHIx1 and a TIELOx1 of its own (``u_regs.g_revision[b]``),
  instantiated in the RTL, the bit's value choosing which one the read
  logic takes. Models of both tie cells join the simulation models.
- ``rel14/tb.patch``: the bench expects REVISION 3.
- Synthesis makes every instantiated tie cell dont_touch, so each bit keeps
  its pair, and the read logic reads the tie through an inverter rather than
  a constant. The layout makes the 16 cells and their nets dont_touch before
  the floorplan's tie repair (``KEEP_CELLS``, ``flow/keep_cells.tcl``), so
  neither the repair nor the dead-logic sweep replaces them.

The flow variant ``r14`` is the release's own flow with two additions and
release 1.2.1's outline (155.088 by 200.34 um), which ``OUTLINE_NETLIST``
derives from release 1.2.1's synthesis.

Spare cells
-----------

``flow/spares.tcl`` runs after the global placement's scan stitch, so no
chain takes a spare flop. It lays a grid of 25 by 25 um, centred on the core
(6 columns, 8 rows), and puts a cluster at each point. A point inside a
macro's row halo or the bank channel's band moves to the nearest place
outside every keep-out, and is dropped if that is more than half a pitch
away: 14 points moved, one (inside the outer bank column) was dropped. The
detailed placement then legalizes the clusters with the rest.

Each cluster holds 15 cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - A cluster
     - In all
   * - inverter
     - INVx1, INVx2
     - 2
     - 94
   * - buffer
     - BUFx2
     - 2
     - 94
   * - NAND2
     - NAND2x1
     - 2
     - 94
   * - NOR2
     - NOR2x1
     - 2
     - 94
   * - AOI21, OAI21, AOI22
     - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - 47 each
   * - XOR2
     - XOR2x1
     - 1
     - 47
   * - scan flip-flop
     - SDFHx1
     - 2
     - 94
   * - tie low
     - TIELOx1
     - 1
     - 47

All are RVT (``_ASAP7_75t_R``). RVT leaks least of the flavours that the
layout uses, and the final threshold swap takes only LVT and SLVT cells, so
the spares stay as placed. Drive x1, with one inverter at x2; BUFx2 is the
smallest buffer that the platform allows. A metal fix is expected on
control logic with slack, such as ERROR_INFO's in ``clk_fab``.

Every input of a spare, the flops' clock, data, scan input and scan enable
included, is on its cluster's tie net, and every output is open. The gates,
tie cells and tie nets are dont_touch, so no repair, sizing or buffering
reaches them; the flops are not, since a dont_touch flop stops the tree
builder, and nothing repairs a flop whose clock is a tie net. The flops are
on no clock tree and in no chain. ``make rel14-spares`` checks all of this
on the routed DEF and writes the spare list (name, cluster, kind, cell,
place) beside the layout, ``results/asap7/aru/r14/spares.csv``:

.. code-block:: text

   PASS every one of 47 clusters holds the required kinds, RVT or LVT, x1 or x2
   PASS unused spares: every input on its cluster's tie net, every output open, ...
   PASS spares 705 of 56222 placed standard cells = 1.25% (at least 1.0%)
   spare area 90.5 um2
   PASS largest distance from a placed standard cell to a cluster's centre 17.97 um
        (_076658_ at 51.7, 125.4) (at most 25.0 um)

``make rel14-spares-bad`` gives the check two bad layouts: the five
clusters within 30 um of the core's centre taken out (largest distance
39.3 um), and one spare's input moved onto a logic net. Both fail, each on
its own line.

The REVISION ties
-----------------

``flow/spares.tcl`` also puts each bit's tie pair beside the inverter that
reads it, in the north strip next to the AHB read-data register. In the
routed layout each driving tie abuts its inverter (centres 0.16 um apart),
and the opposite tie is 0.27 to 0.92 um away:

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Driving tie at (um)
     - Opposite tie
   * - 0, 1
     - 1
     - (86.21, 190.48), (84.92, 190.48)
     - 0.65, 0.65 um
   * - 2, 3, 4
     - 0
     - (85.19, 189.67), (84.05, 188.86), (83.89, 188.86)
     - 0.92, 0.35, 0.92 um
   * - 5, 6, 7
     - 0
     - (82.38, 188.32), (82.05, 188.59), (81.41, 188.05)
     - 0.27, 0.49, 0.28 um

Moving a bit's inverter from one tie to the other is one via and a short
wire on M2, which release 1.4.1 does for bits 0 to 2.

Runs
----

- r14-1: the first layout. The spare flops' clock pins were left open,
  because the insertion connected signal pins only and a clock pin is of
  the clock type; the spare check failed on them. Fixed in
  ``flow/spares.tcl`` (every input but the supplies).
- r14-2: the layout of the release, in 2 minutes 46 seconds with eight
  threads. The flow's final report: worst setup 26.0 ps before the
  threshold swap, 10.3 ps after it (its margin is 10 ps).
- signoff-17: ``signoff run signoff/aru_r14.toml`` on r14-2: every check
  passed but ``record``, which has no rows for the new configuration yet.
- signoff-18: the same with ``--record``: ``SIGNOFF PASS``, 28 passed, the
  rows of ``aru_r14`` written to ``runs/signoff.csv``.
- signoff-19: ``make signoff`` on a clean checkout of 1945602, 39 minutes:
  ``SIGNOFF PASS aru_r14: 29 passed`` (record equal), and
  ``make signoff-r14: every step ran and passed``.

Release 1.4 beside release 1.3
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-15)
     - Release 1.4 (signoff-19)
     - Limit
   * - setup, func, SS / TT / FF, ps
     - +17.0 / +164.6 / +238.0
     - +16.9 / +176.6 / +246.0
     - ≥ 0; at SS no worse than release 1.2.1's +16.4
   * - hold, func, SS / TT / FF, ps
     - +23.1 / +13.8 / +5.8
     - +16.8 / +7.8 / +3.6
     - ≥ 0
   * - setup, shift, SS / TT / FF, ps
     - +740.0 / +811.7 / +848.0
     - +718.1 / +796.3 / +837.4
     - ≥ 0
   * - port-register spread (sign-off's port skew), ps
     - 33.5
     - 38.2
     - 47
   * - cell area, um²
     - 8,619.4
     - 8,742.1 (90.5 of it spares)
     - 8,839.98
   * - standard-cell leakage at TT, mW
     - 0.0487
     - 0.0521
     - 0.0795
   * - logic power (workload, TT), mW (est.)
     - 20.46
     - 20.46
     - 21.055
   * - hold cells
     - 961
     - 620
     - 1,708
   * - SLVT share
     - 7.3%
     - 7.5%
     - 28%
   * - IR drop
     - 0.87%
     - 0.87%
     - sign-off's bar
   * - highest 4.6 um slice of the bank channel
     - see runs/release-13
     - 83.1% (M3), overflow 0
     - 85%
   * - scan chains
     - 15 of 639, one of 640
     - 15 of 639, one of 640, ERROR_INFO's registers among them, no spare
     - 16 balanced
   * - placed standard cells, fill and taps aside
     - not counted this way
     - 56,222 (705 spares)
     - spares at least 1%
   * - mutants, all / control
     - 28 of 30, 18 of 20
     - 29 of 30 (survivor 17), 18 of 20 (survivors 92, 112)
     - 26 of 30, 14 of 20
   * - coverage, lines / branches
     - 98.0% / 96.9%
     - 98.0% / 96.9%
     - sign-off's bars

Own checks of signoff-19, each passing: the abstract's pins against release
1.2.1's (856 of 856 equal; the two LEFs are equal byte for byte), the proof
of the routed netlist against release 1.4's RTL (``make rel14-equiv``,
equivalent, with the RVT libraries for the spares and the swapped cells),
HANDOFF PASS on ``build/views_r14``, the scan shift of all 16 chains with
the 94 spare flops on none, the floorplan, the SLVT share, hold cells, the
channel's slices and the global route's congestion, the four-state reset
check, the SRAM leakage constant, the spares and their bad layouts, the
patched model tests and the patched bench in the four-state simulator (13
of 13).

Notes
-----

- The hold slack at FF is smaller than release 1.3's (+3.6 against +5.8 ps).
  The flow repairs hold to its 5 ps margin on the routed layout's own
  extraction, and sign-off reads 1.4 ps less on this layout. It is met.
- Mutant 11 survived in signoff-17 and was caught in signoff-18 and -19; its
  verdict depends on the machine's load, as in earlier releases, and
  runs/mutants-1 proves it unobservable.
- The first ``record`` of a configuration can't compare anything; signoff-18
  wrote the rows, and signoff-19 compared with them.
- The spare cells add to the placed density where they stand, and the
  detailed placement moves neighbouring cells to make room; the setup slack
  at SS came out 0.5 ps better than release 1.2.1's, so no path was traced
  to them.
