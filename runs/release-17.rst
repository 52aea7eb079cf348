release-17: the two-port derivative
===================================

Release 1.7 is release 1.4.1's function with four lanes at the base grade's
clocks, on the frozen outline with release 1.2.1's pins, with the {max, sum}
pairs held in the kit's two-port memory ``fakeregfile_64x64`` (the two-port
pairs memory) instead of the 128x64. Its sources are release 1.4.1's patched
copies with the patches in ``rel17/``, its settings ``flow/derivative_tp.mk``
and its configuration ``signoff/aru_tp.toml``. Figures below come from run
signoff-31 (sign-off of run r17-3, the release layout, in the working tree)
unless a line names another run.

The memory and why
------------------

The 128x64 had one port, shared by the {max, sum} write of every stored
beat 0 and the scalar unit's eight reads of a head, and the write went
first. A link that raises ``in_first`` on every beat wrote it on every
accepted beat and held off the scalar unit for as long as the stream lasted
(review finding G10). The 128x64 also used only 64 of its 128 words. The
two-port memory has exactly the 64 words of 64 bits that the pairs need, a
write port on ``wclk`` and a read port on ``rclk``, the same clock to output
(218 ps), setup and hold (50 ps) and leakage (128.9 uW) in its view, and
127.1 um² less area (8.36 x 28.0 um against 16.72 x 21.6 um). With a port
each, the scheduler lost its contest, the scalar unit's reads never wait
and it takes exactly 50 cycles from start to results, so G10 is removed at
its cause in this part.

Only the wrapper (``aru_pairs_memory``), the scheduler's pairs port, the
address widths (6 bits, bit 6 was always 0), REVISION 5 and two assertions
changed in the RTL. No path report called for another RTL change.

Sign-off runs
-------------

- signoff-31, ``signoff run signoff/aru_tp.toml --record`` on run r17-3:
  ``SIGNOFF PASS aru_tp: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. It wrote release 1.7's rows of
  ``runs/signoff.csv``. Excerpt: ``runs/reports/signoff-31-aru_tp.txt``.
- ``make signoff-r17`` in the working tree on the same sources rebuilt the
  layout byte for byte (routed DEF MD5 6271eebc4fc340066dfcb6eccb22eba7)
  and ran every own check (below).
- signoff-32, ``make signoff`` on a clean checkout of the release commit 0f8b52d
  (194 minutes): ``SIGNOFF PASS`` for releases 1.4 (29 passed), 1.4.1 (30
  passed), 1.5 (29 passed), 1.6 (29 passed) and 1.7 (``SIGNOFF PASS aru_tp:
  29 passed``, record equal), ``HANDOFF PASS`` for each, and ``make signoff:
  releases 1.4, 1.4.1, 1.5, 1.6 and 1.7, every step ran and passed``. Its
  five routed DEFs are those of signoff-30 and of run r17-3 byte for byte
  (release 1.7's MD5 6271eebc4fc340066dfcb6eccb22eba7). Excerpt:
  ``runs/reports/signoff-32-aru_tp.txt``.

.. image:: release17_layout.png
   :alt: release 1.7: the routed layout of the two-port derivative

Floorplan
---------

The banks, the channel, the lanes, the pins and the grid are release
1.4.1's. The memory stands where the 128x64 stood, in MY at the top of the
core against the inner bank column (50.76 to 59.12 um in x, 168.48 to
196.48 um in y), with its 208 signal pins on M4 facing east toward the
scalar unit. Its write inputs come from the ingress registers in the channel
and its reads go to the scheduler's ``ms_rdata`` register and the scalar
unit beside it. Being 28 um tall, it reaches 5.3 um below bank 7's top, and
its halo takes about 61 um² at the north lane's west end. The floorplan
check takes a 30 um north strip over the memory's width there, and holds
the starting utilization to the plan's 47.54% (47.70% from the derivative's
own netlist).

.. image:: release17_placed.png
   :alt: release 1.7: the placed layout, cells and macros

