Release 1.3: the first-error register and its ECO
==================================================

Release 1.3 is release 1.2.1 with one functional change, the read-only
register ERROR_INFO, made by an ECO of release 1.2.1's routed database that
keeps its abstract. This document gives the change (the specification's and
the interface's sections on ERROR_INFO say the same) and the plan of the ECO.
Release 1.2.1 stays as it is and lacks the register.

The change
----------

ERROR_INFO, word 0x01C, read-only, reset value 0:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - VALID
     - an error has been captured since the last counter clear or core reset
   * - [2:1]
     - KIND
     - 1 duplicate, 2 late copy, 3 framing error (0 while VALID is 0)
   * - [15:8]
     - TAG
     - the 8-bit tag (``in_slot``) of the packet the error concerns
   * - [18:16]
     - DEVICE
     - the device (``in_device``) of that packet

All other bits read 0, and every field reads 0 while VALID is 0. Writes to
0x01C are ignored.

- First error only: the register takes the first error that the three error
  counters count after a counter clear or a core reset, and later errors
  leave it as it is until the next clear or core reset. First means first
  counted. The core holds VALID at 1 exactly while one of the three counts
  is not 0.
- Same events as the counters: a capture happens in the core cycle in which
  an event reaches the counters (the registered ``dup_event``,
  ``range_event`` and ``frame_event``), and a clear in that same cycle wins,
  as it does for the counters: the error is neither counted nor captured.
  A core reset in the cycle of a capture wins in the same way.
- A clear takes effect in the core at one point while CTRL.CLEAR reads 1,
  and ERROR_INFO then holds the first error counted after that point. An
  error that comes while CTRL.CLEAR reads 1 may therefore be kept or lost.
- Several errors in one cycle: a duplicate or a late copy is judged on the
  held beat 0, a framing error on the arriving beat, which is younger. When
  both come in one cycle the held beat's error is taken (KIND 1 or 2). A
  duplicate and a late copy never come together (a packet is one or the
  other).
- Tag and device: for a duplicate or a late copy, those of the held beat 0
  that was dropped. For a framing error, those of the last beat 0 accepted
  before the erroring beat, that is of the packet the error concerns: the
  packet that an early beat 0 abandons, or the packet that a stray beat
  without ``in_first`` follows (also when that packet was complete).
  Accepted means taken in a link handshake, whether that beat 0 was later
  dropped, is still waiting or was written. The erroring beat's own sideband is not used
  (a stray beat carries none, and an early beat 0 is a new packet that is
  kept). After a core reset the ingress discards up to the first
  ``in_first`` without counting, so a framing error always has a beat 0
  before it.
- Clear and reset: CTRL.CLEAR clears ERROR_INFO with the counters, and a core
  reset clears it. It reads 0 while a clear is in progress (CTRL.CLEAR reads
  1) and while the core is in reset (STATUS.CORE_IN_RESET reads 1), as the
  counters do. A fab reset alone keeps it, as it keeps the counters. A read
  in the transfer right after the write of CTRL.CLEAR still returns the
  value from before the clear, as the counters do.
- Latency: a capture is seen one ``clk_fab`` cycle later than a count. A
  read whose address phase is at the fifth ``clk_fab`` edge after the
  capturing core edge may return it, and every read from the sixth edge on
  returns it unless a clear or a core reset intervenes.
- Power-up: both resets are asserted together, and the core reset is
  released no earlier than the fab reset.
- ID: bits [15:8] of ID are named REVISION. Releases up to 1.2.1 read 0x01
  (ID 0x415201NN, 0x41520104 with four lanes); release 1.3 reads 0x02
  (0x41520204). Software that finds REVISION 0x01 must not read 0x01C as
  ERROR_INFO: it is unmapped there and reads 0.
- No port, pin, clock, mode, budget, constraint or memory changes.

Crossing
~~~~~~~~

The register is kept in the core (14 bits: VALID, KIND, TAG, DEVICE) and
crosses to fab bit by bit through two-flop synchronizers, as the status
levels and the Gray counts do. Its core register is part of the core's
status register (``core_status_q`` bits 23:10, after the ten status bits)
and its synchronizer part of the status synchronizer (``u_status_sync``), so
the constraints' existing crossing bound from ``u_cdc.core_status_q*`` to
``u_cdc.u_status_sync.sync_meta*`` (one ``clk_core`` period, no hold check)
covers it without a change. The crossing table has its own entry for these
bits, with its reason.

The fields change together in one core cycle, on a capture (VALID rises with
the fields) and on a clear or core reset (all fall to 0), and are otherwise
held. Synchronized bit by bit they may arrive one ``clk_fab`` cycle apart. Fab
therefore takes the synchronized fields through one register, and VALID
through two, and reads ERROR_INFO as 0 unless the twice-registered VALID is
1 and neither a clear is in progress nor the core in reset:

- on a capture, the fields are stable for as long as VALID is 1, and
  twice-registered VALID rises no earlier than the once-registered fields are
  all new, so VALID is never read with old fields;
- on a clear or a core reset, the fields may fall in any order, but the mask
  (clear busy, core in reset) covers the whole time: the clear's handshake
  keeps CTRL.CLEAR high until the acknowledge has returned, long after the
  synchronized fields are 0, and the core-in-reset level reaches fab no later
  than the fields' change reaches the read, as for the counts.

- on a core reset, the fields and VALID may fall in any order and VALID may
  have been 1 for a single core cycle. A reset of two core cycles keeps
  ``core in reset`` high for only four core cycles, which one ``clk_fab``
  edge may sample alone, so the mask alone is not enough. Fab therefore also
  clears its field and VALID registers while the synchronized ``core in
  reset`` is 1.

The fab registers have no reset of their own, like the counters'
receivers, so a fab reset alone keeps tracking the core. The core's
register and the event's registered tag and device are reset with the core.
The new registers take their enables through multiplexers, as the counters
do, and get no clock gate of their own.

The bound of one ``clk_core`` period with no hold check keeps the skew
between the bits under one ``clk_fab`` period, which the argument above
needs, so it must not be relaxed. Every one of the 24 first stages of
``u_status_sync`` must fall under the exception. A bit that missed it would
be timed as a synchronous path between the two clocks and fail sign-off's
slack.

The ECO plan
------------

Release 1.2.1's routed database is the start. The ECO keeps its outline,
ports, pins, pin order and abstract; it adds and removes cells and nets only
where the changed logic lies, and reroutes only the nets it touches.

1. Sources. The change to the RTL, the testbench and the model is a patch in
   ``eco/``; make applies it to copies in ``build/``. The project's own RTL,
   testbench (the locked one unchanged) and model stay release 1.2.1's.
2. Synthesis of the patched RTL, with the same script and settings as the
   release.
3. Netlist change, derived by a script of ours: each register and output of
   the new synthesis is compared with release 1.2.1's routed netlist (scan
   flops, resized, hold and threshold-swapped cells included, with
   ``scan_en`` and ``scan_mode`` at 0, registers matched by name) by the
   function of its fan-in cone up to registers and ports (cones of like name
   and like function are kept). For each new or changed endpoint the new cone's cells
   are copied into the database, their leaves joined to the existing nets of
   the registers and ports of the same name, and the old cone's cells that
   no longer drive anything are removed. The script writes the list of cells
   to add, remove and reconnect, by unit.
