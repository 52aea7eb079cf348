Design review
=============

Two reviews of the plan, a third of release 1.2's clock arrival plan and
later ones of each release's plan, each made by reading the requirements or the specification and the plan
alone, with nothing run, found the cases below. Every finding came
with a concrete failing case. The plan in :doc:`spec` carries each fix, and the last column
names the test or run that shows it. Test names are the runs of the
top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Back-to-back heads with ``out_ready`` low for about 250 cycles. Credits
       stop the reads, writes fill the free slots, and beat 0 of tag
       retire_tag + 8 was dropped as out of range. The other devices' packets
       of that tag arrive later, the slot never completes and retire stops.
     - high
     - A packet 8 to 127 tags ahead waits in the input register with
       ``in_ready`` low. Only a packet 128 or more behind is dropped. Upstream
       ordering rule in :doc:`interface`.
     - ``backpressure`` (500 cycles of ``out_ready`` low, RANGE_COUNT stays 0,
       heads leave in order); message model deadlock check
   * - R2
     - LANES = 2 read each group twice: 32 writes and 64 reads, 96 to 128
       cycles a head, and the second read reached the egress register at edge 16.
     - high
     - At LANES = 2 each group is read once and the SRAM output registers
       hold it for two cycles; reads issue at most every other cycle. Both
       lane counts give 64 cycles a head and at most 15 cycles of latency.
     - ``workload`` at the chosen LANES; one simulation of the other value
       before the choice (runs/)
   * - R3
     - A core reset while device 4's packet is at beat 2, with the link still
       sending. Beat 2 was taken as beat 0, and retire_tag restarted at 0
       while the link was at tag 139, so every later packet was out of range.
     - high
     - ``in_first`` marks beat 0 and the ingress discards up to the next
       ``in_first``. A core reset clears CTRL.ENABLE, and retire_tag is loaded
       from BASE_TAG when the enable rises with the buffer empty.
     - ``core_reset``; message model with a core reset
   * - R4
     - After one counter clear the toggle pair stood at 1. A fab reset alone
       returned the fab side to 0, the core saw a difference and cleared
       DUP_COUNT, although a fab reset keeps core state.
     - medium
     - A four-phase level handshake, the core acting on the rising edge of the
       synchronized request.
     - ``fab_reset`` (fab reset after an odd number of clears, counters kept)
   * - R5
     - With no clock groups, the lockup latch into the other domain's scan
       input was timed as a synchronous path in func, with a 29 ps window
       between the 941.18 ps and 2.5 ns edges.
     - medium
     - In func these paths are crossings, bounded by
       ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - sign-off timing in func and shift on the routed layout; scan shift
       simulation through every chain
   * - R6
     - A 48% outline can be lower than a bank column (168 um): at 4,000 um²
       of cells the formula gives a core of 126 x 164 um.
     - medium
     - The core must be at least about 172 um high. Below that the banks are
       rearranged into three columns. Utilization is not changed.
     - floorplan script fails when the columns do not fit; floorplan check in CI
   * - R7
     - The locked ceiling of 100,000 cells lets the size check pass up to
       150,000 synthesized cells, so lane growth is not caught.
     - medium
     - No change. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The planned size is held by the first
       synthesis's count and the LANES rule.
     - first synthesis cell count against 50,000 (runs/); README target table
   * - R8
     - The read bundle figures were wrong: 139 signal pins a bank (1,112 in
       the channel), only M6 crosses the inner column, the longest
       bank-to-lane route is about 230 um, and the 128x64 and scalar unit sat
       in the top lane's input corner.
     - medium
     - Figures corrected. A north strip holds the 128x64, the scalar unit and
       the AHB slave, with the lanes below it. About 440 ps of the period is
       left for the transfer at SS.
     - placed timing of SRAM output register to lane input register paths
       at SS; per-layer track use over the inner column, the bank channel
       and the lane region (runs/congestion-1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With retire_tag = 0 the link sends tag 0 from devices 0 to 6, all of
       tag 1, tag 9 from device 0, tag 0 from device 7 and later tag 8. This
       kept the first wording of the upstream rule (tag t before tag t + 8),
       but tag 9 waits with ``in_ready`` low ahead of the last packet of tag 0,
       which therefore never arrives.
     - high
     - The rule is stated as: every packet of tag t enters before any packet
       of tag t + 8 or later, in modulo-256 order. The stimulus and the
       message model use this rule.
     - ``window`` (the sequence above under the corrected rule); message model
   * - S2
     - A core reset of two cycles ends before fab has cleared CTRL.ENABLE.
       The core ran with the old enable and retire_tag 0 and took a packet of
       tag 2. BASE_TAG = 10 was then not loaded because the buffer was not
       empty, and tag 10 waited for ever.
     - high
     - After a core reset the core keeps its enable low until it has seen the
       synchronized enable low, and STATUS.CORE_IN_RESET stays 1 until then.
     - ``core_reset`` (two-cycle reset); message model with a short reset
   * - S3
     - The reset synchronizer asserted asynchronously, but its output fed the
       D logic of synchronous registers. An assertion close to a clock edge
       could make ``in_ready`` and ``out_valid`` metastable, and a registered
       ``in_ready`` was still high in the first cycle of the reset.
     - high
     - Assertion and release are both synchronized by two flip-flops in each
       domain, and the handshake outputs are gated by the synchronized reset.
     - ``core_reset`` (no transfer accepted or offered from the first cycle of
       a reset); sign-off crossings (reset scheme)
   * - S4
     - A Gray count cleared in one cycle changes several bits at once (10 is
       1111, 0 is 0000). A fab sample inside the change could read 1000,
       which decodes to 15, a count that never existed.
     - medium
     - Fab masks the counts to zero while a clear is in progress or the core
       is in reset. The count data pass one register more than the mask.
     - ``ahb`` and ``errors`` (counts read 0 during a clear); unit check of
       the mask timing

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With the core's enable synchronizer reset to 0, it reads low in the
       first cycle after a core reset, "core in reset" clears at once, the old
       enable returns through the synchronizer and the core takes a copy of a
       packet with the old window before software restarts it.
     - high
     - The enable synchronizer resets to 1, so it reads low only once fab has
       really cleared the enable.
     - message model (variant with reset value 0 fails); ``core_reset``
   * - P2
     - A late copy more than 128 tags old gives d < 128 and is taken as a
       packet ahead of the window, which waits for ever.
     - medium
     - The interface bounds the age of a copy: a copy of tag t enters before
       any packet of tag t + 128. No hardware change.
     - message model with 5 heads modulo 8 (documented in
       ``protocol/README.rst``)

Third review: the clock arrival plan of release 1.2
---------------------------------------------------

The clock arrival plan of release 1.2 (:doc:`spec`, clocking section) was
reviewed by one reviewer who read the specification of release 1.1 and the
plan with the figures of the candidate layout alone, ran nothing, and worked a
concrete case at each corner: at FF a hold check into an SRAM input and one
from an ingress port, at SS a setup check into an SRAM, the read into the SRAM
output registers and the transfer from them into the lanes. The quoted slacks
added up; two of them only with the timer's clock reconvergence credit, which
the plan had not stated. The figures in the last column come from static
timing of the layout of run signoff-10 (functional mode unless named, wires
extracted as sign-off extracts them, one corner a session) and from that run's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1, C3
     - Hold into bank 5 at FF and setup into bank 5 at SS: both add up, the
       first with 5.9 ps and the second with 10.4 ps of reconvergence credit
       that the plan did not state.
     - none
     - The credit is the timer's for the clock path that launch and capture
       share; the specification's table gives slacks as the timer reports
       them.
     - run signoff-10 (``slack``)
   * - C2
     - ``in_data[222]`` into ``u_ingress.skid[300]`` at FF: the register is
       only about 12 ps early against the mean (17 ps at SS), not 40 ps.
     - low
     - The -40 ps is the tree builder's aim against its own balanced tree,
       which the other 9,000 registers shift; the built offset is what the
       flow's tree report and sign-off measure (29.3 ps at SS after the tree,
       sign-off's port skew in the README). The HB3 port buffers cover the
       rest: worst ingress port hold +19.1 ps at FF, +49.8 ps at SS.
     - run signoff-10 (``clocks``, ``slack``); ``flow/port_buffers.tcl``
   * - C4
     - The read from bank 5 into ``g_word[5]`` adds up only with 10.5 ps of
       credit.
     - low
     - As C1. The read is captured one edge later as specified; it has over
       600 ps of setup at SS and cannot be captured a cycle early.
     - run signoff-10
   * - C5
     - The transfer from the SRAM output registers into the lanes had no
       figures.
     - medium
     - Worst setup from ``u_bank_sched.g_word`` into a lane input register
       +342.6 ps at SS (``g_word[3]`` to ``g_lane[2].input_elem[34]``);
       worst hold from those registers +13.7 ps at FF (a shift hop). Both ends
       stay on the balanced tree.
     - static timing of the signoff-10 layout
   * - C6
     - The SRAMs get a tree of their own, which release 1.1's specification
       ruled out, and its offset differs by corner (45 to 50 ps early at FF,
       70 to 80 ps at SS), so every path into an SRAM gives up setup at SS.
     - high
     - The specification's clock tree section now states the plan and its
       corners. The setup it costs was measured at every SRAM pin class at
       SS: write data +37.5 ps (``held[67]`` to bank 7), address +167.1 ps,
       write enable +233.2 ps, chip enable +243.5 ps; at TT the least is
       +302.2 ps. The statement that the write paths keep over 200 ps was
       wrong and is replaced by these figures.
     - static timing of the signoff-10 layout; sign-off ``slack`` at SS, TT
       and FF
   * - C7
     - Not every SRAM input is launched by an ingress register: the read
       addresses come from the bank scheduler, the 128x64's enables from the
       scalar unit.
     - medium
     - Correct; the worst setup at each pin class is nonetheless launched by
       an ingress register (list in C6), and the other launchers have more
       slack. The worst hold at SRAM pins is +17.2 ps at FF
       (``held[47]`` to the 128x64).
     - static timing of the signoff-10 layout
   * - C8
     - The bar reads "5% of the period or 30 ps"; if 30 ps applied, the
       early registers would fail it.
     - high
     - The bar is the larger of the two, 47.1 ps on ``clk_core``, as
       sign-off applies it; the specification now says so. The -40 ps is set
       only for the tree builder and is not in any SDC.
     - run signoff-10 (``clocks``: port skew)
   * - C9
     - Ordering chains by arrival needs the built tree, works against
       location, and shift-mode hold with both clocks and the lockup latches
       had no figures.
     - medium
     - Chains are still stitched by location after the first global
       placement; only the order inside each run between lockup latches is
       changed after the tree, by leaf in 10 ps steps, as release 1.1 already
       reordered by leaf. Shift-mode hold is checked by sign-off at SS, TT and
       FF; worst from a scan input +11.9 ps at FF.
     - run signoff-10 (``slack``, shift mode); scan shift simulation of all
       16 chains
   * - C10
     - The skid and held registers sit behind clock gates, whose enable check
       loses what the gates gain.
     - low
     - They do (``u_skid_gate``, ``u_held_gate``). Enable setup at SS +142.9
       ps and +48.1 ps (from ``in_valid``).
     - static timing of the signoff-10 layout
   * - C12
     - The worst hold, +4.3 ps, is under the 5 ps repair margin.
     - low
     - The margin is the repair's aim on its own extraction; sign-off's bar is
       0, and the figure is sign-off's. SRAM pins keep +17.2 ps at FF.
     - run signoff-10
   * - C13
     - No figures at TT, the only corner where the SRAMs' view holds.
     - medium
     - Sign-off times all three corners in both modes; the TT figures are in
       the run record.
     - run signoff-10
   * - C11
     - ``clk_fab`` and the crossings.
     - none
     - The crossings ignore clock latency; nothing to change.
     -

Surviving mutants
-----------------

Sign-off's mutant check leaves four mutants that no run of the bench
catches. We wrote each as a patch to a copy of the frozen RTL and checked
it from reset with the formal tools (runs/mutants-1). The equivalence
checker gave no answer on them, so the open formal tools stand in.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - Mutant
     - Change
     - Status
     - Evidence
   * - 11
     - the slot comparison of the skid beat's duplicate check inverted
       (ingress)
     - proven unobservable
     - the mutated value never differs at an edge that reads it, from
       reset, with the ingress, scoreboard and bank scheduler wired as in
       the top and every other input free; the same check fails on the
       arriving beat's comparison, which the backpressure run catches
   * - 111
     - the scalar unit's ``addend_zero`` inverted, hold path included
     - proven unobservable
     - the same kind of proof on the scalar unit with every input free;
       it fails on a copy whose hold path does not invert
   * - 17
     - lane 3's ``product_valid`` resets to 1
     - argued, proof undecided
     - lanes 1 to 3 use their valid bits only to gate their own stage
       clocks; the induction on two copies of lane 3 stopped undecided at
       1,200 s
   * - 92
     - lane 3's ``shift_valid`` stuck at 1
     - argued, proof undecided
     - as for 17


Fourth review: the first-error register of release 1.3
------------------------------------------------------

The ERROR_INFO register and the plan of its ECO (:doc:`eco_13`) were
reviewed before the RTL was written, by one reviewer who read the plan, the
specification, the interface and the RTL that the change touches, ran
nothing, and worked each case by hand, clock edge by clock edge. The plan
carries every fix below. Tests are the runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1, F7
     - An error in the core cycle of the clear's pulse, and a read racing the
       capture: both decided by the rules as written.
     - none
     - The clear wins in the core; a racing read returns 0 or the whole new
       value.
     - ``error_info`` run
   * - F2
     - An error while CTRL.CLEAR still reads 1 is kept or lost depending on
       when the core's clear came, which software can't see.
     - ambiguity
     - Rule added: the clear takes effect at one point while CLEAR reads 1.
       An RTL assertion holds VALID equal to "some count is not 0".
     - assertion in every run
   * - F3
     - A read right after the write of CTRL.CLEAR returns the old value,
       while CLEAR already reads 1.
     - ambiguity
     - Stated, as for the counters.
     - ``error_info`` run
   * - F4, F9
     - "First" was not defined against beat age, and the framing error's tag
       needed "accepted" and the stray-beat case.
     - ambiguity
     - First means first counted. The framing rule names the last beat 0
       taken in a handshake. The sideband's select follows the drops only,
       so no path starts at ``in_first``.
     - ``error_info`` run
   * - F5
     - A core reset in the cycle of a capture was not decided.
     - ambiguity
     - The reset wins.
     - ``error_info`` run
   * - F6, F12
     - After a core reset of two cycles the mask can be seen alone, one
       ``clk_fab`` edge early, and a later read then returned VALID with
       cleared fields (0x00000001).
     - error
     - Fab clears its field and VALID registers while the synchronized core
       reset is 1.
     - ``error_info`` run (short resets, swept phase)
   * - F8
     - Power-up with random fab flops was not decided.
     - ambiguity
     - The F6 clear flushes them. The power-up order of the resets is
       stated.
     - four-state reset check
   * - F10
     - The event's device taps ``held.device``, which steers the write
       rotator on the block's least SRAM setup path.
     - error
     - The plan watches that path's slack after the ECO.
     - ECO timing (run record)
   * - F11
     - The crossing bound must cover all 24 first stages, and must not be
       relaxed.
     - note
     - Stated in the plan. A missed bit would fail sign-off's slack.
     - sign-off slack, crossings
   * - F13
     - The latency of five ``clk_fab`` cycles was one too few for a read.
     - error
     - Restated as the fifth and sixth edges.
     - ``error_info`` run
   * - F14
     - The ID value and the patched bench's changes were not listed.
     - missing
     - REVISION and the bench's changes are listed, and writes to 0x01C
       are ignored.
     - ``ahb`` run (patched)
   * - F15, F16, F17
     - The ECO's reference netlist, the choice of clock leaf (not a gated,
       early or SRAM leaf) and the scan order were not fixed.
     - ambiguity
     - The plan names the routed netlist, ungated balanced leaves and the
       chains' arrival order. The ECO stage stitches each new flop between
       two flops of its clock by least wire instead, which runs/release-13
       lists as a departure from the plan.
     - ECO run record, scan shift simulation, sign-off clocks and shift hold
   * - F18
     - "Moved" is 0 by construction, and resized and hold cells were not
       counted.
     - ambiguity
     - The bound counts rip-up of untouched nets and scan nets, and the
       record lists resized and hold cells. A proof that 1.2.1 and 1.3
       differ only at 0x018 and 0x01C was suggested and is not made.
     - sign-off frozen figures
   * - F19
     - Reset status of the new flops, the resets table and the enable style
       were missing.
     - missing
     - The core's new flops reset with the core, the fab ones clear while the
       core is in reset, and enables are multiplexers.
     - four-state reset check, interface document

