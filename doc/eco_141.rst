Release 1.4.1: the MULTIPLE bit and its metal-only ECO
======================================================

Release 1.4.1 is release 1.4 with one functional change, the read-only bit
ERROR_INFO[3] MULTIPLE, and with REVISION 4. Both are made in metal on
release 1.4's routed layout. The new logic is wired from spare cells that
the layout already carries, and REVISION moves three tie connections. No
cell is added, removed, moved or resized. This note gives the change (the
specification and the interface say the same) and the plan of the ECO.
Release 1.4 stays as it is and reads 0 in bit 3.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Register
     - Bits
     - Field
     - Meaning
   * - ERROR_INFO (0x01C)
     - [3]
     - MULTIPLE
     - more than one error counted since the last counter clear or core
       reset; 0 while VALID is 0
   * - ID (0x018)
     - [15:8]
     - REVISION
     - 4 (ID 0x41520404, 0x41520402 with two lanes)

- Definition: MULTIPLE is 1 when DUP_COUNT, RANGE_COUNT and FRAME_COUNT
  together hold 2 or more, saturated counters included, and 0 whenever
  VALID is 0. Every counted error adds one to one counter, and a counter
  saturates only after 65,535 counts, so the sum and "more than one error
  counted" never disagree.
- Same events as the counters: a clear or a core reset in the cycle of an
  error wins, and the error is not counted. A drop and a framing error
  counted in one core cycle are two errors, and ERROR_INFO names the drop.
- Like the rest of ERROR_INFO, the bit is read-only, reads 0 while
  CTRL.CLEAR reads 1 and while the core is in reset, and is kept by a fab
  reset alone. The read right after the write of CTRL.CLEAR returns the
  value from before the clear.
- The bit is combinational in ``clk_fab``. It is formed from the binary
  counts in the count registers (``fab_count_q``, after the Gray decode and
  before the mask) and from VALID as it is read (the twice-registered VALID
  with the mask). No port, pin, crossing, register, clock, mode, constraint
  or budget changes.
- Software that reads REVISION 2 or 3 finds bit 3 at 0 whatever was
  counted.

Forming the bit in fab
~~~~~~~~~~~~~~~~~~~~~~

Edges below are ``clk_fab`` rising edges counted from a core edge, and a
read at edge k is a read whose address phase is at the k-th edge, so the
read register takes the value there. The synchronizers' first stage may
miss a change at the first edge and takes it surely at the second. From
there the count passes two registers (the synchronizer's second stage and
the decode) and VALID three:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Value
     - Read that may return it
     - Every read from
   * - count, from the core edge that counts
     - edge 4
     - edge 5
   * - capture (VALID and fields), from the same edge
     - edge 5
     - edge 6
   * - MULTIPLE, from the first count at E1 and the second at E2
     - the later of edge 5 after E1 and edge 4 after E2
     - the later of edge 6 after E1 and edge 5 after E2

A count never reaches the read later than the capture it caused. When a
count's first stage misses by one edge and VALID's does not, both still
reach the read at edge 5.

VALID as read already carries what MULTIPLE must follow. It is 0 under the
mask (clear in progress, core in reset), and its registers are cleared while
the synchronized core reset is 1, so a short core reset seen at one edge
only still clears it. The count registers have taken the cleared counts by
the first read after the mask, because their path is one register longer
than the mask's. ANDing with VALID therefore gives the masking and the
resets without a gate of their own.

We take the count registers and not the synchronizers' Gray outputs. The
Gray outputs change at the same edge as the synchronized core reset, or one
edge earlier when the reset's first stage misses, so a partly cleared count
could reach a read before the mask and return VALID with MULTIPLE fallen to
0. The cost is the same either way.

Cases
-----

``clk_core`` (0.94 ns) is faster than ``clk_fab`` (2.5 ns), so at most one
``clk_fab`` edge falls between two consecutive core edges. Values below are
the low byte of ERROR_INFO for a duplicate (0x03 without MULTIPLE, 0x0B
with it); a late copy gives 0x05 and 0x0D.

