fixes-1: the first transfer after a fab reset and the BASE_TAG load
====================================================================

Releases 1.5, 1.6 and 1.7 share release 1.4.1's register file, crossing
and scheduler, and with them two defects. Both are fixed by one patch,
``fixes/rtl.patch``, that each part takes after its own, and each part was
laid out again by the full flow on its own configuration and signed off
with its own limits. The bench runs that show the defects are in
``fixes/tb.patch``.

Causes and fixes
----------------

- AHB transfers at the first two ``clk_fab`` edges after a fab reset were
  answered OKAY and dropped. ``aru_reset_sync`` releases ``fab_rst`` two
  edges after ``rst_fab_n`` rises, and ``aru_ahb_regs`` held its write
  strobes, CTRL, BASE_TAG and the read data register in reset until then,
  as ``aru_cdc`` held the clear request. The address-phase registers (the
  write strobes and the read data register) now take no reset, because a
  master in reset drives HTRANS IDLE, and a write in its data phase lands in
  CTRL or BASE_TAG, and starts a clear, while ``fab_rst`` is still 1. The
  crossings' structure is unchanged: ``rst_fab_n`` still reaches only its
  synchronizer.
- BASE_TAG was loaded while the last head's beats were still in the lanes
  and the egress. ``aru_scoreboard`` forms the load with ``!merge_open``,
  and ``merge_open`` fell in the cycle of the head's last read. It now also
  holds while a read's credit is not back (reads in flight, lane results,
  the egress FIFO), and the top level adds the egress's output register.

A second form of the slave's fix held a write made while ``fab_rst`` was 1
for one edge and applied it only if the reset had fallen, so that a write
made during the reset had no effect at all. It delayed a CLEAR written at
the first edge by one edge: CTRL read CLEAR at 0 in the next transfer, and
DUP_COUNT still read the old count in the one after, which ``fab_first``
caught on all three parts. That form was dropped. With the kept form, a
write made while ``rst_fab_n`` is low, which only a master outside the reset
can make, shows in CTRL or BASE_TAG for one ``clk_fab`` cycle without
reaching the core, and a CLEAR then starts a clear that the reset cuts
short. The interface asks the master to hold HTRANS IDLE during the reset.

Bench runs
----------

- ``fab_first`` (after ``fab_reset`` in one run): two duplicates counted,
  then fab resets of 2, 5, 8 and 11 cycles, each followed, from the first
  to the fourth ``clk_fab`` edge after the release, by reads of DUP_COUNT,
  ERROR_INFO, ID and CTRL or a BASE_TAG write read back, then CLEAR and
  ENABLE written at the first edge. The patch also lets the bench's AHB
  checker take a read in the two edges after the release as served.
- ``base_hold`` (after ``core_reset`` in one run): ENABLE rising while the
  only head's last beats are still in the lanes or the egress, with
  BASE_TAG 59 tags back (the next head must not wait) or at the head itself
  (heads x + 1 to x + 9 must leave), with ``out_ready`` low for 500 cycles
  and in 14 trials with ``out_ready`` high, the enable moved one core cycle
  a trial from before the last read to the last beat.

``make fixes-before`` runs both on each part as released (its own patches
and the bench patch, without ``fixes/rtl.patch``) and passes only if every
run fails on its own check and on nothing else:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Part
     - RTL
     - ``fab_first``
     - ``base_hold``
   * - 1.5, 1.6, 1.7
     - as released
     - fails, stopped after 20 failures; the first is ``BASE_TAG read at
       clk_fab edge 2 after a fab reset of 2 cycles gives 00000000``, and
       DUP_COUNT, ERROR_INFO and ID read 0 at edges 1 and 2
     - fails with 13 (1.5, 1.7) or 14 (1.6) failures; trial a: ``0 of the 2
       heads from tag 119 left, INGRESS_WAITING read 1 in 22 reads of 24``,
       trial b: ``0 of the 9 heads from tag 122 left``, and every trial c
       with the enable after the last read
   * - 1.5, 1.6, 1.7
     - fixed
     - passes
     - passes

Run on the fixed RTL in place of the released, the target reports each part
as passing before the fixes and fails, as it should. Both runs take under
0.1 s each in sign-off's simulator on the fixed parts, and each part's bench
stays at twelve runs.

Layouts
-------

Each part was laid out again by the full flow on its own configuration at
four threads: release 1.5 as run r15-21, release 1.6 as r16-8 and release
1.7 as r17-10. Release 1.6 keeps its outline (141.696 x 183.060 um), which
``flow/outline.py`` now takes from the part's released netlist
(``build/fixes/rel16``) instead of the fixed one, whose 236 more cells gave
142.128 x 183.600 um. Releases 1.5 and 1.7 keep the frozen outline as
before.

The first layouts of the fixed RTL (r15-19, r16-6, r17-4) were replaced by
those of the second form of the slave's fix (r15-20, r16-7, r17-5), and
those again by the kept form (r15-21, r16-8, r17-6), whose flow figures
equal the first set's.

