fixes-2: the first read after a fab reset of two cycles
=======================================================

After the fixes of runs/fixes-1, an AHB transfer at the first ``clk_fab``
edge after a fab reset is served in releases 1.5, 1.6 and 1.7. One case of
the same rule was still wrong in all three: after a fab reset of two cycles,
a read of CTRL or BASE_TAG at that edge returned the values from before the
reset. A second patch, ``fixes/rtl_first_read.patch``, applied after
``fixes/rtl.patch``, mends it. Each part was laid out again by the full
flow on its own configuration and signed off with its own limits.

Cause and fix
-------------

``aru_reset_sync`` delays the assertion of the fab reset as well as its
release by two ``clk_fab`` edges. With ``rst_fab_n`` low at edges 1 and 2,
``fab_rst`` is 1 at edges 3 and 4, and ``aru_ahb_regs`` first cleared
``enable_q`` and ``base_tag_q`` at edge 3, the first edge after the release.
The read data register, which since ``fixes/rtl.patch`` takes no reset,
samples ``read_value`` at that edge, and for CTRL and BASE_TAG that is
``enable_next`` and ``base_tag_next``, which did not include the reset. A
read at edge 4 returned 0, and so did the first read after a reset of three
cycles or more, since the registers were cleared before the release.

``enable_next`` and ``base_tag_next`` now take the reset themselves (0 while
``fab_rst`` is 1 and no write of the register is in its data phase), and
the registers take the next values with no reset term of their own. A read
at the first edge returns what the registers hold after it.

Every register that a read at the first edge returns was checked for a
reset from ``fab_rst`` that is still to come at that edge. STATUS, the
counters and ERROR_INFO come from synchronizers with no fab reset, and ID
is constant. CTRL.CLEAR reads the clear busy, which includes the clear
request, and that request is reset by ``fab_rst``. When the core is not in
reset, the reset loads the settle count in the same edge, so CLEAR reads 1
at the first edge and after it alike. When the core is held in reset it
never takes a request, and the fab reset drops the request with no settle
count: CLEAR read 1 at the first edge and 0 from the next. ``aru_cdc`` now
gives the register file ``fab_clear_read``, the clear busy as it stands
after the edge, which differs from the busy itself only while ``fab_rst``
and the synchronized core-in-reset are both 1. The clear's start, the
counters' mask and the crossing are unchanged.

Bench run
---------

``fab_values`` (``fixes/tb_first_read.patch``, chained after ``corner`` so
that each bench keeps twelve runs) writes BASE_TAG with a value other than
0 and ENABLE 1, reads both back, then applies fab resets of 2, 3, 4, 5 and
8 cycles, each followed by reads of CTRL and BASE_TAG back to back from the
first, second or third edge after the release, in both orders; each must
read 0. Then, twice, it holds the core in reset, writes CLEAR and reads it
back as 1, applies a fab reset of 2 or 5 cycles and reads CTRL at the first
two edges; each must read 0. After each of these it releases the core,
restarts the block and sends four heads.

``make fixes-before`` now also builds each part with ``fixes/rtl.patch``
alone and runs ``fab_values`` there, where it must fail on its own check
and on nothing else. In all three parts it fails with three failures, one
for each defect:

.. code-block:: text

   CTRL read at clk_fab edge 1 after a fab reset of 2 cycles gives 00000001, expected 00000000
   BASE_TAG read at clk_fab edge 1 after a fab reset of 2 cycles gives 0000006d, expected 00000000
   CTRL read at clk_fab edge 1 after a fab reset of 2 cycles gives 00000002, expected 00000000

With the mended RTL in place of ``fixes/rtl.patch`` alone, ``fab_values``
passed on all three parts and ``make fixes-before`` failed (``failed:
rel15-first rel16-first rel17-first``), as it should. ``fab_first`` and
``base_hold`` still fail on each part as released. On the mended parts
``fab_values`` passes in the four-state simulator and in sign-off's bench.

