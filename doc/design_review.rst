Design review
=============

Two reviews of the plan, each made by reading the requirements and the
plan alone, with nothing run, found the cases below. Every finding came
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

