handoff-2: derated timing models in the hand-off views
======================================================

Until v1.0 the hand-off views carried the timer's models, which leave out
the block's derates and serve output hold with the longest path
(runs/handoff-1). Our own model writer matched sign-off at one port of
each interface but missed the block's own slack by up to 4.0 ps on a few
long input nets. This record covers the fix, the delivery of our models in
``make views``, and the run that checked them, signoff-7.

What the models now are
-----------------------

``flow/models.tcl`` (with ``flow/port_model.tcl``) runs once for each mode
and corner, func and shift at SS, TT and FF, in ``make views``. It times
the routed block with the mode's constraints as sign-off reads them, every
port budget set to 0 from its clock's edge, and writes:

- ``aru_SUFFIX.lib`` for max analysis and ``aru_SUFFIX_early.lib`` for min
  analysis, with the block's 5% and SRAM 10% derates built in;
- setup and hold values on every timed input, counting from the rising
  edge at the clock pin;
- clock-to-output delays and slews as tables over the load outside the
  block, 1, 2.5, 5, 10 and 20 fF;
- each input pin's capacitance, the whole net in the block; the output
  pins none, since their nets are in the values;
- ``aru_SUFFIX.ports.tsv``, the block's slack at each port and check, which
  each value came from.

Causes found on the way
-----------------------

The driver's share. The top times its driver into the model pin as one
lumped capacitance. In the block the same driver sees the net's
resistance, and the timer puts the resistive wire's effect into the
driver's delay. On ``in_data[56]`` at SS, the BUFx4 took 47.8 ps into the
net in the block and 38.4 ps into the lumped 20.2 fF, both seen in
``report_checks``. The writer had taken the wire's delay out with an ideal
driver, which left 3 to 4 ps unaccounted on the longest ingress nets. Now
the writer sets each driven pin's net to the lumped load
(``sta::set_pi_model`` with no resistance), once every slack has been
taken, and subtracts the driver's delay into that load, exactly what the
top computes. The clock pins are treated the same way: the values leave
out each clock driver's delay into the clock pin's capacitance (25.2 ps
late for ``clk_core`` at SS), and the top times its own clock driver into
that capacitance, as it reads any Liberty macro's clock pin.

Stale arrivals. After ``set_pi_model``, a vertex's worst arrival still
held the delays from before until a path search ran; the first models so
written missed by up to 10 ps on the same nets. The writer now runs one
search after each change. A path's first point is the port before its
driver, so the driver's delay is the step from the port to a load.

The output load. With ``set_load`` changed after the SPEF was read, the
timer kept the port's old load inside the parasitics: between 1 and 5 fF
``out_valid``'s delay did not move, and above 5 fF the wire's 0.88 fF
vanished. The writer reads the SPEF again after each load. At the top, the
output pin's capacitance counted into the load of its own arc and moved
every clock-to-output value by about 20 ps; the output pins now carry
none.

The check
---------

``flow/check_models.tcl`` loads the late and early model as the one
instance of a top with the hand-off SDC's clocks, port delays, drivers,
loads and global derates, and no derate on the instance. It compares every
port's worst setup and hold slack, each transition, with the block's own
from the ``.ports.tsv`` record shifted by the hand-off budget, and, given
sign-off's endpoint records, the worst slack at ``in_first``,
``out_valid``, ``ahb_hrdata[0]`` (func) and ``scan_in[0]``, ``scan_out[0]``
(shift) with sign-off's; 2 ps tolerance. ``make views`` runs the first for
all six models, ``make views-check`` both, after sign-off, and prints
``HANDOFF PASS`` only if the eight hand-off SDC comparisons and the 30
comparisons with sign-off pass.

To see it fail, on a copy of the views written from the signoff-5 layout,
we raised ``out_valid``'s late rise value at 5 fF in the SS model by 3 ps
and set its early rise values in the FF model to 900 ps::

   FAIL func SS models against the block: 3136 port checks, largest difference -3.000 ps (tolerance 2.0)
   FAIL func SS out_valid setup against sign-off: model 208.333 ps, sign-off 211.333 ps, difference -3.000
   FAIL func FF models against the block: 3136 port checks, largest difference 682.884 ps (tolerance 2.0)
   HANDOFF FAIL

and ``flow/check_views.py`` on the same copy printed ``FAIL aru_ff_early.lib
has the late model's pins and 172 clock-to-output arcs, none above the late
ones (above on ['out_valid'])`` and ``VIEWS FAIL``.

signoff-7
---------

``make signoff`` ran on a fresh clone of commit ae7986e, with an empty
``build/``, eight layout threads and nothing else running, in 28 minutes::

   VIEWS PASS
   SIGNOFF PASS aru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   HANDOFF PASS
   SCAN PASS 16 chains, 643 pattern bits, flops per chain 0:635, ..., 15:634
   floorplan checks passed
   PASS slvt_share 10.5% of 58178 cells (limit 28.0%), LVT 52074, SLVT 6104, RVT 0
   XCHECK PASS (200 clk_core cycles after reset)
   make signoff: every step ran and passed; the sign-off verdict is the command's own line above

The routed DEF is byte for byte that of signoff-5 (md5 383a5a49...), sign-off's
record check found all 16 figures equal, and its goals check passed on the
outline. The excerpt is ``runs/reports/signoff-7.txt``. The eight hand-off
SDC comparisons gave sign-off's slacks to 0.000 ps, as in signoff-5.

