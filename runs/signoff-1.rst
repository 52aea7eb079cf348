signoff-1: first whole sign-off on layout-4
===========================================

``signoff run signoff/aru.toml`` ran in full on layout-4 (the synthesized
netlist of commit d665060 and its routed layout) in 27 minutes on eight
threads. 23 checks passed and six failed::

   SIGNOFF FAIL aru (not signed off): 23 passed; failed: gatesim, crossings,
   slack, electrical, sdc, record; not applicable: frozen, antenna, rebuilt,
   levels, faults

Functional mode met timing at every corner: setup +24.2 ps at SS (``in_first``
to ``u_ingress.distance[7]``), hold +5.5 ps at FF. Port registers sat within
19.8 ps of the mean clock arrival (bar 47.1 ps). Static IR drop was 0.83% on
VDD and 1.00% on VSS at 82.4 mW (TT, workload run), DRC and LVS passed with
no marker beyond a stock block's, and the router's checker found nothing.

Misses, causes and fixes
------------------------

- ``gatesim``: the ahb run failed from random and all-ones starts::

     BENCH FAIL ahb at core cycle 38: CTRL reset value: register 000 reads 00000002, expected 00000000

  The eight-cycle settle hold of the counter clear, which covers a fab reset
  in mid-clear, was loaded by the request flop's random power-up value, so
  CTRL.CLEAR read 1 after reset. The hold is now cleared while the core is
  in reset, when the counts are zero and masked anyway (RTL change in
  ``aru_cdc``).
- ``crossings``: ``u_cdc.u_count_sync.sync_meta[18]`` fed the lockup latch
  as well as its second stage. A chain passed from that first stage into
  the lockup latch. The stitching must keep synchronizer first stages away
  from lockup latches as it keeps them from chain ends.
- ``electrical``: ``scan_en``, ``scan_in[0]`` and the 16 ``scan_out`` ports met
  logic with no buffer, because they are connected after the flow buffers
  its ports.
- ``slack`` in shift: setup misses of up to -1.9 ns from ``scan_en`` into the
  SE pins of synchronizer first stages came from the crossing exceptions,
  which started at a clock and so also bounded the scan enable's paths to
  941 ps against its 2 ns input delay. The exceptions now start at their
  source registers. Hold misses of up to -35 ps from ``scan_en`` into SE
  pins remained, because the layout repairs hold only in functional mode,
  where ``scan_en`` is held at 0.
- ``sdc``: in functional mode ``scan_in`` carried the ingress budget, for
  which the limits give no port entry.
- ``record``: ``runs/signoff.csv`` had no row yet.

Passed: lock, design, bench, coverage, mutants (27 of 30 and 18 of 20),
size, equiv, rtl, structure, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, clocks, exceptions, constrained, goals
(head_cycles 64).