Release 1.7's r17-6 left M3 at 86.91% in the bank channel's 4.6 um slice at
y = 80.4 um, the south end of the channel band, against the 85% target
(``make signoff-r17``'s channel check failed, signoff-34); global route had
no overflow and the route is clean. Before the fixes the highest slice was
83.71% (M7). Global route alone with the band moved 5 um south gave 85.25%
(r17-7). With the band 6 um longer to the north it gave 83.11% and no slice
over 85% (r17-8), but the routed layout (r17-9) reached the threshold swap
with 6.9 ps of setup slack instead of 23.4 ps, kept more LVT cells, and
sign-off failed its logic power goal (signoff-37, 21.28 mW against 21.055
mW, cell leakage 0.0769 mW of 0.0795 mW). The base band stays, and r17-10
rebuilt r17-6 byte for byte (routed DEF MD5
1d624b494c00bbdafe552737c65e9ce3). Release 1.7 misses its channel
target; why the fixes moved the slice is not shown.

Sign-off runs
-------------

- signoff-33: sign-off of r16-8 with ``make signoff-r16``'s own checks, the
  views made first by ``make views``: 28 passed, and the record check failed
  on one figure, cell leakage 0.0330 mW against the recorded 0.0296 mW.
  Every own check passed (``HANDOFF PASS``, LEF pins in order, routed
  netlist equivalent, 16 chains shifted, floorplan, targets, hold cells,
  channel slices, reset check, SRAM leakage, spares).
- signoff-34: the same on r17-6: 28 passed, the record check failed on cell
  leakage (0.0558 mW against 0.0498 mW), and the channel check failed as
  above. The base LEF's build failed there because signoff-33 built it at
  the same time; the pin check that reads it passed.
- signoff-35: ``signoff run signoff/aru_l2.toml --record`` on r16-8:
  ``SIGNOFF PASS aru_l2: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. It wrote release 1.6's rows of
  ``runs/signoff.csv``.
- signoff-36: ``make signoff-r15``'s steps on r15-21 with the sign-off run
  given ``--record``, the views made first by ``make views``: ``SIGNOFF
  PASS aru_1125: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``, and ``make signoff-r15: every step ran and
  passed``.
- signoff-37: ``signoff run signoff/aru_tp.toml --record`` on r17-9:
  ``SIGNOFF FAIL aru_tp: 27 passed; failed: goals``, logic power 21.28 mW
  against 21.055 mW. Its rows of ``runs/signoff.csv`` were not kept.
- signoff-38: ``signoff run signoff/aru_tp.toml --record`` on r17-10, the
  layout of signoff-34: ``SIGNOFF PASS aru_tp: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, with signoff-34's
  figures. It wrote release 1.7's rows. Its own checks are signoff-34's.

- signoff-39 and signoff-40: ``--record`` again on r16-8 and r15-21, the
  layouts of signoff-35 and signoff-36, whose rows of ``runs/signoff.csv``
  were lost when the file was checked out to drop signoff-37's: ``SIGNOFF
  PASS aru_l2: 28 passed`` (signoff-39) and ``SIGNOFF PASS aru_1125: 28
  passed`` (signoff-40), with the figures of signoff-35 and signoff-36.

Two earlier sign-off runs, on r16-6 and on r15-21, were killed by the
kernel when memory ran out with the views of two parts and CI beside them,
and one on r16-7 was stopped when that form of the fix was dropped. Their
partial results decided nothing.

Before and after
----------------

Sign-off's figures, the first layouts' from their release runs (release
1.5: signoff-25, release 1.6: signoff-29, release 1.7: signoff-31), the
fixed ones' from signoff-36, signoff-35 and signoff-37:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 1.5 first
     - 1.5 fixed
     - 1.6 first
     - 1.6 fixed
     - 1.7 first
     - 1.7 fixed
   * - setup at SS, func (ps)
     - +22.3
     - +24.8
     - +10.9
     - +16.9
     - +16.4
     - +16.1
   * - setup at TT / FF (ps)
     - +152.7 / +218.3
     - +159.7 / +223.4
     - +162.5 / +240.0
     - +173.8 / +252.9
     - +160.8 / +234.8
     - +170.1 / +247.5
   * - hold at FF (ps)
     - +4.3
     - +4.3
     - +4.0
     - +5.3
     - +5.3
     - +4.1
   * - shift setup at SS (ps)
     - +717.1
     - +693.0
     - +680.5
     - +730.7
     - +743.2
     - +739.5
   * - port-register spread (ps)
     - 37.3
     - 34.5
     - 32.3
     - 38.5
     - 42.8
     - 37.3
   * - cell leakage (mW)
     - 0.0704
     - 0.0725
     - 0.0296
     - 0.0330
     - 0.0498
     - 0.0558
   * - logic power (mW)
     - 21.89
     - 22.32
     - 20.37
     - 20.37
     - 20.68
     - 20.88
   * - cell area (um²)
     - 8,842.7
     - 8,859.5
     - 6,249.4
     - 6,280.5
     - 8,736.9
     - 8,736.6
   * - hold cells
     - 617
     - 800
     - 624
     - 909
     - 773
     - 778
   * - SLVT share
     - 12.2%
     - 10.7%
     - 5.6%
     - 5.9%
     - 6.3%
     - 8.3%
   * - highest channel slice
     - 84.31% (M3)
     - 83.87% (M3)
     - 83.08% (M3)
     - 81.65% (M3)
     - 83.71% (M7)
     - 86.91% (M3)
   * - IR drop, worst rail
     - 1.67%
     - 1.59%
     - 0.86%
     - 0.86%
     - 1.59%
     - 1.59%

Open, weak or unchecked
-----------------------

- ``make signoff`` on a clean checkout did not run on these layouts, so no
  run compared them with the rows that their own runs wrote.
- ID reads as before, so software cannot tell a fixed part from a first
  layout.
- Release 1.7 misses its bank channel target (86.91% against 85%).
- Hold cells grew in every part, and hold at FF is under the repair's 5 ps
  margin in releases 1.5 (+4.3 ps) and 1.7 (+4.1 ps); neither was examined.
- Release 1.5's logic power rose to 22.32 mW of its 22.5 mW goal.
- The layouts ran at four threads; ``make signoff`` at another thread count
  may give other layouts.
- ``base_hold`` classifies trial c by the 14 cycles (15 with two lanes)
  between the last read and the last beat, which a probe and the
  specification give, not the ports.