Layouts
-------

Each part was laid out again by the full flow at four threads, now pinned
for the current parts (``PART_FLOW_THREADS`` in the Makefile), from an
empty flow folder: release 1.5 as run r15-22, release 1.6 as r16-9 and
release 1.7 as r17-12. Each layout took two to seven minutes.

Release 1.7's first try, r17-11, stopped at the clock tree step: the flow's
tree check found ``u_ingress.held_valid`` 45.7 ps before the registers' mean
arrival at SS, over its 45 ps bar (sign-off's is 47.06 ps). The mean had
come out 11 ps later than in r17-10, the early registers only 6 ps. Release
1.7 now builds the ingress skid and held registers 38 ps early instead of
40 (``flow/derivative_tp.mk``), and r17-12's tree report puts every port
register within 38.0 ps of the mean at SS.

Release 1.7's bank channel now meets its target: the highest 4.6 um slice
is M3 at 83.37% (y = 89.6 to 94.2 um), with the base channel band, no
overflow and a clean route. Release 1.5's is 83.81% (M3) and release 1.6's
80.53% (M3), so every slice of every current part's channel is at or below
85%.

Sign-off runs
-------------

- signoff-41: ``signoff run signoff/aru_1125.toml --record`` on r15-22:
  ``SIGNOFF PASS aru_1125: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. It wrote release 1.5's rows.
- signoff-42: ``signoff run signoff/aru_l2.toml --record`` on r16-9, run
  beside signoff-41, release 1.7's layout and bench runs, at a load average
  near 30 on 15 cores: ``SIGNOFF FAIL aru_l2: 27 passed; failed: mutants``,
  25 of 30 mutants caught (83.3% against 85%). The new survivor, mutant 10,
  inverts the slot-free term of the duplicate flag of the skid candidate
  (``u_ingress.candidate_duplicate``). Sign-off's own analysis had set it
  aside in every earlier run of this configuration; that analysis depends
  on the machine's load, as the release notes record for the same mutant
  (mutant 11) in the base design. A proof in runs/mutants-1 shows it
  unobservable on the base design's ingress, from which release 1.6's
  differs only by the error sideband outputs; no proof was run on release
  1.6's own.
- signoff-43: the same as signoff-42, alone on the machine: mutant 10 set
  aside, 26 of 30 caught (86.7%), ``SIGNOFF PASS aru_l2: 28 passed``. It
  wrote release 1.6's rows.
- signoff-44: ``signoff run signoff/aru_tp.toml --record`` on r17-12, alone:
  ``SIGNOFF PASS aru_tp: 28 passed``. It wrote release 1.7's rows.

- signoff-45: ``make signoff`` on a clean checkout of d75852f, which
  carries the rows of signoff-41, signoff-43 and signoff-44, at a low load
  and with nothing else running: 127 minutes. It rebuilt r15-22, r16-9 and
  r17-12 byte for byte (routed DEFs equal to the working tree's) and gave
  ``SIGNOFF PASS aru_1125: 29 passed``, ``SIGNOFF PASS aru_l2: 29 passed``
  and ``SIGNOFF PASS aru_tp: 29 passed``, the record check comparing each
  with its committed rows, ``HANDOFF PASS`` for each part, the routed
  netlists proved equal to their RTL, 16 chains shifted through in each,
  every other own check passed (the channel slices of all three included),
  and ``make signoff: releases 1.5, 1.6 and 1.7, every step ran and
  passed``. Release 1.5's mutant check caught 93.3% there against 96.7% in
  signoff-41; both pass.

CI
--

ci-26: ``.ci/run`` on a clean clone of b3dc331 with an empty HOME, alone on
the machine, passed in 28.8 minutes, ``make fixes-before`` with its new
stage included.

Synchronizer MTBF
-----------------

``make mtbf`` on signoff-45's views gives the figures that the
specification's Synchronizer MTBF now states. Release 1.6's threshold swap
left its synchronizer flops LVT in r16-9 (RVT in r16-8), so its die MTBF
rose from 3.7 × 10^5 to 8.1 × 10^11 years; release 1.5's is 1.2 × 10^10
years (7.0 × 10^9 before) and release 1.7's 3.5 × 10^5 years (3.4 × 10^5),
its first stages still RVT.

Before and after
----------------

Sign-off's figures; before: the layouts of runs/fixes-1 (signoff-40,
signoff-39 and signoff-38), after: r15-22, r16-9 and r17-12 (signoff-41,
signoff-43 and signoff-44). Hold cells, the SLVT share, the channel slices
and the spares are our own checks on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 1.5 before
     - 1.5 after
     - 1.6 before
     - 1.6 after
     - 1.7 before
     - 1.7 after
   * - setup at SS, func (ps)
     - +24.8
     - +25.4
     - +16.9
     - +6.6
     - +16.1
     - +16.7
   * - setup at TT / FF (ps)
     - +159.7 / +223.4
     - +156.5 / +226.8
     - +173.8 / +252.9
     - +154.0 / +233.8
     - +170.1 / +247.5
     - +179.8 / +248.5
   * - hold at FF (ps)
     - +4.3
     - +4.5
     - +5.3
     - +4.4
     - +4.1
     - +4.5
   * - shift setup at SS (ps)
     - +693.0
     - +730.8
     - +730.7
     - +721.1
     - +739.5
     - +727.3
   * - port-register spread at SS (ps)
     - 34.5
     - 35.7
     - 38.5
     - 35.9
     - 37.3
     - 40.1
   * - cell leakage (mW)
     - 0.0725
     - 0.0597
     - 0.0330
     - 0.0388
     - 0.0558
     - 0.0446
   * - logic power (mW)
     - 22.32
     - 22.02
     - 20.37
     - 20.43
     - 20.88
     - 20.59
   * - cell area (um²)
     - 8,859.5
     - 8,873.3
     - 6,280.5
     - 6,264.8
     - 8,736.6
     - 8,731.3
   * - hold cells
     - 800
     - 625
     - 909
     - 621
     - 778
     - 747
   * - SLVT share
     - 10.7%
     - 8.7%
     - 5.9%
     - 5.7%
     - 8.3%
     - 5.1%
   * - highest channel slice
     - 83.87% (M3)
     - 83.81% (M3)
     - 81.65% (M3)
     - 80.53% (M3)
     - 86.91% (M3)
     - 83.37% (M3)
   * - IR drop, worst rail
     - 1.59%
     - 1.67%
     - 0.86%
     - 0.86%
     - 1.59%
     - 1.59%
   * - spares, largest distance
     - 18.16 um
     - 18.30 um
     - 21.40 um
     - 21.79 um
     - 18.10 um
     - 18.29 um

Release 1.6's setup slack at SS fell from +16.9 to +6.6 ps (``out_ready`` to
``u_bank_sched.credit_ready``) and its logic power rose to 20.43 of its
20.46 mW goal. Hold at FF is now under the repair's 5 ps margin in all
three parts. Neither was examined further.

Open, weak or unchecked
-----------------------

- ID reads as before, so software cannot tell these layouts from the
  earlier ones of the same part.
- Hold at FF is +4.4 to +4.5 ps in every part, under the repair's 5 ps
  margin. Release 1.6 keeps +6.6 ps of setup at SS and 0.03 mW of its logic
  power goal.
- Sign-off's mutant check on release 1.6 passes only when its own analysis
  sets mutant 10 aside, which it did not at a high load (signoff-42).
- Release 1.6's synchronizer flops are LVT by this layout's threshold swap,
  not by a keep list, and release 1.7's are RVT with a thin MTBF margin.
- Release 1.7's early ingress registers differ from the base plan's by
  2 ps; the cause of the later tree in r17-11 was not looked into.
