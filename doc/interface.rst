Rethel-ARU interface
====================

This page gives everything seen at the ports and registers of ``aru``. It is
the reference for the testbench and for chip integration. Numerics and
internals are in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941.18 ps (888.89 ps in the 1.125 GHz grade)
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - core
     - ingress beat accepted when high with ``in_valid``
   * - ``in_first``
     - in
     - 1
     - core
     - beat 0 of a packet
   * - ``in_data``
     - in
     - 512
     - core
     - beat b carries element groups 8b to 8b+7; group 8b+j is in
       ``in_data[64j+63:64j]``, element 4g+k of group g in bits 16k+15:16k
   * - ``in_slot``
     - in
     - 8
     - core
     - head tag, sampled on beat 0
   * - ``in_device``
     - in
     - 3
     - core
     - sending device, sampled on beat 0
   * - ``in_max``
     - in
     - 32
     - core
     - running maximum m (FP32, log2 units), sampled on beat 0
   * - ``in_sum``
     - in
     - 32
     - core
     - running sum l (FP32), sampled on beat 0
   * - ``out_valid``
     - out
     - 1
     - core
     - egress beat valid
   * - ``out_ready``
     - in
     - 1
     - core
     - egress beat taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 64
     - core
     - beat j carries elements 4j to 4j+3, element 4j+k in bits 16k+15:16k
   * - ``out_first``
     - out
     - 1
     - core
     - beat 0 of a head
   * - ``out_last``
     - out
     - 1
     - core
     - beat 31 of a head
   * - ``out_slot``
     - out
     - 8
     - core
     - tag of the head
   * - ``out_max``
     - out
     - 32
     - core
     - M (FP32)
   * - ``out_sum``
     - out
     - 32
     - core
     - L (FP32)
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - AHB-Lite select
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - ignored; every access is a word access
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - always 1, no wait states
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - read data in the data phase of a read, else 0
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode; holds the internal resets inactive and enables ``scan_out``
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 unless ``scan_mode`` is high

Every output is driven from a register. ``in_ready`` and ``out_valid`` are
also gated by the synchronized core reset. There is no combinational path
from an input to an output.

Timing budgets at the ports (functional mode) are 376 ps for the ingress,
425 ps for the egress and 1.25 ns for AHB, counted from the mean clock
arrival at the registers. In shift mode every port has 2.0 ns at 5 ns.
Integration drives every port from a BUFx4 and loads every output with 5 fF.

Transfers
---------

A transfer happens at a rising edge of ``clk_core`` with valid and ready both
high. The source keeps valid high and its data stable until the transfer.
Valid never waits for ready.

Ingress packets
~~~~~~~~~~~~~~~

A packet is four consecutive beats of one device for one head, 2,048 bits of
elements. ``in_first`` is high on beat 0 and low on beats 1 to 3.
``in_slot``, ``in_device``, ``in_max`` and ``in_sum`` are sampled on beat 0
and ignored on the others. Packets may arrive in any order of devices and
heads within the rule below.

Upstream rule: every packet of tag t enters the stream before any packet of
tag t + 8 or later, counting in modulo-256 order (tags t + 8 to t + 127).
A late copy of tag t (a repeat sent after head t has retired) must
also enter before any packet of tag t + 128 or later, since an older copy
would look ahead of the window and wait. Under these rules the block never
stalls for ever. A stream that breaks it can
leave a packet waiting with ``in_ready`` low, which STATUS.INGRESS_WAITING
shows; a core reset clears it.

What happens to a packet depends on d = (tag - retire_tag) mod 256, where
retire_tag is the oldest head not yet retired. A head retires in the cycle
its last element group is read, at least 14 cycles before its last beat
leaves.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - d < 8, first copy
     - stored; the head is sent once all eight devices are in
   * - d < 8, repeated (slot, device)
     - accepted and dropped, DUP_COUNT + 1
   * - 8 ≤ d < 128
     - beat 0 waits until the window reaches it; ``in_ready`` falls after at
       most one more beat
   * - d ≥ 128
     - accepted and dropped (a late copy), RANGE_COUNT + 1
   * - beat without ``in_first`` where beat 0 is due
     - dropped with every beat up to the next ``in_first``, FRAME_COUNT + 1
       for the run
   * - ``in_first`` where beat 1 to 3 is due
     - the partial packet is abandoned, FRAME_COUNT + 1, and this beat starts
       a new packet

Egress heads
~~~~~~~~~~~~

