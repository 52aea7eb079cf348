release-141: ERROR_INFO[3] MULTIPLE from spare cells, a metal-only ECO of release 1.4
=====================================================================================

Release 1.4.1 is release 1.4 with ERROR_INFO[3] MULTIPLE and REVISION 4,
made by rewiring release 1.4's spare cells and REVISION ties. Every cell,
place and base layer of release 1.4 stays, and no wire or via on V5, M6 or
above changes. The figures below come from run signoff-21
(``signoff run signoff/aru_r141.toml --record`` on the ECO layout), with
release 1.4's from signoff-19, unless a line names another run; signoff-22
rebuilt both layouts byte for byte and repeated every figure.

.. image:: release141_layout.png
   :alt: release 1.4.1: the spares that the change used, the REVISION ties and the nets routed again, marked on the layout

The picture is written by ``make rel141-picture``: the 91 spares that the
change used (first colour), the REVISION ties (second colour) and the 191
nets that it routed again (third colour).

The change, the plan and its review
-----------------------------------

MULTIPLE is 1 when the three error counters together hold 2 or more since
the last counter clear or core reset, and 0 whenever VALID is 0. Fab forms
it from the count registers after the Gray decode and VALID as read, so no
crossing, register or clock changes. The plan is ``doc/eco_141.rst``; the
specification and the interface describe the bit and REVISION 4 as part of
release 1.4.1. The plan and the specification change were reviewed before
the RTL was written, and the fifth review in ``doc/design_review.rst``
lists the 14 findings (M1 to M14) and what covers each. None was an error
of the definition or the boolean form; three were gaps in the planned tests
(a too-narrow sum, a clear race never before the write, no pair raced
against a short core reset), now covered by the bench's ``multiple`` run,
and one (M1, the synchronizers' skew, which zero-delay simulation cannot
show) is open.

The RTL change is ``rel141/rtl.patch``: ``u_cdc`` forms the bit from an
18-bit sum of the count registers and VALID, and the read multiplexer puts
it into bit 3 of ERROR_INFO. The testbench change (``rel141/tb.patch``) adds
the ``multiple`` run, which sign-off runs after ``error_info`` in one bench
entry, and REVISION 4; the model (``rel141/model.patch``) derives the bit
from the counts when ERROR_INFO is read. The ``multiple`` run fails on a
16-bit and a 17-bit sum, on the bit not ANDed with VALID, on a sum of 1 and
on the bit taken from the Gray outputs (each tried on a scratch copy).

The netlist change
------------------

``flow/eco_spares.py`` derives the change from release 1.4's routed netlist
and the patched RTL's synthesis (``build/rel141/change.txt``):

- REVISION: for each bit the script finds which tie the new synthesis reads;
  bits 0 and 1 move from TIEHI to TIELO, bit 2 from TIELO to TIEHI. Six
  nets change.
- Changed cones: of 11,143 endpoints, 131 differ from release 1.4's
  synthesis by random simulation or in their cells inside a changed unit.
  Each was proved against the routed netlist (with the tie moves made) by
  Yosys's SAT solver: one changed, ``u_regs.read_data_q[3]``'s data input.
