mutants-1: the four surviving mutants
=====================================

Sign-off's mutant check leaves mutants 11, 17, 92 and 111 alive (11 only
when its own analysis runs out of time). We wrote each as a small patch in
``tests/mutants`` and applied it to a copy of ``rtl/`` under
``build/mutants``, never to ``rtl/`` itself. The frozen RTL is the golden
side of every comparison.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Patch
   * - 11
     - ``key[5:3] == retire_slot`` inverted for the skid candidate of
       ``u_ingress.candidate_duplicate``
     - ``11_skid_duplicate_slot.patch``
   * - 17
     - lane 3's ``product_valid`` resets to 1
     - ``17_product_valid_reset.patch`` (a ``MUTATE`` parameter set for
       lane 3 only)
   * - 92
     - lane 3's ``shift_valid`` stuck at 1
     - ``92_shift_valid_stuck.patch`` (the same way)
   * - 111
     - ``u_scalar.addend_zero`` inverted at its output, hold path included,
       as sign-off's mutated netlist has it
     - ``111_addend_zero_inverted.patch``

Bench
-----

The bench built with the RTL assertions left out, as in sign-off's mutant
check (``make mutant-bench``), passes all twelve runs on each of the four
copies. No test at the ports can catch them, for the reasons below, so the
bench is unchanged and no run was added.

- 11 changes the duplicate bit only in a cycle that frees a slot and moves
  the skid beat into the held register. The proof below shows that cycle
  never comes.
- 17 and 92 change only when lane 3's stages load. The egress takes lane
  3's result only when lane 0's ``out_valid`` is high, and lane 3's own
  valid bits reach nothing else but an RTL assertion. Every stage that
  carries a beat is loaded at the same edges in both designs.
- 111 inverts the register and its hold path, so the value flips every
  cycle after the load. Its only reader, ``align_skip``, takes it two cycles
  after the load and sees the right value again.

The bench does catch the observable neighbours of these mutants, which the
proof rule below also uses as bad inputs:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that fail
   * - the four survivors
     - none of 12
   * - 11 on the arriving beat (``observable_11_arriving.patch``)
     - backpressure
   * - 111 with a hold path that does not invert (``observable_111_no_hold.patch``)
     - all 12
   * - lane 3's ``shift_valid`` stuck at 0 (``observable_92_stuck0.patch``)
     - all 12

Equivalence checker
-------------------

We first asked the equivalence checker in reset mode, mutated netlist
(synthesized with ``tools/mutant_synth.tcl``) against the frozen RTL. It
gave no answer in any of three tries, because each mutant needs a relation
between registers that holds only under a condition (a phase, a valid bit),
and the checker searches for plain ones::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 946 s; no-proof no relation between the registers was found

.. list-table::
   :header-rows: 1

   * - Mutant
     - Scope
     - Result
   * - 111
     - scalar unit, 7,930 cells, scan_en free
     - inconclusive at 946 s (15 min 47 s wall), ``make mutant-equiv``
   * - 92
     - whole block, 49,134 cells, scan_en free
     - inconclusive at 888 s
   * - 17
     - whole block, 48,969 cells, scan_en and scan_mode at 0
     - inconclusive at 688 s

The two runs of the whole block were started by hand with a job like the
scalar one. They are not in the make include. Mutant 11 was not tried with
this checker.

Proofs with the open formal tools
---------------------------------

Since the checker failed at this step, SymbiYosys stands in
(``make mutant-proofs``). A plain miter of the scalar unit against its
mutant did not finish in 600 s of PDR, so every check is written as one
copy of the frozen RTL with the mutant's change beside it. Each
check holds reset for the first two edges, lets the clock toggle at every
step, and leaves all unreset registers free at power-up.

