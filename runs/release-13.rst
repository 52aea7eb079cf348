release-13: the first-error register by an ECO of release 1.2.1's routed layout
===============================================================================

Release 1.3 is release 1.2.1 with the read-only register ERROR_INFO at
0x01C: a valid bit, the kind (duplicate, late copy, framing error) and the
tag and device of the first error since the last counter clear or core
reset. It was made by an ECO of release 1.2.1's routed database, which keeps
the abstract. Release 1.2.1 stays as it is: the release commit rebuilds its
routed DEF byte for byte (MD5 4f3feb5b7e087e85b0bf996e0fc541fb) and
``make signoff`` signs it off first. The figures below come from run
signoff-15 (``signoff run signoff/aru_eco.toml --record`` on the ECO layout),
with release 1.2.1's from signoff-13.

The change, the plan and its review
-----------------------------------

The register, its crossing and the ECO plan are in ``doc/eco_13.rst``; the
interface and the specification describe the register as part of release
1.3. The plan was reviewed before the RTL was written, and the fourth review
in ``doc/design_review.rst`` lists the 19 findings and what covers each.
Three were errors: a core reset of two cycles could leave VALID read with
cleared fields (F6, F12, fixed by clearing the fab registers while the
synchronized core reset is 1), the read latency was one ``clk_fab`` cycle
short (F13), and the event's device taps ``held.device``, which steers the
write rotator on the block's least SRAM setup path (F10, watched below).

The RTL change is ``eco/rtl.patch``. The core keeps the register in
``u_cdc.core_status_q[23:10]`` and the event's tag and device in
``u_scoreboard``; fab takes the synchronized fields through one register and
VALID through two. The testbench and model changes are ``eco/tb.patch`` and
``eco/model.patch``. ``make eco-sources`` applies all three to copies in
``build/eco/src``.

The netlist change
------------------

``flow/eco_derive.py`` compares every register and output of the patched
RTL's synthesis with release 1.2.1's routed netlist by the function of its
fan-in cone (``build/eco/change.txt``). Of 11,143 endpoints, 10,852 kept
their cone, 68 are new registers and 223 lie in the changed units with
equal function but other cells; 192 of those come back to the net they
already have, and 31 are reconnected. Two registers of the release,
``u_regs.read_data_q[16]`` and ``[18]``, were constant 0 in release 1.2.1 and
come back from synthesis under another name suffix; the script takes them as
the same registers and gives them their new input cone.

.. list-table:: Netlist change by unit (derived change, before the ECO stage)
   :header-rows: 1

   * - Unit
     - Cells added
     - New registers
     - Cells removed
     - Pins reconnected
   * - ``u_cdc``
     - 166
     - 14 ``clk_core``, 43 ``clk_fab``
     - 2
     - 1
   * - ``u_regs``
     - 93
     - 0
     - 84
     - 25
   * - ``u_scoreboard``
     - 2
     - 11 ``clk_core``
     - 4
     - 3
   * - ``u_ingress``
     - 3
     - 0
     - 2
     - 2
   * - total
     - 264
     - 68
     - 92
     - 31

A cell is counted in the unit of the endpoint whose cone needed it first, so
``u_cdc``'s 166 cells include the scoreboard's 11 new registers, which the
crossing's cone reaches before the scoreboard's own.

The ECO stage added 44 isolation buffers and the timing round one hold
buffer, so the layout has 309 cells more: 68 SDFH scan flops, 78 INV, 44
BUF, 26 AO32, 19 NOR2, 13 OA331, 11 OA332, 8 OR2, 5 AO332, 5 OR3, 4 each of
AND2, AND3 and OR4, 3 each of AND4, AOI21, OA211 and OAI21, 2 AO33, and one
each of AND5, AO21, AO331, NAND2, OA21 and HB2. Of the 92 removed cells, 84
are in ``u_regs``: the old read multiplexer and the two tie cells that fed
the constant registers. The other eight are gates of the changed selects in
``u_cdc``, ``u_ingress`` and ``u_scoreboard``.

The ECO stage
-------------

``make eco-layout`` copies release 1.2.1's routed database into the flow
variant ``eco13`` and runs ``flow/eco_apply.tcl`` and
``flow/eco_timing.tcl`` on it:

- new cells placed at the mean place of what they connect to and legalized
  with every release cell locked (at most 11.1 um from that place);
- each new register swapped to its scan twin and hung on the nearest
  ungated leaf of its clock's tree; the 68 registers went on six leaves
  that drive ``u_cdc``, ``u_regs``, ``u_scoreboard``, ``u_bank_sched`` and
  ``u_scalar`` flops, none of them an SRAM, clock gate or early ingress
  leaf;
