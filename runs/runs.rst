Runs
====

One row per run that decided something, failed ones included. Slacks are
the flow's own figures at SS for setup and at FF for hold, in ps, unless the
row says sign-off. Area is the standard-cell area without fill, taps and
macros, in um². The records linked in the last column give the cause, the
fix and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 7 8 8 8 9 22

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - synthesis, LANES = 4 and 2
     - +14 (estimate)
     - 0
     -
     -
     -
     - 7,489
     - :doc:`synth-1`
   * - place-1
     - detailed placement
     - +33.3
     - 0
     - -5.7 (no tree)
     -
     -
     - 8,419
     - :doc:`place-1`
   * - route-0
     - GDS (earlier netlist)
     - +28.7
     - 0
     - +2.9
     - 0
     - 0
     -
     - :doc:`layout-1`
   * - layout-1
     - clock tree (stopped)
     -
     -
     -
     -
     -
     -
     - :doc:`layout-1`
   * - layout-2
     - global route (stopped)
     -
     -
     -
     - 2
     -
     -
     - :doc:`layout-1`
   * - layout-3
     - clock tree (stopped)
     -
     -
     -
     -
     -
     -
     - :doc:`layout-1`
   * - layout-4
     - GDS
     - +27.7
     - 0
     - +3.4
     - 0
     - 0
     - 8,810
     - :doc:`layout-1`
   * - signoff-1
     - sign-off on layout-4
     - +24.2 func, -1896 shift
     - 0 func
     - +5.5 func, -34.6 shift
     - 0
     - 0
     - 8,810
     - :doc:`signoff-1`
   * - layout-5
     - GDS (frozen RTL)
     - +38.5
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`signoff-2`
   * - signoff-2
     - sign-off on layout-5
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`signoff-2`
   * - ci-1
     - CI, placed-design check failed
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - ci-2
     - CI, green (placement at four threads)
     - -8.5
     - -15.8
     -
     -
     -
     - 8,582 (taps incl.)
     - :doc:`ci-1`
   * - signoff-3
     - make signoff from a clean checkout (layout-6, equal to layout-5)
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`signoff-3`
   * - eco-1
     - ECO stage, hold margin 15 ps (exercise)
     - +38.3 sign-off
     -
     - +14.6 sign-off
     - 0
     - 0
     - 9,010
     - :doc:`eco-1`
   * - ci-3
     - CI, green (commit 67d8e65)
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - signoff-4
     - make signoff from a clean checkout (commit 67d8e65)
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`signoff-3`
   * - congestion-1
     - bank channel judged as a region (signoff-4 and signoff-5 layout)
     -
     -
     -
     - 0
     -
     -
     - :doc:`congestion-1`
   * - mutants-1
     - formal checks of the four surviving mutants (11, 111 proven; 17, 92 undecided)
     -
     -
     -
     -
     -
     -
     - :doc:`mutants-1`
   * - handoff-1
     - stand-alone hand-off SDCs (pass); timing models against sign-off (miss)
     - +38.5 func, +763.9 shift (sign-off)
     -
     - +7.1 (sign-off)
     -
     -
     -
     - :doc:`handoff-1`
   * - signoff-5
     - make signoff from a clean checkout (commit 689b431), SIGNOFF PASS
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`signoff-5`
   * - ci-4
     - CI, green (commit 428f208)
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - signoff-6
     - make signoff on the release commit 209d348 (v1.0), SIGNOFF PASS
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`signoff-5`
   * - ci-5
     - CI, green (commit d49536a)
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - handoff-2
     - our derated timing models in the hand-off views (pass)
     -
     -
     -
     -
     -
     -
     - :doc:`handoff-2`
   * - signoff-7
     - make signoff from a clean checkout (commit ae7986e), SIGNOFF PASS, models pass
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`handoff-2`
   * - ci-6
     - CI, green (commit 0c59780, v1.1)
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - signoff-8
     - make signoff on the release commit 0c59780 (v1.1), SIGNOFF PASS, models pass
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`handoff-2`
   * - signoff-9
     - make signoff from a clean checkout (commit 75d9a92), SIGNOFF PASS, model tables checked at every load
     - +38.5 func, +763.9 shift
     - 0
     - +7.1
     - 0
     - 0
     - 8,840
     - :doc:`handoff-2`
   * - ci-7
     - CI, green (commit 1af7f3b)
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - trials-12
     - layout trials of release 1.2 in flow variants (no padding; ingress gates on the root; HB cells kept from setup repair; wider channel; channel band kept clear; hold at the routed layout)
     - +16 to +30
     - 0
     - +5.0
     - 0 to 2
     -
     - 8,584 to 8,724
     - :doc:`release-12`
   * - signoff-10
     - make signoff from a clean checkout (commit 2e792ce), release 1.2 layout: 27 passed, goals (leakage) and record failed; record renewed on the same layout
     - +16.4 func, +736.6 shift (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 8,584
     - :doc:`release-12`
   * - signoff-11
     - make signoff on the release commit f20ec2d (v1.2): SIGNOFF OPEN, 28 passed, record equal, the leakage goal pending; same DEF as signoff-10
     - +16.4 func, +736.6 shift (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 8,584
     - :doc:`release-12`
   * - ci-8
     - CI, green (commit f20ec2d), 322 s
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - signoff-12
     - make signoff on a clean checkout of 1024dde (routed DEF MD5 4f3feb5b..., as signoff-11), then sign-off on that layout with the restated leakage goal and --record: SIGNOFF PASS, 28 passed, two figures added to the record
     - +16.4 func, +736.6 shift (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 8,584
     - :doc:`release-121`
   * - signoff-13
     - make signoff on the release commit d9ea0d1 (v1.2.1): SIGNOFF PASS, 29 passed, record 19 of 19, every own check passed; same DEF as signoff-11
     - +16.4 func, +736.6 shift (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 8,584
     - :doc:`release-121`
   * - ci-9
     - CI, green (commit d9ea0d1), 292 s
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - eco13-1
     - ECO of release 1.2.1's routed layout with the real patch, without load isolation: the flow's final report failed (setup into bank 7's write data)
     - -92.4
     - -2,927
     - +6.0
     -
     -
     -
     - :doc:`release-13`
   * - eco13-2
     - the same with isolation buffers on the 44 release nets that new cells read from afar
     - +10.1
     - 0
     - +6.7
     - 0
     - 0
     - 8,619
     - :doc:`release-13`
   * - signoff-14
     - sign-off of the eco13-2 layout under signoff/aru_eco.toml, layout checks only (no bench yet): every check run passed, goals open only on the bench figure
     - +17.0 func, +740.0 shift (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 8,619
     - :doc:`release-13`
   * - signoff-15
     - sign-off of the same layout under signoff/aru_eco.toml with the patched bench, --record: SIGNOFF PASS, 29 passed, aru_eco rows added to the record; own checks all passed (equivalence, LEF pins, HANDOFF PASS, scan shift, floorplan, hold cells, channel slices, reset check, patched bench in the four-state simulator)
     - +17.0 func, +740.0 shift (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 8,619
     - :doc:`release-13`
   * - signoff-16
     - make signoff on a clean checkout of the release 1.3 commit 0af2186 (v1.3): release 1.2.1 SIGNOFF PASS (29 passed, record equal, DEF MD5 4f3feb5b...), then the ECO SIGNOFF PASS (30 passed, frozen and record passed, DEF MD5 7c34a372...); every own check of both passed; 59 minutes
     - +16.4 / +17.0 func, +736.6 / +740.0 shift (sign-off)
     - 0
     - +5.8 / +5.8 (sign-off)
     - 0
     - 0
     - 8,584 / 8,619
     - :doc:`release-13`
   * - ci-10
     - CI, green (commit 0af2186), 6.4 minutes
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - r14-1
     - release 1.4 layout, flow variant r14: spare clusters and REVISION ties placed; the spare check failed on the spare flops' open clock pins
     - +10.5
     - 0
     - +5.2
     - 0
     - 0
     -
     - :doc:`release-14`
   * - r14-2
     - the same with every spare input tied; the layout of release 1.4
     - +10.3
     - 0
     - +5.0
     - 0
     - 0
     - 8,742
     - :doc:`release-14`
   * - signoff-17
     - sign-off of r14-2 under signoff/aru_r14.toml: every check passed but record, which had no rows yet
     - +16.9 func, +718.1 shift (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,742
     - :doc:`release-14`
   * - signoff-18
     - the same with --record: SIGNOFF PASS, 28 passed, aru_r14 rows written
     - +16.9 func, +718.1 shift (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,742
     - :doc:`release-14`
   * - signoff-19
     - make signoff on a clean checkout of the release 1.4 commit 1945602: SIGNOFF PASS aru_r14, 29 passed, record equal; every own check passed; DEF MD5 c3d098a4...; 39 minutes
     - +16.9 func, +718.1 shift (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,742
     - :doc:`release-14`
   * - r141-1
     - release 1.4.1 metal-only ECO, first try: the router stopped on scan_mode, a port pinned on M7 that the difference read
     -
     -
     -
     -
     -
     -
     - :doc:`release-141`
   * - r141-2
     - scan_mode read after an inverter: routed, but two nets lost their M6 and M7 wires ([frozen] failed on V5 to M7)
     -
     -
     -
     - 0
     -
     -
     - :doc:`release-141`
   * - r141-3
     - branch routes keep those wires; sign-off (no bench patch yet): frozen passed, slew at SS failed on 18 pins (up to 396 ps), 41 corner-spacing, 7 end-of-line and 1 spacing markers of the router's check
     - +16.9 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 49
     - 8,742
     - :doc:`release-141`
   * - r141-4
     - clean-up detailed route and buffers at the midpoints of long nets: DRC clean, slew failed on 28 pins (up to 455 ps)
     - +16.9 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,742
     - :doc:`release-141`
   * - signoff-20
     - r141-5 (spare choice improved by moves and swaps, buffers only near the driver): --only frozen, electrical, slack, routing, drc all passed
     - +16.9 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,742
     - :doc:`release-141`
   * - signoff-21
     - sign-off of r141-5 under signoff/aru_r141.toml with the patched bench, --record: SIGNOFF PASS, 29 passed; 0 cells changed, 208 nets routed again
     - +16.9 func, +603.8 shift (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,742
     - :doc:`release-141`
   * - ci-11
     - CI, green (commit 64e31a0), 10.2 minutes beside a sign-off run
     -
     -
     -
     -
     -
     -
     - :doc:`ci-1`
   * - signoff-22
     - make signoff on a clean checkout of the release 1.4.1 commit 64e31a0: release 1.4 SIGNOFF PASS (29 passed, record equal, DEF MD5 c3d098a4...), then the ECO SIGNOFF PASS (30 passed, frozen and record passed, DEF MD5 55958d79...); every own check of both passed; 82 minutes
     - +16.9 / +16.9 func, +718.1 / +603.8 shift (sign-off)
     - 0
     - +3.6 / +3.6 (sign-off)
     - 0
     - 0
     - 8,742 / 8,742
     - :doc:`release-141`
   * - r15-1
     - grade, base settings: routed and signed off (r15_try1), channel slice M3 87.59% fails the own check
     - +15.9 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 8,836
     - :doc:`release-15`
   * - r15-2
     - repair margin 20 ps from placement: stopped at global route
     - 
     - 
     - 
     - 1
     - 
     - 
     - :doc:`release-15`
   * - r15-3
     - swap keeping 20 ps: sign-off timing and power
     - +25.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 
     - :doc:`release-15`
   * - r15-4
     - banks' output registers held to their side of the band: stopped at global route
     - 
     - 
     - 
     - 1
     - 
     - 
     - :doc:`release-15`
   * - r15-5
     - SRAM clocks 30 ps early: final stage failed (swap margin above the routed 19.0 ps)
     - +19.0
     - 0
     - +5.2
     - 0
     - 0
     - 
     - :doc:`release-15`
   * - r15-6, r15-7, r15-8
     - bank-side cells with and without later SRAM clocks: stopped at global route
     - 
     - 
     - 
     - 1
     - 
     - 
     - :doc:`release-15`
   * - r15-9
     - routing adjustment over the band: stopped at global route
     - 
     - 
     - 
     - 448
     - 
     - 
     - :doc:`release-15`
   * - r15-10
     - global placement without timing: channel M3 91.7%
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release-15`
   * - r15-11
     - swap 20 ps, synchronizer flops kept: channel as r15-1
     - +20.8
     - 0
     - +5.2
     - 0
     - 0
     - 
     - :doc:`release-15`
   * - r15-12
     - ingress ports' first cells in the band: stopped at global route
     - 
     - 
     - 
     - 2
     - 
     - 
     - :doc:`release-15`
   * - r15-13
     - M5 straps at 10.8 um: channel 84.31% passes; sign-off signoff-23
     - +3.3 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 8,843
     - :doc:`release-15`
   * - r15-14 to r15-16
     - fewer M5 straps over the channel alone: channel M3 86.4 to 86.9%
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release-15`
   * - r15-17
     - longest crossing nets held to M4 to M7: channel M3 86.5 to 87.1%
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release-15`
   * - r15-18
     - r15-13 with the routed repair closing setup to 20 ps: the release layout; sign-off signoff-24
     - +22.3 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 8,843
     - :doc:`release-15`
   * - signoff-23
     - sign-off of r15-13 in the working tree: SIGNOFF PASS, 28 passed
     - +3.3 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 8,843
     - :doc:`release-15`
   * - signoff-24
     - sign-off of r15-18 in the working tree with --record: SIGNOFF PASS, 28 passed
     - +22.3 func, +717.1 shift (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 8,843
     - :doc:`release-15`
   * - ci-12
     - CI on a99c960: failed at the early check of release 1.4.1 on its synthesized netlist, 10.3 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-15`
   * - ci-13
     - CI on aabeec2: failed at the grade's placed-layout check (spare flops unclocked), 18.8 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-15`
   * - ci-14
     - CI, green (commit a3bd1b3, the release 1.5 commit), 20.0 minutes with four layout threads beside a sign-off run; the grade's flow through placement, the sign-off subset with coverage on three configurations
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-15`
   * - signoff-26
     - make signoff-13 on a clean checkout of a3bd1b3: release 1.2.1 SIGNOFF PASS (29 passed, DEF MD5 4f3feb5b...), release 1.3 SIGNOFF PASS (30 passed, DEF MD5 7c34a372...); every own check passed; 73 minutes beside signoff-25
     - +16.4 / +17.0 (sign-off)
     - 0
     - +5.8 / +5.8 (sign-off)
     - 0
     - 0
     - 8,584 / 8,619
     - :doc:`release-15`
   * - signoff-25
     - make signoff on a clean checkout of a3bd1b3: releases 1.4 and 1.4.1 SIGNOFF PASS (29 and 30 passed, DEFs as signoff-22), release 1.5 SIGNOFF PASS (29 passed, record equal, DEF MD5 6d25c4df...); every own check passed but the grade's views check (HANDOFF FAIL on in_first hold, the check's reference); 119 minutes beside signoff-26
     - +22.3 func, +717.1 shift (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 8,843
     - :doc:`release-15`
   * - signoff-25b
     - make views-check with the check of cf6372c on signoff-25's views and report: HANDOFF PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-15`
   * - signoff-27
     - make signoff on a clean checkout of cf6372c, the release 1.5 commit: releases 1.4, 1.4.1 and 1.5 SIGNOFF PASS (29, 30 and 29 passed, records equal, DEFs as signoff-25), HANDOFF PASS for each, every own check passed; 104 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-15`
   * - r16-1
     - release 1.6, the base's settings on the derivative's outline: routed; sign-off setup +14.4, hold +4.1
     - +14.4 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 6,273
     - :doc:`release-16`
   * - r16-2
     - r16-1 without the band kept clear: channel M3 88.1%, M7 89.5%; stopped at global route
     - 
     - 
     - 
     - 1
     - 
     - 
     - :doc:`release-16`
   * - r16-3
     - the release variant with r16-1's settings: byte-identical to r16-1; spares check failed (25.68 um)
     - +14.4 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 6,273
     - :doc:`release-16`
   * - r16-4
     - spare rows 22 um apart, through placement: farthest cell 21.44 um from a cluster
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - r16-5
     - r16-3 with the 25 x 22 um spare grid: the release layout; sign-off signoff-28
     - +10.9 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 6,249
     - :doc:`release-16`
   * - signoff-28
     - sign-off of r16-5 in the working tree with --record: SIGNOFF PASS aru_l2, 28 passed; views VIEWS PASS, views check HANDOFF PASS, every own check passed
     - +10.9 func, +680.5 shift (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 6,249
     - :doc:`release-16`
   * - ci-15
     - CI, green (commit 9cac880, the release 1.6 commit), 28.1 minutes with four layout threads beside signoff-29; the derivative's sign-off subset, its flow through placement with the placed checks, equivalence and early check added
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - sched-1
     - make sched-check and sched-check-bad on release 1.6's RTL: no read or write waited more than one cycle for the banks in 5,224 contests at two lanes; the copy where writes always win failed
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - signoff-29
     - make signoff on a clean checkout of 9cac880, the release 1.6 commit: releases 1.4, 1.4.1 and 1.5 SIGNOFF PASS (29, 30 and 29 passed, DEFs as signoff-27), release 1.6 SIGNOFF PASS aru_l2 (29 passed, record equal, DEF MD5 b561b2f2...), HANDOFF PASS for each, every own check passed; 148 minutes beside ci-15
     - +10.9 func, +680.5 shift (sign-off, 1.6)
     - 0
     - +4.0 (sign-off, 1.6)
     - 0
     - 0
     - 6,249
     - :doc:`release-16`
   * - ci-16
     - CI on 98ea378, the commit after the release note, failed after 428 s: make rel141-sources stopped because release 1.4.1's bench patch no longer applied to tb/README, whose end 76f3198 had extended (the patch's last hunk ends the file); fixed in 985bd73 by moving that paragraph
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - ci-17
     - CI, green (commit 985bd73, the fix of ci-16), 25.0 minutes with four layout threads beside signoff-30
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - ci-18
     - CI, green (commit 3ce5abc, with the channel census), 24.8 minutes with four layout threads beside signoff-30
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - channel-1
     - make rel16-channel-cells on signoff-29's routed layouts of releases 1.4 and 1.6: the derivative's write rotator stands further south, and 5,504 um of its 6,198 um growth is wire of nets across the band
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release-16`
   * - signoff-30
     - make signoff on a clean checkout of 985bd73, the fix of ci-16: releases 1.4, 1.4.1, 1.5 and 1.6 SIGNOFF PASS (29, 30, 29 and 29 passed, aru_l2 record equal), HANDOFF PASS for each, every own check passed, the four routed DEFs byte-identical to signoff-29's; 143 minutes beside ci-17 and ci-18
     - +10.9 func, +680.5 shift (sign-off, 1.6)
     - 0
     - +4.0 (sign-off, 1.6)
     - 0
     - 0
     - 6,249
     - :doc:`release-16`
   * - r17-1
     - variant r17t, a first cut of release 1.7's RTL, the memory in MY, the base grade's settings: routed
     - +10.0 (flow)
     - 0
     - +6.6 (flow)
     - 0
     - 0
     -
     - :doc:`release-17`
   * - r17-2
     - r17-1 with the memory turned R180: stopped at global route, overflow 1, bank channel M3 85.25% in one slice
     - +22.5 (placed)
     -
     -
     - 1
     -
     -
     - :doc:`release-17`
   * - r17-3
     - the release RTL's netlist with r17-1's settings, variants r17a and r17 byte-identical: the release layout
     - +16.4 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 8,737
     - :doc:`release-17`
   * - stream-1
     - the bench's stream run on release 1.7's sources: the four waiting heads out at 128 to 320 cycles against bounds of 164 to 356
     -
     -
     -
     -
     -
     -
     - :doc:`release-17`
   * - stream-2
     - the same run on release 1.4.1's RTL: fails on the bound alone, the heads out at 2,178 to 2,318 cycles
     -
     -
     -
     -
     -
     -
     - :doc:`release-17`
   * - signoff-31
     - sign-off of r17-3 in the working tree with --record: SIGNOFF PASS aru_tp, 28 passed; make signoff-r17 on the same layout: SIGNOFF PASS aru_tp, 29 passed, record equal, HANDOFF PASS, every own check passed
     - +16.4 func, +743.2 shift (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 8,737
     - :doc:`release-17`
   * - ci-19
     - CI on a clean clone of 4844ec8, release 1.7's sources: passed in 40.0 minutes with four layout threads, beside signoff-31, make signoff-r17 and signoff-32
     -
     -
     -
     -
     -
     -
     -
   * - ci-20
     - CI on a clean clone of 346a744: passed in 31.4 minutes with four layout threads, beside signoff-32
     -
     -
     -
     -
     -
     -
     -
   * - signoff-32
     - make signoff on a clean checkout of 0f8b52d, the release 1.7 commit: releases 1.4, 1.4.1, 1.5, 1.6 and 1.7 SIGNOFF PASS (29, 30, 29, 29 and 29 passed, aru_tp record equal), HANDOFF PASS for each, every own check passed, the five routed DEFs as in signoff-30 and r17-3; 194 minutes beside ci-20
     - +16.4 func, +743.2 shift (sign-off, 1.7)
     - 0
     - +5.3 (sign-off, 1.7)
     - 0
     - 0
     - 8,737
     - :doc:`release-17`
   * - r15-19, r16-6, r17-4
     - routed, the fixed RTL (release 1.5, 1.6, 1.7); replaced by the second form of the slave's fix
     - +20.2, +11.0, +10.2
     - 0
     - +5.1, +6.0, +4.9
     - 0
     - 0
     -
     - :doc:`fixes-1`
   * - r15-20, r16-7, r17-5
     - routed, the second form of the slave's fix (a write held one edge); dropped, fab_first failed on the CLEAR read-back
     - +20.3, +10.4, +10.9
     - 0
     - +5.2, +5.2, +5.2
     - 0
     - 0
     -
     - :doc:`fixes-1`
   * - r15-21, r16-8, r17-6
     - routed, the fixed RTL again; r15-21 and r16-8 the release layouts, r17-6 with M3 at 86.91% in a channel slice, rebuilt as r17-10
     - +20.2, +11.0, +10.2
     - 0
     - +5.1, +6.0, +4.9
     - 0
     - 0
     -
     - :doc:`fixes-1`
   * - r17-7
     - global route, channel band 74 to 108 um: M3 85.25%
     -
     -
     -
     - 0
     -
     -
     - :doc:`fixes-1`
   * - r17-8
     - global route, channel band 79 to 114 um: M3 83.11%, no slice over 85%
     -
     -
     -
     - 0
     -
     -
     - :doc:`fixes-1`
   * - r17-9
     - routed, the band to 114 um: less setup slack for the threshold swap, logic power over its goal in signoff-37
     - +7.1
     - 0
     - +5.1
     - 0
     - 0
     -
     - :doc:`fixes-1`
   * - signoff-33
     - sign-off of r16-8 and make signoff-r16's own checks: 28 passed, the record check failed on cell leakage against the first layout's row; every own check passed
     - +16.9 func (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 6,281
     - :doc:`fixes-1`
   * - signoff-34
     - the same on r17-6: 28 passed, record failed on cell leakage; the channel slice check failed (M3 86.91%)
     - +16.1 func (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 8,737
     - :doc:`fixes-1`
   * - signoff-35
     - sign-off of r16-8 with --record: SIGNOFF PASS aru_l2, 28 passed, release 1.6's record written
     - +16.9 func, +730.7 shift (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 6,281
     - :doc:`fixes-1`
   * - signoff-36
     - make signoff-r15's steps on r15-21 with --record: SIGNOFF PASS aru_1125, 28 passed, release 1.5's record written; every own check passed
     - +24.8 func, +693.0 shift (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 8,860
     - :doc:`fixes-1`
   * - r17-10
     - routed, r17-6 rebuilt with the base band, release 1.7's layout
     - +10.2
     - 0
     - +4.9
     - 0
     - 0
     -
     - :doc:`fixes-1`
   * - signoff-37
     - sign-off of r17-9 with --record: SIGNOFF FAIL aru_tp, 27 passed, logic power 21.28 mW against 21.055 mW; its rows not kept
     - +9.3 func (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 8,752
     - :doc:`fixes-1`
   * - signoff-38
     - sign-off of r17-10 with --record: SIGNOFF PASS aru_tp, 28 passed, release 1.7's record written, signoff-34's figures
     - +16.1 func, +739.5 shift (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 8,737
     - :doc:`fixes-1`
   * - signoff-39, signoff-40
     - sign-off of r16-8 and r15-21 with --record again, to write the rows that signoff-35 and signoff-36 had written: aru_l2 SIGNOFF PASS, 28 passed; aru_1125 SIGNOFF PASS, 28 passed
     -
     -
     -
     -
     -
     -
     - :doc:`fixes-1`
   * - ci-23
     - CI on a clean clone of 23597b6: failed at make fixes-before, whose prerequisite was empty when its file was read, so the parts' released sources were never made
     -
     -
     -
     -
     -
     -
     - :doc:`fixes-1`
   * - ci-24
     - CI on a clean clone of e104956: passed every step through release 1.6's early check, fixes-before included; stopped in rel17-ci to give two sign-off runs the memory
     -
     -
     -
     -
     -
     -
     - :doc:`fixes-1`
   * - ci-25
     - CI on a clean clone of d753384, the fixes' last code commit: passed in 27.6 minutes with four layout threads, beside three sign-off runs
     -
     -
     -
     -
     -
     -
     - :doc:`fixes-1`
   * - r15-22, r16-9, r17-11
     - the RTL with both fixes patches; r15-22 and r16-9 routed, the release layouts; r17-11 stopped at the tree step, u_ingress.held_valid 45.7 ps from the registers' mean against 45
     - +20.5, +3.8
     - 0
     - +5.2, +5.1
     - 0
     - 0
     -
     - :doc:`fixes-2`
   * - r17-12
     - routed, the ingress skid and held registers built 38 ps early, release 1.7's layout; every channel slice at or below 85% (M3 83.37%)
     - +10.4
     - 0
     - +5.4
     - 0
     - 0
     -
     - :doc:`fixes-2`
   * - signoff-41
     - sign-off of r15-22 with --record: SIGNOFF PASS aru_1125, 28 passed, release 1.5's record written
     - +25.4 func, +730.8 shift (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 8,873
     - :doc:`fixes-2`
   * - signoff-42
     - sign-off of r16-9 with --record beside signoff-41 and other runs, load near 30: SIGNOFF FAIL aru_l2, 27 passed, mutants 83.3% (mutant 10 not set aside); its rows rewritten by signoff-43
     - +6.6 func (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 6,265
     - :doc:`fixes-2`
   * - signoff-43
     - the same alone: SIGNOFF PASS aru_l2, 28 passed, release 1.6's record written
     - +6.6 func, +721.1 shift (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 6,265
     - :doc:`fixes-2`
   * - signoff-44
     - sign-off of r17-12 with --record: SIGNOFF PASS aru_tp, 28 passed, release 1.7's record written
     - +16.7 func, +727.3 shift (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 8,731
     - :doc:`fixes-2`
   * - signoff-45
     - make signoff on a clean checkout of d75852f, 127 minutes: r15-22, r16-9 and r17-12 rebuilt byte for byte, SIGNOFF PASS aru_1125, aru_l2 and aru_tp, 29 passed each, record equal; HANDOFF PASS and every own check passed
     - +25.4, +6.6, +16.7 func (sign-off)
     - 0
     - +4.5, +4.4, +4.5 (sign-off)
     - 0
     - 0
     -
     - :doc:`fixes-2`
   * - ci-26
     - CI on a clean clone of b3dc331, fab_values and make fixes-before's new stage included: passed in 28.8 minutes with four layout threads, alone on the machine
     -
     -
     -
     -
     -
     -
     - :doc:`fixes-2`
   * - ci-27
     - CI on a clean clone of cf4db09, the commit that states CTRL.CLEAR after a fab reset that cuts a counter clear in the interface: passed in 26.3 minutes with four layout threads, alone on the machine
     -
     -
     -
     -
     -
     -
     -