- 11 and 111 add a shadow of the mutated logic to a copy of the golden
  module (``11_shadow.patch``, ``111_shadow.patch``). The check is that the
  mutant's value and the golden value never differ at an edge where the
  register reads it (``held_load`` with ``skid_valid`` for 11,
  ``align_step`` for 111). If the two never differ there, the two designs
  keep equal state from reset on, so they are equal at every port.
- 17 and 92 put the golden lane and the mutated lane side by side, with
  lane 0 for the valid bit that the egress takes. The check is that lane 3's
  results are equal whenever lane 0's ``out_valid`` is high. A probe
  (``lane_probe.patch``) exposes each stage, and stages holding a beat must
  be equal too, so that a short induction can close.

.. list-table::
   :header-rows: 1
   :widths: 8 38 16 38

   * - Mutant
     - Scope
     - Engine
     - Result
   * - 11
     - ingress, scoreboard and bank scheduler as the top connects them, all
       other inputs free, scan_en 0
     - PDR
     - PASS, 34 s
   * - 111
     - scalar unit, all inputs free, scan_en free
     - PDR
     - PASS, 2 s
   * - 92
     - lane 3 golden and mutated beside lane 0, inputs free, scan_en 0
     - k-induction, 8 steps
     - undecided, base case passed, induction step cut at 1,200 s
   * - 17
     - the same
     - k-induction, 8 steps
     - undecided, base case passed, induction step cut at 1,200 s

The lines from the rule::

   mutant 11: PASS (engine PASS), exit 0, 34 s
   mutant 111: PASS (engine PASS), exit 0, 2 s

The lane inductions stall on the multipliers of the scaled stage, whose two
copies the solver has to prove equal under a condition. An undecided proof
is not a pass, so ``make mutant-proofs`` fails today on 17 and 92.

Bad inputs
----------

``make mutant-proofs-bad`` runs the same rule on observable variants and
must see no pass. The shadow of mutant 11 moved to the arriving beat
(``observable_11_shadow.patch``, sign-off's variant that the backpressure run
catches) failed at frame 82 (41 clock cycles). A shadow of mutant 111 whose
hold path does not invert (``observable_111_shadow.patch``) failed at frame
34 (17 cycles). Both ended in ``DONE (ERROR, rc=16)`` with the engine's
``FAIL``, since the tool cannot write the trace of the memories. The lane
variant with ``shift_valid`` stuck at 0 (``observable_92_stuck0.patch``)
ended ``UNKNOWN`` in 15 s, its induction step failing while the 8-step base
case is too short to reach the fault. A bounded run of the same check to 24
steps, by hand, found a trace from reset in step 12 (six cycles), where the
stage checks of the probe fail.

A second engine on the lane proof
---------------------------------

Later, the lane proofs of 17 and 92 ran once more with ABC's property-directed
reachability in place of the SMT induction: the same ``lane.sby`` with the
engine line ``abc pdr`` and a timeout of 3,000 s, on copies prepared as
``make mutant-proofs`` prepares them. Each proved 4 of the 13 assertions of
``check_lane.sv`` (ABC's outputs 1, 2, 11 and 12) and left the other 9
undecided; both ended ``DONE (TIMEOUT, rc=8)`` after 3,001 s. Which
assertions those outputs are was not traced. The target keeps the SMT engine;
neither engine decides the lane proof.

What stays open
---------------

- 17 and 92 stay argued, not proved. The lane proof is undecided.
- All four are equal at the ports only with scan_en low. 111 was proved
  with scan_en free. For 17 and 92 we expect, by reading and not by a run,
  that scan_en high opens the egress entry gates, which then take lane 3's
  result in every cycle, so the mutants would show. The RTL's scan_en
  has no function outside scan, where the netlist's scan muxes take over.
- The scopes for 11, 17 and 92 are units we wired as the top does, with
  their other inputs free, which covers every input the rest of the block
  can give. They are not the whole block.
- The proofs compare a copy with a shadow of the mutation, not a netlist of
  sign-off's mutant. That the shadow and the patch make the same change is
  checked by reading. The bench on the patch agrees.