4. ECO stage on the routed database, in a flow variant of its own: the
   change list applied; new flops swapped to scan flops and hung on the
   nearest ungated leaf net of their clock's balanced tree (clk_core or
   clk_fab, as the RTL gives them), never on an SRAM's spine or pin net nor
   on the early ingress leaves; new flops stitched into the scan chains
   nearest them, in the chains' order from later clock leaves to earlier
   ones, so that the 16 chains stay within one flop of each other, no chain
   ending on a synchronizer's first stage, and a chain that changes clock
   passing a lockup latch; new cells placed in free sites near what they drive and
   read, legalized with every other cell fixed; only the changed nets routed
   again; then the routed timing round (setup and hold) on the extracted
   wires, fill, and the flow's final report and GDS.
5. Sign-off: a configuration of its own in ``signoff/`` that includes the
   same locked limits, names the patched sources and the ECO's netlist, and
   has a [frozen] table whose start is release 1.2.1's routed database,
   keeping ports, pins, pin order and outline. The equivalence check proves
   the ECO layout's netlist equal to the patched RTL in full; sign-off's
   equiv and rtl checks compare it too. ``make signoff`` signs off release
   1.2.1 and then the ECO, and runs every own check on both.
6. Bounds: cells removed plus cells moved at most 1% of release 1.2.1's
   placed cells, nets rerouted at most 2% of its signal nets (sign-off's
   frozen figures, scan nets and any rip-up of untouched nets included), and
   every target of release 1.2.1 still met. Cells resized and hold cells
   added by the timing round are reported with them.
7. Checks after the ECO: the scan shift simulation through all 16 chains,
   the port-register spread against its bar, and the least setup slack into
   the SRAM write pins. The event's tag and device come from the held beat
   (``held.slot``, ``held.device``) and from ``packet_slot`` and
   ``packet_device``. ``held.device`` also steers the write rotator, whose
   path into bank 7 has the block's least SRAM setup slack (+37.5 ps at
   SS), so the new loads there are watched.

The patched testbench differs from release 1.2.1's in the ID value it
expects, in 0x01C leaving its list of unmapped words (every other address
stays), and in the new ERROR_INFO checks. Release 1.3 is signed off with
the patched testbench and model. The locked testbench is unchanged.

Expected size: in the core, 14 flops for the register and 11 for the
event's registered tag and device; in fab, 28 synchronizer flops, 13 for the
fields and 2 for VALID; and some tens of gates for the capture, the
priority, the read multiplexer and the ID.