.. list-table:: The models against the block, every port (``make views``)
   :header-rows: 1

   * - Mode
     - Port checks
     - Largest difference, SS / TT / FF
   * - func
     - 3,136
     - 0.000 / 0.000 / 0.000 ps
   * - shift
     - 3,268
     - 0.001 / 0.001 / 0.001 ps

.. list-table:: The models against sign-off (``make views-check``); slack in ps, model / sign-off
   :header-rows: 1

   * - Port, check
     - SS
     - TT
     - FF
   * - in_first setup
     - 38.549 / 38.549
     - 181.581 / 181.581
     - 254.850 / 254.850
   * - in_first hold
     - 42.246 / 42.246
     - 28.381 / 28.381
     - 17.865 / 17.865
   * - out_valid setup
     - 211.333 / 211.333
     - 288.897 / 288.897
     - 333.023 / 333.023
   * - out_valid hold
     - 159.320 / 159.320
     - 107.796 / 107.796
     - 76.541 / 76.541
   * - ahb_hrdata[0] setup
     - 1085.339 / 1085.340
     - 1129.296 / 1129.296
     - 1154.557 / 1154.557
   * - ahb_hrdata[0] hold
     - 103.887 / 103.887
     - 70.422 / 70.422
     - 50.728 / 50.728
   * - scan_in[0] setup (shift)
     - 2806.013 / 2806.013
     - 2855.747 / 2855.746
     - 2882.341 / 2882.341
   * - scan_in[0] hold (shift)
     - 51.260 / 51.260
     - 29.367 / 29.367
     - 19.364 / 19.364
   * - scan_out[0] setup (shift)
     - 2821.989 / 2821.989
     - 2866.173 / 2866.173
     - 2892.663 / 2892.663
   * - scan_out[0] hold (shift)
     - 125.635 / 125.635
     - 86.271 / 86.271
     - 63.181 / 63.181

All 30 comparisons are within 0.001 ps. Against the timer's models of v1.0,
``in_first`` setup read 29.5 ps and ``out_valid`` hold 134.9 ps optimistic
at SS (runs/handoff-1); the models are now the block's own timing.

signoff-8 and ci-6
------------------

The release commit 0c59780, tagged v1.1, carries the documents above.
``make signoff`` on a fresh clone of it (29 minutes) printed the same lines
as signoff-7, ``SIGNOFF PASS`` with 29 checks passed and every own check
passed, and its routed DEF, timing models, abstract and hand-off SDCs are
byte for byte those of signoff-7 (the SPEF differs only in its date line).
All 36 model comparisons printed the same figures. The excerpt is
``runs/reports/signoff-8.txt``. ``.ci/run`` on a fresh clone of the same
commit, with an empty HOME and four layout threads, passed in 5.5 minutes
(ci-6).

``runs/layout.png`` is now written by ``make readme-picture``: the routed
layout's picture from ``make layout``, scaled to 320 pixels with 256
colours. The committed one was made so from signoff-8's build; the earlier
copy, of the same layout, had been scaled without a script.

Open points
-----------

- The values hold for the constraints' BUFx4_ASAP7_75t_R drivers at every
  input and clock pin. Another driver sees the same lumped load at the
  top, but the block's resistive net shifts its delay by a different
  amount, a few ps on the longest nets. The input values are scalars and
  do not follow the driver's slew.
- The output tables move the value at 5 fF by the change of the port's
  worst arrival with the load. After the release the check compares them
  at every load of the table too (below). Beyond 20 fF the top
  extrapolates.
- The comparison with sign-off covers one port of each interface, since
  sign-off records only each endpoint's worst path; every other port is
  compared with the block's own timing in the same session type that
  sign-off uses.
- Each model session takes about 7 minutes; ``make views`` now takes about
  11.

After the release: the tables at every load
-------------------------------------------

At v1.1 the check compared the models at the constraints' 5 fF only. The
writer now also records the block's own slack at each output, check and
transition at 1, 2.5, 10 and 20 fF (``aru_SUFFIX.loads.tsv``), taken from
its worst path to each port with the SPEF read again at each load; the
tables are written the other way, from the worst arrival at the port, so
the two are independent measurements of the same block. The check sets
each load on all of the top's outputs and compares the model's slack with
the record, 2 ps tolerance. On signoff-8's layout (commit 75d9a92, ``make
views`` into a scratch folder)::

   PASS func SS models against the block at other loads: 2752 output checks, largest difference -0.000 ps (tolerance 2.0)
   PASS shift SS models against the block at other loads: 3008 output checks, largest difference 0.000 ps (tolerance 2.0)

and the same at TT and FF; the ``.lib`` files came out byte for byte those
of signoff-8. With ``out_valid``'s late rise value at 20 fF raised by 5 ps
in a copy of the SS model the check printed ``FAIL func SS out_valid setup
rise at 20.0 fF: model 103.178 ps, block 108.178 ps, difference -5.000``,
and without the ``.loads.tsv`` record it printed ``FAIL func SS: no
.../aru_ss.loads.tsv``; both exit 1.

``make signoff`` on a fresh clone of 75d9a92 (run signoff-9, 27 minutes)
printed the same lines as signoff-8 and the six ``at other loads`` lines
above, all passing; the routed DEF, models, abstract and hand-off SDCs are
byte for byte those of signoff-8. The excerpt is
``runs/reports/signoff-9.txt``.