Fifth review: the MULTIPLE bit of release 1.4.1
-----------------------------------------------

A review of the MULTIPLE bit and of the plan of its metal-only ECO
(:doc:`eco_141`) found the cases below. The plan, the specification and the
interface carry the fixes. Tests are the runs of the patched testbench of
release 1.4.1. The ``multiple`` run holds racing reads to their zero-delay
values (a count at the fourth ``clk_fab`` edge after its core edge, a
capture at the fifth) and to the order of counter and ERROR_INFO reads that
holds at any skew.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The tests run without delays, so no run sees a synchronizer's first
       stage miss an edge. The reason for taking the count registers and
       not the Gray outputs (a core reset seen one edge late) is therefore
       not shown by any run.
     - missing
     - None in the bench. A skew mode must hold flops inside the DUT, which
       the bench that sign-off runs may not reach.
     - open
   * - M2
     - No planned state tells a sum of 16 or 17 bits from the full one. The
       powers of two of each counter alone stop at 65,535, and all three
       counters saturated sum to 196,605, which is 65,533 in 16 bits.
     - error
     - FRAME_COUNT is saturated alone and followed by one and two
       duplicates (sums 65,536 and 65,537). After a clear, DUP_COUNT and
       FRAME_COUNT are saturated together and followed by one to three late
       copies (sums 131,071 to 131,073).
     - ``multiple`` run
   * - M3
     - The planned saturation steps add about 300,000 core cycles (about
       280 us) to the ``errors`` run, with no measure against its 600 us
       watchdog or against sign-off's 40 s for each run.
     - note
     - The powers of two are dropped and the saturation cases of M2 run in
       the ``multiple`` run, about 131,000 core cycles. The watchdog allows
       600 us to any run that includes ``multiple``. The sign-off entry
       ``error_info`` then ``multiple`` ends at 207 us of simulated time.
     - ``multiple`` run, within its watchdog and sign-off's time limit
   * - M4
     - The clear race starts the second error at the CLEAR write and never
       before it, so the read right after the write never has to return
       MULTIPLE.
     - missing
     - The second error is swept from 16 core cycles before the write to 27
       after it. The read right after the write must return 0x0B once the
       count was four ``clk_fab`` edges ahead of it, and 0x03 otherwise.
     - ``multiple`` run
   * - M5
     - No test races a pair of errors against a core reset short enough to
       be seen at one edge only.
     - missing
     - A pair in one core cycle and a pair in consecutive cycles race a
       two-cycle core reset from 4 core cycles before the pair to 24 after.
       Reads go from 0 to the value with MULTIPLE and back to 0, and never
       from MULTIPLE to VALID alone.
     - ``multiple`` run
   * - M6
     - The table of two errors in consecutive core cycles allows outcomes
       that the RTL without skew never gives.
     - note
     - The plan's table stays as the bound at any skew. The tests expect
       the zero-delay values, 0x0B from the fifth edge after the first
       count.
     - ``multiple`` run
   * - M7
     - The short core reset case says that the count registers hold the
       cleared counts by the time the mask has fallen, which a first stage
       that misses an edge can break.
     - error
     - Restated: the reads return 0 because VALID as read is already 0.
     - plan (:doc:`eco_141`)
   * - M8
     - The specification said that VALID as read carries "the fab clears",
       which reads as a clear by the fab reset. VALID's registers have no fab
       reset.
     - ambiguity
     - Restated: VALID is cleared in fab while the core is in reset.
     - specification, clocks and resets
   * - M9
     - "Counts only grow" between a clear or core reset and the next has no
       bound that software can see.
     - ambiguity
     - Bounded: as long as no read of CTRL.CLEAR or STATUS.CORE_IN_RESET has
       returned 1 in between.
     - interface, MULTIPLE
   * - M10
     - The plan put the 45th upper bit two levels up the tree, where the six
       NAND2 take exactly the twelve NOR2 outputs.
     - error
     - Restated: it enters at the pair of NAND2 before the last NOR2.
     - plan, boolean form
   * - M11
     - The gating net gates TAG and DEVICE (bits 8 to 18), not KIND, and the
       new load on it lengthens the AHB paths into those bits too.
     - error
     - The plan names TAG and DEVICE, and its timing check covers
       ``read_data_q[3]`` and ``read_data_q[18:8]``. Sign-off times every
       endpoint of the layout.
     - plan; sign-off slack
   * - M12
     - REVISION 4: three tie connections move, and ID reads 0x41520404.
     - none
     - Correct as planned.
     - ``ahb`` and ``multiple`` runs (ID); equivalence of the ECO netlist
   * - M13
     - Two errors in one core cycle, a saturated counter, a read racing the
       second count, the masking, the crossings and the fab reset.
     - none
     - Correct as planned.
     - ``multiple`` run; every run, whose ERROR_INFO checks now include
       bit 3
   * - M14
     - The model must hold ERROR_INFO with bit 3.
     - note
     - The protocol model keeps the first error and derives bit 3 from the
       counters when ERROR_INFO is read.
     - model tests of MULTIPLE, the pair in one cycle included