A head is 32 beats of 64 bits, beat j carrying elements 4j to 4j+3. They
leave as 32 consecutive transfers with no beat of another head between
them, and ``out_valid`` may be low between them. ``out_first`` is high on
beat 0 and ``out_last`` on beat 31. ``out_slot``, ``out_max`` and
``out_sum`` are valid and constant on all 32 beats. Heads leave in tag
order, one head every 64 cycles while no beat 0 waits ahead of the window
and ``out_ready`` stays high. A packet of tag t + 8 that arrives before
head t has retired waits and holds the ingress, and the rate falls. While
``out_valid`` is low, every other ``out_`` port keeps the value of the last
beat sent (zero after a core reset).
``out_ready`` may stay low for any time; the block then stops reading, fills
its free slots and holds the ingress.

Registers
---------

The AHB-Lite slave has no wait states and always answers OKAY. Addresses are
byte addresses of 32-bit words, and ``ahb_haddr[1:0]`` and ``ahb_hsize`` are
ignored. Unmapped addresses, and bits that no field names, read 0 and ignore
writes. A read returns the value written by the transfer before it.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - 0
     - [0] ENABLE (rw), cleared by hardware while the core is in reset;
       [1] CLEAR: writing 1 clears the three error counters, reads 1 until the
       clear has completed
   * - 0x004
     - BASE_TAG
     - 0
     - [7:0] tag loaded into retire_tag when ENABLE rises with the buffer empty
   * - 0x008
     - STATUS
     - 0x1, 0 once the core is out of reset with the enable low
     - [0] CORE_IN_RESET, [1] INGRESS_WAITING (a beat 0 waits ahead of the
       window), [2] BUSY (any beat, packet, slot, merge or egress beat still
       in the block), [15:8] OCCUPIED (a slot has an arrival bit set);
       read-only
   * - 0x00C
     - DUP_COUNT
     - 0
     - [15:0] duplicate packets, saturating; read-only
   * - 0x010
     - RANGE_COUNT
     - 0
     - [15:0] late copies, saturating; read-only
   * - 0x014
     - FRAME_COUNT
     - 0
     - [15:0] framing errors, saturating; read-only
   * - 0x018
     - ID
     - 0x41520404 (releases 1.4.1 and 1.5), 0x41520402 (1.6),
       0x41520504 (1.7), 0x415203NN (1.4), 0x415202NN (1.3), 0x415201NN
       (up to 1.2.1)
     - [7:0] LANES, [15:8] REVISION (5 in release 1.7, 4 in releases 1.4.1,
       1.5 and 1.6, 3 in 1.4, 2 in 1.3, 1 before), [31:16] 0x4152;
       read-only
   * - 0x01C
     - ERROR_INFO
     - 0
     - from release 1.3: [0] VALID, [2:1] KIND (1 duplicate, 2 late copy,
       3 framing error), [15:8] TAG, [18:16] DEVICE of the first error
       counted since the last counter clear or core reset; from release
       1.4.1 also [3] MULTIPLE (more than one error counted); read-only.
       Bit 3 reads 0 in releases 1.3 and 1.4. Unmapped in release 1.2.1 and
       earlier.

STATUS and the counters pass synchronizers from the core, so a read sees them
a few ``clk_fab`` cycles late. The core acts on a write of CTRL within one
``clk_fab`` cycle and five ``clk_core`` cycles after the end of the write's
data phase. The counters read 0 while a clear is in progress and while the
core is in reset.

