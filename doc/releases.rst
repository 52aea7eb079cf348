Releases
========

Each release of Rethel-ARU is a commit on main, tagged where the repository
keeps tags. This note keeps every release's change, its sign-off, what was
open at the time and its own targets and results, each figure with the run
that made it. The targets and results of the current parts, releases 1.5,
1.6 and 1.7, are in the README.

In every release the views themselves (GDS, abstract LEF, Liberty models at
SS, TT and FF for each mode, netlists, SPEF and the stand-alone SDCs) are
build results and are not committed: ``make views`` writes them into
``build/views``.

Fixes of releases 1.5, 1.6 and 1.7
----------------------------------

The three current parts take the patches in ``fixes/`` after their own. An
AHB transfer at the first ``clk_fab`` edge after a fab reset is served,
where the first two edges' transfers were answered OKAY and dropped, and a
read there returns the values that CTRL and BASE_TAG hold after that edge,
also after a fab reset of two cycles. BASE_TAG is loaded only when no beat
of a merged head is left in the read pipeline, the lanes, the egress FIFO
or the output register. The bench runs ``fab_first``, ``base_hold`` and
``fab_values`` show them; the first two fail on each part as first
released, and ``fab_values`` on each part with ``fixes/rtl.patch`` alone.
Each part was laid out again by the full flow on its own configuration and
signed off with ``--record``: release 1.5 as run r15-22 (signoff-41),
release 1.6 as r16-9 (signoff-43) and release 1.7 as r17-12 (signoff-44),
whose bank channel now keeps every slice at or below 85%. ``make signoff``
on a clean checkout rebuilt the three layouts and ran every check
(signoff-45). ID reads as before in each part. ``make signoff`` covers
these three parts; releases 1.4 and 1.4.1 keep ``make signoff-r14`` and
``signoff-r141``, last run on a clean checkout of 0f8b52d (signoff-32).
runs/fixes-1 and runs/fixes-2 hold the runs and each part's figures before
and after.

The figures that the sections below give for releases 1.5, 1.6 and 1.7 are
those of their first layouts.

Release 1.7
-----------

Release 1.7 is the two-port derivative: release 1.4.1's function with the
{max, sum} pairs held in the kit's two-port memory ``fakeregfile_64x64`` in
place of the 128x64, at the base grade's clock on the frozen outline with
release 1.2.1's pins. It is a drop-in for release 1.4.1, and ID reads
0x41520504 (REVISION 5, LANES 4). Since the scalar unit's reads never wait,
finding G10 of the sixth review is removed at its cause in this part. It
stays open in releases 1.5 and 1.6. Its sources are release 1.4.1's patched
copies with the patches in ``rel17/``, and its own settings are in
``flow/derivative_tp.mk``. Its plan is the specification's section on the
two-port derivative, its review the design review's eighth, and its run
record ``runs/release-17.rst``.

