handoff-1: stand-alone hand-off SDC, and the timing models against sign-off
===========================================================================

The hand-off SDCs were copies of the constraint files, which source sign-off's
helper for ``at_mean_arrival``. An integration team has no such file. The
views now carry one SDC for each mode and corner, written by the timer from
the routed layout, with every port budget resolved to a number. The layout is
the signed-off one (``build/flow/results/asap7/aru/base/6_final.def``), and
sign-off's figures are those of its last full run, which passed.

Hand-off SDC
------------

A budget counts from the clock arrival at the register nearest the mean
(the helper adds ``-reference_pin``). That arrival differs by corner, 272.2 ps
late and 235.3 ps early at SS against 153.0 and 132.6 ps at FF for
``clk_core``, and plain SDC has no corner, so one file per mode cannot be right
at both. We write ``aru_MODE_CORNER.sdc`` for func and shift at SS, TT and FF.
Each is OpenSTA's ``write_sdc`` of the constraints as sign-off reads them, with
each reference-pin delay replaced by the budget plus (input) or less (output)
the reference arrival on the budget's own side, late for ``-max`` and early
for ``-min``. The file states the reference pin and its arrivals at the top::

   #   clk_fab at u_cdc.u_count_sync.sync_q[37]$_DFF_P_/CLK: early 67.43, late 80.06, mean of the registers 73.76
   #   clk_core at g_lane[1].u_lane.product_sign[3]$_DFF_P_/CLK: early 235.27, late 272.18, mean of the registers 253.73
   set_input_delay 648.1824 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {in_first}]

The side of an output budget surprised us. OpenSTA counts an output delay
with a reference pin from the pin's late arrival in a setup check, not the
early one. Our first copy took the early arrival, and its output slacks came
out 36.9 ps below sign-off's at ``out_valid``. We now resolve as sign-off
times, which is the optimistic side for the egress and AHB outputs. The
worst paths of every mode and corner are input or register paths, so the
worst slacks did not show it.

The views' SPEF was also 3 to 5 ps off at first. Sign-off extracts once, from
the same rules at every corner (its ``SS.spef``, ``TT.spef`` and ``FF.spef``
are the same file), but sets the via resistances first: the platform's values
for V1 to V8 (17.2 to 6.3 ohm), V9 as V8. The technology LEF gives the cuts
none, and our extraction had left them at 0. ``flow/views.tcl`` now sets the
same values, and the views' SPEF equals sign-off's but for the date line.