What it costs, by the worst path of each class at SS (flow analysis, the
classes of ``flow/path_classes.tcl``; ``pairs_input`` is every path into the
memory, ``pairs_read`` every path out of it, release 1.4.1's figures are
release 1.4's layout, which the ECO keeps):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class (ps)
     - 1.4.1 tree
     - r17-3 tree
     - 1.4.1 global route
     - r17-3 global route
     - r17-1 placed
     - r17-2 placed
   * - transfer (bank word to lane inputs)
     - +641.5
     - +586.6
     - +628.1
     - +447.5
     - +742.8
     - +756.0
   * - pairs_read
     - +717.7
     - +722.6
     - +711.9
     - +707.8
     - +644.5
     - +642.9
   * - pairs_input
     - +187.9
     - +258.6
     - +208.0
     - +269.8
     - +377.8
     - +407.3
   * - sram_write
     - +134.2
     - +146.9
     - +95.6
     - +91.5
     - +273.7
     - +262.7
   * - lane
     - +25.1
     - +27.7
     - +24.0
     - +26.6
     - +22.0
     - +22.5
   * - scalar
     - +21.4
     - +32.6
     - +17.0
     - +36.3
     - +16.9
     - +42.1
   * - other
     - +27.3
     - +35.5
     - +24.4
     - +47.3
     - +74.1
     - +51.3

The transfer into the lane inputs is where the memory's foot and halo
stand, and it is the one class that lost: its worst path at global route
runs into lane 3's inputs (``u_bank_sched.g_word[4].word[62]`` to
``g_lane[3].u_lane.input_elem[62]``) with +447.5 ps, against +628.1 ps for
release 1.4, still far above the other classes. The writes into the memory
gained about 60 ps, since address and data come straight from the held
register without the grant's multiplexer.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 52 38

   * - Run
     - What it was
     - What it showed
   * - r17-1
     - variant r17t: a first cut of the derivative's RTL (the same scheduler
       and wrapper, 7-bit ports kept), the base grade's settings, the memory
       in MY
     - placement +16.9 ps worst; routed with the threshold swap +10.0 ps
       setup and +6.6 ps hold (flow analysis), 773 hold cells, channel M3
       83.55% and M7 83.71% at most, overflow 0. Sign-off's layout and timing
       checks on it all passed; its IR check stopped on the bench entry that
       chained ``workload`` with ``stream``, which sign-off's power analysis
       needs alone, so ``stream`` now runs after ``ahb``
   * - r17-2
     - variant r17u: r17-1 with the memory turned R180, so that its read
       data pins face the scalar unit and only mask ties, enables and clocks
       stand at the north lane's west end (review finding R10)
     - placement as good (+22.5 ps), but global route found an overflow of 1
       and M3 at 85.25% in the bank channel's slice from 80.4 to 85.0 um, so
       the flow stopped. The band lies far from the memory; that the
       orientation caused it is not shown. MY was kept
   * - r17-3
     - variants r17a, then r17 by ``make signoff-r17``: the release RTL's
       netlist (50,480 cells) with r17-1's settings
     - byte-identical in both variants; the release layout
   * - stream-1
     - ``make rel17-bench-sim``, run ``stream``: four complete heads waiting,
       the oldest completed last, then 2,048 beat 0s each cutting the one
       before, then four well-formed heads, ``out_ready`` high
     - the waiting heads' last beats leave 128, 192, 256 and 320 cycles after
       the stream's first beat, against the bounds 164, 228, 292 and 356;
       FRAME_COUNT reads 2,048; every head bit-exact
   * - stream-2
     - ``make rel17-stream-r141``: the same run with the derivative's bench on
       release 1.4.1's RTL
     - fails on the bound alone: the waiting heads leave at 2,178, 2,242,
       2,286 and 2,318 cycles, after the stream; FRAME_COUNT 2,048

The failure lines of stream-2::

   BENCH FAIL stream at core cycle 2682: stream: waiting head 1 (tag 189) left its last beat 2178 cycles after the stream's first beat, above the bound of 164
   BENCH FAIL stream at core cycle 2682: stream: waiting head 2 (tag 190) left its last beat 2242 cycles after the stream's first beat, above the bound of 228
   BENCH FAIL stream at core cycle 2682: stream: waiting head 3 (tag 191) left its last beat 2286 cycles after the stream's first beat, above the bound of 292
   BENCH FAIL stream at core cycle 2682: stream: waiting head 4 (tag 192) left its last beat 2318 cycles after the stream's first beat, above the bound of 356
   BENCH FAIL stream: 4 failures