- The difference of its new and old function, over the registers and ports
  that feed them, is collapsed, optimized and mapped by ABC onto a library
  of the spare kinds alone: 83 gates (40 NAND2, 28 NOR2, 13 INV, one AOI21,
  one OAI21). An XOR2 spare joins it to the old data input, which reads 0
  on every read of 0x01C, so the XOR acts as an OR. An input port with no
  buffer (``scan_mode``, through the reset's gating) is read after one of
  its existing inverters, so no port net, whose pin is on M6 or M7, is
  routed again.
- Each gate takes the nearest free spare of its kind to its inputs; moves
  and swaps then lower the sum of the squared spans of its nets. Seven nets
  whose new loads lie over 60 um from the driver get a spare buffer within
  30 um of it; 18 more have no free buffer that near and stay as they are.

.. list-table:: Spares by kind
   :header-rows: 1

   * - Kind
     - Used
     - Left
   * - NAND2
     - 40
     - 54
   * - NOR2
     - 28
     - 66
   * - inverter
     - 13
     - 81
   * - buffer
     - 7
     - 87
   * - AOI21, OAI21
     - 1, 1
     - 46, 46
   * - XOR2
     - 1
     - 46
   * - AOI22
     - 0
     - 47
   * - scan flip-flop, tie low
     - 0, 0
     - 94, 47

Each gate lies a median 28.2 um (at most 68.8 um) from the mean place of
its inputs' drivers; the longest net spans 90.3 um. The mapping of each
gate to its spare, with the distance, is listed under Mapping below.
No release cell is left unused by the change; the unused spares keep their
inputs on their clusters' tie nets (``make rel141-spares``).

The metal-only stage
--------------------

``make rel141-layout`` copies release 1.4's routed database into the flow
variant ``r141`` and:

- makes the 259 pin moves of the change and nothing else
  (``flow/eco_metal_apply.tcl``): 91 new nets, and the wires of every net
  that lost a pin are removed (191 nets in all are touched);
- routes the touched nets on M2 to M5 in an OpenROAD session from the DEF,
  with every other routed net held as special wiring so that the router
  moves none of it (``flow/eco_metal_route.py``). Two nets that only gained
  a load had wires on M6 and M7 in release 1.4 (``_003018_``,
  ``_010881_``); they keep them, and a branch net from the driver to the new
  load is routed beside them and spliced in;
- splices the routes into the patched DEF (``flow/eco_metal_splice.py``),
  reads it back (``flow/eco_metal_import.tcl``), globally routes the whole
  netlist for the congestion map, and runs one more detailed route on the
  database with every wire regular, because the held session's router does
  not apply corner spacing and end-of-line rules to special wiring (63
  markers in its first pass, 0 after the second);
- runs the flow's final report and GDS with no threshold swap.

Runs
----

- r141-1 (the RTL of the plan, synthesized before the review): the router
  stopped on ``scan_mode``, a port whose pin is on M7, which the difference
  read directly. Fixed by reading an existing inverter's output.
- r141-2: routed, but the wires of two nets on M6 and M7 were removed, and
  ``[frozen]`` failed on V5, M6, V6 and M7. Fixed by the branch routes.
- r141-3: every frozen layer kept; sign-off failed the bench (no patch yet),
  routing and DRC (14 + 27 corner spacing, 7 end of line and one spacing
  marker in the router's check, on the spliced wires against held ones) and slew at SS (18 pins, up to 396 ps against
  320 ps, register outputs and spare gates driving up to 127 um).
- r141-4: the clean-up detailed route and spare buffers halfway along long
  nets: DRC and routing clean, but slew worse (28 pins, up to 455 ps), since
  the buffers near the midpoints were taken and the nearest free ones lay far
  off.
- r141-5: the placement improvement by moves and swaps, and buffers only
  within 30 um of the driver: frozen, electrical, slack, routing and DRC all
  pass (``--only`` run signoff-20).
- signoff-21: the whole sign-off on r141-5 with ``--record``.
- signoff-22: ``make signoff`` on a clean checkout of the release commit
  64e31a0, 82 minutes: release 1.4 rebuilt byte for byte (DEF MD5
  c3d098a48ec1fadbad653f798aaacf5c) with ``SIGNOFF PASS aru_r14: 29
  passed``, then the ECO rebuilt byte for byte (DEF MD5
  55958d79ea135ae0ac909dbd92459032, the same change file) with ``SIGNOFF PASS
  aru_r141: 30 passed`` (frozen and record among them), and ``make signoff:
  releases 1.4 and 1.4.1, every step ran and passed``: for the ECO, the
  patched model tests, the patched bench in the four-state simulator (14 of
  14), HANDOFF PASS, the LEF pins, the proof of the netlist, the scan shift,
  floorplan, SLVT share, hold cells, channel slices, reset check, SRAM
  leakage constant and the spare check.

The frozen figures
------------------

Sign-off's ``[frozen]`` check against release 1.4's routed DEF keeps ports,
pins, pin order, outline, placement, base layers (cells and fill) and the
clock tree, and the wires and vias of V5, M6, V6, M7, V7, M8, V8 and M9.
M1 changes only by the landings of the new VIA12 at the spares' pins, which
every connection to a cell pin needs, so it is not in the frozen list.

From signoff-21::

   PASS  frozen       15 of 15 items passed
           ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
           layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
   cells_added 0 (at most 0), cells_removed 0 (at most 0)
   cells_moved 0 (at most 0), cells_resized 0 (at most 0)
   nets_rerouted 208 (at most 305, 0.5% of release 1.4's 61,019 signal nets)

The change touches 191 nets (91 new ones, the six REVISION nets, the
spares' tie nets and the nets that gained or lost a load). The clean-up
detailed route moved 17 neighbouring wires on M2 to M5 to clear the spacing
markers; sign-off counts them too.

Timing before and after
-----------------------

Sign-off's worst slack in ps for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (signoff-19)
     - Release 1.4.1 (signoff-21)
   * - setup, func, SS / TT / FF
     - +16.9 / +176.6 / +246.0
     - +16.9 / +176.3 / +246.1
   * - hold, func, SS / TT / FF
     - +16.8 / +7.8 / +3.6
     - +16.8 / +7.8 / +3.6
   * - setup, shift, SS / TT / FF
     - +718.1 / +796.3 / +837.4
     - +603.8 / +723.8 / +789.4
   * - hold, shift, SS / TT / FF
     - +16.8 / +7.8 / +3.6
     - +16.8 / +7.8 / +3.6

The functional paths of the new logic run in ``clk_fab`` (2.5 ns) and are
far from binding. In shift mode the worst path is now the clear request's
register into its synchronizer, 114 ps slower at SS: the difference reads
that register's output, and its net gained a long branch. Every other
figure of release 1.4 stands: port-register spread 38.2 ps, IR drop 0.87%,
cell area 8,742.1 um², standard-cell leakage 0.0521 mW, logic power
20.47 mW (est.), hold cells 620, SLVT share 7.5%, no bank-channel slice
over 85% (83.8% on M7 the highest, from the ECO's global route), scan shift
of all 16 chains, and the abstract's pins equal to release 1.4's. Coverage
rose to 98.4% of lines and 97.3% of branches with the ``multiple`` run;
mutants 29 of 30 and 18 of 20, the release's known survivors 17, 92 and
112, none in the new logic.

Open
----

- M1 of the fifth review: no run shows the synchronizers' skew, which is the
  reason for taking the count registers rather than the Gray outputs. A
  skew mode was tried on a scratch copy of the bench, where it told the two
  apart, but the bench that sign-off runs may not reach inside the block.
- 18 long nets of the change have no spare buffer within 30 um of their
  driver; they meet the slew limit at SS without one.
- The gate count (83 and an XOR2, 91 spares with the buffers) is larger than
  the plan's hand-derived 51, since ABC maps the whole difference, the
  read's address decode included, rather than reusing the release's decode
  net; the spares left are listed above.

Mapping
-------

Each gate of the mapped difference, the spare it took, and its distance from
the mean place of its inputs' drivers, then the seven spare buffers and the
join, as ``make rel141-derive`` wrote them for r141-5 and signoff-22:

.. code-block:: text

   NAND2x1_ASAP7_75t_R    spare_c41_nand2_1      63.4 um
   INVx1_ASAP7_75t_R      spare_c38_inv_1        27.7 um
   NOR2x1_ASAP7_75t_R     spare_c38_nor2_1       18.1 um
   NAND2x1_ASAP7_75t_R    spare_c35_nand2_1      34.0 um
   NOR2x1_ASAP7_75t_R     spare_c43_nor2_2       22.1 um
   INVx1_ASAP7_75t_R      spare_c43_inv_2        19.5 um
   NOR2x1_ASAP7_75t_R     spare_c42_nor2_2       40.8 um
   NAND2x1_ASAP7_75t_R    spare_c30_nand2_2      55.2 um
   NOR2x1_ASAP7_75t_R     spare_c30_nor2_2       13.6 um
   NAND2x1_ASAP7_75t_R    spare_c46_nand2_1      23.8 um
   NOR2x1_ASAP7_75t_R     spare_c46_nor2_1       28.1 um
   NAND2x1_ASAP7_75t_R    spare_c39_nand2_2      39.7 um
   INVx1_ASAP7_75t_R      spare_c46_inv_1        12.4 um
   NAND2x1_ASAP7_75t_R    spare_c40_nand2_1      35.5 um
   NOR2x1_ASAP7_75t_R     spare_c40_nor2_2       13.1 um
   NAND2x1_ASAP7_75t_R    spare_c34_nand2_2      37.1 um
   NAND2x1_ASAP7_75t_R    spare_c45_nand2_2      28.4 um
   INVx1_ASAP7_75t_R      spare_c45_inv_1        29.0 um
   NAND2x1_ASAP7_75t_R    spare_c33_nand2_1      57.2 um
   NOR2x1_ASAP7_75t_R     spare_c33_nor2_2       25.4 um
   NAND2x1_ASAP7_75t_R    spare_c46_nand2_2      50.9 um
   INVx1_ASAP7_75t_R      spare_c45_inv_2        28.2 um
   INVx1_ASAP7_75t_R      spare_c39_inv_2        43.8 um
   NAND2x1_ASAP7_75t_R    spare_c40_nand2_2      29.4 um
   NOR2x1_ASAP7_75t_R     spare_c40_nor2_1       12.4 um
   NAND2x1_ASAP7_75t_R    spare_c34_nand2_1      17.1 um
   NOR2x1_ASAP7_75t_R     spare_c34_nor2_1        0.5 um
   NAND2x1_ASAP7_75t_R    spare_c33_nand2_2      28.5 um
   INVx1_ASAP7_75t_R      spare_c44_inv_1         6.4 um
   INVx1_ASAP7_75t_R      spare_c43_inv_1        14.8 um
   NOR2x1_ASAP7_75t_R     spare_c43_nor2_1        9.5 um
   OAI21x1_ASAP7_75t_R    spare_c43_oai21_1       9.9 um
   INVx1_ASAP7_75t_R      spare_c44_inv_2         6.0 um
   INVx1_ASAP7_75t_R      spare_c38_inv_2        29.6 um
   NOR2x1_ASAP7_75t_R     spare_c38_nor2_2       13.0 um
   INVx1_ASAP7_75t_R      spare_c37_inv_1        39.9 um
   INVx1_ASAP7_75t_R      spare_c37_inv_2        38.7 um
   NOR2x1_ASAP7_75t_R     spare_c37_nor2_1        1.3 um
   NAND2x1_ASAP7_75t_R    spare_c31_nand2_2      28.5 um
   NOR2x1_ASAP7_75t_R     spare_c31_nor2_2       25.4 um
   NAND2x1_ASAP7_75t_R    spare_c45_nand2_1      29.1 um
   NAND2x1_ASAP7_75t_R    spare_c44_nand2_2       5.6 um
   NOR2x1_ASAP7_75t_R     spare_c44_nor2_1       13.1 um
   NAND2x1_ASAP7_75t_R    spare_c32_nand2_2      53.2 um
   NAND2x1_ASAP7_75t_R    spare_c38_nand2_1      33.6 um
   NOR2x1_ASAP7_75t_R     spare_c26_nor2_2       37.5 um
   NAND2x1_ASAP7_75t_R    spare_c26_nand2_2      37.8 um
   NAND2x1_ASAP7_75t_R    spare_c32_nand2_1      54.2 um
   NAND2x1_ASAP7_75t_R    spare_c37_nand2_1      36.4 um
   NOR2x1_ASAP7_75t_R     spare_c31_nor2_1       17.2 um
   NAND2x1_ASAP7_75t_R    spare_c44_nand2_1       7.4 um
   NAND2x1_ASAP7_75t_R    spare_c37_nand2_2      36.0 um
   NOR2x1_ASAP7_75t_R     spare_c37_nor2_2       16.9 um
   NAND2x1_ASAP7_75t_R    spare_c25_nand2_2      37.1 um
   NOR2x1_ASAP7_75t_R     spare_c25_nor2_2       12.3 um
   NAND2x1_ASAP7_75t_R    spare_c19_nand2_1      37.5 um
   AOI21x1_ASAP7_75t_R    spare_c44_aoi21_1       7.5 um
   INVx1_ASAP7_75t_R      spare_c39_inv_1        37.6 um
   NAND2x1_ASAP7_75t_R    spare_c39_nand2_1      42.9 um
   NOR2x1_ASAP7_75t_R     spare_c33_nor2_1       24.4 um
   NAND2x1_ASAP7_75t_R    spare_c38_nand2_2      30.6 um
   NAND2x1_ASAP7_75t_R    spare_c31_nand2_1      56.5 um
   NOR2x1_ASAP7_75t_R     spare_c32_nor2_1       18.0 um
   NAND2x1_ASAP7_75t_R    spare_c26_nand2_1      28.6 um
   NOR2x1_ASAP7_75t_R     spare_c26_nor2_1       37.4 um
   NAND2x1_ASAP7_75t_R    spare_c36_nand2_1      59.2 um
   NAND2x1_ASAP7_75t_R    spare_c35_nand2_2      65.8 um
   NOR2x1_ASAP7_75t_R     spare_c35_nor2_1        4.0 um
   NAND2x1_ASAP7_75t_R    spare_c41_nand2_2      68.8 um
   NAND2x1_ASAP7_75t_R    spare_c42_nand2_1      48.1 um
   NOR2x1_ASAP7_75t_R     spare_c35_nor2_2       25.7 um
   NAND2x1_ASAP7_75t_R    spare_c29_nand2_2      24.8 um
   NAND2x1_ASAP7_75t_R    spare_c36_nand2_2      57.1 um
   NAND2x1_ASAP7_75t_R    spare_c42_nand2_2      40.9 um
   NOR2x1_ASAP7_75t_R     spare_c36_nor2_2       13.2 um
   NAND2x1_ASAP7_75t_R    spare_c43_nand2_1      12.7 um
   NAND2x1_ASAP7_75t_R    spare_c43_nand2_2      11.9 um
   NOR2x1_ASAP7_75t_R     spare_c42_nor2_1       30.3 um
   NAND2x1_ASAP7_75t_R    spare_c30_nand2_1      38.0 um
   NOR2x1_ASAP7_75t_R     spare_c24_nor2_1       25.4 um
   NAND2x1_ASAP7_75t_R    spare_c25_nand2_1       2.4 um
   NOR2x1_ASAP7_75t_R     spare_c25_nor2_1       12.7 um
   NOR2x1_ASAP7_75t_R     spare_c32_nor2_2       12.6 um
   eco141_net_42: 1 loads up to 76.1 um away, spare_c44_buf_1 1.2 um from the driver
   eco141_net_56: 1 loads up to 75.4 um away, spare_c44_buf_2 2.3 um from the driver
   eco141_net_2: 1 loads up to 69.9 um away, spare_c38_buf_2 1.6 um from the driver
   eco141_net_4: 1 loads up to 87.9 um away, spare_c43_buf_1 0.3 um from the driver
   eco141_net_8: 1 loads up to 82.7 um away, spare_c30_buf_2 1.6 um from the driver
   _010881_: 1 loads up to 63.1 um away, spare_c43_buf_2 8.9 um from the driver
   net178: 1 loads up to 72.4 um away, spare_c45_buf_1 15.3 um from the driver
   u_regs.read_data_q[3]$_SDFF_PP0_/D: _033236_ XOR difference -> spare_c44_xor2_1 (8.9 um from the register)
