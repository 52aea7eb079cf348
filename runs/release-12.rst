release-12: hold at its cause, leakage by threshold voltage, the band cleared
===========================================================================

Release 1.1 (run signoff-9, layout of signoff-5) carried 5,125 hold cells and a
hot band in the bank channel. This record covers their causes, the fixes, the
attempts that did not serve, and the before-and-after figures. "Before" is the
layout of release 1.1 as rebuilt by signoff-9; "after" is the layout of run
signoff-10, ``make signoff`` on a clean checkout of commit 2e792ce, whose
routed DEF is byte-identical to the one the figures below were measured on.
Hold cells are counted by ``flow/backend_cells.py``: every cell of an HB*
delay master and every cell that hold repair named.

Causes
------

``flow/backend_cells.py`` on the layout of release 1.1 put the 5,125 hold
cells in front of:

- the ingress port registers, 2,680 (2,631 in the bank channel): their
  inputs have a minimum delay of 0 from the registers' mean clock arrival,
  they sat at the mean, and the early-late derates on the reference and on
  the register's own clock ask about 25 ps at FF and 30 ps at SS;
- SRAM input pins, 615: every SRAM input needs 50 ps of hold at every corner
  (typical view), and the SRAMs were clocked like their neighbours, banks 1
  and 5 up to 76 ps after the register mean at SS;
- scan inputs, 619, and other registers, 1,045, mostly in the lanes;
- output ports, 166: HB1xp67 chosen by sizing as the smallest buffer, not
  for hold (their hold slack was about 50 ps).

Two causes lay in the repair itself. At global route 163 ends missed the
5 ps margin by at most 4.1 ps, and the repair added 1,689 hold buffers,
since it also pads ends that meet the margin. And hold repaired on placement
and global-route estimates fixed misses that the extracted layout did not
have.

Fixes
-----

- Hold is repaired once, on the routed layout's extracted wires (with
  sign-off's cut resistances), only at ends under the 5 ps margin; the tree
  and global-route steps repair setup alone. The HB delay cells are barred
  from every other step (see ``tools/``).
- Ingress: the skid and held registers are built 40 ps early by the tree
  builder, and the 576 payload ports' buffers are HB3xp67 delay cells
  (``flow/port_buffers.tcl``, which also adds the buffer that design repair
  had left off 7 ports).
- SRAMs: the clock pins hang on the root's net through a spine buffer for
  each half of the bank columns and a buffer at each pin
  (``flow/clock_plan.tcl``). The plan, its figures at SS and FF and a
  review of it are in the specification's clocking section and
  ``doc/design_review.rst`` (third review).
- Scan: inside each run between lockup latches the chains go from later
  clock leaves to earlier ones, in 10 ps steps (``flow/scan_order.tcl``).
- Leakage: the final stage moves cells to LVT and RVT where the slack at SS
  allows, keeping 10 ps (``flow/vt_swap.tcl``).
- The band: global placement keeps the channel clear from y = 79 to 108 um
  (``flow/macros.tcl``).

Attempts that did not serve, in order:

- hold repair without padding, alone: 3,126 hold cells;
- the ingress clock gates fed from the root's net: the gain was mostly wire
  delay, which does not scale with the corner, so the registers came out
  about 40 ps early at SS but 8 to 20 ps at FF, and 2 of 3 ingress hold
  cells stayed; the tree builder's planned latency replaced it;
- HB cells barred from setup repair while hold was still repaired in the
  tree step: setup repair then inserted its own hold buffers of BUF cells,
  1,545 hold cells in all; the hold repair on the routed layout replaced it;
- for the band, first the hold cells out of the channel (3,248 there before,
  about 650 after): the band stayed at 90 to 92%; then a channel 2.16 um
  wider (17.28 um): the placer filled it and the band stayed at 92%; then the
  soft blockage, which cleared it.

A first threshold swap read timing from parasitics extracted in the session
without writing them out, which leaves the couplings out: it saw +10 ps where
sign-off saw -93.5 ps. The swap now writes the SPEF and reads it back, and its
timing equals sign-off's.

Checks seen to fail
-------------------

- ``flow/backend_cells.py`` fails on release 1.1's layout against the bound
  (``FAIL hold cells 5125 above 1708``, exit 1) and on a netlist cut short
  (``has no endmodule (cut short?)``, exit 1).