Two errors in consecutive core cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A duplicate is counted at E1 and captured, and an early beat 0 is counted
as a framing error at E2, one core cycle later. Reads of ERROR_INFO, by
edge after E1:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Read at edge
     - no ``clk_fab`` edge between E1 and E2
     - one ``clk_fab`` edge between E1 and E2
   * - 1 to 4
     - 0
     - 0
   * - 5
     - 0 or 0x0B
     - 0, 0x03 or 0x0B
   * - 6 on
     - 0x0B
     - 0x0B

With no edge between them the two counts reach fab as if they came in one
cycle. With one edge between, edge 5 after E1 is edge 4 after E2, the first
that may return the second count. At most one read, the one at edge 5,
returns VALID with MULTIPLE at 0. DUP_COUNT may already read 1 at edge 4.

A duplicate and a framing error in one core cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held beat 0 is dropped and the arriving beat 0 is an early one, both at
E. DUP_COUNT and FRAME_COUNT rise to 1 at E and ERROR_INFO takes the
duplicate. Reads at edges 1 to 3 return 0 everywhere. At edge 4 the counters
may read 1 and ERROR_INFO reads 0. At edge 5 the counters read 1 and
ERROR_INFO reads 0 or 0x0B, and from edge 6 it reads 0x0B. No read returns
VALID with MULTIPLE at 0, because both counts are surely in fab at edge 5,
the first read that can return VALID.

A saturated counter
~~~~~~~~~~~~~~~~~~~

MULTIPLE rose at the second count, 65,533 counts before the counter reaches
0xFFFF. At 0xFFFF the counter holds, its Gray copy stops changing and
nothing crosses, so further errors leave the counter and MULTIPLE as they
are. A saturated counter with the other two at 0 reads MULTIPLE 1, since
every bit 15:1 of every counter enters the test. Only a clear or a core
reset brings the bit back to 0.

A clear racing the second error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One error has been counted long before, so ERROR_INFO reads 0x03. The write
of CTRL.CLEAR has its address phase at edge W. The read at W + 1 returns the
value from before the clear, and from W + 2 the request is up and ERROR_INFO
reads 0 until CLEAR reads 0 again. The core clears at one core edge Ec while
CLEAR reads 1.

- Second error before Ec: counted, then cleared at Ec. If its count has
  reached the read at W + 1, that read returns 0x0B. After the clear
  ERROR_INFO reads 0.
- Second error at Ec: the clear wins, and it is not counted. After the clear
  ERROR_INFO reads 0.
- Second error after Ec: it is the only error after the clear. After the
  clear ERROR_INFO names it with MULTIPLE at 0 (0x03 with its own tag and
  device).

In every case the counters agree after the clear (sum 0, 0 or 1), and
MULTIPLE reads 1 after a clear only once two errors have been counted after
Ec.

A core reset and a fab reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset: the counts and the first-error register clear at the reset's
first core edge. Reads return the old whole value (0x0B) until the mask
reaches the read, and 0 from then on. A short core reset of two cycles may
be seen at one edge only. VALID's registers clear at that edge, so the next
reads return 0 even if the mask has already fallen. MULTIPLE reads 0 in them
because VALID as read is already 0, whatever the count registers hold at
that read. No read returns VALID with MULTIPLE at 0 on the way down. New
errors come only after software has enabled the core again, and MULTIPLE
reads 1 after two of them.

Fab reset alone: the read register is held in reset and ``ahb_hrdata`` is 0.
The count registers and VALID's and the fields' registers have no fab reset,
so after the release ERROR_INFO reads as before, 0x0B included, also in the
first transfer. Errors counted by the core during the fab reset are shown as
usual. A fab reset that cuts a clear keeps the clear busy for as long as the
Resets table of the Rethel-ARU interface gives. ERROR_INFO reads 0 until
then, and afterwards either the old value or 0, in step with the counters.

Power-up: both resets are asserted together. VALID's registers clear while
the core is in reset, so bit 3 reads 0 and is never unknown after the
resets.

A read racing the second count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