Sixth review: the 1.125 GHz grade of release 1.5
------------------------------------------------

A review of the grade's plan (:doc:`spec`, the 1.125 GHz grade), from the
requirements and the specification alone, recomputed its budgets from the
kit's Liberty views and the figures of the grade's first layout (run
r15-1) and found the cases below. Cases worked without a fault: the SRAM
read (629 ps left of the cycle), the read latency and ``head_cycles``, the
scalar sum loop (53 of 64 cycles), hold at the SRAM pins at FF (+35.6 ps,
independent of the period), the SRAM power for the IR analysis, the port
registers' spread in run r15-1 (36.7 of 44.4 ps), the ingress and egress
budgets and the MTBF arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan's only remedy for the grade was a register on the read
       bundle, ahead of the read rotator. The requirements fix that transfer
       at one cycle, and the transfer has 280 ps to spare by the budget
       (+348.9 ps in run r15-1). With the stage the read latency would use
       all 15 cycles.
     - medium
     - Removed. The transfer stays one cycle and the read latency 14.
     - latency assertions in every bench run; sign-off slack of the
       release run
   * - G2
     - The transfer's margin was quoted as +348.9 ps, but its worst path is
       the rotator's select, +88.6 ps in run r15-1, which a register on the
       bundle would not have shortened.
     - low
     - The plan quotes the select's margin and names its remedy: a copy of
       the rotate value beside each rotator slice, which adds no cycle. Not
       needed.
     - sign-off slack of the release run
   * - G3
     - The sideband list of the added stage left out ``out_last``, which
       would then mark beat 30.
     - low
     - No stage is added (G1), so the sideband keeps its timing.
     - every bench run (``out_last`` on beat 31)
   * - G4
     - The port registers' 40 ps, 42 ps and 44.4 ps named no corner, and in
       run r15-1 the offset doubles from FF to SS.
     - low
     - The plan states that 44.4 ps holds at every corner, that the flow
       holds 42 ps at both of its corners after the tree, and that the
       40 ps is the tree builder's target, not an arrival.
     - sign-off's port-register check at every corner; the flow's check
       after the tree
   * - G5
     - The MTBF was counted per bit. The die carries eight reducers, so at
       the bound data rates the ``clk_core`` synchronizers gave about 540
       years a die, and the tau for 1,000 years (14.8 ps) lay below the
       15 ps assumed.
     - low
     - The grade keeps every synchronizer flop LVT through the threshold
       swap (``VT_SWAP_KEEP``), and the plan rates the die with the release
       run's resolution times.
     - the release run's timing (resolution times); estimate only
   * - G6
     - The plan said flops stay LVT while its MTBF section said the
       synchronizers' first stages are RVT after the swap.
     - low
     - The plan states that the swap moves flops too, and that the grade's
       synchronizer flops are kept LVT.
     - release run's netlist (cell of every ``sync_meta`` and ``sync_q``)
   * - G7
     - 0.106 mW was called twice 0.052 mW, and every path was said to lose
       52.3 ps, which holds only for ``clk_core`` in functional mode.
     - low
     - Restated.
     - plan
   * - G8
     - The frozen outline's die area read 31,069.7 um², while 155.088 by
       200.340 um is 31,070.3 um², the figure the lock holds.
     - low
     - Corrected.
     - sign-off's outline goal (31,070.2 to 31,070.4 um²)
   * - G9
     - Run r15-1 leaves a scan hop at +3.8 ps of hold at FF, under the
       repair's 5 ps margin.
     - low
     - The plan states that the margin is judged on the flow's own
       extraction, so sign-off can find an end a little under it, with
       positive slack. As in release 1.4 (+3.6 ps).
     - sign-off hold slack of the release run
   * - G10
     - A link that raises ``in_first`` on every beat writes the 128x64 on
       every accepted beat. The bound of one {max, sum} write every four
       cycles then fails, and while no lane read is pending every scalar
       read is refused for as long as that stream lasts. This holds for the
       base grade too.
     - low
     - The plan states that the bound holds for well-formed streams and
       what a stream of framing errors does. The suggested fix (the write
       on beat 3 from beat 0's held fields) changes the cycle behaviour at
       the ports, which the grade must keep as release 1.4.1's, so it is
       left for a later release of both grades.
     - open: no bench run sends ``in_first`` on every beat


Seventh review: the two-lane derivative of release 1.6
------------------------------------------------------

A review of the derivative's plan (:doc:`spec`, The two-lane derivative),
from the specification alone, worked the cases below through the plan with
numbers. The cases were the farthest bank to the farthest lane in one
cycle, the 15-cycle latency and the egress sideband on the first beat, 64
cycles a head on the single-port banks, the 128x64's place, pin density in
the west and the port registers' spread, IR drop and the channel's tracks.
The last column gives the test or run that covers each, with figures from
the release layout (run r16-5, signed off in run signoff-28).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Farthest bank to the farthest lane in one cycle. By the plan's
       geometry a south word register to the north lane's west end is
       about 177 um in a straight line and about 210 um routed, more than
       the plan's 170 um; about 320 ps of class (b)'s 868.2 ps would be
       left.
     - low
     - None needed. In the release layout the lanes' input registers lie
       at y = 30 to 104 um, and the farthest pair (bank 0's
       ``word[16]`` to lane 1's ``input_elem``) is 135.3 um apart. The
       worst path into a lane input is the rotator's select, +148.2 ps at
       SS; no path of the bundle itself is the worst to its end.
     - sign-off slack at SS, signoff-28
   * - D2
     - The last element of a group reaches the egress register at edge
       15, the limit, with no cycle to spare.
     - low
     - None: the plan says so and adds no register to a read path.
     - the RTL's latency assertion in every bench run at ``+lanes=2``
       (sign-off bench, 16 of 16; the four-state bench, 14 of 14)
   * - D3
     - The plan does not say which half carries the egress sideband, how
       the staging register knows a first half, or that a parameter set is
       not freed while the second half's beat is still to be written.
     - medium
     - The read pipeline of LANES = 2 gives both halves as one beat; the
       head's fields go to the egress with the head's first read, not from
       the set at the FIFO write. No RTL change.
     - every bench run at ``+lanes=2`` checks every beat, sideband
       included, against the model, with 128 heads back to back
       (``workload``) and ``out_ready`` toggling (``backpressure``)
   * - D4
     - At two lanes a read cannot follow a read. If a barred read does not
       count as a contest, a read can wait two cycles, against the
       interface's rule that neither waits more than one.
     - low
     - No RTL change. The scheduler's turn bit records the last grant of
       either kind, so after a read the barred cycle grants a write when
       one waits, and the next cycle goes to the read: R, W, R, W. A
       read that meets a write right after an idle cycle waits one cycle.
       A monitor bound into the scheduler checks the rule at two lanes.
     - ``make sched-check``: in the ``workload``, ``backpressure`` and
       ``shuffle`` runs at ``+lanes=2`` (5,224 contests) no read waited
       and no write waited more than one cycle; ``make sched-check-bad``
       (writes always win) fails it; ``head_cycles`` 64 (sign-off bench)
   * - D5
     - The 128x64 beside bank 7: its writes cross the inner column's
       north end and the memory itself; its reads go to the scalar unit.
     - low
     - None needed. The write into the 128x64 keeps +123.5 ps at SS
       (``u_ingress.distance[4]`` to ``addr_in[4]``, est.), and its least
       hold slack at FF is +42.2 ps.
     - sign-off slack, signoff-28
   * - D6
     - North pins from 35% of the core width stand over the 128x64 and
       must reach the logic over it on M5 and M7.
     - low
     - Kept, as in the base: 25 of the 124 north pins stand over it (17
       in releases 1.2.1 to 1.5), and the routed layout has no DRC
       marker. The pins keep the base's rule, so their order and layers
       stay release 1.2.1's.
     - sign-off drc and routing, signoff-28; the floorplan check
   * - D7
     - 590 west pins at 0.303 um take 21% of the M6 tracks, and about 96
       face the band kept clear of cells.
     - low
     - None needed: the pins are placed on free tracks, and the band's
       slices stay under 85%.
     - sign-off routing and drc; the channel slices (83.08% at most)
   * - D8
     - The ingress registers' 40 ps early target does not shrink with the
       tree, so the port registers' spread could near the 47.1 ps bar.
     - low
     - None needed: the flow holds 45 ps after the tree.
     - sign-off's port-register spread, 32.3 ps (signoff-28)
   * - D9
     - 54 mW on a core 17% smaller raises the power density by about a
       fifth; the plan had no reference figure.
     - low
     - The reference is release 1.4.1's 0.87%.
     - sign-off IR drop, 0.86% (signoff-28)
   * - D10
     - The channel's demand is the base's or more, and the only base-grid
       figure in the plan (87.59% in run r15-1, at the faster clock)
       fails the 85% rule; the plan named no mechanism.
     - medium
     - The mechanism is the base's band kept clear of cells, judged again
       on this floorplan: without it the band reaches 88.1% (M3) and
       89.5% (M7) with an overflow of 1 (run r16-2). The census of the
       channel's wire by kind is in the run record.
     - the channel slices, 83.08% at most (M3), overflow 0;
       ``make rel16-channel-nets``
   * - D11
     - 1,708 scaled by 7,914 / 10,161 flops is 1,330, not 1,319, and the
       base's hold cells stand where the derivative keeps the same ports
       and SRAMs.
     - low
     - The limit of 1,319 is kept, a little tighter than the scaling.
     - ``flow/backend_cells.py``: 624 hold cells
   * - D12
     - The area ratio of this synthesis is 0.700 without macros, not
       0.708, which would give 6,426 um² rather than 6,500 um².
     - low
     - The goal is kept at 6,500 um²; the release is under both.
     - sign-off's cell area, 6,249.4 um²
   * - D13
     - The Units section set LANES by the cell count alone, and the
       interface listed no ID or latency for release 1.6.
     - low
     - Both are stated.
     - plan
   * - D14
     - The plan placed the base's 128x64 "above the column's corner",
       while the base puts it north-east of the column's top.
     - low
     - Restated.
     - plan
   * - D15
     - The 128x64's clock feed was not stated.
     - low
     - It hangs on the north spine buffer, as in the base, and arrives
       50.4 ps before the register mean at FF in the flow's tree report
       (120.0 against 170.4 ps), against the 45 ps aim.
     - sign-off hold at its pins, +42.2 ps at FF
   * - D16
     - The two new classes, (a2) and (g2).
     - low
     - None needed.
     - sign-off slack: word register ends +50.2 ps (the load select from
       ``u_bank_sched.read_delayed``), egress internal +84.1 ps

Eighth review: the two-port derivative of release 1.7
-----------------------------------------------------

The plan (:doc:`spec`, The two-port derivative) was first checked against
the flow's scripts and the kit's views (P1 to P5). A review from the
specification and the kit's views of the three memories alone then worked
the cases R1 to R18, with nothing run. Cases worked without a fault: no read
and write of one word meet in one cycle, through framing cuts, duplicates,
late copies, partial packets, a slot freed and filled again (at least
74 cycles after its last scalar read) and each domain's reset alone; the
scalar unit's 50 cycles; the budgets of the new classes; ID and REVISION.
Figures in the last column come from run r17-3 unless another run is named
(runs/release-17.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - REVISION 5 gives ID 0x41520504, not 0x41520404.
     - low
     - Stated in the specification and the interface.
     - the bench's ID check (``ahb``); the ties' value in the spares check
       (``--revision-value 5``), seen to fail when asked for 4
   * - P2
     - The memory is 28 um tall and does not fit the 25 um north strip.
     - medium
     - The floorplan check uses a 30 um strip over the memory's width.
     - the floorplan check; placed timing of the transfer class (+742.8 ps)
       and the memory's read class (+644.5 ps) in run r17-1
   * - P3
     - "Register file" already names the AHB registers.
     - low
     - The macro is called the two-port pairs memory.
     - the documents
   * - P4
     - The basis of the memory's 2 mW in the IR analysis.
     - low
     - Half the 128x64's access for each port, by the scaling with depth.
     - sign-off's IR analysis with the locked 2 mW
   * - P5
     - The clock tree preparation, clock plan, power grid, outline,
       floorplan check and leakage constant found memories by the name
       ``fakeram`` or the pin ``clk``, so they would miss this master and
       its ``rclk`` and ``wclk``.
     - high
     - Memories are found by their class and clock pins by the timing
       view. Release 1.6's layout rebuilt with the new scripts is
       byte-identical.
     - the clock plan's arrival at both pins (``rclk`` 129.4 ps,
       ``wclk`` 130.3 ps at FF against a 125.9 ps target); sign-off's
       macros and grid checks; the floorplan check; the leakage constant
       and its bad-input trial on the new view
   * - R1
     - The nearest read of a written word is five cycles later for device
       0, and 5 + d for device d.
     - none
     - Holds. A monitor of the distance from each read to its word's last
       write was suggested and is not built.
     - the assertion ``read_meets_write`` in every bench run
   * - R2
     - Framing cuts, duplicates, late copies and partial packets write
       only words of incomplete slots.
     - none
     - Holds.
     - ``errors``, ``protocol`` and ``stream``, every head bit-exact
   * - R3
     - A slot freed and filled again; the scalar unit works in tag order.
     - none
     - Holds. The case of a waiting beat 0 entering in the cycle after the
       slot is freed is not run on its own.
     - ``window``, ``shuffle``, ``workload`` and the assertion
   * - R4
     - A core reset alone while the scalar unit reads; a fab reset alone.
     - none
     - Holds. A sweep of the core reset over each read cycle is not run.
     - ``core_reset``, ``fab_reset`` and the four-state reset check
   * - R5
     - In scan capture (``scan_mode`` 1, ``scan_en`` 0) both ports can be
       enabled at one address, from scan-loaded state.
     - low
     - Open. The assertion is a functional-mode property and the model
       gives X on the read data then; no capture pattern is simulated.
     - none
   * - R6
     - Exactly 50 cycles from start to results, within 64 a head.
     - none
     - Holds.
     - the assertions ``results_in_fifty`` and ``end_without_results``
       in every bench run; ``head_cycles`` 64 in ``workload``
   * - R7
     - The stream's bound 64·k + 100 holds, but one step of its derivation
       fails when the stream's beats take no bank write: the scalar unit
       then sets the pace.
     - low
     - The bound stands. Only the stream of in-window beat 0s is run;
       streams of duplicates or of an early beat 0 are not.
     - ``stream``: heads 1 to 4 at 128, 192, 256 and 320 cycles against
       164 to 356; release 1.4.1 fails it at 2,178 to 2,318
   * - R8
     - The plan said the counters and ERROR_INFO are release 1.4.1's. A
       copy arriving between the two releases' retirements of its head is
       a late copy in release 1.7 and a duplicate in release 1.4.1.
     - medium
     - Restated in the specification and the interface: the sum of the
       counters is the same, their split and KIND can differ.
     - the documents; no bench run compares the two releases on such a copy
   * - R9
     - The memory abuts bank 7 on their non-pin sides, inside its halo, and
       its own halo ends 0.78 um below the 30 um strip. The inner column
       stands at 15.14 um, on the site grid, so the memory's x is 50.76 um.
     - low
     - Halos keep cells out, and the two obstructions only touch.
     - the floorplan check; sign-off's placement and macros checks
   * - R10
     - In MY 48 of the 64 read data pins lie below the 25 um strip, at the
       north lane's west end; R180 would put them beside the scalar unit.
     - low
     - Tried as run r17-2: placement as good, but global route found an
       overflow of 1 and M3 at 85.25% in the bank channel's band. MY kept.
     - runs r17-1 and r17-2
   * - R11
     - The plan counted 39 supply straps; the LEF has 37 (19 VSS, 18 VDD).
     - low
     - Corrected.
     - the documents
   * - R12
     - Every pin sits 9 nm off its M4 track, and the pins' first microns
       also take the write wires from M6 and the read data.
     - medium
     - Left to the router.
     - sign-off's routing, DRC and LVS checks
   * - R13
     - ``wclk`` hold at FF: shorter write wires and no address multiplexer
       take margin.
     - low
     - The aim is kept.
     - sign-off's hold slack at FF; the hold-cell count
   * - R14
     - ``rclk`` early keeps the read inputs' hold without cells, if the
       aim is met.
     - low
     - The aim is met within 3.5 ps.
     - the clock plan's arrival at ``rclk``; sign-off's hold slack at FF
   * - R15
     - The budgets of the new classes recompute.
     - none
     - Holds.
     - routed timing by class
   * - R16
     - The kit's view gives each clock pin the same energy, so two ungated
       clock pins may draw twice the 128x64's clock power, which the 2 mW
       does not include.
     - medium
     - The IR analysis takes the locked 2 mW. The logic-power goal excludes
       the memories' power. No run with 4 mW on the memory was made.
     - sign-off's IR and power checks
   * - R17
     - The 47.54% comes from the frozen outline's netlist, not release
       1.7's.
     - low
     - The floorplan check holds the derivative's own netlist to 47.54%
       within half a point; release 1.4's spare clusters are kept.
     - the floorplan check (47.70% in run r17-1); the spares check
   * - R18
     - REVISION 5 and ID 0x41520504; MULTIPLE is there from REVISION 4.
     - none
     - Stated.
     - the bench's ID check
