signoff-3: make signoff from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit 9b7af8a, with an empty
``build/``, eight layout threads and twelve cores. It rebuilt synthesis and
the layout (layout-6), wrote and checked the hand-off views, ran the whole
sign-off and then our own checks, in about 21 minutes::

   SIGNOFF PASS aru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS 16 chains, 643 pattern bits, flops per chain 0:635, ..., 15:634
   floorplan checks passed
   PASS slvt_share 10.5% of 58178 cells (limit 28.0%), LVT 52074, SLVT 6104, RVT 0
   make signoff: every step ran and passed; the sign-off verdict is the command's own line above

The layout repeats layout-5 exactly: sign-off's record check compared all
16 figures in ``runs/signoff.csv`` (written by ``signoff run --record`` on
layout-5) and found them equal, and the slacks, areas, power and IR drop
are those of signoff-2. The excerpt is in ``runs/reports/signoff-3.txt``.

What changed since signoff-2
----------------------------

- The bench's protocol run gained case 7, a timing case for the two
  parameter sets (``tb/README.rst``). The mutant that restarts set 0's drain
  whenever either set is freed had survived, since it only delays the next
  result's copy and no run had a result finish within 13 cycles after set 1
  was freed. It is now caught: mutants 29 of 30 (was 28) and 18 of 20.
- The abstract LEF obstructs the block's 36 M8 strap shapes, which no view
  showed before; the views check compares them with the layout.
- Coverage stays at 97.9% of lines and 96.7% of branches; gate-level runs
  24 of 24.

The three survivors that remain are argued unobservable at the ports, not
proved: lane 3's ``product_valid`` reset value and ``shift_valid`` stuck at
1 (lanes 1 to 3 use their valid bits only to gate their own stage clocks,
and every stage is loaded again when data comes), and the scalar unit's
``addend_zero`` inverted (the register's hold path inverts it back, so its
only reader, two cycles after the load, sees the right value).

Sign-off's rtl check notes that 930 of its 31,332 compare points rest on
20,000 random cycles rather than a proof (the lanes' product registers);
the equivalence checker proves the placed netlist equal to the RTL in every
CI run.

signoff-4: the same on commit 67d8e65
-------------------------------------

``make signoff`` ran again on a fresh clone of commit 67d8e65, which adds
the shift-mode timing models and the ECO target, while CI ran on the other
cores. It ended the same way (``SIGNOFF PASS aru: 29 passed``, every own
check passed, all six timing models written and checked, the record check
equal on all 16 figures); the excerpt is in
``runs/reports/signoff-4.txt``. One figure moved: mutant 11 (an inverted
comparison in the ingress's duplicate candidate) was set aside in every
earlier run, by sign-off's analysis that it changes only reads no output
uses, but here that analysis did not finish and the mutant counts as a
survivor, so mutants read 28 of 30 (bar 26). The verdict on that mutant
thus depends on the machine's load; it is listed as a weakness.

Copies of the RTL with the comparison inverted for one input register at a
time show which one the mutant hits. For the beat arriving straight from
the link, the backpressure run fails (head 47's data is overwritten by a
copy); for the held beat, most runs hang; for the second (skid) register,
every run passes. By reasoning, that value is never used: the skid register
hands its beat on only in a cycle where the held beat is consumed, and a
held beat that stalled the cycle before either needs a write, which a
cycle that frees a slot (a read) cannot grant, or waits ahead of the
window, which it still does in that cycle, so the two never meet. A directed try
(the first packet of the next tag held ahead of the window in front of the
copy storm) passed on that copy too, and was not kept. This is argued, not
proved.