VALID has read 1 for long, and the second error is counted at E2. Reads at
edges 1 to 3 after E2 return 0x03, the read at edge 4 returns 0x03 or 0x0B,
and every read from edge 5 returns 0x0B. The bit does not fall again until a
clear or a core reset. This is the counters' own latency, one edge shorter
than a capture's.

The counters and ERROR_INFO reach fab on different cycles only around the
first capture, where the counts come one edge ahead of VALID. A counter read
at edge 4 after E1 can then show the error while ERROR_INFO still reads 0 at
edge 5. MULTIPLE is taken from the same count registers as the counter reads,
so between a clear or core reset and the next, reads keep this order:

- after an ERROR_INFO read with MULTIPLE 1, every counter read sums to 2 or
  more;
- an ERROR_INFO read with VALID 1 and MULTIPLE 0 saw a sum of exactly 1, and
  the counters read before it summed to 1 or less;
- after counter reads that sum to 2 or more, a later ERROR_INFO read that
  returns VALID also returns MULTIPLE.

The ECO plan
------------

The start is release 1.4's routed database as signed off. The ECO keeps its
outline, ports, pins, pin order, abstract and placement. It wires spare
cells and moves tie connections, and reroutes only the nets that it changes.

1. Sources. The change to the RTL, the testbench and the model is a patch
   applied by make on top of release 1.4's copies, as for release 1.4. The
   RTL change is in ``aru_ahb_regs`` alone: REVISION becomes 4, and bit 3 of
   the ERROR_INFO read is VALID as read ANDed with the sum test on the three
   counts that the module already receives. Those counts are masked, but VALID
   as read is 0 under the mask, so the function equals the netlist's form
   below on the unmasked count registers.
2. Synthesis of the patched RTL with the release's script, as the reference
   of the equivalence check only. Its netlist is not laid out.
3. Netlist change, written by a script of ours as a list of connections.
   Each gate of the form below goes onto the nearest free spare of its kind,
   the leaf gates first and nearest the count registers. A used spare's
   inputs leave its cluster's tie net, and its unused inputs stay on it. The
   gating net and the existing data input of ``u_regs.read_data_q[3]`` are
   found by cone function. If the final layout of release 1.4 lacks the
   gating net, the term is built from the existing select and mask nets,
   and the script reports the extra gates.
4. ECO stage on the routed database, in a flow variant of its own. Every
   cell stays fixed, and the spares' protection is lifted only for the
   connection change. The router routes the changed nets again on M2 to M5
   and keeps every other route. Then extraction and the routed timing round
   (setup and hold, func and shift), the final report and GDS. Nothing is
   repaired, resized, buffered or swapped to another threshold, and no hold
   cell is added. A timing or slew miss is fixed by taking another free
   spare of the same kind or a spare buffer as a repeater, never by a new
   cell.
5. Sign-off: a configuration of its own in ``signoff/`` with the same locked
   limits, the patched sources and the ECO's netlist, and a [frozen] table
   whose start is release 1.4's routed database. The equivalence checker
   proves the ECO netlist equal to the patched RTL in full. ``make signoff``
   signs off release 1.4 and then 1.4.1.
6. Bounds: no cell added, removed, moved or resized, at most 130 nets
   rerouted (about 121 expected, below), and every target of release 1.4
   still met. A layer-by-layer comparison of the two GDS files must find
   differences only on M2 to M5 and the vias V1 to V4.
7. Checks after the ECO: the spare check with the used spares named, so
   that every other spare must still be tied and open; the scan shift
   simulation through all 16 chains (no chain changes); the slack of the AHB
   input paths into ``u_regs.read_data_q[3]`` and
   ``u_regs.read_data_q[18:8]``, since the new term loads the gating net of
   bits 8 to 18 (sign-off times every endpoint of the layout); the antenna
   check on the new nets, where a violation can only be fixed by the route's
   layers, since no diode may be added.

The boolean form
~~~~~~~~~~~~~~~~

With d, r and f the dup, range and frame counts in the count registers and
V the VALID as read::

   upper    = |d[15:1] | |r[15:1] | |f[15:1]
   pair     = d[0] & r[0] | f[0] & (d[0] | r[0])
   MULTIPLE = V & (upper | pair)