- each new register stitched between two neighbouring flops of its clock
  where it adds the least wire, and the chain boundaries moved so that the
  16 chains stay balanced (15 of 639 flops and one of 640; 126 links made
  again). This does not follow the plan's order by clock arrival; the
  chains' shift hold is met at every corner and the shift simulation passes;
- only the touched nets routed again (global route incremental, then
  detailed route), the routed timing round, fill, and the flow's final
  report with its threshold swap.

The first try on the real patch failed the flow's final report: setup
-92.4 ps at SS into ``g_bank[7].u_bank.u_macro/wd_in[23]``. The path report
showed the cause: a new AO32 of the error select read ``_059226_/Y``, a net
of the write rotator's select, from far off, and that net went from 3.9 fF
to 23.2 fF (slew 59 to 196 ps). The ECO stage now gives every release net
that new cells read more than 10 um from its driver a buffer beside the
driver, which alone drives the new loads (44 nets). The path is back to
+22.1 ps (release +28.8 ps) in the flow's routed analysis at SS, and the
worst setup of the final report to +10.1 ps (release +10.0 ps).

The SRAM write data, watched after F10, in the flow's routed analysis at SS:

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - release 1.2.1, ps
     - 57.4
     - 78.4
     - 49.3
     - 29.1
     - 49.1
     - 83.6
     - 56.3
     - 28.8
   * - release 1.3, ps
     - 53.3
     - 67.7
     - 32.3
     - 19.8
     - 40.9
     - 72.9
     - 40.9
     - 22.1

Every bank lost slack, 4 to 17 ps, from the isolation buffers' pins and the
threshold swap's new choices; the least is bank 3 at +19.8 ps.

The frozen figures
------------------

Sign-off's [frozen] check against release 1.2.1's routed DEF (signoff-15)::

   PASS  frozen       4 of 4 items passed
           ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 309, cells_removed 92, cells_moved 1, cells_resized 1689, nets_rerouted 757
   cells_disturbed: 93 (at most 540)
   nets_rerouted: 757 (at most 1191)

The moved cell is ``u_scalar.step[0]``, 0.27 um along its row; which step
of the ECO stage moved it was not traced. The 1,689 resized cells are the final threshold swap's
changes. Our own ``flow/eco_check.tcl`` counts 666 nets with changed wiring
or new (sign-off counts 757 by its own rule) and the same cells.

Timing before and after
-----------------------

Sign-off's worst slack in ps for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2.1 (signoff-13)
     - Release 1.3 (signoff-15)
   * - setup, func, SS / TT / FF
     - +16.4 / +164.7 / +237.6
     - +17.0 / +164.6 / +238.0
   * - hold, func, SS / TT / FF
     - +21.9 / +13.7 / +5.8
     - +23.1 / +13.8 / +5.8
   * - setup, shift, SS / TT / FF
     - +736.6 / +809.8 / +848.2
     - +740.0 / +811.7 / +848.0
   * - hold, shift, SS / TT / FF
     - +21.9 / +13.7 / +5.8
     - +23.1 / +13.8 / +5.8

The other targets of release 1.2.1 on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2.1
     - Release 1.3
     - Checked by
   * - port-register spread (47.1 ps)
     - 32.9 ps
     - 33.5 ps
     - sign-off clocks
   * - SLVT share (28%)
     - 7.5%
     - 7.3%
     - ``flow/check_targets.py``
   * - IR drop (3%)
     - 0.87%
     - 0.87%
     - sign-off ir
   * - head_cycles (64)
     - 64
     - 64
     - sign-off goals
   * - scan shift, 16 chains
     - 634 and 635 flops
     - 639 and 640 flops
     - ``flow/scan_shift_sim.py``
   * - four-state reset check
     - pass
     - pass
     - ``make xcheck``
   * - floorplan
     - pass
     - pass
     - ``flow/check_floorplan.py``
   * - bank channel slices (85%), overflow 0
     - 81.7% (M3), 0
     - 80.5% (M2), 0
     - ``flow/congestion.py``
   * - hold cells (1,708)
     - 960
     - 961
     - ``flow/backend_cells.py``
   * - standard-cell leakage (0.0795 mW)
     - 0.0511 mW
     - 0.0487 mW
     - sign-off goals
   * - logic power (21.055 mW)
     - 20.44 mW
     - 20.46 mW
     - sign-off goals
   * - cell area (8,839.98 um²)
     - 8,583.7 um²
     - 8,619.4 um²
     - sign-off goals

The channel's figures are not measured at the same step: release 1.2.1's
map comes from the layout's global route, release 1.3's from the ECO's
incremental global route on the routed database (``flow/eco_congestion.tcl``).

Checks of the patched RTL
-------------------------

- Equivalence: ``make eco-equiv`` proves the ECO layout's netlist equal to
  the patched RTL in full (about 2 minutes). With the new synthesis's
  stages as hints the job ended with no answer after 14 minutes,
  since the netlist keeps release 1.2.1's cells; the job now runs without
  them. Sign-off's own equiv and rtl checks pass; the rtl check rests 932 of
  31,536 compare points on random simulation.