- ``flow/congestion.py --slice-limit 85`` fails on release 1.1's congestion
  map: M3 at 90.08%, M5 at 87.69% and M7 at 90.51% in the slice from y = 89.6
  to 94.2 um, exit 1.
- The flow's placed-design check failed once on a trial of this release: the
  ingress port buffers that ``flow/port_buffers.tcl`` adds had no supply
  connections (``CHECK FAIL supply pins on VDD and VSS``). The script now
  connects them; the routed DEF did not change (the final stage connects every
  cell), byte for byte.
- The threshold swap's own check (``FLW-0962``, setup under its 10 ps margin)
  stopped a trial whose take-back did not converge in 20 rounds; a step that
  does not clear is now taken back whole.
- The routed round's wiring check (``FLW-0971``) stopped a trial that left a
  loop in a net's wiring; it now fails only when the round adds faults, and
  in the released layout the round removed the one loop that routing left.

Weaknesses found on the way
---------------------------

- The flow's sessions hold the slow and the fast corner together, and an
  input delay counted from a reference register then takes that register's
  arrival from the other corner: in a two-corner session a scan input read
  -46 ps of hold at SS that one-corner timing does not have. The flow's own
  repair and checks see it; sign-off, one corner a session, does not. The
  threshold swap judges setup alone for that reason (a slower cell only adds
  hold), and hold is repaired on the routed layout, whose round times each
  corner as sign-off does.
- 259 of the 960 hold cells are plain buffers that setup repair inserted to
  keep hold before the routed round; they count as hold cells.
- The SRAM clocks arrive 23 to 29 ps later than the plan's aim at FF (the
  earliest feed the tree offers); hold at the SRAM pins is met, with 155 hold
  cells in front of the 128x64.

The release commit
------------------

``make signoff`` on a clean checkout of the release commit f20ec2d (run
signoff-11, excerpt in ``runs/reports/signoff-11.txt``) rebuilt the same
routed DEF as signoff-10 (MD5 4f3feb5b...) and gave::

   OPEN  goals        5 of 6 items passed
           fail leakage_power_mw: 1.2112 (at most 0.9491) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN aru (not signed off): 28 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults
   HANDOFF PASS
   SCAN PASS 16 chains
   PASS hold cells 960 within 1708
   make signoff: every step ran and passed

CI on a clean clone of it passed in 322 s (run ci-8).

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - hold cells
     - 5,125 (338.0 um²)
     - 960 (80.26 um²), limit 1,708
   * - by kind
     - HB1 3,748, HB2 555, HB3 340, HB4 482 (773 of them port buffers)
     - HB3 576 (the ingress port delay cells), HB1 125, and 259 plain buffers (BUFx2 132, BUFx4 127) named by hold repair
   * - by region: bank channel, outer column, north strip, lane region
     - 3,248, 15, 221, 1,641
     - 579, 48, 180, 153
   * - by endpoint: SRAM pins, port registers, scan inputs, output ports,
       other registers
     - 615, 2,680, 619, 166, 1,045
     - 155 (all before the 128x64), 602, 177, 0, 26

Area, power and leakage
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, TT workload unless named)
     - before (signoff-9)
     - after (signoff-10)
   * - cell area
     - 8,839.99 um²
     - 8,583.74 um²
   * - placed cells
     - 58,178
     - 54,056
   * - power
     - 82.40 mW
     - 81.74 mW
   * - logic power (power less the SRAMs' figures)
     - 21.06 mW
     - 20.44 mW
   * - clock, sequential, combinational
     - 3.67, 9.45, 7.94 mW
     - 3.81, 9.14, 7.49 mW
   * - leakage at TT (sign-off)
     - 1.2655 mW
     - 1.2112 mW
   * - leakage at TT, standard cells alone (openroad report_power)
     - 0.106 mW
     - 0.052 mW
   * - leakage at SS (openroad report_power, all cells; standard cells)
     - 2.021 mW; 0.861 mW
     - 1.568 mW; 0.408 mW
   * - SLVT, LVT, RVT cells
     - 10.5% SLVT, no RVT
     - 7.5% SLVT, 24.3% LVT, 68.2% RVT

The leakage target (at most 0.949 mW at TT, 25% below 1.27 mW) is missed and
cannot be met by any change to the cells: the SRAMs' views give 1.160 mW of
leakage at every corner, 92% of release 1.1's figure. The threshold swap cut
the standard cells' leakage by half (0.106 to 0.052 mW at TT, 0.861 to
0.408 mW at SS), which is all the cells can give. The row stands in
``signoff/pending``.

