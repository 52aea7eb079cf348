signoff-5: closure at the frozen outline
========================================

``make signoff`` ran on a fresh clone of commit 689b431, with an empty
``build/``, eight layout threads, and nothing else running but one trial
of our timing models. It rebuilt synthesis, the layout and the views, ran
the whole sign-off against the lock that now holds the frozen outline as a
goal on ``die_area_um2``, compared the hand-off SDCs with sign-off, and
ran our own checks, in about 26 minutes::

   VIEWS PASS
   SIGNOFF PASS aru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   HANDOFF SDC PASS
   SCAN PASS 16 chains, 643 pattern bits, flops per chain 0:635, ..., 15:634
   floorplan checks passed
   PASS slvt_share 10.5% of 58178 cells (limit 28.0%), LVT 52074, SLVT 6104, RVT 0
   XCHECK PASS (200 clk_core cycles after reset)
   make signoff: every step ran and passed; the sign-off verdict is the command's own line above

The congestion check in the layout's global-route stage passed on all
three regions (runs/congestion-1). The excerpt of sign-off's report is in
``runs/reports/signoff-5.txt``.

The routed DEF is byte for byte that of signoff-3 and signoff-4, so
``runs/layout.png`` still shows the released layout. Sign-off's record
check found all 16 figures of ``runs/signoff.csv`` equal, and its goals
check passed on the outline::

   die_area_um2/min   31070 (at least 31070)
   die_area_um2/max   31070 (at most 31070)

Figures
-------

These are the figures that the README, the specification and the
integration notes quote. The specification holds no measured figure but
the frozen outline, which this run confirms.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
   * - setup, func SS / TT / FF
     - +38.5 / +181.6 / +254.9 ps
   * - hold, func FF / TT / SS
     - +7.1 / +12.9 / +17.2 ps
   * - setup, shift SS
     - +763.9 ps
   * - port registers from the mean arrival, func SS
     - 13.6 ps clk_core (of 1,365), 1.3 ps clk_fab (of 44)
   * - port registers from the mean arrival, shift SS
     - 22.1 ps clk_core (of 9,933); sign-off's ``port_skew_ns``
   * - clk_core mean insertion SS / TT / FF
     - 253.7 / 182.4 / 142.8 ps
   * - clk_fab mean insertion SS / TT / FF
     - 73.8 / 54.1 / 43.0 ps
   * - clk_core skew, clock slew
     - 37.3 ps, 23.3 ps
   * - IR drop
     - 0.87% (VSS), static, ideal supplies on M9
   * - power, TT workload
     - 82.4 mW, 61.3 mW of it the SRAMs (est.)
   * - cells synthesized, placed
     - 50,123, 58,178
   * - coverage
     - 97.9% lines, 96.7% branches
   * - mutants
     - 29 of 30, 18 of 20
   * - head_cycles
     - 64

Sign-off reports one port-register figure, ``port_skew_ns``, the largest
over both modes. In shift mode every scan flop counts as a port register,
and the bar is 5% of the 5 ns shift period (250 ps), so the 22.1 ps there
is the figure, while the functional bar of 47.1 ps binds the 13.6 ps.

Mutants
-------

Mutant 11 was set aside by sign-off's own analysis in this run, as in
signoff-1 to signoff-3, so mutants read 29 of 30 (28 in signoff-4, where
that analysis did not finish). Independently of that verdict, mutant 11 is
now proven unobservable (runs/mutants-1). Survivors 17, 92 and 111 are
those of the earlier runs. 111 is proven unobservable, 17 and 92 stay
argued.

Not run here
------------

``make models`` and ``make mutant-proofs`` are outside ``make signoff``
and both fail today. They stand in ``signoff/pending`` (runs/handoff-1,
runs/mutants-1).

signoff-6: the release commit
-----------------------------

``make signoff`` ran again on a fresh clone of the release commit 209d348
(tag v1.0), with ``make models`` running beside it for a while. It ended
the same way in about 25 minutes: ``VIEWS PASS``, ``SIGNOFF PASS aru: 29
passed``, ``HANDOFF SDC PASS``, ``SCAN PASS 16 chains``, the floorplan
checks, the SLVT share (10.5%), ``XCHECK PASS``, and ``make signoff: every
step ran and passed``. The routed DEF is again byte-identical, the goals
check passed on the outline, the record check found all 16 figures equal,
and every figure of the excerpt (``runs/reports/signoff-6.txt``) equals
signoff-5's, mutants 29 of 30 and 18 of 20 included.