A counter of 2 or more has a bit of 15:1 set. When none has, each counter
equals its bit 0 and the sum is 2 or more exactly when two of the three bit
0s are set. Two counters of at least 1 therefore need only the bit 0s, not a
16-input OR for each counter's "not zero". The OR of the 45 upper bits
cannot be avoided. Every one of the 48 count bits decides the result in a
reachable state (one counter at 1 and that bit set), so all of them must
enter, and at least 49 two-input gates are needed for the 50 inputs with the
gating and the old data. Nothing in fab ORs count bits today, since the read
multiplexer selects bit by bit, so no part of the tree can be shared.

What is shared is the gating. The netlist of release 1.4 already has a net
that is low exactly while a read of 0x01C with VALID shown is registered (it
gates TAG and DEVICE, bits 8 to 18, into the read register). It carries the
address decode, the transfer, the fab reset, the mask and VALID, and the new
term takes it. KIND could stand for one counter's "not zero", but only
through the crossing's timing, so it would not be equal to the RTL as a
function and is not used.

The count registers are scan flops with an inverted output only, so the
leaves are inverted and the tree alternates NAND2 and NOR2:

- 22 NAND2 on pairs of the inverted upper bits, each the OR of two bits;
  the 45th bit enters at the pair of NAND2 before the last NOR2;
- a NOR2 of the inverted d[0] and r[0] for d[0] & r[0], and an AOI21 with
  A1 and A2 on the inverted d[0] and r[0] and B on the inverted f[0] for
  f[0] & (d[0] | r[0]);
- 12 NOR2, 6 NAND2, 3 NOR2, 2 NAND2 and one NOR2 reduce these 24 terms to
  the inverted sum test;
- a NOR2 of the inverted test and the gating net gives the new term, 1
  only during a read of 0x01C with VALID shown;
- an XOR2 of the new term and the old data input drives the read register.
  The old data input is 0 for every read of 0x01C (bit 3 reads 0 in release
  1.4), so the two are never 1 together and the XOR2 acts as an OR.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Kind
     - Spares
     - Use
   * - NAND2
     - 30
     - 22 leaf pairs, 8 in the tree
   * - NOR2
     - 18
     - d[0] & r[0], 16 in the tree, the gating
   * - AOI21
     - 1
     - f[0] & (d[0] | r[0])
   * - XOR2
     - 1
     - into the read register's data input
   * - INV, BUF, OAI21, AOI22, scan flops
     - 0
     - buffers kept for repeaters if the timing round asks

That is 50 spares and 51 two-input gates (the AOI21 counts as two), two more
than the bound, for the bit 0 majority. The longest chain is eight cells
from a count register to the read register.

The count registers lie near (83, 192) um at the north edge. At two per
cluster, in the layout now in progress (47 clusters), the NAND2s reach into
15 clusters, the farthest about 69 um away, and the NOR2s into 9, about
57 um away. The gating NOR2 and the XOR2 come from the cluster 9 um from the
read register. The new fab paths have a full ``clk_fab`` period for eight
RVT gates and their wires, a few hundred picoseconds. The AHB path gains a
NOR2, an XOR2 and about 20 um of wire, and its slack within the 1.25 ns
budget is checked in the timing round. An OAI21 with one A input left on
its tie, or an AOI22 with both B inputs left on it, is a NAND2, and would
keep the tree within nine clusters (about 58 um). We keep that as the
remedy for a far NAND2 that the timing round or the router finds hard,
since it makes the netlist harder to read.

REVISION
~~~~~~~~

Each REVISION bit drives one inverter of the read multiplexer. Moving that
inverter's input from one tie to the opposite tie beside it sets the bit:

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Bit
     - Release 1.4
     - Release 1.4.1
     - Change
   * - [0]
     - TIEHI
     - TIELO
     - input moves to the TIELO beside it
   * - [1]
     - TIEHI
     - TIELO
     - input moves to the TIELO beside it
   * - [2]
     - TIELO
     - TIEHI
     - input moves to the TIEHI beside it
   * - [7:3]
     - TIELO
     - TIELO
     - none

The tie that loses its load keeps its output, unloaded, as the opposite tie
of every bit is today. Six nets change.

