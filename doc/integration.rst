Integration notes
=================

The block is delivered as a hard macro with the views that ``make views``
writes. The die carries eight copies, one per scale-up link group.

Lane count and throughput
-------------------------

- LANES = 4. The specification sets LANES to the value whose first
  synthesis comes nearest the planned 50,000 cells: 50,553 cells at
  LANES = 4 and 34,868 at LANES = 2 (run synth-1). The released netlist has
  50,123 cells after synthesis and 54,056 placed, with the clock tree,
  repair buffers and scan cells (release 1.2, run signoff-10).
- Release 1.6, the two-lane derivative, has LANES = 2 and 34,780 cells
  after synthesis (see `The two-lane derivative, release 1.6`_).
- The sustained workload (128 heads back to back, ``out_ready`` high)
  measures 64 cycles a head over heads 32 to 96 (``FIGURE head_cycles 64``
  in sign-off's bench check, signoff-10). At 1.0625 GHz that is one head
  every 60.2 ns, or 16.6 million heads a second for each copy of the block.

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
  ``clk_core`` insertion delay is 269.5 ps at SS, 194.2 ps at TT and 153.1 ps
  at FF, and the ``clk_fab`` one 74.3, 54.3 and 43.1 ps (mean over the
  registers, release 1.2, run signoff-10). By plan the ingress skid and held
  registers and the SRAMs are clocked early against that mean (the
  specification's clock arrival plan); port budgets still count from the
  mean.
- ``rst_core_n`` and ``rst_fab_n`` are asynchronous, active low, and
  synchronized inside in assertion and release. A reset must last at least
  two cycles of its clock to be seen, and the clocks must run during it.
- The AHB master must be reset with ``rst_fab_n``, or hold HTRANS IDLE while
  it is low, as AHB-Lite asks of a master in reset. In releases 1.5, 1.6
  and 1.7 the slave takes a transfer at the first ``clk_fab`` edge after the
  release, so it samples the bus during the reset too.
- ``clk_fab`` may stop between AHB transfers while CTRL.CLEAR reads 0, and
  the core goes on. A write of CTRL or BASE_TAG reaches the core only after
  one more ``clk_fab`` edge.
- Port budgets count from the mean clock arrival at the block's registers:
  376 ps for the ingress, 425 ps for the egress and 1.25 ns for AHB in
  functional mode, 2 ns in shift mode at 5 ns. Each hand-off SDC gives them
  as plain numbers from the clock's edge for its corner, and states in its
  head the arrival they count from.

Views
-----

``make views`` writes every view from the routed layout into
``build/views``. Release 1.2's views come from run signoff-10 and are
rebuilt exactly by ``make views`` on the release commit.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - File
     - Modes, corners
     - Contents
   * - ``aru.gds``
     - all
     - layout, SRAMs as black boxes (their abstracts only)
   * - ``aru.lef``
     - all
     - abstract: pins, M1 to M7 obstructed, the 36 M8 straps obstructed
   * - ``aru.v``, ``aru_physical.v``
     - all
     - netlist without and with physical cells and supplies
   * - ``aru_ss.spef``, ``aru_tt.spef``, ``aru_ff.spef``
     - one RC set for every corner and mode
     - parasitics, extracted as sign-off extracts
   * - ``aru_ss.lib``, ``aru_tt.lib``, ``aru_ff.lib`` and
       ``aru_ss_early.lib``, ``aru_tt_early.lib``, ``aru_ff_early.lib``
     - func at SS, TT, FF
     - timing models, late (max analysis) and early (min analysis),
       ``scan_en`` and ``scan_mode`` at 0
   * - ``aru_shift_ss.lib`` to ``aru_shift_ff_early.lib``
     - shift at SS, TT, FF
     - timing models, late and early, with ``scan_in`` setup and hold and
       ``scan_out`` arcs on all 16 chains
   * - ``aru_ss.ports.tsv`` to ``aru_shift_ff.ports.tsv``, and
       ``aru_ss.loads.tsv`` to ``aru_shift_ff.loads.tsv``
     - each mode and corner
     - the block's own slack at every port with the port budget at 0, the
       record each model value came from, and at every output for each
       load of the tables
   * - ``aru_func_ss.sdc`` to ``aru_shift_ff.sdc``
     - func and shift at SS, TT, FF
     - constraints, plain SDC in ps and fF

Constraints
-----------

The hand-off SDCs stand alone, one for each mode and corner. Each is the
timer's copy of our constraints with every port budget resolved to a
number from the clock's edge, because the budgets count from the mean
clock arrival and that arrival differs between corners. The file's head
names the reference register and its arrivals. Read with ``aru.v``, the
SPEF and the ASAP7 Liberty of that corner (LVT, SLVT and RVT: the netlist
has cells of all three from release 1.2, and the BUFx4 driving cell is RVT) with the two SRAMs, each SDC gives sign-off's worst
setup and hold slack at SS and FF to the picosecond (``make views-check``,
runs signoff-5 and signoff-10). Output budgets count from the reference register's late
arrival in a setup check, as the timer counts them.

Timing models
-------------

The Liberty models are our own, written by ``flow/models.tcl`` from the
routed layout with its extracted parasitics, one session for each mode and
corner. The block is timed as sign-off times it, with its constraints, its
5% cell and clock derates and the SRAMs' 10% derate, and every port budget
set to 0 from its clock's edge. Each model carries those derates: the top
applies no derate to the instance. Use the late file for max analysis and
the early file for min analysis (``read_liberty -max`` and ``-min``, or the
top's own way to pair them).

- Every input pin, the two clock pins included, carries its capacitance:
  the whole net inside the block, pins and wire. The top times its own
  drivers into it, its clock drivers too, and the values count from the
  rising edge at the clock pin so timed, the block's clock tree included.
  They are set so that BUFx4_ASAP7_75t_R drivers timed that way, as the
  hand-off SDC sets them, give the block's own slack. On the longest nets
  the lumped load and the block's resistive net give that driver delays
  several ps apart, so with other drivers the top should expect a few ps
  either way.
- Input pins carry setup and hold values.
- Output pins carry clock-to-output delays and slews as tables over the load
  outside the block (1 to 20 fF); at the constraints' 5 fF they give the
  block's own slack. The pin itself has no capacitance, since its net is
  in the values.
- The clock pins carry no insertion arcs: the values already count from
  the pin. The insertion figures above (which count from an ideal edge at
  the pin's driver) are those to balance against.

With the models as the one instance of a top that has only the hand-off
SDC's clocks and port constraints, every port's slack equals the block's
own within 0.001 ps in both modes at SS, TT and FF (3,136 port checks in
func, 3,268 in shift), and at one port of each interface (``in_first``,
``out_valid``, ``ahb_hrdata[0]``, ``scan_in[0]`` and ``scan_out[0]``) it
equals sign-off's within 0.001 ps (run signoff-7, recorded in runs/handoff-2,
and again for release 1.2 in run signoff-10).
The clock-to-output tables equal the block's own slack at each of their
loads too (from the commit after the v1.1 tag). ``make views`` runs the
comparisons with the block, ``make views-check`` those with sign-off as
well, with a tolerance of 2 ps. The values hold for the constraints' drivers and, at
the outputs, for loads from 1 to 20 fF.

The SRAMs have a typical view only, used at every corner, so every arc
through them is an estimate.

Power
-----

Sign-off gives 81.7 mW at TT on the sustained workload (release 1.2, run
signoff-10), 61.3 mW of it the SRAMs' stated 4 mW for each 256x64 and 2 mW
for the 128x64, so the figure is an estimate; leakage is 1.21 mW of it, 1.16 mW
the SRAMs'. The block's own static IR drop is at most 0.87% with ideal
supplies on its M9 pins (signoff-10). The 3% limit is
shared with the chip grid above it, since the drops add: the chip's share
is what is left after the block's figure.

Release 1.3
-----------

Release 1.3 is release 1.2.1 with the read-only register ERROR_INFO at
0x01C (:doc:`interface`, ERROR_INFO), made by an ECO of release 1.2.1's
routed database. For the top nothing physical moves:

- The abstract's pins equal release 1.2.1's: all 856 pins with their
  layers, shapes and order (``flow/compare_lef_pins.py`` on the two LEFs,
  run by ``make signoff``). The outline, the supply pins and the obstructions
  are the same, and no port, clock, mode, budget or constraint changes.
- Inside, the ECO adds 309 cells (68 registers), removes 92 and moves one
  register by 0.27 um; the final threshold swap changes the threshold of
  1,689 cells in place. The added cells lie in the register and crossing
  logic at the north edge and by the scoreboard (runs/release-13 has the
  picture).
- The port timing changes by a few ps at most: the largest spread of the
  port registers is 33.5 ps against 32.9 ps, and the mean ``clk_core``
  insertion delay at SS is 269.6 ps against 269.5 ps, the ``clk_fab`` one
  76.5 ps against 74.3 ps, since the 43 new ``clk_fab`` registers count in
  the mean (runs signoff-15 and signoff-10). The timing models, SPEF and
  netlists must be taken from release 1.3's own views, which
  ``make signoff`` writes into ``build/views_eco13`` and checks against
  sign-off as it does release 1.2.1's.

Release 1.4
-----------

Release 1.4 is release 1.3's function on a new layout of the same outline,
with REVISION 3. For the top it is a drop-in replacement: the abstract's
pins equal release 1.2.1's (the two LEFs are equal byte for byte), and no
port, clock, mode, budget or constraint changes. Inside, everything is
placed and routed anew, so the timing models, SPEF and netlists must be
taken from release 1.4's own views (``build/views_r14``). The largest spread
of the port registers is 38.2 ps, and the hold slack at FF +3.6 ps (run
signoff-19).

The layout carries 705 spare cells in 47 clusters on a 25 um grid, each
cluster two inverters, two buffers, two NAND2, two NOR2, an AOI21, OAI21,
AOI22 and XOR2, two scan flip-flops and the tie cell of their inputs. Each
REVISION bit is driven by a tie cell of its own with the opposite tie
beside it. A later metal-only change can use both without a new base mask;
release 1.4.1 is the first.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with ERROR_INFO[3] MULTIPLE (:doc:`interface`,
ERROR_INFO) and REVISION 4, made by a metal-only change: 91 spare cells of
release 1.4 are wired as the new logic, and the inverters that read REVISION
bits 0 to 2 move to the opposite tie. No cell is added, removed, moved or
resized. The masks that change are M1 (the landings of new VIA12 at the
spares' pins), V1, M2, V2, M3, V3, M4, V4 and M5; the base layers and V5,
M6 and everything above are release 1.4's (sign-off's frozen check). For the
top the abstract is release 1.4's (the two LEFs' pins are equal), and no
port, clock, mode, budget or constraint changes. The timing models, SPEF and
netlists must be taken from release 1.4.1's views (``build/views_r141``).

Software tells the releases apart by the REVISION field of ID (bits 15:8):
0x04 in release 1.4.1 (ID 0x41520404), 0x03 in release 1.4 (ID
0x41520304), 0x02 in release 1.3 (ID 0x41520204), 0x01 before. On REVISION 0x01, 0x01C is unmapped and reads 0, so software
must not read it as ERROR_INFO. Bit 3 of ERROR_INFO reads 0 before REVISION
0x04.

The 1.125 GHz grade, release 1.5
--------------------------------

Release 1.5 is the block's second speed grade: release 1.4.1's function
laid out anew with ``clk_core`` at 888.888 ps (1.125 GHz). It drops into
the same place as release 1.4.1. The outline, the pins (the two LEFs' pins
are equal to release 1.2.1's), the ports, the modes, the register map and
the port budgets in picoseconds (376 ps ingress, 425 ps egress, 1.25 ns AHB
on the unchanged 400 MHz ``clk_fab``, 2 ns in shift) are the same, and ID
reads 0x41520404 in both grades. The parts are told apart by their marking,
not by a register.

What differs is the layout behind the pins: every cell, place and wire is
the grade's own, so its netlist, SPEF, timing models and hand-off SDCs are
its own too. The M5 straps of its grid are twice as far apart, so its IR
drop is 1.67% of the 3% (release 1.4.1: 0.92%), and the share of the
3% left to the chip's grid is smaller by that much. The clock tree's
insertion delay and the register arrivals differ a little, which the
hand-off SDCs state in their heads.

Views for each grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - Release, commit
     - Views (``make`` target, folder)
   * - 1.0625 GHz, base
     - 1.4.1
     - ``make signoff-r141``, ``build/views_r141``
   * - 1.125 GHz
     - 1.5
     - ``make signoff-r15``, ``build/views_r15``

A chip is built with one of the two layouts, and its top is timed with that
layout's views. The grade's views are timed at 888.888 ps. Its layout also
meets 1.0625 GHz, because hold does not depend on the period and every port
budget is absolute.

The two-lane derivative, release 1.6
------------------------------------

Release 1.6 is a second part for the chip's lower-cost products, not a
drop-in for release 1.4.1. It has release 1.4.1's function, ports, port
order, pin edges and layers, register map, clocks, modes and constraints,
with LANES = 2 on an outline of its own:

- Die 141.696 x 183.060 um (25,939.0 um²), core 137.376 x 178.740 um,
  2.16 um from the die edge on every side (release 1.4.1: 155.088 x
  200.340 um, 31,070.3 um²). The outline follows from the derivative's own
  synthesized netlist by the base's rule (:doc:`spec`, The two-lane
  derivative).
- The abstract's pins have release 1.2.1's names, directions, layers and
  widths, each on the same edge and in the same order along it, spread over
  the shorter edges. Ingress pins are one every 0.303 um on M6 along the
  west edge (0.332 um in release 1.4.1). A top that abuts the link
  controller to the west and the output ring to the east keeps its
  connections in the same order, with shorter spacing.
- ID reads 0x41520402: ID[7:0] is LANES, which tells the parts apart, and
  REVISION is 4 as in release 1.4.1.
- The read latency is 15 cycles, the limit, against 14 in release 1.4.1.
  Each head still takes 64 cycles, so the throughput per copy is the same.
- The port budgets, uncertainties and shift mode are release 1.4.1's, and
  the IR-drop analysis takes the same SRAM power.

Area and power beside the base, each from its own sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (signoff-22)
     - Release 1.6 (signoff-28)
   * - die area
     - 31,070.3 um²
     - 25,938.9 um²
   * - cell area
     - 8,742.1 um²
     - 6,272.9 um²
   * - standard-cell leakage at TT
     - 0.0521 mW
     - 0.0296 mW
   * - logic power, workload at TT
     - 20.47 mW
     - 20.36 mW
   * - static IR drop, worst rail
     - 0.87%
     - 0.86%

Logic power falls far less than area, because each head's lane work is the
same at two lanes, spread over twice the cycles.

Views for each part:

.. list-table::
   :header-rows: 1

   * - Part
     - Release
     - Views (``make`` target, folder)
   * - four lanes, 1.0625 GHz
     - 1.4.1
     - ``make signoff-r141``, ``build/views_r141``
   * - four lanes, 1.125 GHz
     - 1.5
     - ``make signoff-r15``, ``build/views_r15``
   * - two lanes, 1.0625 GHz
     - 1.6
     - ``make signoff-r16``, ``build/views_r16``

A chip is built with one part's layout and timed with that part's views;
the derivative's LEF, netlists, SPEF, timing models and hand-off SDCs are
its own.

The two-port derivative, release 1.7
------------------------------------

Release 1.7 is release 1.4.1's function with the {max, sum} pairs held in
the kit's two-port memory ``fakeregfile_64x64`` (the two-port pairs memory)
in place of the 128x64 SRAM (:doc:`spec`, The two-port derivative). It is a
drop-in for release 1.4.1:

- The outline is the frozen one, die 155.088 x 200.340 um = 31,070.3 um²,
  and the abstract's pins equal release 1.2.1's (``flow/compare_lef_pins.py``
  on the two LEFs, run by ``make signoff``).
- Ports, clocks, modes, register map, port budgets and constraints are
  release 1.4.1's, at the base grade's 1.0625 GHz.
- ID reads 0x41520504 (REVISION 5, LANES 4), so software tells it from
  release 1.4.1 by REVISION (:doc:`interface`, Release 1.7).

The memory stands where the 128x64 stood, at the top of the core against the
inner bank column. Behind the pins every cell, place and wire is laid out
anew by the full flow.

Cycle timing
~~~~~~~~~~~~

The pairs write and the scalar unit's reads each have a port of their own,
so scalar reads never wait and the scalar unit takes exactly 50 cycles from
start to results (an RTL assertion in every bench run). On the same traffic
the port timing is release 1.4.1's except where a scalar read would have
waited behind a pairs write, which in release 1.4.1 happens whenever a beat
0 is written in a cycle in which the scalar unit reads. There a head's
merge can start earlier, and from that point ``in_ready`` and ``out_valid``
can change in other cycles. Data, head order and the sum of the error
counters are the same. The first AHB transfer after a fab reset and the
BASE_TAG load differ as in every current part (:doc:`interface`, Resets and
Start-up). A top-level testbench that compares port cycles
with release 1.4.1's must allow for this.

A copy of a packet that arrives after release 1.7 has retired its head, but
before release 1.4.1 would have, is counted as a late copy (RANGE_COUNT)
instead of a duplicate (DUP_COUNT), and ERROR_INFO's KIND follows.

A link that raises ``in_first`` on every beat no longer holds the output.
Every beat after the first cuts a packet, which FRAME_COUNT counts, and the
heads whose packets had all arrived before the stream are sent during it.
With ``out_ready`` held high, the last beat of the k-th of them leaves
within 64·k + 100 cycles of the stream's first beat. The bench's stream run
gives these cycles from the stream's first beat to each waiting head's last
beat. Release 1.4.1's RTL misses every bound, and FRAME_COUNT reads 2,048 on
both.

.. list-table::
   :header-rows: 1

   * - Head k
     - Bound, 64·k + 100
     - Release 1.7
     - Release 1.4.1's RTL
   * - 1
     - 164
     - 128
     - 2,178
   * - 2
     - 228
     - 192
     - 2,242
   * - 3
     - 292
     - 256
     - 2,286
   * - 4
     - 356
     - 320
     - 2,318

Area and power
~~~~~~~~~~~~~~

Beside release 1.4.1, each from its own sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (signoff-22)
     - Release 1.7 (signoff-31)
   * - cell area
     - 8,742.1 um²
     - 8,736.9 um²
   * - macro area
     - 5,979.1 um²
     - 5,852.0 um²
   * - standard-cell leakage at TT
     - 0.0521 mW
     - 0.0498 mW
   * - logic power, workload at TT
     - 20.47 mW (est.)
     - 20.68 mW (est.)
   * - static IR drop, worst rail
     - 0.87% (est.)
     - 1.59% VSS, 1.28% VDD (est.)
   * - share of the 3% left to the chip grid
     - 2.13%
     - 1.41%

The IR drop is worst at the two-port memory (``u_pairs.u_macro``, at (54.94,
182.4) um), the densest load on the block's grid (:doc:`spec`, Power grid of
the two-port derivative). At 1.59% of the 3% it leaves the chip grid above
the block less of the 3% than release 1.4.1 does. The whole power at TT on
the workload is 84.93 mW, 64.25 mW of it the macros' stated figures (est.).

Views of release 1.7
~~~~~~~~~~~~~~~~~~~~

Release 1.7's views are written into ``build/views_r17`` by::

   make views FLOW_VARIANT=r17 VIEWS_DIR=build/views_r17 FLOW_DERIVATIVE=tp

which ``make signoff-r17`` runs. The files have the same names as the other
releases' views (see `Views`_). The LEF's pins are release 1.4.1's, but the
netlists, SPEF, timing models and hand-off SDCs are the derivative's own and
must be taken from ``build/views_r17``.

.. list-table::
   :header-rows: 1

   * - Part
     - Release
     - Views (``make`` target, folder)
   * - four lanes, 1.0625 GHz
     - 1.4.1
     - ``make signoff-r141``, ``build/views_r141``
   * - four lanes, 1.125 GHz
     - 1.5
     - ``make signoff-r15``, ``build/views_r15``
   * - four lanes, two-port pairs memory, 1.0625 GHz
     - 1.7
     - ``make signoff-r17``, ``build/views_r17``

A chip is built with one of these layouts and timed with that part's views.

The kit's Verilog model of ``fakeregfile_64x64`` has a single port and does
not match the memory's views. A chip simulation that includes the block's
netlist or RTL must therefore use the project's two-port model, which ``make
rel17-sources`` writes into ``build/rel17/src/sim``.

Software
--------

After both resets, software writes BASE_TAG with the first tag the link
will send and then sets CTRL.ENABLE. After a core reset the block stays
idle until software has done both again. :doc:`interface` gives the
register map and the upstream ordering rule that the link must keep.