ERROR_INFO (from release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ERROR_INFO lets software trace a link fault to a device and a head. It holds
the first error that the three counters count after a counter clear or a
core reset, and later errors leave it unchanged until the next clear or core
reset. First means first counted, so VALID is 1 exactly when one of the
counters is not 0. Every field reads 0 while VALID is 0, and writes are
ignored.

- A duplicate or a late copy gives the tag and device of the beat 0 that was
  dropped.
- A framing error gives the tag and device of the last beat 0 taken in a
  handshake before the erroring beat, that is the packet that an early beat
  0 abandons or the packet that a stray beat follows, also when that packet
  was complete. The erroring beat's own sideband is not used.
- Like the counters, ERROR_INFO reads 0 while a clear is in progress and
  while the core is in reset, and a fab reset alone keeps it.
- A capture is seen one ``clk_fab`` cycle later than a count. A read whose
  address phase is at the fifth ``clk_fab`` edge after the core edge of the
  capture may return it, and every read from the sixth edge on returns it.
  A read never returns VALID with fields other than the captured ones.

MULTIPLE (from release 1.4.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ERROR_INFO[3] MULTIPLE tells software whether the error that ERROR_INFO
names was the only one. It reads 1 when more than one error has been
counted since the last counter clear or core reset, that is when
DUP_COUNT, RANGE_COUNT and FRAME_COUNT together hold 2 or more, saturated
counters included. It reads 0 whenever VALID reads 0.

- Two errors counted in one core cycle (a duplicate or late copy and a
  framing error) count as two. ERROR_INFO then names the duplicate or late
  copy with MULTIPLE at 1, so MULTIPLE does not tell whether the other
  errors came later or in the same cycle.
- Like the other fields, MULTIPLE reads 0 while a clear is in progress and
  while the core is in reset, a fab reset alone keeps it, and the read right
  after the write of CTRL.CLEAR returns the value from before the clear.
  After a clear it reads 1 once two errors have been counted after the
  point at which the clear took effect.
- MULTIPLE is formed in the fabric clock from the counts as the counter
  reads see them, and a count reaches a read one ``clk_fab`` cycle before a
  capture does. A read whose address phase is at the fourth ``clk_fab``
  edge after the core edge of a count may return the new count, and every
  read from the fifth edge on returns it. MULTIPLE is therefore returned
  from the later of the fifth edge after the first count (the first read
  that can return VALID) and the fourth edge after the second count, and
  by every read from the later of the sixth and the fifth.
- When both errors come in one core cycle, every read that returns VALID
  also returns MULTIPLE, because the counts arrive first. When the
  second comes in the next core cycle, the read at the fifth edge after the
  first count may return VALID with MULTIPLE at 0, and every later read
  returns both. Around the first capture the counters can already read 1
  or 2 while ERROR_INFO still reads 0.
- Between a clear or core reset and the next, counts only grow, as long as
  no read of CTRL.CLEAR or STATUS.CORE_IN_RESET has returned 1 in between.
  Within that bound, after a read that returns MULTIPLE at 1, the counters
  read later sum to 2 or more, and a read that returns VALID with MULTIPLE at
  0 means that the counters read before it summed to 1 or less.

Software that reads REVISION 1 must treat 0x01C as unmapped. Software that
reads REVISION 2 or 3 finds ERROR_INFO[3] at 0 whatever was counted, and
must take the counters for it.

Release 1.4 has release 1.3's registers and function on a new layout, with
REVISION 3. From release 1.4 each REVISION bit is driven by a tie cell of
its own with the opposite tie placed beside it, so that a change in metal
alone can set any value. Release 1.4.1 uses this to set REVISION 4.

Release 1.5 is the 1.125 GHz grade of release 1.4.1, with ``clk_core`` at
888.89 ps. ID reads 0x41520404 in both, REVISION included, so no register
tells the two grades apart and the part's marking does. Every behaviour
seen at the ports and registers is the same in both grades, the read latency
aside, which the grade may change within its limit of 15 cycles. It is 14
cycles in both. Like every current part, release 1.5 also differs from
release 1.4.1 in the first AHB transfer after a fab reset (see `Resets`_)
and in when a merge ends for the BASE_TAG load (see `Start-up`_).

Release 1.6 is the two-lane derivative of release 1.4.1, a second part at
the base grade's clock on a smaller outline. It has the same registers,
ports and transfer rules. ID reads 0x41520402, so ID[7:0] tells it apart.
The read latency is 15 cycles, the limit, because the two halves of a group
leave the lanes one cycle apart and enter the egress FIFO as one beat; each
head still takes 64 cycles.

Release 1.7
~~~~~~~~~~~

Release 1.7 is the two-port derivative of release 1.4.1, a drop-in with the
same outline, pins, ports, registers and transfer rules. ID reads 0x41520504
(REVISION 5, LANES 4), so software tells it from release 1.4.1 by REVISION.
ERROR_INFO[3] MULTIPLE is there at REVISION 4 and later.
The {max, sum} pairs are held in a memory with a write port and a read port,
so the scalar unit's reads never wait, and it takes exactly 50 cycles from
its start to its results.

On the same traffic the cycle timing at the ports is release 1.4.1's except
where a scalar read would have waited behind a {max, sum} write, which in
release 1.4.1 happens whenever a beat 0 is written in a cycle in which the
scalar unit reads. A head's parameters can then be ready earlier and its
merge can start earlier, and from that point ``out_valid`` and ``in_ready``
can change in other cycles. Data, head order and the sum of the three
counters are the same. The first AHB transfer after a fab reset and the
BASE_TAG load differ as in every current part. A copy of one of a head's
packets that arrives after release 1.7 has retired the head, but before
release 1.4.1 would have, is counted in RANGE_COUNT as a late copy instead
of in DUP_COUNT as a duplicate, and ERROR_INFO's KIND follows.

A link that raises ``in_first`` on every beat no longer holds the output:

- each beat after the first abandons the packet begun by the beat before
  it, and FRAME_COUNT counts it,
- the abandoned packets never complete, so their heads wait until the
  packets are sent again,
- heads whose packets had all arrived before the stream, from the oldest
  head not yet sent up to the first incomplete one, are sent during it. With
  ``out_ready`` held high the last beat of the k-th of them, in tag order,
  leaves within 64·k + 100 cycles of the stream's first beat.

In releases up to 1.6 such a stream can hold the scalar unit, and so the
output, for as long as it lasts.

Start-up
~~~~~~~~

After both resets, software writes BASE_TAG with the first tag the link will
send, then sets CTRL.ENABLE in a later transfer. After a core reset the link
replays from the oldest head that had not left. Software reads STATUS from
the eighth ``clk_fab`` cycle after ``rst_core_n`` rises, and once
CORE_IN_RESET reads 0 it writes that tag to BASE_TAG and then sets the
enable. An earlier read can still show the state from before the reset, and
an ENABLE written on it is cleared.

After a disable, or a fab reset alone, software writes BASE_TAG with the
oldest head of which the link has not sent every packet before it sets the
enable again. The core loads retire_tag from BASE_TAG only if the buffer is
empty when it sees the enable rise, and otherwise keeps retire_tag. The
buffer is empty when no packet is stored or being written and no head is
being merged. A merge lasts from the head's first read until its last beat
has been taken at the egress, and in releases 1.4.1 and earlier until its
last element group has been read.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Outcome
   * - core reset alone
     - A transfer can still take place at the first two ``clk_core`` edges
       after ``rst_core_n`` falls, while the reset passes its synchronizer,
       and none from the third. An ingress beat taken then is lost with the
       buffer. Every head in the buffer is lost and the counters are
       cleared, and so is ERROR_INFO (from release 1.3, MULTIPLE included).
       CTRL.ENABLE is cleared, and STATUS.CORE_IN_RESET stays 1 until the
       core has seen the enable low, also after a reset of only two cycles.
       The block then stays idle until software writes BASE_TAG and ENABLE.
       AHB works throughout and reads the reset values.
   * - fab reset alone
     - CTRL and BASE_TAG return to 0, so the enable is low. A fab reset
       that comes while a counter clear is in progress, with the core out of
       reset, holds CTRL.CLEAR at 1, and the counters and ERROR_INFO at 0,
       up to the ninth ``clk_fab`` edge after the release. The counters and
       ERROR_INFO then read as the clear left them. The core completes
       packets already started and sends complete heads. Core state and
       counters are kept, also after any number of counter clears, and so is
       ERROR_INFO (from release 1.3, MULTIPLE included).
   * - first cycle after a core reset
     - ``in_ready`` is low until software has enabled the block. After the
       enable, the ingress discards up to the first ``in_first``.
   * - first cycle after a fab reset
     - in every current part an AHB transfer at the first ``clk_fab`` edge
       after ``rst_fab_n`` rises is served normally, after a reset of two
       cycles too: CTRL and BASE_TAG read their reset values, but for
       CTRL.CLEAR after a reset that cut a clear (see fab reset alone), and
       a write lands. The master holds HTRANS IDLE while ``rst_fab_n`` is low.
       Releases 1.4.1 and earlier serve transfers from the third edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ingress write and merge read on the bank ports
     - one goes per cycle; when both wait they alternate, and neither waits
       more than one cycle for the other
   * - {max, sum} write and scalar read on the 128x64
     - the write goes; the read waits one cycle. From release 1.7 each has
       its own port and both go
   * - duplicate and late copy
     - a packet is one or the other: d ≥ 128 counts as a late copy only,
       duplicates are judged only inside the window
   * - counter clear and an error in the same core cycle
     - the clear wins and the error is not counted, nor taken by ERROR_INFO
   * - an error while CTRL.CLEAR reads 1
     - the clear takes effect in the core at one point while CLEAR reads 1;
       an error counted after that point is kept by the counters and
       ERROR_INFO, one before it is cleared
   * - a read of a counter or ERROR_INFO in the transfer right after the
       write of CTRL.CLEAR
     - returns the value from before the clear
   * - core reset and an error capture in the same core cycle
     - the reset wins; nothing is captured
   * - a duplicate or late copy and a framing error in the same core cycle
     - both are counted; ERROR_INFO takes the duplicate or late copy, whose
       held beat 0 is the older, and from release 1.4.1 every read that
       returns VALID returns MULTIPLE at 1
   * - a read of ERROR_INFO racing the second count (release 1.4.1)
     - MULTIPLE reads 0 or 1 at the fourth ``clk_fab`` edge after the
       count and 1 from the fifth once VALID reads 1; it never reads 1
       without VALID
   * - CTRL written while CTRL.CLEAR reads 1
     - the write starts no second clear, CLEAR at 0 does not stop the clear
       in progress, and ENABLE is written as usual
   * - CTRL.ENABLE written 1 while the core is in reset
     - hardware clears it; the write has no effect
   * - ENABLE falls in mid-packet
     - the packet completes, and an ``in_first`` that cuts it is taken and
       its own packet completes; no other packet is accepted; complete heads
       are sent
   * - ENABLE rises with the buffer not empty (see `Start-up`_)
     - retire_tag is kept; BASE_TAG is not loaded
   * - BASE_TAG written while enabled
     - no effect until the next load
   * - two packets of one head from different devices
     - the order is free; the result is the same in any order