The check, ``make views-check``, runs ``flow/check_handoff.tcl`` in four fresh
``sta`` sessions (func and shift, SS and FF) that read only ``aru.v``, the
views' SPEF, the ASAP7 Liberty of that corner (LVT, SLVT and RVT, for the
driving cell) with the two SRAMs, and the hand-off SDC. It reads sign-off's
figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` from
``$(SIGNOFF_REPORT)``, by default ``build/signoff/aru/report.json``, and fails
on a difference over 1 ps, a missing figure or a session error. Against the
last full sign-off run::

   make views VIEWS_DIR=/var/cache/aru-build/handoff/views
   make views-check VIEWS_DIR=/var/cache/aru-build/handoff/views SIGNOFF_REPORT=/var/cache/so-build/signoff/aru/report.json

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, hand-off
     - Hold, sign-off
     - Hold, hand-off
   * - func SS
     - 38.549
     - 38.549
     - 17.223
     - 17.223
   * - func FF
     - 254.850
     - 254.850
     - 7.075
     - 7.075
   * - shift SS
     - 763.869
     - 763.869
     - 17.223
     - 17.223
   * - shift FF
     - 849.094
     - 849.094
     - 7.075
     - 7.075

All in ps, all eight equal to the picosecond, ``HANDOFF SDC PASS``. The
sessions that write the SDC also report the reference-pin slack, and at TT
it equals sign-off's too (func +181.581 and +12.919 ps).

To see the check fail, we copied the views into
``/var/cache/aru-build/handoff/bad`` and raised the ``-max`` input delay of
``in_first`` in ``aru_func_ss.sdc`` by 4 ps (an ingress budget of 380 for
376). ``make views-check`` with that folder printed ``FAIL func SS setup:
hand-off 34.550 ps, sign-off 38.549 ps, difference -3.999`` and ``HANDOFF SDC
FAIL``, exit status 2. With a report path that does not exist it stopped at
``test -f``. ``flow/check_views.py``, run by ``make views``, now also requires
the six files and fails any that sources a file, names a reference pin or the
helper's procedures, or does not state both clocks' arrivals; with the old
shift SDC copied in as ``aru_shift_tt.sdc`` it printed ``FAIL aru_shift_tt.sdc
stands alone`` and ``VIEWS FAIL``.

Timing models against sign-off
------------------------------

We tried to build the derates into the models by keeping them in the SDC that
``write_timing_model`` sees. The SS model came out byte for byte the same as
without them. This OpenROAD's ``write_timing_model`` sets the port delays,
loads, derates and clock insertion aside before it times, and has no option
to keep them. So the models stay without our derates.

``flow/model_ports.tcl`` loads the model as the one instance of a top with
the block's ports, the cells' Liberty for the driving cell, and from the
hand-off SDC of that corner only the clocks and the port constraints (its
exceptions name the block's insides). It reports the worst setup and hold
slack from each input and to each output, against the worst of sign-off's
endpoint records (``timing/MODE/CORNER/sta.tsv``) that the port starts or
ends. Two ways of use: the model as written, and with the top's 5% cell
derates on the instance (``MODEL_DERATE=1``)::

   FLOW_HOME=/opt/orfs/flow MODEL_CORNER=SS MODEL_MODE=func VIEWS_DIR=/var/cache/aru-build/handoff/views \
     SIGNOFF_TIMING=/var/cache/so-build/signoff/aru/timing MODEL_TABLE=/var/cache/aru-build/handoff/cmp/fa.txt \
     MODEL_DERATE=0 MODEL_PORTS="in_first in_data[0] in_valid out_valid ahb_hwrite ahb_hrdata[0]" \
     sta -no_init -no_splash -threads 1 -exit flow/model_ports.tcl

.. list-table:: Slack in ps, SS model at SS; difference is model less sign-off
   :header-rows: 1

   * - Port
     - Mode, check
     - Sign-off
     - Model
     - Difference
     - Model, 5% on it
     - Difference
   * - in_first
     - func setup
     - 38.5
     - 68.1
     - +29.5
     - 68.1
     - +29.5
   * - in_first
     - func hold
     - 42.2
     - 64.7
     - +22.5
     - 64.7
     - +22.5
   * - in_data[0]
     - func setup
     - 353.3
     - 362.6
     - +9.3
     - 362.6
     - +9.3
   * - in_data[0]
     - func hold
     - 54.5
     - 77.9
     - +23.4
     - 77.9
     - +23.4
   * - in_valid
     - func setup
     - 145.4
     - 156.1
     - +10.7
     - 156.1
     - +10.7
   * - in_valid
     - func hold
     - 49.4
     - 70.6
     - +21.2
     - 70.6
     - +21.2
   * - out_valid
     - func setup
     - 211.3
     - 214.1
     - +2.8
     - 188.0
     - -23.3
   * - out_valid
     - func hold
     - 159.3
     - 294.2
     - +134.9
     - 268.5
     - +109.2
   * - ahb_hwrite
     - func hold
     - 32.6
     - 39.4
     - +6.7
     - 39.4
     - +6.7
   * - ahb_hrdata[0]
     - func setup
     - 1085.3
     - 1061.6
     - -23.8
     - 1049.8
     - -35.6
   * - ahb_hrdata[0]
     - func hold
     - 103.9
     - 148.7
     - +44.8
     - 137.7
     - +33.8
   * - scan_in[0]
     - shift setup
     - 2806.0
     - 2818.9
     - +12.9
     - 2818.9
     - +12.9
   * - scan_in[0]
     - shift hold
     - 51.3
     - 73.2
     - +22.0
     - 73.2
     - +22.0
   * - scan_out[0]
     - shift setup
     - 2822.0
     - 2843.9
     - +21.9
     - 2825.1
     - +3.1
   * - scan_out[0]
     - shift hold
     - 125.6
     - 156.7
     - +31.1
     - 137.9
     - +12.3

Neither way comes within a few ps, so we cannot yet state a rule the top can
apply that reproduces sign-off. What we found:

- An input's setup and hold values leave out 5% of both the data path and the
  clock insertion, about 0.05 (data + clock), and no derate the top sets
  reaches a check value built of both. The model is 9 to 30 ps optimistic at
  SS and 9 to 20 ps at FF at every input we tried.
- A clock-to-output arc serves setup and hold alike with the longest path.
  At ``out_valid`` the model's hold slack is 109 to 135 ps over sign-off's at
  SS, and 74 to 89 ps at FF with the FF model (sign-off +76.5 ps); at
  ``ahb_hrdata[0]`` 34 to 45 ps at SS and 18 to 24 ps at FF. A top that checks
  hold at these outputs against the models does not see their true margin.
- The clock-to-output arcs are about 29 ps longer than the block's
  path without derates at SS (``out_valid`` 521 ps at 5.9 fF against 492.7 ps), which
  is about what the 5% derate would add. We have not found why, so the close
  setup figures at ``out_valid`` without a derate may be a coincidence.

Open points
-----------

- The models do not reproduce sign-off's port slacks, and the statement in the
  integration notes that the top applies our derates itself does not hold for
  the input checks or for hold at the outputs. A fix would set the check
  values and a hold table of each port from the block's own analysis with
  derates, in the session that writes the model; not done.
- Sign-off's port slack is the worst of its endpoint records, each the worst
  path of one endpoint. A port whose paths are never the worst at their
  endpoint has no record (``ahb_haddr[2]``, and setup at ``ahb_hwrite``), so we
  compared other ports of the same interfaces.
- The hand-off SDC at TT is written and checked for form but not compared by
  ``make views-check``, which compares SS and FF only.
- Sign-off reads ASAP7's sequential Liberty with the clock gate's arc
  conditions removed; the check reads the platform's files unchanged and
  agrees to the picosecond, since no clock gate has ENA or SE held at 1 in
  either mode.
- Writing the SDC needs sign-off's helper on the build machine, and adds six
  openroad sessions to ``make views``, three at a time, about 3 minutes in
  all.

Timing models from the block's own derated timing
-------------------------------------------------

The comparison above is the "before". We wrote our own model writer,
``flow/port_model.tcl``, which times the block with the constraints as
sign-off reads them, derates, port driver and 5 fF load included, sets every
port budget to 0 from its clock, and writes a late and an early Liberty model
with scalar setup, hold and clock-to-output values, and the slacks they came
from in a ``.ports.tsv`` file. ``flow/check_models.tcl`` loads the two models
(``-max`` and ``-min``) as the one instance of a top with the hand-off SDC's
clocks, port delays and global derates, and compares every port's slack with
the block's and, for one port of each interface, with sign-off's, within
2 ps. ``make models`` writes both modes at SS and FF from the views' SPEF into
``build/models`` and runs the check. It fails, so ``make views`` still writes
the timer's models and ``make models`` stays outside ``make signoff``.

On the signoff-4 layout (the same as signoff-5's), with sign-off's endpoint
records of signoff-4::

   make models VIEWS_DIR=/var/cache/aru-build/handoff/views MODELS_DIR=/var/cache/aru-build/models/trial \
     MODELS_SIGNOFF_TIMING=/var/cache/so4-ref/timing

.. list-table:: Slack in ps, our SS model at SS; difference is model less sign-off
   :header-rows: 1

   * - Port
     - Mode, check
     - Sign-off
     - Model
     - Difference
   * - in_first
     - func setup
     - 38.5
     - 33.6
     - -4.9
   * - in_first
     - func hold
     - 42.2
     - 48.7
     - +6.4
   * - out_valid
     - func setup
     - 211.3
     - 217.9
     - +6.5
   * - out_valid
     - func hold
     - 159.3
     - 154.1
     - -5.3
   * - ahb_hrdata[0]
     - func setup
     - 1085.3
     - 1085.6
     - +0.2
   * - ahb_hrdata[0]
     - func hold
     - 103.9
     - 104.3
     - +0.4
   * - scan_out[0]
     - shift setup
     - 2822.0
     - 2828.5
     - +6.5
   * - scan_out[0]
     - shift hold
     - 125.6
     - 120.4
     - -5.3

Output hold, 135 ps optimistic with the timer's models, is within 5.3 ps
with ours. The ``clk_fab`` ports agree within 0.5 ps. Every ``clk_core``
port is off by 5 to 7 ps, with the same sign at every port of a check, at
SS and FF and in both modes (largest difference against the block 6.7 ps
at SS). That was the state of the release, v1.0.

To see the check fail on a bad input, we raised the clock-to-output rise
value of ``ahb_hrdata[0]``, a port that passes, by 5 ps in a copy of the SS
model::

   FAIL func SS ahb_hrdata[0] setup rise: model 1080.586 ps, block 1085.339 ps, difference -4.753
   FAIL func SS ahb_hrdata[0] setup against sign-off: model 1080.586 ps, sign-off 1085.340 ps, difference -4.754

The clock pin, and a second run
-------------------------------

The writer took each clock's arrival at the root buffer out of the values,
about 28 ps early and 32 ps late at SS for ``clk_core``, and left the top
to time its own driver into the model's clock pin. That arrival holds the
constraints' BUFx4 driver and the 100 um of wire from the pin, and the top
times the driver into the pin's lumped capacitance without the wire, so
5 to 7 ps went missing. A first attempt to take the wire alone with
``set_drive 0`` changed nothing, because the timer keeps the driving cell
and, read without a new timing update, the arrivals were stale.

After the release, the writer keeps each clock's whole arrival in the
values, which count from an ideal edge at the clock pin as sign-off
times the block, and the check gives the top's clock ports no driver. For
the data inputs, the writer first times the block without drivers and
takes each input's wire delay to its loads (``clk_core``'s own wire is
6.7 ps early and 7.8 ps late at SS), then adds the drivers and leaves only
the driver's share out of the values, since the top times its driver into
the model's pin. ``make models`` on the signoff-5 layout, against
signoff-5's endpoint records::

   PASS func SS in_first setup against sign-off: model 38.614 ps, sign-off 38.549 ps, difference 0.065
   PASS func FF in_first hold against sign-off: model 17.867 ps, sign-off 17.865 ps, difference 0.002
   FAIL func SS models against the block: 3136 port checks, largest difference -4.033 ps (tolerance 2.0)
   FAIL func FF in_data[57] hold fall: model 10.152 ps, block 7.075 ps, difference 3.077

.. list-table:: The second run: differences in ps, model less the reference
   :header-rows: 1

   * - Mode, corner
     - Against sign-off, 6 or 4 port checks
     - Against the block, every port
     - Ports over 2 ps
   * - func SS
     - within 0.10
     - 3,136 checks, largest -4.03
     - in_data[56], [57], [60]
   * - func FF
     - within 0.07
     - 3,136 checks, largest -3.72
     - in_data[56], [57], [60], [62], [126]
   * - shift SS
     - within 0.12
     - 3,268 checks, largest -4.03
     - the same in_data, scan_in[10], [14]
   * - shift FF
     - within 0.05
     - 3,268 checks, largest -3.72
     - the same in_data, scan_in[10], [14]

Every comparison with sign-off now passes, at one port of each interface
in both modes and at both corners. The check against the block still
fails on a few inputs with long nets, by up to 4.0 ps: the top times the
BUFx4 into the pin's whole capacitance, where the block's timing sees the
net's resistance shield part of it. On those ports the model reads setup
up to 4.0 ps pessimistic and hold up to 3.7 ps optimistic, and
``in_data[57]`` carries the block's worst hold path (+7.1 ps at FF, 10.2 ps
in the model). ``make models`` therefore still fails and stays outside
``make signoff``, and the hand-off views keep the timer's models; our
models are not part of the v1.0 hand-off.

With the same 5 ps raise of ``ahb_hrdata[0]``'s clock-to-output value in
a copy of the new SS model, the check fails at that port against the
block (-5.000 ps) and against sign-off (-5.001 ps).

Open: the driver's share on long input nets (a pin capacitance nearer the
driver's effective load, or a correction at the characterized driver), the
delivery of these models in the hand-off views, and ``make models`` reads
sign-off's endpoint records, so it runs only after a full sign-off run.

Followed by runs/handoff-2, where our models, with the driver's share and the clock pins settled, replace the timer's in the hand-off views.
