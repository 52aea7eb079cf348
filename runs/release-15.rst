release-15: the 1.125 GHz grade
===============================

Release 1.5 is the block's second speed grade: release 1.4.1's function,
REVISION 4 included, laid out anew by the full flow with ``clk_core`` at
888.888 ps, at release 1.2.1's frozen outline and pins. Its sources are
release 1.4.1's patched copies; no path report of the grade called for an
RTL change, so ``rel15/`` holds only the grade's design file and the
sources are release 1.4.1's byte for byte. Figures below come from run
signoff-24 (sign-off of run r15-18, the release layout, in the working
tree) unless a line names another run; run signoff-25 repeats them on a
clean checkout.

Sign-off runs
-------------

- signoff-25, ``make signoff`` on a clean checkout of a3bd1b3, 119 minutes
  beside signoff-26. Releases 1.4 and 1.4.1 were rebuilt byte for byte
  (routed DEF MD5 c3d098a48ec1fadbad653f798aaacf5c and
  55958d79ea135ae0ac909dbd92459032) and signed off, ``SIGNOFF PASS
  aru_r14: 29 passed`` and ``SIGNOFF PASS aru_r141: 30 passed``, every own
  check passing. The grade's layout came out as run r15-18's (MD5
  6d25c4df4c9afb5430d7f815f1db98e9), and sign-off gave ``SIGNOFF PASS
  aru_1125: 29 passed``, the record equal. Every own check of the grade
  passed but one: ``make views-check`` gave ``HANDOFF FAIL`` on the
  timing models' ``in_first`` hold against sign-off (model 21.782 ps,
  sign-off 27.841 ps at FF; 2.5 ps at SS and 4.7 ps at TT).
- The model was right and the check's reference wrong. Sign-off's
  ``sta.tsv`` keeps the worst path to each end, and ``in_first``'s worst
  hold end, ``u_scoreboard.frame_event``, has a worse path from
  ``in_valid`` (12.970 ps), so the report holds no figure for
  ``in_first``'s own path there. The check now finds each listed input's
  worst end in the hand-off views (``flow/port_endpoint.tcl``) and, where
  sign-off keeps another start there, holds the model to the port's own
  path in the views and the views to sign-off's figure at that end
  (commit cf6372c). Run on signoff-25's views and report (signoff-25b) it
  gives ``HANDOFF PASS``, with 12.970 ps in the views and in sign-off at
  that end. With sign-off's figure there changed to 18.970 ps it fails.
- signoff-26, ``make signoff-13`` on a clean checkout of a3bd1b3, 73
  minutes: releases 1.2.1 and 1.3 rebuilt byte for byte (MD5
  4f3feb5b7e087e85b0bf996e0fc541fb and 7c34a37249a45eb77410cfcc4e4128f0),
  ``SIGNOFF PASS aru: 29 passed`` and ``SIGNOFF PASS aru_eco: 30 passed``,
  every own check passing.
- signoff-27, ``make signoff`` on a clean checkout of cf6372c, the
  release 1.5 commit: ``SIGNOFF PASS`` for releases 1.4 (29 passed), 1.4.1 (30 passed) and 1.5 (``SIGNOFF PASS aru_1125: 29 passed``, record equal), ``HANDOFF PASS`` for each, and ``make signoff: releases 1.4, 1.4.1 and 1.5, every step ran and passed`` (104 minutes; routed DEFs as in signoff-25); the models' ``in_first`` hold is checked at its worst end, ``u_scoreboard.frame_event``.
- ci-14, CI on a clean clone of a3bd1b3: passed in 20.0 minutes with four
  layout threads, beside signoff-25. cf6372c changes only the views check,
  which CI does not run.

Excerpts: ``runs/reports/signoff-24-aru_1125.txt``,
``signoff-25-aru_r14.txt``, ``signoff-25-aru_r141.txt``,
``signoff-25-aru_1125.txt``, ``signoff-25b-views-check.txt``,
``signoff-26-aru.txt``, ``signoff-26-aru_eco.txt`` and ``signoff-27-aru_1125.txt``.

.. image:: release15_layout.png
   :alt: release 1.5: the routed layout of the 1.125 GHz grade

The picture is ``make rel15-picture``'s: the routed layout of run r15-18.

Budgets
-------