Layers and size
~~~~~~~~~~~~~~~

Only wires on M2 to M5 and the vias V1 to V4 change (V1 joins M2 to the
cells' M1 pins). M1, M6 and above and the base layers stay as they are, and
so do every cell, filler and tap. The nets that change are the 48 count
register outputs (a new branch each), the 50 spare outputs, the gating net,
the old data net (now into the XOR2), the six REVISION nets and the tie nets
of the clusters used (up to 15, each losing branches), about 121 in all.

Tests
-----

This is the test plan as it stood before the review. The fifth review in
:doc:`design_review` changed it (M2 to M5): the saturation and race cases
run in a run of their own, ``multiple``, which sign-off runs after
``error_info`` in one bench entry, and the testbench's README describes it.

The patched testbench keeps the twelve runs. It differs from release 1.4's
in the ID it expects and in the MULTIPLE checks below. Every run ends by
checking that bit 3 reads 1 exactly when the counter reads sum to 2 or more.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Case
     - Run
     - Check
   * - register map
     - ``ahb``
     - ID 0x41520404 (0x41520402 in the two-lane build), bit 3 read-only,
       writes to 0x01C ignored
   * - consecutive core cycles
     - ``error_info``
     - the existing pair in consecutive cycles, the first count swept over
       one ``clk_fab`` period at the existing phase steps; ERROR_INFO read at
       every edge from 1 to 8 after E1 and held to the table above, VALID
       with MULTIPLE 0 only at edge 5 and only with an edge between the
       counts
   * - one core cycle
     - ``error_info``
     - a duplicate and a framing error, then a late copy and a framing
       error, in one cycle at the same phases; every read returns 0 or the
       whole value with MULTIPLE
   * - saturated counter
     - ``errors``
     - bit 3 = 1 after the existing saturation of all three counters; then,
       after a clear, each counter alone read at 1 (MULTIPLE 0), at 2 and
       at every power of two up to 2^15, at saturation and after further
       errors (MULTIPLE 1); each pair of counters at 1 with the third at 0
       (MULTIPLE 1)
   * - clear racing
     - ``error_info``
     - one error, the CLEAR write, a second error 0 to 27 core cycles after
       the write: the old value right after the write, 0 while CLEAR reads
       1, afterwards 0 or the second error with MULTIPLE 0, as the counters
       say; two errors after the clear give MULTIPLE 1
   * - core and fab reset
     - ``error_info``, ``core_reset``, ``fab_reset``
     - with MULTIPLE 1 before, the long reset and the short resets of 2 to
       6 cycles at several phases, read at every edge: the old whole value
       or 0, never VALID with MULTIPLE 0, then 0 until two new errors; the
       value kept through a fab reset, also in the first transfer after it;
       a fab reset that cuts a clear gives the old value or 0 with the
       counters
   * - read racing
     - ``error_info``
     - VALID long set, the second count at swept phases, ERROR_INFO read at
       every edge from 1 to 7 after it (0 to edge 3, 0 or 1 at edge 4, 1 from
       edge 5, never falling); alternating counter and ERROR_INFO reads
       around the first capture and the second count, held to the order
       above
   * - power-up
     - four-state reset check
     - bit 3 known and 0 after the resets

FRAME_COUNT alone counts once a cycle (back-to-back beat 0s of a new
packet), and DUP_COUNT and RANGE_COUNT alone once in four cycles (whole
packets), so the powers of two add about 300,000 core cycles to the
``errors`` run, which must stay within its time limit. The equivalence
check, not the testbench, covers every pattern of the 48 count bits in the
netlist.

The model
---------

The model keeps ERROR_INFO as the word that a read returns. It sets bit 3
when a count brings the three counters' sum to 2 or more, clears it with the
rest on a clear and a core reset, and keeps it on a fab reset. The model
works in stream order, so it has no races; those are the testbench's. Its
tests cover one error (bit 3 at 0), a second error of the same kind and of
each other kind, one beat that makes two errors (an early beat 0 that is
also a duplicate), a saturated counter, a clear followed by one error and by
two, a core reset and a fab reset.
