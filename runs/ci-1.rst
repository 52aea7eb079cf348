ci-1 and ci-2: the CI command on a clean clone
==============================================

Both runs cloned the repository into a fresh folder and ran ``.ci/run``
with an empty HOME, pinned to five cores with four layout threads.

ci-1: placed-design check failed (commit 335ff2d)
-------------------------------------------------

The run stopped at the placed-design check after about four minutes::

   CHECK FAIL aru_func setup (unconstrained endpoints, unclocked registers): 34:
     Warning: There are 16 input ports missing set_input_delay.;   scan_in[0]; ...

Cause: since a4fcfd9 the functional constraints bound ``scan_in`` like an
asynchronous input (``set_max_delay`` of one period with ``set_false_path
-hold``) and give it no input delay, because ``scan_en`` = 0 deselects every
scan input in that mode. The timer's setup check lists such ports as missing
``set_input_delay``, and the first scan flops' SI pins as unconstrained
endpoints (no clocked arrival reaches them), although every path through
them is bounded. Sign-off's constrained and sdc checks passed on the same
constraints.

Fix (f5a8a32): our check takes a port or pin off those two lists only where
timing paths start or end there and every one of them is held by a
``set_max_delay`` bound; a port or pin with an unconstrained path, or with
no path at all, stays on. With the bound removed from a copy of the
functional SDC the check fails again on all 16 ports and 16 endpoints.

ci-2: green (commit 9b7af8a)
----------------------------

Every step passed in about seven minutes: model tests, vector check,
sign-off's lock, design, bench and mutants (29 of 30, 18 of 20), the bench
in the four-state simulator (12 of 12), synthesis and placement, the
placed-design check, equivalence of the placed netlist with the RTL,
sign-off's early check of the placed DEF, the floorplan check (20 items)
and the four-state reset check. At four threads the placed design's
functional setup slack at SS is -8.5 ps (TNS -15.8 ps), within the 47 ps
that placement may miss by::

   bench in the simulator: 12 of 12 passed
   CHECK PASSED
   SIGNOFF PARTIAL aru (not signed off): 5 passed; ...
   XCHECK PASS (200 clk_core cycles after reset)

ci-3: green (commit 67d8e65)
----------------------------

The same steps passed again on commit 67d8e65 (shift-mode timing models and
the ECO target added), in about eight minutes, with ``make signoff``
running on the other cores.

ci-4: green (commit 428f208)
----------------------------

The same steps passed on commit 428f208, the last commit before the
release that changed what CI runs (the copied lock with the outline goal,
the congestion check with the bank channel, the mutant and model targets,
which CI does not run), in about five minutes with four layout threads::

   PASS  mutants      2 of 2 items passed, 128 s
   bench in the simulator: 12 of 12 passed
   CHECK PASSED
   Verdict: EQUIVALENT (exit 0)
   XCHECK PASS (200 clk_core cycles after reset)

An earlier CI run on commit 247e6e8, between the lock copy and the
hand-off SDCs, passed as well.

ci-5: green (commit d49536a)
----------------------------

The same steps passed on commit d49536a, the derated-model change after the
release, in about five minutes with four layout threads.