The grade's plan (specification, the 1.125 GHz grade) derives the budgets
by path class. Every ``clk_core`` path of the functional mode loses 52.3 ps,
and the absolute port budgets leave 512.9 ps inside for the ingress and
463.9 ps for the egress (565.2 and 516.2 ps in the base grade). The read
pipeline keeps 14 of its 15 cycles; the bank-to-lane transfer stays one
cycle. A fresh review of the plan, given the requirements and the
specification only, found ten faults (G1 to G10 in the design review); the
plan carries the fixes, and G10, a bound of the scalar unit under a stream
of framing errors, stays open for both grades.

Runs that decided something
---------------------------

Worst setup slack at SS by class (ps), from ``make rel15-paths`` on the
placed database and after the clock tree, with the stage's estimated
parasitics. Release 1.4's layout at its own 941.176 ps is given beside.

.. list-table::
   :header-rows: 1

   * - Class
     - r14, placed / tree
     - r15-1, placed / tree
     - r15-13, placed / tree
   * - lane stage
     - -24.5 / +25.1
     - -10.9 / +21.1
     - -8.4 / +19.8
   * - parameters into the lanes
     - -3.0 / +27.3
     - -3.2 / +25.7
     - -3.8 / +25.4
   * - scalar unit
     - +7.1 / +21.4
     - -7.3 / +19.0
     - -6.1 / +23.2
   * - ingress (``in_first`` to ``u_ingress.distance``)
     - +22.3 / +24.4
     - +15.2 / +31.4
     - +14.8 / +15.6
   * - egress (``out_ready`` to ``u_egress.count[4]``)
     - +19.5 / +20.7
     - +16.8 / +26.0
     - +17.4 / +17.0
   * - write into the SRAMs
     - +182.1 / +134.2
     - +124.5 / +143.3
     - +123.8 / +124.2

The SRAM read, the bank-to-lane transfer and the crossings have more than
300 ps at both stages. Sign-off's worst paths by class on the release layout
are in the specification's section on the grade.

- r15-1, the grade with the base grade's settings and the port-register
  limit at 42 ps. Sign-off (r15_try1) failed only on the missing record:
  setup +15.9 ps at SS, hold +3.8 ps at FF, leakage 0.0566 mW, logic power
  21.86 mW, area 8,836.2 um², port spread 36.7 ps, IR drop 0.92%. The
  grade's own channel check failed: M3 reached 87.59% in the bank channel's
  slice at y 80.4 to 85.0 um (5 of 43 slices over 85%; release 1.4: 83.1%).
  530 nets cross y = 90 um in the channel against 498 in release 1.4, and
  the east two thirds of the channel's columns in the band were at 95 to
  100% of M3, the west third at 55 to 75%.
- r15-2, the repair's setup margin at 20 ps from placement on: the extra
  buffering overflowed the global route (M7 85.9%, overflow 1). Stopped.
- r15-3, the threshold swap keeping 20 ps instead of 10: setup +25.5 ps in
  sign-off's timing and power, logic power about 22.05 mW. Taken for the
  grade.
- r15-4 and r15-7, each bank's output registers and the gates before them
  held to their bank's side of the band after global placement (469 and 293
  cells moved): overflow 1, M3 up to 88.1 and 89.2%, M7 88.7 and 89.4%. The
  moved cells pulled their other nets across the band instead.
- r15-5, r15-6 and r15-8, the SRAM clocks aimed 30 ps early instead of 45
  ps, to spare the write paths' repair: the band was unchanged (M3 87.6%).
  r15-5 also stopped in the final stage, since its routed layout had 19.0 ps
  and the swap's 20 ps margin reverted every swap and failed
  (FLW-0962). The swap now keeps the routed layout's own slack where that is
  less than its margin.
- r15-9, a routing adjustment over the band to push wires over the inner bank
  column: the adjustment counts as use in the check, overflow 448.
- r15-10, global placement without timing: M3 91.7%.
- r15-11, r15-3 with the synchronizer flops left out of the swap: the band
  as in r15-1.
- r15-12, the first cells of the 88 ingress ports beside the band moved into
  it: overflow 2, M3 98.9%. The held registers' wide fanout then crossed the
  band.
- r15-13, M5 straps at 10.8 um instead of 5.4 um over the whole core: every
  slice of the channel at or below 85% (M3 84.31%, M5 78.93%, M7 83.09%),
  sign-off's IR drop 1.54% VDD and 1.67% VSS (r15m_ir). Its routed layout
  kept only +5.7 ps, and sign-off (signoff-23) passed with +3.3 ps. Rebuilt
  as the variant r15 from the committed settings, it gave the same DEF (MD5
  b65eaa7331951ae2856119deb6112b1f).