- Bench: the 12 entries of sign-off's bench pass, the new ``error_info`` run
  among them, and the same 13 runs pass in the four-state simulator
  (``make eco-bench-sim``). Sign-off takes at most 12 entries, so
  ``window`` and ``enable`` share one (``+test=window +then=enable``); in
  that entry only ``window`` starts from a random power-up state.
- Mutants on the patched RTL: 28 of 30 (93.3%, at least 85%) and 18 of 20
  control mutants (90%, at least 70%). The survivors are 11, 17, 92 and 112,
  the release's known four (runs/mutants-1; 112 is the scalar unit's
  ``addend_zero``, numbered 111 there). Every mutant drawn in the new logic
  was caught: two in sign-off's draw and three more in draws with seeds 2
  and 3. Coverage 98.0% of lines, 96.9% of branches.

Checks seen to fail
-------------------

- The ``error_info`` run failed on each of 19 wrong copies of the patched
  RTL, among them tag and device swapped, the first-only rule dropped, the
  framing error winning over the held beat, the erroring beat's sideband
  taken, the F6 fix removed (``a core reset of 2 cycles, ENABLE 0:
  ERROR_INFO 00000001 in read 6``), VALID through one register and through
  four, the clear mask removed, and the old ID (caught by the ``ahb`` run).
- ``make eco-equiv`` with release 1.2.1's RTL as the reference:
  a difference found, first at ``ahb_hrdata[8]`` (the REVISION field),
  and the target failed.
- ``flow/eco_check.tcl`` on a copy of the ECO DEF with 600 cells moved by
  one site: ``ECO CHECK FAIL: removed plus moved 693 (limit 540)``.
- ``flow/compare_lef_pins.py`` on a copy of release 1.3's LEF with
  ``in_data[0]`` moved by 0.864 um: ``FAIL lef-pins: 1 of 856 pins differ``.
  On the two real LEFs: ``PASS lef-pins: 856 pins equal in name, direction,
  use, layer and shape``; the two files are equal byte for byte.

Weaknesses
----------

- Zero-delay simulation has no skew between the synchronizer's bits, so a
  copy without the fab field register passes every run. The rule of one
  register for the fields and two for VALID rests on the crossing bound of
  one ``clk_core`` period, which sign-off's slack checks.
- The race check places the capture one core edge after the link accepts
  the beat, from the RTL's structure; the specification gives no latency
  from the handshake.
- ``doc/eco_13.rst`` says that a held beat 0 that waits can be dropped as a
  duplicate after a younger beat's framing error is counted. By reading the
  RTL, a beat 0 is judged in its first held cycle, so this case may not
  occur; it is not tested.
- The bench pairs a framing error followed by a duplicate or late copy in
  consecutive cycles, not the other order, which no stimulus was found to
  make.
- Short core resets keep ``core in reset`` for about four core cycles only
  with CTRL.ENABLE low; the sweep covers both.
- New registers are stitched by least wire, not by clock arrival as the plan
  says (above).

The release commit
------------------

Release 1.3 is commit 0af2186 (tag v1.3). ``make signoff`` on a clean
checkout of it (run signoff-16, 59 minutes with eight layout threads;
excerpts in ``runs/reports/signoff-16-aru.txt`` and
``runs/reports/signoff-16-aru_eco.txt``) rebuilt release 1.2.1's routed DEF
(MD5 4f3feb5b7e087e85b0bf996e0fc541fb) and the ECO's (MD5
7c34a37249a45eb77410cfcc4e4128f0, as in signoff-15), and gave::

   SIGNOFF PASS aru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   HANDOFF PASS
   SCAN PASS 16 chains, 643 pattern bits, flops per chain 0:635, ... 15:634
   bench in the simulator: 13 of 13 passed
   SIGNOFF PASS aru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   HANDOFF PASS
   PASS lef-pins: 856 pins equal in name, direction, use, layer and shape
   SCAN PASS 16 chains, 648 pattern bits, flops per chain 0:639, ... 15:640
   PASS slvt_share 7.3% of 54273 cells (limit 28.0%), LVT 11686, SLVT 3959, RVT 38628
   make signoff-eco: every step ran and passed
   make signoff: every step ran and passed; the sign-off verdicts are the command's own lines above

CI passed on a clean clone of the same commit in 6.4 minutes (run ci-10),
with the patched model tests and bench.

The picture
-----------

``runs/eco13_cells.png`` (``make eco-picture``, from the ECO layout of
signoff-15): the 309 added cells are highlighted, at the north edge by the
crossing and register logic and by the scoreboard near the top of the bank
columns.

.. image:: eco13_cells.png
   :width: 480
   :alt: release 1.3 layout with the ECO's cells highlighted