The clock plan put both memory clock pins on the north spine with a buffer
each, ``rclk`` at 129.4 ps and ``wclk`` at 130.3 ps at FF, against its
target of 125.9 ps (the registers' mean less 45 ps), with no delay buffer::

   [INFO FLW-0948] u_pairs.u_macro/rclk clock at 129.4 ps fast, 220.7 ps slow (target 125.9 ps fast, 0 delay buffers).
   [INFO FLW-0948] u_pairs.u_macro/wclk clock at 130.3 ps fast, 221.7 ps slow (target 125.9 ps fast, 0 delay buffers).

Release 1.7 beside release 1.4.1
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4.1 (signoff-22)
     - Release 1.7 (signoff-31)
   * - setup, func, SS / TT / FF
     - +16.9 / +176.3 / +246.1 ps
     - +16.4 / +160.8 / +234.8 ps
   * - hold at FF, both modes
     - +3.6 ps
     - +5.3 ps
   * - shift setup at SS
     - +603.8 ps
     - +743.2 ps
   * - port-register spread (bar 47.1 ps)
     - 38.2 ps
     - 42.8 ps (``u_ingress.held_valid`` at SS)
   * - standard-cell leakage at TT (goal 0.0795 mW)
     - 0.0521 mW
     - 0.0498 mW
   * - whole leakage at TT
     - 1.212 mW
     - 1.2099 mW
   * - logic power, workload at TT (goal 21.055 mW)
     - 20.47 mW
     - 20.68 mW
   * - cell area (goal 8,839.98 um²)
     - 8,742.1 um²
     - 8,736.9 um²
   * - macro area
     - 5,979.1 um²
     - 5,852.0 um²
   * - static IR drop (limit 3%)
     - 0.87%
     - 1.59% VSS, 1.28% VDD, worst at the two-port memory
   * - hold cells (limit 1,708)
     - 620
     - 773
   * - SLVT share (limit 28%)
     - 7.5%
     - 6.3% of 55,104 cells
   * - spare cells
     - 705 of 56,222 (1.25%), 17.97 um
     - 705 of 55,104 (1.28%), 18.69 um
   * - bank channel, highest 4.6 um slice
     - 83.8% (M7)
     - 83.71% (M7)
   * - coverage, lines and branches
     - 98.4% and 97.3%
     - 98.46% and 97.42%
   * - mutants, all and control
     - 28 of 30 and 18 of 20
     - 29 of 30 and 18 of 20 (survivors 17, 92 and 112)
   * - scalar unit, start to results
     - 50 cycles and one for each refused read
     - exactly 50 cycles
   * - ID
     - 0x41520404
     - 0x41520504

Own checks
----------

``make signoff-r17`` runs, beside sign-off: the model tests, every bench run
of release 1.4.1 and ``stream`` in the four-state simulator (15 of 15), the
stream on release 1.4.1's RTL (which must fail on its bound), the views and
their check against sign-off, the abstract's pins against release 1.2.1's,
equivalence of the routed netlist with the derivative's RTL (a full proof,
``EQUIVALENT``), the scan shift of all 16 chains, the floorplan check, the
SLVT share, the hold-cell count, the channel slices and congestion, the
four-state reset check, the leakage constant for eight 256x64 and the
two-port memory with its bad-input trial, and the spares check with the
REVISION ties' value.

Checks seen to fail
-------------------

- ``rel17-stream-r141`` passes only when the stream run fails on the bound,
  and stream-2 is that failure.
- The ties' value: asked for REVISION 4 on release 1.7's layout, the spares
  check fails with ``FAIL REVISION ties read 5 (expected 4)``
  (``make rel17-revision-bad``).
- The leakage constant fails on a copy of the two-port memory's view with
  129.9 uW and on a missing view (``make rel17-sram-leakage-bad``).
- Both RTL assertions were made to fire once, on a 49-cycle version of the
  count and on a read forced to the write address, in both simulators.
- The floorplan check failed on six bad layouts: the memory 31.9 um from
  the top, its pins west, a cell in its halo, the 128x64 25.4 um from the
  top (so that the 30 um strip does not apply to it), bank 5 one grid step
  off, and a bank under another name.

Open, weak or unchecked
-----------------------

- The IR drop is worst at the two-port memory, 1.59% of the 3%, against
  0.87% in release 1.4.1, so a chip grid above the block has less of the
  3% left. The analysis takes the locked 2 mW for the memory. Its view
  gives each of its two ungated clock pins the clock energy of the 128x64's
  one pin, which the 2 mW does not reflect (review finding R16); no run with
  more power on it was made.
- In scan capture both ports can be enabled at one address from scan-loaded
  state, and the model then gives X on the read data. No capture pattern is
  simulated, and the collision assertion is a functional-mode property
  (review finding R5).
- The stream run covers beat 0s in the window; streams of duplicates or of a
  beat 0 ahead of the window are not run (R7). No bench run compares the two
  releases on a copy that arrives between their retirements of its head (R8).
- The write mask's polarity (a 1 writes the bit) and the enables' (high) are
  taken as the view's usual sense; the view states neither.
- The collision model's X rests on equal edge times at the two clock pins,
  which holds because both are ``clk_core``.
- Mutant 12, the skid candidate's slot comparison in ``u_ingress``, is the
  mutant that runs/mutants-1 shows unobservable; in signoff-31 it was set
  aside by sign-off's rule, in the subset run it was drawn and survived.
- Hold at FF is +5.3 ps by sign-off, just above the flow's 5 ps repair
  margin.
- The spec's track count of the memory's escape (review finding R12) was
  left to the router; routing, DRC and LVS pass.