- r15-14 to r15-16, fewer M5 straps over the channel alone (one or both
  pairs, and the pair at its west edge): M3 86.9, 86.5 and 86.4%, so the
  channel's own straps are not what held r15-1 over the limit.
- r15-17, the 16 and 32 crossing nets of longest reach held to M4 to M7:
  M3 87.1 and 86.5%.
- r15-18, r15-13 with the routed repair round closing setup to 20 ps: 36
  cells added, +21.2 ps on the extracted wires, no wiring fault; the swap
  then keeps 20 ps. Sign-off (signoff-24): SIGNOFF PASS, setup +22.3 ps.
  This is the release layout.

Release 1.5 beside release 1.4
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-19)
     - Release 1.5 (signoff-24)
   * - clk_core period
     - 941.176 ps
     - 888.888 ps
   * - setup, func, SS / TT / FF
     - +16.9 ps / +176.3 / +246.1
     - +22.3 ps / +152.7 / +218.3
   * - hold, FF / TT / SS
     - +3.6 ps
     - +4.3 / +10.2 / +15.9 ps
   * - shift setup at SS
     - +718.1 ps
     - +717.1 ps
   * - port-register spread (bar)
     - 38.2 ps (47.1)
     - 37.3 ps (44.4)
   * - standard-cell leakage at TT (goal)
     - 0.0521 mW (0.0795)
     - 0.0704 mW (0.106)
   * - whole leakage at TT
     - 1.212 mW
     - 1.2305 mW
   * - logic power, workload at TT (goal)
     - 20.46 mW (21.055)
     - 21.89 mW (22.5)
   * - cell area (goal)
     - 8,742.1 um² (8,839.98)
     - 8,842.7 um² (9,100)
   * - hold cells (limit 1,708)
     - 620
     - 617
   * - SLVT share (limit 28%)
     - 7.5%
     - 12.2% of 57,270 cells
   * - IR drop, VDD / VSS
     - 0.87%
     - 1.53% / 1.67%
   * - bank channel, highest slice
     - 83.1%
     - 84.31% (M3)
   * - spares
     - 705, 1.25%, 17.97 um
     - 705, 1.23%, 18.52 um
   * - mutants, all / control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines / branches
     - 98.0% / 96.9%
     - 98.0% / 96.9%

Release 1.4.1's sign-off gave 98.4% and 97.3% on the same sources and
bench. The bench's clocks follow the design's periods, so at 888.888 ps
the two clocks meet in other phases; which points the faster clock leaves
uncovered was not looked into.

Checks seen to fail
-------------------

- The hand-off models' check against sign-off failed in signoff-25 on its
  own reference (above). The fixed check fails when sign-off's figure at
  the port's worst end is changed by 6 ps.

- The placed-layout check (``make rel15-flow-check``) failed in CI run ci-13
  on the 94 spare flops, whose clocks are tied, and on the timer's notes on
  the RVT Liberty views that the spares bring. With the spares named
  (``CHECK_SPARES``) and those notes set aside, it passes; every other
  unclocked register still fails it, as the run without the name shows.
- The early check of release 1.4.1 on its synthesized netlist failed in ci-12
  (the exceptions on ``scan_in`` match no path before the scan stitch). It
  now reads release 1.4's placed layout, whose placement release 1.4.1 keeps.

Open, weak or unchecked
-----------------------

- IR drop is 1.67% against 0.92% in release 1.4.1, because of the wider M5
  pitch; the share of the 3% left to the chip's grid is smaller by that
  much. Only whole-core M5 thinning brought the channel under 85%; why the
  channel-only variants did not is not known.
- The channel's highest slice is 84.31%, 0.7 points under the limit.
- Hold at FF is +4.3 ps, on a scan hop, under the repair's 5 ps margin as
  the flow's extraction judges it (review finding G9).
- Review finding G10 (a stream of framing errors holds off the scalar unit)
  stays open for both grades; no bench run covers it.
- The MTBF figures are estimates: the kit has no metastability data, so
  tau and the window are assumed.
- Mutant 11's verdict, release 1.2's open mutant proofs and the other open
  items of release 1.4.1 stand as before.