Its release layout (run r17-3) was signed off in the working tree in run
signoff-31, ``SIGNOFF PASS aru_tp: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make signoff-r17`` in the
working tree rebuilt that layout byte for byte (routed DEF MD5
6271eebc4fc340066dfcb6eccb22eba7), with ``VIEWS PASS`` on
``build/views_r17`` and the routed netlist proved equal to the derivative's
RTL (``make rel17-equiv``). Release 1.7 is commit 0f8b52d, code and record.
``make signoff`` on a clean checkout of it is run signoff-32 (194 minutes): ``SIGNOFF PASS`` for releases 1.4 (29 passed), 1.4.1 (30 passed), 1.5 (29 passed), 1.6 (29 passed) and 1.7 (``SIGNOFF PASS aru_tp: 29 passed``, record equal), ``HANDOFF PASS`` for each, and ``make signoff: releases 1.4, 1.4.1, 1.5, 1.6 and 1.7, every step ran and passed``. Its five routed DEFs are those of signoff-30 and of run r17-3 byte for byte (release 1.7's MD5 6271eebc4fc340066dfcb6eccb22eba7).

Release 1.6
-----------

Release 1.6 is the two-lane derivative, a second part for the chip's
lower-cost products: release 1.4.1's function with LANES = 2 at the base
grade's clock, on an outline of 141.696 x 183.060 um that its own
synthesized netlist gives by the base's rule. Its ports, port order, pin
edges and layers, register map and clocks are release 1.4.1's; ID reads
0x41520402 and the read latency is 15 cycles. Its own settings are in
``flow/derivative_l2.mk`` and its spare grid in the Makefile. Its plan is
the specification's section on the derivative, its review the design
review's seventh, and its run record ``runs/release-16.rst``.

Release 1.6 is commit 9cac880. Its release layout (run r16-5) was signed
off in the working tree in run signoff-28, ``SIGNOFF PASS aru_l2: 28
passed``, with ``HANDOFF PASS`` and every own check passing. ``make
signoff`` on a clean checkout of 9cac880 is run signoff-29: releases 1.4,
1.4.1 and 1.5 rebuilt byte for byte and signed off, and ``SIGNOFF PASS
aru_l2: 29 passed`` with the record equal and every own check passing
(148 minutes). CI passed on it (ci-15). CI failed on the later commit
98ea378 (ci-16), since release 1.4.1's bench patch no longer applied to
tb/README; 985bd73 fixes that, and ``make signoff`` on a clean checkout of
it (signoff-30, 143 minutes) rebuilt all four releases byte for byte with
``SIGNOFF PASS`` for each and every own check passing.


Open items at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

The README listed these as open when release 1.6 was the newest part. The
README keeps those that still concern releases 1.5, 1.6 and 1.7, and G10 is
closed in release 1.7.

- M1 of the fifth review. No run shows a synchronizer's first stage missing
  an edge, which is why MULTIPLE is taken from the count registers. A skew
  mode that told the two forms apart was tried only on a scratch copy of
  the bench (runs/release-141).
- Shift setup at SS fell from +718.1 to +603.8 ps in release 1.4.1, on the
  clear request's register that the new logic reads. It is met.
- Hold at FF is +3.6 ps, against +5.8 ps in release 1.3. The flow repairs
  hold to its 5 ps margin, and its own routed analysis reads 1.4 ps more
  than sign-off.
- Worst setup at SS is +16.9 ps, against +38.5 ps in release 1.1. The
  threshold swap keeps 10 ps in its own view, and the SRAMs' early clocks
  leave the write data little more (+37.5 ps at SS in release 1.2).
- The ECO used 91 spares against the plan's 51, because the mapping rebuilds
  the read's address decode. Its 18 long nets with no spare buffer within
  30 um of the driver meet the slew limit at SS without one.
- Mutants 17 and 92 (lane 3's valid bits) are argued unobservable, but
  their proofs stopped undecided, so ``make mutant-proofs`` fails on them
  (runs/mutants-1).
- Mutant 11's verdict in sign-off depends on the machine's load. The proof
  in runs/mutants-1 shows it unobservable.
- Sign-off's rtl check rests part of its 31,332 compare points on random
  simulation. Our equivalence check of the netlist is a full proof.
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The timing models hold for BUFx4 drivers at the inputs and clock pins and
  for loads of 1 to 20 fF at the outputs. Input values do not follow the
  driver's slew (runs/handoff-2).
- ERROR_INFO's rule that fab takes the fields through one register and
  VALID through two rests on the crossing bound, since zero-delay
  simulation has no skew between the synchronizer's bits.
- Release 1.5's IR drop is 1.67% of the 3%, against 0.92% at the base
  grade, because its M5 straps are twice as far apart; that was the one
  change of several that brought the bank channel's band under 85%
  (84.31%, 0.7 points of margin). Why the channel-only variants did not is
  not known (runs/release-15).
- Release 1.5's hold at FF is +4.3 ps, on a scan hop, under the repair's
  5 ps margin as the flow's extraction judges it (review finding G9).
- Review finding G10, for both grades: a link that raises ``in_first`` on
  every beat holds off the scalar unit's reads for as long as that stream
  lasts. The fix changes cycle behaviour and is left for a later release;
  no bench run covers the case.
- The synchronizer MTBF figures of the grade are estimates, since the kit
  has no metastability data.
- Release 1.6's logic power is 20.37 mW against its goal of 20.46 mW, and
  its hold at FF is +4.0 ps on a scan hop, under the repair's 5 ps margin.
- Release 1.6's bank channel holds more write-rotator wire than release
  1.4's on the same logic (31,133 against 25,264 um). The rotator stands
  further south, below the band, with the held registers that lost their
  room north of the banks; that this is the cause is not shown
  (runs/release-16).

Release 1.5
-----------

Release 1.5 is the block's 1.125 GHz grade: release 1.4.1's function,
REVISION 4 included, laid out anew by the full flow with ``clk_core`` at
888.888 ps, at the frozen outline and pins, with spare cells and the
REVISION ties as in release 1.4. It is a drop-in for release 1.4.1, which
stays the base grade. Its own settings are in ``flow/grade_1125.mk``: M5
straps at twice the pitch, the port-register limit at 42 ps, the routed
repair closing setup to 20 ps, and a threshold swap that keeps 20 ps and
leaves the synchronizer flops alone. Its plan is the specification's section
on the grade, its review the design review's sixth, and its run record
``runs/release-15.rst``.

Release 1.5 is commit cf6372c. ``make signoff`` on a clean checkout of
a3bd1b3, the commit before it (run signoff-25), rebuilt releases 1.4 and
1.4.1 byte for byte and signed them off, and gave ``SIGNOFF PASS
aru_1125: 29 passed`` for the grade. Every own check passed there but the
hand-off models' check, whose reference for ``in_first``'s hold missed the
port's own path; cf6372c fixes the check, which then passes on the same
views (signoff-25b). ``make signoff`` on cf6372c is run signoff-27:
``SIGNOFF PASS`` for releases 1.4 (29 passed), 1.4.1 (30 passed) and 1.5 (``SIGNOFF PASS aru_1125: 29 passed``, record equal), ``HANDOFF PASS`` for each, and ``make signoff: releases 1.4, 1.4.1 and 1.5, every step ran and passed`` (104 minutes; routed DEFs as in signoff-25). ``make signoff-13`` on a3bd1b3 (run signoff-26) rebuilt and
signed off releases 1.2.1 and 1.3. The grade's targets and results are in
the README.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with ERROR_INFO[3] MULTIPLE (more than one
error counted) and REVISION 4, made by a metal-only ECO of release 1.4's
routed layout from its spare cells, with every cell, place and base layer
and every wire on V5 and above kept. On the release 1.4.1 commit ``make
signoff`` builds and signs off release 1.4 and then release 1.4.1, each
under its own configuration (``make signoff-r14``, then ``make
signoff-r141``), and both end in ``SIGNOFF PASS`` with every own check
passing. Releases 1.3 (commit 0af2186, run signoff-16) and 1.2.1 (commit
d9ea0d1, run signoff-13) are rebuilt and signed off by ``make signoff-13``.

Release 1.4.1 is commit 64e31a0 (tag v1.4.1). ``make signoff`` on a clean
checkout of it (run signoff-22, 82 minutes with eight layout threads)
rebuilt release 1.4 (routed DEF MD5 c3d098a48ec1fadbad653f798aaacf5c, as in
signoff-19) and ended in ``SIGNOFF PASS aru_r14: 29 passed``, then built the
ECO from it (routed DEF MD5 55958d79ea135ae0ac909dbd92459032, as in
signoff-21) and ended in ``SIGNOFF PASS aru_r141: 30 passed``, frozen and
record among them, and in ``make signoff: releases 1.4 and 1.4.1, every step
ran and passed``. CI passes on a clean clone of it (run ci-11). The views of
release 1.4.1 are written into ``build/views_r141``. Releases 1.3 and 1.2.1
are rebuilt by ``make signoff-13`` or from their own commits (``make
signoff-13`` was not run on this commit; their own commits were signed off
in signoff-16 and signoff-13). Release 1.4 is rebuilt by ``make signoff-r14``
or from its commit.

Release 1.4.1 adds ERROR_INFO[3] MULTIPLE and REVISION 4 by a metal-only
ECO of release 1.4 (``doc/eco_141.rst``, runs/release-141). The plan and
the specification change were reviewed before the RTL was written (the
fifth review, M1 to M14). The RTL, testbench and model changes are patches
in ``rel141/``. ``flow/eco_spares.py`` finds the one changed cone by SAT,
maps the difference onto the spare kinds with ABC, joins it by an XOR2 and
moves three REVISION ties. The metal-only stage makes the pin moves, routes
the touched nets on M2 to M5 with every other wire held, and cleans up. The
ECO layout passes its own sign-off with the frozen items and the goals of
no cell changed (signoff-21).

Open in 1.4.1, each written in runs/release-141:

- M1 of the fifth review: no run shows a synchronizer's first stage missing
  an edge, which is why the bit is taken from the count registers; a skew
  mode that told the two forms apart was tried only on a scratch copy of the
  bench.
- Setup in shift mode at SS fell from +718.1 to +603.8 ps (the clear
  request's register, whose output the new logic reads); it is met.
- The change uses 91 spares against the plan's hand-derived 51, since the
  mapping rebuilds the read's address decode instead of reusing the
  release's decode net.

Release 1.4.1's own targets, from run signoff-21 (``signoff run
signoff/aru_r141.toml --record`` on the ECO layout), with our own checks on
the same layout. signoff-22 repeats them on a clean checkout. Release 1.4's
figures stand beside them in runs/release-141.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target (1.4.1)
     - Limit
     - Result (signoff-21)
     - Checked by
   * - sign-off of the ECO layout, [frozen] on release 1.4's routed DEF
     - ``SIGNOFF PASS``; ports, pins, pin order, outline, placement, base
       layers, clock tree and V5 to M9 kept
     - ``SIGNOFF PASS``, 29 passed; 0 changes in each kept item
     - sign-off (``signoff/aru_r141.toml``)
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
     - sign-off goals
   * - nets routed again
     - at most 305 (0.5% of 61,019 signal nets)
     - 208
     - sign-off goals
   * - spares used and left
     - reported by kind
     - used 91: 40 NAND2, 28 NOR2, 13 INV, 7 BUF, 1 AOI21, 1 OAI21, 1 XOR2;
       the rest left, every one still tied
     - ``flow/eco_spares.py``, ``make rel141-spares``
   * - REVISION 4
     - bits 0 to 2 moved to the opposite tie
     - REVISION reads 4; each bit's inverter on its tie
     - the patched bench, ``make rel141-spares``
   * - setup and hold, both modes, SS, TT, FF
     - ≥ 0
     - setup +16.9 ps func SS, +603.8 ps shift SS; hold +3.6 ps FF
     - sign-off slack
   * - equivalence of the ECO netlist with the patched RTL
     - full proof
     - equivalent
     - ``make rel141-equiv``, sign-off equiv and rtl
   * - abstract pins against release 1.4's
     - equal
     - 856 of 856 equal
     - ``flow/compare_lef_pins.py``
   * - mutants on the patched RTL
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20; none in the new logic survives
     - sign-off mutants
   * - every other target of release 1.4
     - as in release 1.4's table
     - met: port spread 38.2 ps, IR 0.87%, 16 chains shifted, reset check,
       floorplan, slices 83.8% highest, hold cells 620, leakage 0.0521 mW,
       logic power 20.47 mW (est.), area 8,742.1 um²
     - as in release 1.4's table

Sign-off reports one ``port_skew_ns`` figure, the largest over both modes. In
functional mode the ingress skid and held registers sit early by plan (the
specification's clock arrival plan); in shift mode every scan flop counts as a
port register and the bar is 5% of the 5 ns shift period.

Release 1.4.1's make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-r141``
     - release 1.4.1 after release 1.4: the ECO, its views, sign-off under
       ``signoff/aru_r141.toml`` and the own checks
   * - ``make rel141-sources``, ``make rel141-bench``, ``make rel141-bench-sim``
     - release 1.4.1's patched copies in ``build/rel141/src``, and the
       patched bench in sign-off's bench check and in the four-state simulator
   * - ``make rel141-derive``, ``make rel141-layout``, ``make rel141-equiv``,
       ``make rel141-spares``, ``make rel141-picture``
     - the change onto the spares, the metal-only stage in the flow variant
       ``r141``, the proof of its netlist, the spare check with the used
       spares left out, and ``runs/release141_layout.png``

Targets and results of release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1's figures come from run signoff-22, ``make signoff`` on a
clean checkout of commit 64e31a0, with our own checks on the same layout. A
figure marked signoff-19 is release 1.4's, which the metal-only ECO keeps.
Figures marked (est.) rest on the SRAMs' typical-only timing and power views
and are estimates.

.. csv-table::
   :header: "Target", "Limit (1.4.1)", "Release 1.4.1 (signoff-22)", "Checked by"
   :widths: 30 20 30 20

   "clk_core setup, func, SS / TT / FF (SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty)", "≥ 0 at 941.176 ps", "+16.9 / +176.3 / +246.1 ps (est.)", "sign-off slack"
   "hold at FF, both modes, 8 ps uncertainty", "≥ 0", "+3.6 ps (est.)", "sign-off slack"
   "clk_fab, func", "400 MHz, asynchronous", "met at every corner", "sign-off slack"
   "shift mode, both clocks, setup at SS and hold at FF", "200 MHz", "setup +603.8 ps, hold +3.6 ps", "sign-off slack (shift)"
   "port-register spread from the mean clock arrival", "47.1 ps in func, 250 ps in shift (5% of the period)", "38.2 ps", "sign-off clocks (port_skew)"
   "standard-cell leakage at TT", "at most 0.0795 mW", "0.0521 mW", "sign-off goals (``cell_leakage_mw``), ``signoff/sram_leakage.py``"
   "whole leakage at TT", "recorded", "1.212 mW, of which 1.1601 mW is the nine SRAMs' view figure", "sign-off figure ``block_leakage_mw``"
   "logic power, workload at TT", "at most 21.055 mW", "20.47 mW (est.)", "sign-off goals"
   "cell area", "at most 8,839.98 um²", "8,742.1 um² (90.5 of it spares)", "sign-off goals"
   "hold cells", "at most 1,708", "620", "``flow/backend_cells.py``"
   "SLVT share", "at most 28% of cells", "7.5%", "``flow/check_targets.py``"
   "static IR drop per rail", "3%", "0.87% (est.)", "sign-off ir"
   "head_cycles, sustained workload", "at most 64", "64", "sign-off goals (bench)"
   "read latency, read address to egress register", "at most 15 cycles", "14 (signoff-10, same read path), assertions held", "RTL assertions in every bench run"
   "scan", "16 balanced chains, full scan", "15 chains of 639 flops and one of 640 (signoff-19), all 16 shifted through", "``flow/scan_shift_sim.py``"
   "outline and die area", "31,070.3 um² (31,070.2 to 31,070.4)", "155.088 x 200.340 um = 31,070.3 um²", "sign-off goals, floorplan check"
   "bank channel in 4.6 um slices", "no layer above 85%", "83.8% (M7) the highest", "``flow/congestion.py``"
   "global-route overflow", "0", "0", "``flow/congestion.py``"
   "spare cells", "at least 1% of the placed cells, every cell within 25 um of a cluster", "705 of 56,222 (1.25%) in 47 clusters, 17.97 um the largest distance (signoff-19). 91 used by the ECO, the other 614 still tied", "``flow/check_spares.py``"
   "equivalence of the routed netlist with the release's RTL", "full proof", "equivalent", "``make rel141-equiv``, sign-off equiv and rtl"
   "hand-off views against sign-off", "``HANDOFF PASS``", "``HANDOFF PASS``", "``make views-check``"
   "abstract pins against release 1.2.1's", "equal", "856 of 856 equal to release 1.4's, whose LEF equals release 1.2.1's byte for byte (signoff-19)", "``flow/compare_lef_pins.py``"
   "sign-off verdict", "``SIGNOFF PASS``", "``SIGNOFF PASS``, 30 passed", "sign-off (``signoff/aru_r141.toml``)"

Release 1.4
-----------

Release 1.4 is commit 1945602 (tag v1.4): release 1.3's function laid out
anew at the frozen outline, with 705 spare cells in 47 clusters and each
REVISION bit on a tie cell of its own (REVISION 3). ``make signoff`` on a
clean checkout of it (run signoff-19, 39 minutes with eight layout threads)
ended in ``SIGNOFF PASS aru_r14: 29 passed`` (record equal) and ``make
signoff-r14: every step ran and passed``. The routed DEF has MD5
c3d098a48ec1fadbad653f798aaacf5c. Its views are written into
``build/views_r14``. ``make signoff`` on it also writes release 1.2.1's
abstract alone, for the comparison of pins. ``make signoff-13`` on the same
commit runs what ``make signoff`` ran on release 1.3's commit: releases
1.2.1 and 1.3, rebuilt and signed off (about an hour), which keeps ``make
signoff`` near 40 minutes. Each can also be rebuilt from its own release
commit.

Release 1.4 is the block's next base layout (runs/release-14). Its sources
are release 1.3's patched copies with the patches in ``rel14/``, applied by
make into ``build/rel14/src``. The flow variant ``r14`` keeps release
1.2.1's outline, keeps the 16 REVISION tie cells by name from the floorplan
on, and inserts the spare clusters after the global placement's scan stitch
(``flow/spares.tcl``), on a 25 um grid outside the macros' halos and the
bank channel's band. Every target of release 1.2.1 is met on it, and the
worst setup at SS is +16.9 ps against release 1.2.1's +16.4 ps.

Open in 1.4:

- Hold at FF is +3.6 ps, against +5.8 ps in release 1.3; the flow's own
  routed analysis keeps 5 ps and reads 1.4 ps more than sign-off.
- Mutant 11's verdict still depends on the machine's load (it survived in
  signoff-17 and was caught in signoff-18 and -19).

Release 1.4's own targets, from run signoff-19 (``make signoff`` on a clean
checkout of commit 1945602), sign-off's figures and our own checks on the
same layout. Release 1.3's figures stand beside them in runs/release-14.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target (1.4)
     - Limit
     - Result (signoff-19)
     - Checked by
   * - sign-off of the new layout
     - ``SIGNOFF PASS`` with the locked limits and the 1.2 and 1.2.1 goals
     - ``SIGNOFF PASS``, 29 passed, record equal
     - sign-off (``signoff/aru_r14.toml``)
   * - setup, both modes, SS, TT, FF
     - ≥ 0; at SS no worse than release 1.2.1's +16.4 ps
     - +16.9 ps func SS, +718.1 ps shift SS
     - sign-off slack
   * - hold, both modes, SS, TT, FF
     - ≥ 0
     - +3.6 ps (FF)
     - sign-off slack
   * - port-register spread
     - 47 ps
     - 38.2 ps
     - sign-off port skew
   * - spare cells
     - at least 1% of the placed cells; each cluster's kinds; inputs tied,
       outputs open; every cell within 25 um of a cluster
     - 705 of 56,222 (1.25%) in 47 clusters of 15; largest distance 17.97 um
     - ``flow/check_spares.py`` (``make rel14-spares``, ``rel14-spares-bad``)
   * - REVISION on tie pairs beside the read logic
     - 8 bits, each tie kept by name, the opposite tie beside it
     - 16 ties kept; each driving tie abuts its inverter, opposite tie 0.27
       to 0.92 um away
     - ``flow/check_spares.py --revision``
   * - abstract pins against release 1.2.1's
     - equal
     - 856 of 856 equal (the LEFs are equal byte for byte)
     - ``flow/compare_lef_pins.py``
   * - equivalence of the routed netlist with release 1.4's RTL
     - full proof
     - equivalent
     - ``make rel14-equiv``, sign-off equiv and rtl
   * - scan
     - 16 balanced chains by clock arrival, ERROR_INFO's registers in, spares out
     - 15 of 639 flops, one of 640; 94 spare flops on none; shifted through
     - ``flow/scan_shift_sim.py``, ``flow/check_floorplan.py``
   * - hold cells, leakage, logic power, cell area
     - 1,708; 0.0795 mW; 21.055 mW; 8,839.98 um²
     - 620; 0.0521 mW; 20.46 mW (est.); 8,742.1 um² (90.5 of it spares)
     - ``flow/backend_cells.py``, sign-off goals
   * - bank channel slices, global route
     - no layer above 85% in a 4.6 um slice; overflow 0
     - 83.1% (M3) highest; overflow 0
     - ``flow/congestion.py``
   * - hand-off views
     - ``HANDOFF PASS``
     - ``HANDOFF PASS``
     - ``make views-check`` on ``build/views_r14``

Release 1.4's make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-r14``
     - release 1.4 from a clean checkout to GDS, the views, sign-off under
       ``signoff/aru_r14.toml`` and the own checks
   * - ``make rel14-sources``, ``make rel14-bench``, ``make rel14-bench-sim``
     - release 1.4's patched copies in ``build/rel14/src``, and the patched
       bench in sign-off's bench check and in the four-state simulator
   * - ``make rel14-layout``, ``make rel14-equiv``, ``make rel14-spares``,
       ``make rel14-spares-bad``, ``make rel14-picture``
     - release 1.4's layout in the flow variant ``r14``, the proof of its
       netlist, the spare check and spare list with its bad-input trial,
       and ``runs/release14_layout.png``

Release 1.3
-----------

Release 1.3 is commit 0af2186 (tag v1.3): release 1.2.1 with the ECO that
adds ERROR_INFO. ``make signoff`` on a clean checkout of it (run signoff-16,
59 minutes with eight layout threads) ended in ``SIGNOFF PASS`` for both
configurations, ``aru`` (29 passed, record equal) and ``aru_eco`` (30
passed, frozen and record among them), and in ``make signoff: every step ran
and passed`` for the own checks of both. The ECO's routed DEF has MD5
7c34a37249a45eb77410cfcc4e4128f0, as in signoff-15. CI passes on a clean
clone of it (run ci-10). That one ``make signoff`` rebuilds release 1.2.1's
layout (routed DEF MD5 4f3feb5b7e087e85b0bf996e0fc541fb) and signs it off
under ``signoff/aru.toml``, then builds the ECO from it in the flow variant
``eco13`` and signs that off under ``signoff/aru_eco.toml``. The views of
release 1.3 are written into ``build/views_eco13``, release 1.2.1's into
``build/views``.

Release 1.3 adds ERROR_INFO at 0x01C by an ECO of release 1.2.1's routed
database (``doc/eco_13.rst``, runs/release-13). The RTL, testbench and model
changes are patches in ``eco/``, applied by make to copies in
``build/eco/src``, so the project's own sources stay release 1.2.1's. A
script derives the netlist change from the patched RTL's synthesis and the
routed netlist. The ECO stage places the new cells, hangs the new registers
on ungated leaves of their clock trees, stitches them into the chains,
routes only the touched nets and runs the routed timing round. The ECO
layout passes its own sign-off configuration with the release's locked
limits and goals (run signoff-15) and every own check: equivalence with the
patched RTL in full, the abstract's pins equal to release 1.2.1's, HANDOFF
PASS, scan shift, floorplan, SLVT share, hold cells, the channel's slices,
the four-state reset check and the patched bench in the four-state
simulator. On the release 1.3 commit ``make signoff`` runs all of this after
release 1.2.1's sign-off.

Open in 1.3, each written in runs/release-13:

- The new registers are stitched between two flops of their clock by least
  wire, not in the chains' order by clock arrival as the plan says; shift
  hold is met at every corner. (Release 1.4, laid out anew, orders them by
  clock arrival.)
- Every SRAM write path lost 4 to 17 ps of setup slack through the ECO
  (least bank 3, +19.8 ps in the flow's analysis at SS); the block's worst
  setup is unchanged.
- The rule that fab takes the fields through one register and VALID through
  two rests on the crossing bound, since zero-delay simulation has no skew
  between the synchronizer's bits.
- The ECO's run of the final threshold swap over the whole layout resized
  1,689 release cells (runs/release-13, the frozen figures), which sign-off's
  disturbance goal, cells removed plus moved, did not count.

Release 1.3's own targets, from run signoff-15 (``signoff run
signoff/aru_eco.toml`` on the ECO layout), with our own checks on the same
layout. Every target of release 1.2's table (below) is met on the ECO layout
too. The figures of both are side by side in runs/release-13.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target (1.3)
     - Limit
     - Result (signoff-15)
     - Checked by
   * - sign-off of the ECO layout, [frozen] on release 1.2.1's routed DEF
     - ``SIGNOFF PASS``; ports, pins, pin order, outline kept
     - ``SIGNOFF PASS``, 29 passed; 0 changes in each kept item
     - sign-off (``signoff/aru_eco.toml``)
   * - cells removed plus moved
     - at most 540 (1% of 54,056 placed)
     - 93 (92 removed, 1 moved 0.27 um)
     - sign-off goals (``cells_disturbed``), ``flow/eco_check.tcl``
   * - nets routed again
     - at most 1,191 (2% of 59,565 signal nets)
     - 757
     - sign-off goals (``nets_rerouted``)
   * - cells added
     - reported by kind
     - 309: 68 scan flops, 44 isolation buffers, 1 hold buffer, 196 gates
     - ``flow/eco_check.tcl``, runs/release-13
   * - setup and hold, both modes, SS, TT, FF
     - ≥ 0
     - setup +17.0 ps func SS, +740.0 ps shift SS; hold +5.8 ps FF
     - sign-off slack
   * - equivalence of the ECO netlist with the patched RTL
     - full proof
     - equivalent
     - ``make eco-equiv``, sign-off equiv and rtl
   * - abstract pins against release 1.2.1's
     - equal
     - 856 of 856 equal (the two LEFs are equal byte for byte)
     - ``flow/compare_lef_pins.py``
   * - hand-off views against sign-off
     - ``HANDOFF PASS``
     - ``HANDOFF PASS``
     - ``make views-check`` on ``build/views_eco13``
   * - mutants on the patched RTL
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20; every mutant in the new logic caught
     - sign-off mutants
   * - scan
     - 16 balanced chains
     - 15 chains of 639 flops and one of 640, shifted through
     - ``flow/scan_shift_sim.py``
   * - hold cells, leakage, logic power, cell area
     - 1,708; 0.0795 mW; 21.055 mW; 8,839.98 um²
     - 961; 0.0487 mW; 20.46 mW (est.); 8,619.4 um²
     - ``flow/backend_cells.py``, sign-off goals

Release 1.3's make targets (``make signoff-13`` runs ``make signoff-eco``):

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-13``
     - releases 1.2.1 and 1.3 from a clean checkout to GDS, the views, the
       whole sign-off and our own checks, 1.2.1 under ``signoff/aru.toml``
       and 1.3 under ``signoff/aru_eco.toml``
   * - ``make signoff-eco``
     - release 1.3 alone, from release 1.2.1's routed layout: patched
       sources, synthesis, the ECO stage, views, sign-off under
       ``signoff/aru_eco.toml`` and the own checks
   * - ``make eco-sources``, ``make eco-bench``, ``make eco-bench-sim``,
       ``make eco-model-test``
     - the patched copies in ``build/eco/src``, and the patched bench and
       model tests on them
   * - ``make eco-layout``, ``make eco-equiv``, ``make eco-check``,
       ``make eco-picture``
     - the ECO stage in the flow variant ``eco13``, the proof of its netlist
       against the patched RTL, its cells and nets against release 1.2.1's,
       and ``runs/eco13_cells.png``

Release 1.2.1
-------------

Release 1.2.1 is commit d9ea0d1 (tag v1.2.1), signed off: ``make signoff``
on a clean checkout of it (run signoff-13) ended in ``SIGNOFF PASS`` (29
checks passed, record equal) with every own check passing (hold cells 960,
channel slices, scan shift, floorplan, SLVT share, SRAM leakage constant,
views, HANDOFF PASS). CI passes on a clean clone of it (run ci-9). Its
layout is release 1.2's: the routed DEF's MD5 is
4f3feb5b7e087e85b0bf996e0fc541fb, as in signoff-10, -11 and -13. It changes
only ``signoff/aru.toml`` (the goals), ``signoff/pending`` (the leakage row
removed), ``signoff/sram_leakage.py`` with its make targets, the run record
``runs/signoff.csv`` and the documents. The RTL, constraints, flow and
testbench are release 1.2's. It is rebuilt from its own commit, or by
``make signoff-13``, or by ``make signoff`` on release 1.3's commit, which
builds the same layout first.

Release 1.2.1's one change is the leakage target of release 1.2
(runs/release-121), which was written on the block's whole leakage at TT (at
most 0.949 mW, 25% below release 1.1's 1.2655 mW) and missed at 1.211 mW,
since 1.160 mW of it is the nine SRAMs' own Liberty figure, the same at
every corner and for every layout. The recovery was meant for the standard
cells, so the goal is now written on them: sign-off's leakage less the
SRAMs' figure, at most 0.0795 mW (25% below release 1.1's 0.106 mW), met at
0.0511 mW. ``signoff/sram_leakage.py`` takes that figure from the SRAMs'
views and the netlist and fails if the goal's constant differs. The whole
leakage stays a recorded figure. The specification sets no leakage figure,
so no requirement is relaxed. The release 1.2 figures stay as they are in
runs/release-12.

Release 1.2
-----------

Release 1.2 is commit f20ec2d (tag v1.2). ``make signoff`` on a clean
checkout of it (run signoff-11) rebuilt the layout of signoff-10 byte for
byte and ended in ``SIGNOFF OPEN``: 28 checks passed, ``record`` among them,
and the one open item is the leakage goal in ``signoff/pending``. Every own
check passed (hold cells 960, channel slices, scan shift, views, HANDOFF
PASS). CI passes on a clean clone of it (run ci-8). Its views are rebuilt by
``make views``.

.. The picture is written by make readme-picture from the routed layout's picture (run signoff-10).

.. image:: ../runs/layout.png
   :width: 320
   :alt: routed layout of release 1.2: the two bank columns on the west, lanes and egress to the east

The RTL, constraints and outline are those of release 1.1 (RTL frozen at
commit 335ff2d). Release 1.2 changes the layout flow: the clock arrival plan
of the specification (ingress port registers and SRAMs clocked early), hold
repaired once on the routed layout only where it is missed, the ingress port
buffers as delay cells, scan chains ordered by clock arrival, the channel
band kept clear by placement, and a threshold-voltage swap by slack in the
final stage. ``make signoff`` on a clean checkout of commit 2e792ce (run
signoff-10) rebuilt synthesis, the layout and the views. Our own checks all
passed on that layout (hold cells 960, the channel's slices, scan shift of
all 16 chains, four-state reset check, floorplan, SLVT share, congestion,
views and the hand-off views against sign-off), and the sign-off command
passed every check but two: ``record``, since the figures moved, which
``--record`` then renewed, and ``goals`` on the leakage target of release
1.2, which is pending (below). On the release commit (run signoff-11, same
layout byte for byte) sign-off gave ``SIGNOFF OPEN``: 28 checks passed, and
the only open item is that leakage goal. Release 1.2 is therefore not
``SIGNOFF PASS``. Release 1.2.1 restates that goal (above). The cause, the
fixes, the attempts that did not serve and the figures before and after are
in runs/release-12. The clock plan's review is the third review in
``doc/design_review.rst``.

Closed in 1.2:

- Hold cells: 960 against 5,125, by the cause of each group (runs/release-12).
- The bank channel's hot band: no layer above 85% in any 4.6 um slice
  (81.7% the highest, 91.2% before).
- Logic power 20.44 mW against 21.06 mW, cell area 8,583.7 um² against
  8,840.0 um².
- Leakage (1.2.1, restated on the standard cells): 0.0511 mW against
  0.0795 mW.

Open in 1.2, each written down in ``runs/``, ``signoff/pending`` or the
documents:

- The whole block's leakage at TT is 1.211 mW, against release 1.2's first
  target of at most 0.949 mW: missed, since the SRAMs' views give 1.160 mW
  of it at every corner. The target was restated on the standard cells in
  1.2.1 (above). Only one approach, the slack-driven threshold swap, was
  tried on them, and it halved their leakage (0.106 to 0.052 mW at TT,
  0.861 to 0.408 mW at SS).
- Worst setup at SS is +16.4 ps, against +38.5 ps in release 1.1: the
  threshold swap keeps 10 ps in its own view, and the SRAMs' early clocks
  leave the write data +37.5 ps at SS.
- Of the 960 hold cells, 259 are plain buffers that setup repair inserted to
  keep hold where it resized cells before the routed round; they are counted
  as hold cells.
- Mutants 17 and 92 (lane 3's valid bits) are argued unobservable, but
  their proofs stopped undecided after 1,200 s of induction, and a try with
  ABC's PDR left 9 of 13 assertions undecided after 3,000 s, so ``make
  mutant-proofs`` fails on them. The equivalence checker gave no answer on
  the mutants, and the open formal tools stand in for it (runs/mutants-1).
- Mutant 11's verdict in sign-off depends on the machine's load: its own
  analysis sets it aside when it finishes in time. The proof in
  runs/mutants-1 shows it unobservable either way.
- Sign-off's rtl check rests part of its 31,332 compare points on random
  simulation rather than a proof (599 in signoff-13, 930 in signoff-11). Our
  equivalence check of the placed netlist is a full proof.
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The timing models hold for the constraints' BUFx4 drivers at the inputs
  and clock pins and for loads of 1 to 20 fF at the outputs; input values
  do not follow the driver's slew (runs/handoff-2).

Every figure in the table below comes from run signoff-10, ``make signoff``
on a clean checkout of commit 2e792ce: the sign-off command and our own
checks on the layout that run rebuilt, which the release commits of 1.2 and
1.2.1 rebuild byte for byte (routed DEF MD5
4f3feb5b7e087e85b0bf996e0fc541fb). The two leakage rows come from run
signoff-12, sign-off on that same layout with the restated goal. The last
column names the check. Figures marked (est.) rest on the SRAMs'
typical-only timing and power views and are estimates. The rows marked 1.2
are the targets of release 1.2 against release 1.1 (run signoff-9), the row
marked 1.2.1 the restated one.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Target
     - Limit
     - Result (signoff-10)
     - Checked by
   * - clk_core at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty
     - 1.0625 GHz (941.18 ps)
     - setup +16.4 ps SS, +164.7 ps TT, +237.6 ps FF (est.)
     - sign-off slack
   * - hold, 8 ps uncertainty, all corners
     - ≥ 0
     - +5.8 ps FF, +13.7 ps TT, +21.9 ps SS (est.)
     - sign-off slack
   * - clk_fab
     - 400 MHz, asynchronous
     - met in func at every corner
     - sign-off slack
   * - scan shift, both clocks
     - 200 MHz
     - setup +736.6 ps SS, hold +5.8 ps FF
     - sign-off slack (shift)
   * - port budgets (ingress, egress, AHB, shift)
     - 376, 425, 1,250, 2,000 ps
     - as written in the SDC, from the mean clock arrival
     - sign-off sdc
   * - port registers from the mean clock arrival
     - 47.1 ps clk_core in func, 250 ps in shift (5% of the period)
     - 32.9 ps, the largest over both modes; 29.3 ps in func at SS after
       the tree (the ingress registers, planned early)
     - sign-off clocks (port_skew), the flow's tree report
   * - clk_core insertion and skew
     - no target of its own
     - 269.5 ps mean, 51.3 ps skew at SS (the SRAMs' early feed counts
       into the skew)
     - sign-off clocks
   * - hold cells (1.2)
     - at most 1,708, a third of release 1.1's 5,125
     - 960: 576 ingress port delay cells, 384 hold repair
     - ``flow/backend_cells.py``
   * - leakage at TT, whole block, as first asked (1.2)
     - at most 0.949 mW, 25% below release 1.1's 1.2655 mW
     - 1.2112 mW, missed: 1.1601 mW of it is the nine SRAMs' own view
       figure, which no layout change reaches; restated in the next row
     - sign-off figure ``block_leakage_mw``, recorded with no bound
   * - leakage at TT, standard cells, restated (1.2.1)
     - at most 0.0795 mW, 25% below release 1.1's 0.106 mW
     - 0.0511 mW (sign-off's figure; 0.052 mW by the flow's power report,
       runs/release-12)
     - sign-off goals (``cell_leakage_mw``), ``signoff/sram_leakage.py``
   * - logic power, TT workload (1.2)
     - below 21.06 mW
     - 20.44 mW (est.)
     - sign-off goals
   * - cell area (1.2)
     - below 8,839.99 um²
     - 8,583.74 um²
     - sign-off goals
   * - bank channel in 4.6 um slices (1.2)
     - no layer over 85% in any slice, overflow 0
     - highest 79.2% M2, 81.7% M3, 52.4% M4, 77.6% M5, 57.5% M6, 81.4% M7;
       overflow 0
     - ``flow/congestion.py``
   * - outline (frozen)
     - die 31,070.2 to 31,070.4 um²
     - die 155.088 x 200.340 um = 31,070.3 um², core 150.768 x 196.020 um
       (height 1.3001 x width)
     - sign-off goals, floorplan check
   * - starting utilization
     - 48%
     - 47.97% (49.7% routed, taps included)
     - floorplan check
   * - pin sides
     - ingress west, egress east, AHB and scan north
     - all 854 ports on their edges and layers
     - floorplan check
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, supply pins M9
     - sign-off routing, floorplan check
   * - SLVT share
     - at most 28% of cells
     - 7.5% (RVT 68.2%, LVT 24.3%)
     - ``flow/check_targets.py``
   * - static IR drop per rail
     - 3%
     - 0.87% (est.)
     - sign-off ir
   * - global-route overflow
     - 0
     - 0
     - ``flow/congestion.py``
   * - track use over the rotator and lane region, the bank channel and the
       inner bank column
     - 85% per layer
     - highest 73.8% (M2, lane region), 72.1% (M2, channel), 58.3% (M6,
       inner column; M2 to M4 lie under the macros' obstruction)
     - ``flow/congestion.py``
   * - DRC, LVS, router checker
     - no marker beyond a stock block's
     - 0, clean, 0
     - sign-off drc, lvs, routing
   * - head_cycles (sustained workload)
     - at most 64
     - 64
     - sign-off goals (bench)
   * - read latency, read address to egress register
     - at most 15 cycles
     - 14
     - RTL assertions in every bench run
   * - cells
     - 100,000 ceiling, 50,000 planned
     - 50,123 synthesized, 54,056 placed
     - sign-off size
   * - scan
     - 16 balanced chains, full scan
     - 16 chains of 634 and 635 flops, shifted through
     - ``flow/scan_shift_sim.py``
   * - coverage, mutants
     - 90% lines and branches; 26 of 30, 14 of 20
     - 97.9%, 96.7%; 29 of 30, 18 of 20
     - sign-off coverage, mutants
   * - power (TT, workload)
     - none
     - 81.7 mW, 61.3 mW of it the SRAMs' stated figures (est.)
     - sign-off power

The picture target of release 1.2:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make readme-picture``
     - ``runs/layout.png`` from the routed layout's picture

Release 1.1
-----------

Release 1.1 is commit 0c59780 (tag v1.1), signed off in run signoff-8. It
changed only the hand-off timing models of v1.0: ``make views`` writes our
own derated models, and ``make views-check`` compares them with sign-off.
Its layout, GDS and sign-off figures are those of v1.0 (run signoff-9 for
the last rebuild). To rebuild it, check out that commit in a clean clone and
run ``make signoff``. It builds release 1.1's own layout, which differs from
the later releases' layouts, into its own ``build/``.

Release 1.0
-----------

Release 1.0 is commit 209d348 (tag v1.0), the first release, signed off in
run signoff-6: the RTL frozen at 335ff2d, the testbench and models, the
constraints by mode, the layout flow with its ECO stage, and the scripts of
the hand-off views.

Lane count: LANES = 4, the value nearest 50,000 cells at the first
synthesis (50,553 cells; 34,868 at LANES = 2, run synth-1). Throughput
measured by the sustained workload in signoff-10: 64 cycles a head
(``FIGURE head_cycles 64``), one head every 60.2 ns at 1.0625 GHz.