Timing, clocks and the channel
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - before (signoff-9)
     - after (signoff-10)
   * - worst setup, func SS / TT / FF
     - +38.5 / +181.6 / +254.9 ps
     - +16.4 / +164.7 / +237.6 ps
   * - worst hold, func SS / TT / FF
     - +17.2 / +12.9 / +7.1 ps
     - +21.9 / +13.7 / +5.8 ps
   * - worst setup, shift SS
     - +763.9 ps
     - +736.6 ps
   * - worst hold, shift SS / TT / FF
     - +17.2 / +12.9 / +7.1 ps
     - +21.9 / +13.7 / +5.8 ps
   * - port-register spread (sign-off, largest over both modes)
     - 22.1 ps
     - 32.9 ps
   * - port registers from the mean, func, SS (flow's tree report)
     - 13.6 ps
     - 29.3 ps (bar 47.1 ps)
   * - clk_core mean insertion at SS, skew
     - 253.7 ps, 37.3 ps
     - 269.5 ps, 51.3 ps
   * - bank channel, highest slice per layer (4.6 um): M2, M3, M4, M5, M6, M7
     - 81.8, 90.1, 54.9, 87.7, 58.2, 90.5%
     - 79.2, 81.7, 52.4, 77.6, 57.5, 81.4%
   * - slices over 85% (M3, M5, M7)
     - 6, 5, 7 of 43
     - 0, 0, 0
   * - global-route overflow
     - 0
     - 0

From the reports
----------------

The flow's own log lines of signoff-10's layout (tree, global route, routed
round and final stage, in that order)::

   [INFO FLW-0905] Channel band from 79 to 108 um kept clear by global placement.
   [INFO FLW-0952] 576 ingress port buffers are HB3xp67_ASAP7_75t_L, 7 of them added
                   where design repair had left the port without one
   [INFO FLW-0926] Scan chains ordered by clock leaf: 1205 changes of leaf between
                   neighbours, 4522 before; 1 buffered shift paths unbuffered.
   [INFO RSZ-0032] Inserted 4 hold buffers.            (tree step, setup repair)
   [INFO FLW-0924] Port registers within 29.3 ps of their clock's mean arrival.
   [INFO RSZ-0032] Inserted 36 hold buffers.           (global route, setup repair)
   [INFO RSZ-0032] Inserted 219 hold buffers.
   [INFO RSZ-0032] Inserted 120 hold buffers.          (routed round, hold)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0970] Routed round: 125 cells added, worst setup 24.1 ps, worst hold 5.1 ps,
                   0 wiring faults (0 before).
   [INFO FLW-0960] Threshold voltages before: L 137528, SL 11499, R 447; worst setup 23.9 ps
   [INFO FLW-0960] Threshold voltages after: R 37189, SL 10024, L 102261; worst setup 10.0 ps

Release 1.1's global-route step, for comparison (signoff-9)::

   [INFO RSZ-0046] Found 163 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1689 hold buffers.

``flow/backend_cells.py`` on the two layouts (``make backend-cells``)::

   before: hold cells: 5125 ... FAIL hold cells 5125 above 1708
   after:  hold cells: 960  ... PASS hold cells 960 within 1708

Sign-off (signoff-10, excerpt in ``runs/reports/signoff-10.txt``)::

   FAIL  goals        5 of 6 items passed
           fail leakage_power_mw: 1.2112 (at most 0.9491)
   FAIL  record       12 of 16 items passed   (renewed with --record on the same layout)
   SIGNOFF FAIL aru (not signed off): 27 passed; failed: goals, record;
     not applicable: frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=8583.7 power_mw=81.741 setup_slack_ns=0.016374
     hold_slack_ns=0.005818 logic_power_mw=20.437

The flow's hold-cell (1,708) and channel-slice (85%) checks, the scan shift
simulation of all 16 chains, the views and the hand-off views against
sign-off (HANDOFF PASS) all passed in the same ``make signoff``.
