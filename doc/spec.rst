Rethel-ARU specification
========================

Rethel-ARU merges the partial attention outputs of eight devices into one
output per head during tensor-parallel decode. Each device returns, for each
head, 128 BF16 elements O_d[e] with its running maximum m_d (FP32, in log2
units) and its running sum l_d (FP32). The block computes

- M = max m_d,
- s_d = 2^(m_d - M), rounded to BF16 by the table method below,
- L = s_0·l_0 + s_1·l_1 + ... + s_7·l_7, accumulated in device order in FP32,
- for every element e, (Σ_d s_d·O_d[e]) / L, rounded to BF16.

The die carries eight of these reducers, one per scale-up link group. The
block is hardened flat on ASAP7 as one level, ``aru``, with ``clk_core`` at
1.0625 GHz (941.18 ps) at the slow corner (SS, 0.63 V, 100 C). Release 1.5 is
a second grade at 1.125 GHz (see `The 1.125 GHz grade`_). Ports, registers
and the transfer rules seen at them are in :doc:`interface`.

Units
-----

Data flows from west to east: ingress, write rotator, eight 256x64 banks, SRAM
output registers, read rotator, merge lanes, egress. A scalar unit beside the
banks turns the eight {max, sum} pairs of a head into M, the scale factors, L
and 1/L.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10

   * - Module
     - Function
     - Clock
   * - ``aru_ingress``
     - input register, beat count and framing, window, duplicate and range
       checks, write rotator
     - core
   * - ``aru_scoreboard``
     - arrival bits, slot states, retire tag, BASE_TAG load, slot free, error
       events
     - core
   * - ``aru_bank_sched``
     - bank-port arbitration, per-bank addresses, SRAM output registers,
       egress credits, scalar start, parameter double buffer
     - core
   * - ``aru_read_rotator``
     - one 128-bit slice per lane, an 8:1 selection at 16-bit granularity
     - core
   * - ``aru_scalar``
     - M, exp2 table, scale factors, FP32 sum loop, reciprocal
     - core
   * - ``aru_lane`` (LANES copies)
     - eight BF16 products, alignment, sum, FP32 rounding, scaling by 1/L,
       BF16 rounding
     - core
   * - ``aru_egress``
     - beat FIFO with credits, head sideband, output register
     - core
   * - ``aru_ahb_regs``
     - AHB-Lite slave, control and status registers
     - fab
   * - ``aru_cdc``
     - enable and BASE_TAG into core, counters and status out of core,
       counter-clear handshake
     - both
   * - wrappers
     - ``aru_sram_256x64``, ``aru_sram_128x64``, ``aru_clock_gate``,
       ``aru_sync``, ``aru_reset_sync``
     -

LANES is 2 or 4. Three lanes give nothing over two, because a 64-bit bank
word holds four elements. Both values sustain one head per 64 cycles and
keep the read latency within 15 cycles, so the choice moves area only. The
first synthesis counts the cells and LANES is set to the value that comes
nearest 50,000 cells (see `Size and lane count`_). That gives LANES = 4 for
the block. Release 1.6 is a smaller second part for the chip's lower-cost
products and takes LANES = 2 by that choice (see `The two-lane
derivative`_). Release 1.7 keeps LANES = 4 and holds the {max, sum} pairs
in a two-port memory (see `The two-port derivative`_).

Numerics
--------

Every rounding is fixed here, bit for bit. The reference model
(``model/aru_model.py``) implements exactly this text and the RTL matches it
in any arrival order.

Formats and classes
~~~~~~~~~~~~~~~~~~~

BF16 is sign, 8 exponent bits and 7 fraction bits, and FP32 is sign, 8 and
23, both with bias 127. An input whose exponent field is 0 is read as zero,
so subnormals are flushed and the sign of a zero is ignored. Exponent field
255 with a zero fraction is an infinity, otherwise a NaN. A zero result is
always +0.

A head is invalid when some m_d is NaN or +inf, or some l_d is NaN or
infinite. Its outputs are then M = L = 0x7FC00000 and every element 0x7FC0.
m_d = -inf is legal and means that the device contributes nothing.

Global maximum
~~~~~~~~~~~~~~

M is the largest m_d as a real number, with zeros and subnormals read as +0.
``out_max`` carries its FP32 encoding, which is 0x00000000 for zero and
0xFF800000 when every m_d is -inf.

Scale factors
~~~~~~~~~~~~~

The exponent differences are taken in fixed point.

#. For finite m, mq = floor(m · 2^16), clamped to [-2^24, 2^24 - 1] (Q9.16,
   25 bits signed). Mq is mq of M, which equals the largest mq_d.
#. For a device with m_d = -inf, s_d = 0.
#. t = Mq - mq_d, k = t >> 16 and i = (t >> 8) & 0xFF. The low 8 bits of t
   are dropped.
#. If i = 0, s_d = 2^-k. Otherwise s_d = (T[i] / 128) · 2^(-k-1), where
   T[i] = round(128 · 2^(1 - i/256)) is an integer from 128 to 255. The
   table has 256 entries, entry 0 unused. No entry is a tie, so the rounding
   direction never matters.
#. If the exponent (-k, or -k-1) is below -126, s_d = 0.

The BF16 encoding has exponent field 127 + e and fraction T[i] - 128, or 0
when i = 0. Every s_d lies in (0, 1].

Sum L
~~~~~

The sum runs in device order 0 to 7 with one rounding per step:
acc = +0, then acc = round(acc + s_d · l_d) to FP32, nearest even, from the
exact value (a fused multiply-add). A subnormal l_d reads as 0. A step whose
rounded magnitude is below 2^-126 gives +0, one of 2^128 or more gives an
infinity, and an infinite acc stays infinite. L is acc after device 7 and
``out_sum`` carries its encoding.

Reciprocal
~~~~~~~~~~

R = 1/L is invalid when L is zero or infinite, and every element of the head
is then 0x7FC0 (M and L are still sent). Otherwise L = (-1)^sL · (x / 2^23) ·
2^eL, with x = 2^23 + fraction.

#. Seed: idx = fraction >> 17, the top 6 fraction bits.
   y0 = (2^18 + 129 + 2·idx) div (2 · (129 + 2·idx)), which is
   2^17 / (129 + 2·idx) rounded half up, with 10 fraction bits.
#. X = x << 7 and Y = y0 << 20, both with 30 fraction bits.
#. Two Newton iterations, each P = (X · Y) >> 30, E = 2^31 - P,
   Y = (Y · E) >> 30, all truncating.
#. recip_man = Y >> 6 (25 bits, from 2^23 to 2^24), and
   R = (-1)^sL · recip_man · 2^(-24 - eL).

The seed is good to about 7 bits. An exhaustive run of the model over all
2^23 fractions gives R·L within (1 - 2^-22, 1 + 2^-30), Y never above
0x3FFFFFFC and recip_man always from 0x800000 to 0xFFFFFF, so every
operand fits 32 bits.

Merge of one element
~~~~~~~~~~~~~~~~~~~~

An element is 0x7FC0 when the head or R is invalid, or when any O_d[e] is an
infinity or a NaN, whatever its s_d. Otherwise each product with s_d ≠ 0 and
O_d[e] ≠ 0 is formed exactly:

- sig16_d = sig(s_d) · sig(O_d[e]), the product of the two 8-bit significands
  with their hidden bits, from 2^14 to 2^16,
- E_d = exp(s_d) + exp(O_d[e]), unbiased, and the sign of O_d[e].

Its value is sig16_d · 2^(E_d - 14). With Emax the largest E_d, each product
is aligned and truncated to 34-bit fixed point with 28 fraction bits below
2^Emax:

- A_d = (sig16_d << 14) >> (Emax - E_d), a truncation of the magnitude, and 0
  for shifts of 30 or more,
- a_d = -A_d for a negative product, else A_d,
- S_fx = Σ a_d, exact. Each |a_d| is below 2^30, so the sum fits 34 bits
  two's complement.

S = S_fx · 2^(Emax - 28) is normalized once and rounded to FP32, nearest
even, from the exact S_fx. With no product, or S_fx = 0, S = +0. A rounded
magnitude below 2^-126 gives +0 and one of 2^128 or more gives an infinity.

The element is S · R, rounded once to BF16, nearest even, from the exact
product. A rounded magnitude below 2^-126 gives 0x0000, one of 2^128 or
more gives 0x7F80 or 0xFF80, an infinite S gives an infinity of the sign of
S·R, and S = 0 gives +0.

Because the sum is exact after each term's own truncation, the result does
not depend on the order in which the devices arrived.

Memories and addressing
-----------------------

- Eight banks, each an ``aru_sram_256x64`` around ``fakeram_256x64``
  (16.72 x 42.0 um). The bank address is {slot[2:0], device[2:0], beat[1:0]},
  exactly 256 words.
- Element group g (0 to 31, elements 4g to 4g+3) of device d is stored in
  bank (d + g) mod 8. Beat b carries groups 8b to 8b+7, and word j of the
  beat (``in_data[64j+63:64j]``) goes to bank (d + j) mod 8. One beat
  therefore writes all eight banks.
- Reading group g = 8b + j of all eight devices takes device (k - j) mod 8
  from bank k at address {slot, (k - j) mod 8, b}. Every bank is read once,
  each at its own address, with no conflict.
- One ``aru_sram_128x64`` around ``fakeram7_128x64`` (16.72 x 21.6 um), the
  kit's smallest 64-bit memory, holds {max, sum} (max in bits 63:32) at
  address {0, slot, device}. The upper half is unused and its address bit is
  tied low. It is written on beat 0 of every packet that is stored. A write
  and a scalar read in the same cycle are resolved for the write, and the
  read waits one cycle.
- Chip enables are high only for a real access and are forced low while
  ``scan_en`` is high.
- The macros have a typical view only (clock to output 218 ps, setup and
  hold 50 ps). They carry a 10% derate, and every figure that depends on them
  is an estimate. The kit ships no simulation model of ``fakeram7_128x64``
  and its model of ``fakeram_256x64`` ORs writes into the old word, so the
  project's own models in ``sim/`` are used in every simulation.

Slots and scheduling
--------------------

Window
~~~~~~

A head carries an 8-bit tag (``in_slot``) and occupies slot tag[2:0]. The
block keeps retire_tag, the oldest tag not yet merged. For a packet of tag T,
d = (T - retire_tag) mod 256 is evaluated while its beat 0 is in the input
register.

- d < 8: the packet is in the window. If the arrival bit of (slot, device) is
  already set, the packet is a duplicate: it is accepted, its four beats are
  dropped and DUP_COUNT counts it. Otherwise its four beats are written and
  its {max, sum} goes to the 128x64 on beat 0. The arrival bit is set when
  beat 3 is written, and a copy that follows at once sees it.
- 8 ≤ d < 128: the packet is ahead of the window. Beat 0 waits in the input
  register until the window reaches it. ``in_ready`` is registered, so one
  more beat is taken into a second (skid) register before it falls.
- d ≥ 128: the packet is behind the window, a late copy of a retired head.
  It is accepted, all four beats are dropped and RANGE_COUNT counts it.

The upstream rule in :doc:`interface` (every packet of tag t enters before any
packet of tag t + 8 or later) makes waiting safe. A packet of tag
retire_tag + 8 or later can only arrive after every packet of retire_tag, so
the oldest slot completes and the window moves. A stream that breaks the rule
can stall the block. STATUS shows the waiting packet, and a core reset clears
it.

Framing
~~~~~~~

The four beats of a packet are consecutive transfers and ``in_first`` marks
beat 0.

- A beat without ``in_first`` where beat 0 is due starts a discard up to the
  next beat with ``in_first``. FRAME_COUNT counts the discard once.
- A beat with ``in_first`` where beat 1, 2 or 3 is due abandons the partial
  packet and is taken as beat 0 of a new one. FRAME_COUNT counts it. The
  abandoned packet never sets its arrival bit, and its words are overwritten
  when the packet is sent again.
- After a core reset the ingress discards up to the first ``in_first``
  without counting.
- From release 1.3, ERROR_INFO takes the first counted error with its tag
  and device. A drop names the dropped beat 0, and a framing error the last
  beat 0 accepted before the erroring beat. The tag and device are
  registered with the error events, so they reach the first-error register
  in the cycle the counters count.
- From release 1.4.1, ERROR_INFO[3] (MULTIPLE) shows that more than one
  error has been counted since the last counter clear or core reset, that is
  that the three counters together hold 2 or more. Two errors of one core
  cycle (a drop and a framing error) count as two. Earlier releases read 0
  in this bit.

Merge order and bank ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A slot is complete when its eight arrival bits are set. The oldest slot
  merges when it is complete and the scalar unit has its results.
- The scalar unit works on the next complete slot while the lanes merge the
  current one. Its results go into one of two parameter sets, and each read
  carries the bit that selects its set down the lane pipeline. A result is
  copied into a free set in the cycle it is done, and a set is freed 13
  cycles after the last read of its head, once that read has left the
  lanes. Each set has its own 13-cycle count: freeing one set delays
  nothing in the other. Up to three heads can be past the scalar unit at once: the one
  merging, one in the other set and one held in the scalar unit.
- Reads of the oldest slot start once its parameters are in a set.
- In each cycle the banks take one write beat (all eight banks), one read of
  group g (all eight banks), or nothing. When both want the banks, writes and
  reads alternate. A cycle idles only when neither can go. A head takes 32
  write cycles and 32 read cycles, so the block sustains one head every 64
  cycles.
- A read issues only when the egress FIFO (16 entries) has a free entry for
  every beat in flight, with one credit a read. The lanes never stall and
  ``out_ready`` never reaches them.
- The slot is freed and retire_tag advances in the cycle its last read
  issues, so a packet of tag + 8 can never overwrite data not yet read.
- While the core enable is low no new packet is accepted, but a started
  packet completes and complete slots still drain. When the enable rises with
  the buffer empty (no arrival bit set, no packet in progress and no merge in
  progress), retire_tag is loaded from BASE_TAG. A packet that is being
  dropped (a duplicate or a late copy) is not in progress.
- Heads leave in tag order.
- When writes and reads both want the banks, the grant goes to the kind not
  granted in the last contested cycle, and the first contest after a reset
  goes to the read. Writes go whenever no read is ready.
- The window check and the credits use the values registered at the start of
  a cycle. A slot freed in cycle c takes writes from cycle c + 1, and an egress
  pop returns its credit in the next cycle.
- A beat 0 waiting ahead of the window counts as a started packet and enters
  when the window reaches it, even if the enable has fallen meanwhile.
- For the BASE_TAG load, a merge is in progress from the head's first read
  until its last beat has left the egress output register. That is while
  the scheduler has reads whose credits are not back (reads in flight, lane
  results and the egress FIFO) or the output register holds a beat. In
  releases 1.4.1 and earlier it ends when the head's last read issues.

Read pipeline, LANES = 4
~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is at most 15 cycles from the read-address register to the
egress register. The transfer from the SRAM output register through the read
rotator to the lane input register is exactly one cycle, and it crosses the
inner bank column. Each register edge below is counted from the cycle in
which the read address is registered.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Register
     - Place
   * - 0
     - per-bank read address
     - bank channel
   * - 1
     - SRAM captures the address
     - bank
   * - 2
     - SRAM output register
     - beside each bank
   * - 3
     - lane input register, after the read rotator
     - lane, west end
   * - 4
     - BF16 products (8x8 significands, exponent sums)
     - lane
   * - 5
     - largest exponent and shift amounts
     - lane
   * - 6
     - products aligned and truncated to 34 bits
     - lane
   * - 7
     - carry-save reduction
     - lane
   * - 8
     - carry-propagate sum, sign and magnitude
     - lane
   * - 9
     - normalized
     - lane
   * - 10
     - rounded to FP32
     - lane
   * - 11, 12
     - product with 1/L, BF16 rounding (lane output register)
     - lane, east end
   * - 13
     - egress FIFO
     - egress
   * - 14
     - egress register
     - east edge

With ``out_ready`` high the FIFO adds nothing, and an element reaches the
egress register 14 cycles after its read address. An assertion in the RTL
holds the path to 15 cycles.

Read pipeline, LANES = 2
~~~~~~~~~~~~~~~~~~~~~~~~

Each group is still read once. The SRAM output registers hold it for two
cycles, and the read rotator passes elements 4g and 4g+1 in the first cycle
and 4g+2 and 4g+3 in the second. Reads issue at most every other cycle, so
banks and lanes both need 64 cycles a head.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - First half (elements 4g, 4g+1)
     - Second half (elements 4g+2, 4g+3)
   * - 0, 1, 2
     - read address, SRAM, SRAM output register
     - same read
   * - 3
     - lane input register
     - held in the SRAM output register
   * - 4
     - products
     - lane input register
   * - 12
     - lane output register
     - last lane stage before the output
   * - 13
     - egress staging register
     - lane output register
   * - 14
     - egress FIFO, both halves as one beat
     - egress FIFO
   * - 15
     - egress register
     - egress register

The last element of a group reaches the egress register at edge 15, within
the requirement.

Lane timing
~~~~~~~~~~~

A lane registers its input at edge 3 and its output at edge 12, so an
element presented to the lane in cycle n leaves it in cycle n + 10. The scale
set is selected at the product stage and the 1/L fields one stage before the
multiplication by R. The 24 x 25 multiplication by R is split into two
partial products at edge 11, which are added and rounded at edge 12.

At LANES = 2 the SRAM output register holds the word a second cycle with its
upper half shifted down, so the read rotator stays an 8:1 selection.

Scalar unit
~~~~~~~~~~~

The scalar unit reads the eight {max, sum} entries of a slot, one per cycle,
and computes M, mq, the scale factors, the sum loop and the reciprocal with
one shared 32 x 32 multiplier, built from four 32 x 8 partial products with a
product two cycles after its operands. The sum loop is eight dependent fused
multiply-adds in device order, three cycles each (alignment into a 35-bit
window with a sticky bit, addition, normalization and rounding). From its
start to its results it takes 50 cycles when every read of the 128x64 is
granted at once, and each refused read adds one. With at most one {max, sum}
write every four cycles the worst case is about 53 cycles, within the 64 of
one head. That bound holds for a well-formed stream. A link that raises
``in_first`` on every beat starts a new beat 0, and so a {max, sum} write,
on every accepted beat; while no read of the lanes is pending the scalar
unit's reads are then refused for as long as that stream lasts. The data
stay correct, and the slot completes once the stream stops.

Clocks and resets
-----------------

- ``clk_core``, 941.18 ps (888.89 ps in the 1.125 GHz grade), runs the whole
  data path.
- ``clk_fab``, 2.5 ns and asynchronous to ``clk_core``, runs only the
  AHB-Lite slave and the register file.
- Crossings: the enable and BASE_TAG go from fab to core as quasi-static
  levels through two-flop synchronizers. The counter clear is a four-phase
  level handshake: fab raises the request and holds it until the
  acknowledge is seen, the core clears on the rising edge of the synchronized
  request and returns the synchronized request as acknowledge. A reset of
  either side therefore leaves the pair at rest. The error counters are kept
  in core with a registered Gray copy, synchronized bit by bit into fab, and
  status levels pass two-flop synchronizers. Each crossing is bounded by
  ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period with
  ``set_false_path -hold``. There are no clock groups.
- From release 1.3 the first-error register (ERROR_INFO) is kept in the
  core as bits 23:10 of the status register and crosses bit by bit through
  the status synchronizer, under its bound. Its bits change together and
  are otherwise held. Fab takes the fields through one register and VALID
  through two, masks them like the counts, and clears both while the core
  is in reset, because a core reset of two cycles can end before the mask
  is read. Release 1.2.1 and earlier lack the register.
- From release 1.4.1 MULTIPLE adds no crossing, register or clock. Fab
  forms it in ``clk_fab`` from the binary counts after the Gray decode,
  before the mask, and ANDs it with VALID as it is read, which already
  carries the mask and is cleared in fab while the core is in reset. The
  counts pass one register less than VALID, so a count is never read later
  than a capture that it caused, and the first read that returns VALID after
  two errors in one core cycle also returns MULTIPLE. The synchronizers'
  Gray outputs are not used, because after a core reset they can reach the
  read one ``clk_fab`` cycle ahead of the mask and show MULTIPLE falling
  while VALID still reads 1.
- A Gray count that is cleared changes several bits in one cycle. Fab
  therefore masks the counts to zero while a clear is in progress or the core
  is in reset, and the count data pass one register more than the mask, so a
  partly changed count is never read.
- ``rst_core_n`` and ``rst_fab_n`` are synchronized in assertion and in
  release by two flip-flops in their own domain (``aru_reset_sync``). Every
  other register that has a reset uses the synchronized reset synchronously,
  since no ASAP7 scan flop has an asynchronous reset. The synchronizer flops
  stay off the scan chains. ``in_ready`` and ``out_valid`` are gated by the
  synchronized core reset, so no transfer is accepted or offered from the
  third ``clk_core`` edge after ``rst_core_n`` falls. In scan mode the
  internal resets are held inactive.
- The synchronized fab reset stays 1 for the first two ``clk_fab`` edges
  after ``rst_fab_n`` rises, and after a reset of two cycles it clears CTRL
  and BASE_TAG only at the first of them. So that a transfer at that edge is
  served, the AHB slave's address-phase registers (the write strobes and the
  read data register) have no reset in releases 1.5, 1.6 and 1.7, a write in
  its data phase lands in CTRL or BASE_TAG, and starts a counter clear, while
  that reset is still 1, and a read returns what CTRL and BASE_TAG hold after
  the read's address-phase edge, since the reset is taken in their next
  values. CTRL.CLEAR likewise reads the clear as it stands after that edge,
  so it reads 0 once a fab reset has dropped a clear request that the core,
  held in reset, never took. A master holds HTRANS IDLE while it is
  in reset, so these registers hold 0 then. A write made while
  ``rst_fab_n`` is low, which only a master outside the reset can make,
  would hold for one ``clk_fab`` cycle without reaching the core, and a
  clear that it started would be cut short by the reset. In releases 1.4.1
  and earlier these registers take the reset, and transfers are served from
  the third edge.

A core reset alone sets ``in_ready`` and ``out_valid`` low and clears the
scoreboard, the slots, the pipeline and the counters, so every head in the
buffer is lost. The core raises "core in reset" to fab, which clears
CTRL.ENABLE. The core keeps its own enable low after the reset until it has
seen the synchronized enable low, and STATUS.CORE_IN_RESET stays 1 until
then, so even a reset of two cycles cannot restart the core with the old
enable and BASE_TAG. The block stays idle until software writes BASE_TAG and
sets the enable again. AHB keeps working and reads the reset values.

A fab reset alone returns CTRL and BASE_TAG to their reset values, so the
enable is low. The core finishes packets already started and drains complete
slots. Core state and counters are kept. A fab reset that cuts a counter
clear holds CTRL.CLEAR at 1 and the counters at 0 for a time after the
release, which the Resets table of the Rethel-ARU interface gives.

Modes, scan and clock gating
----------------------------

- ``func``: ``scan_mode`` = 0 and ``scan_en`` = 0 by case analysis.
- ``shift``: ``scan_mode`` = 1 by case analysis and ``scan_en`` free, so its
  switching is timed. Both clocks run at 5 ns with the same waveform and are
  timed together.
- Full scan: every flop except the reset synchronizers is on one of 16 chains
  whose lengths differ by at most one. The flops are swapped for scan flops
  after the floorplan and stitched by location after the first global
  placement. A chain that passes from one clock domain to the other gets a
  lockup latch (DLLx1). No chain ends on the first stage of a synchronizer.
  ``scan_out`` is gated by ``scan_mode``. ASAP7's scan flop has only an
  inverted output, so a chain may invert, and the scan shift simulation
  accounts for it.
- In func the path from a lockup latch to the next flop's scan input is a
  crossing like the others and gets the same bound.
- Clock gating: one ``aru_clock_gate`` (ICG, test enable from ``scan_en``)
  per pipeline stage and lane, per register bank with an enable, and for
  idle units.

Floorplan
---------

The floorplan follows the data flow from the link controller on the west to
the output ring on the east.

Outline
~~~~~~~

The outline is a rectangle with height 1.3 times width, at 48% starting
utilization, which die cost fixes:

   core area = (synthesized cell area with scan flops + 5,979 um² of macros) / 0.48

The macros are eight 702.2 um² banks and one 361.2 um² memory. The first
estimate, 6,000 um² of cells, gives a core of about 140 x 182 um. A bank
column is 4 x 42 um = 168 um tall, so the core must be at least about 172 um
high, which holds for 4,450 um² of cells or more. Below that the banks are
rearranged into three columns and the utilization is kept. The outline is
fixed at RTL freeze from the frozen netlist.

Frozen outline (RTL freeze, LANES = 4, synthesized netlist of 50,123 cells
with 10,161 flops):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area, synthesized
     - 7,458.4 um²
   * - added by scan flops (0.0729 um² a flop)
     - 740.7 um²
   * - macros
     - 5,979.1 um²
   * - core area, (7,458.4 + 740.7 + 5,979.1) / 0.48, snapped
     - 150.768 x 196.020 um = 29,553.5 um² (47.97%)
   * - height / width
     - 1.3001
   * - die, core plus 2.16 um on every side
     - 155.088 x 200.340 um = 31,070.3 um²
   * - bank column with halos
     - 172.68 um, inside the 196.02 um core

The width is snapped to eight sites (0.432 um) and the height to two rows
(0.54 um), so the outline ends on a VSS rail and on the M5 track grid.

Placement of the macros
~~~~~~~~~~~~~~~~~~~~~~~

- Two columns of four banks on the west side. The outer column is flush with
  the west core edge with its pins facing east (MY), and the inner column has
  its pins facing west (R0).
- A channel of about 15 um between the columns holds the ingress registers,
  the write rotator, the per-bank address registers and the SRAM output
  registers, so all 1,112 bank signal pins (139 a bank, 0.288 um apart on M4)
  open into one channel. From release 1.2 global placement keeps the stretch
  where banks 1 and 5 meet banks 2 and 6 (y = 79 to 108 um) clear: there the
  write rotator's cells and their local wiring, on top of the write data that
  passes through to the other banks, filled M3, M5 and M7 to 85 to 91% in
  4.6 um slices. Every layer of every slice of the channel stays at or below
  85%.
- A north strip of about 25 um east of the inner column holds the 128x64 at
  its west end with pins facing east, the scalar unit beside it, then the AHB
  slave, register file and synchronizers near their pins.
- The lanes lie below that strip, east of the inner column, as four
  horizontal bands from north to south. Lane input registers and rotator
  slices are on their west side and each pipeline flows east. The egress FIFO
  and output registers are at the east edge.

Read bundle
~~~~~~~~~~~

The 512-bit read bundle and the 73 bits into the 128x64 cross the inner
column on M6 only, since M7 is vertical and M8 carries power. That is about a
third of the 2,625 M6 tracks over the column. The longest bank-to-lane route
is about 230 um, from a south bank to the north lane, which at SS takes about
440 ps of the 941 ps period with repeaters. This one-cycle transfer is the
path that drives macro placement.

Pins
~~~~

- 590 ingress pins on M6 along the west edge (M4 is blocked by the outer
  bank column).
- 140 egress pins on M4 and M6 along the east edge.
- About 125 pins on M5 and M7 along the north edge: AHB, scan, clocks and
  resets.
- Nothing on the south edge.

Power grid
~~~~~~~~~~

M1 and M2 followpins, M5 straps that also take the macros' M4 pins, sparse
M6 and M7 straps, and the main mesh on M8 and M9 with the block's supply pins
on M9. Signals stay on M2 to M7. The static IR-drop limit is 3% per rail,
analysed with 4 mW for each 256x64 and 2 mW for the 128x64 at full load.
When the block sits under a chip grid, the 3% is shared between the levels,
since their drops add. The 1.125 GHz grade spaces the M5 straps at 10.8 um,
twice the pitch of the base grid (see `The 1.125 GHz grade`_).

Clock tree
~~~~~~~~~~

The ``clk_core`` root is near the centre of the core, and registers at the
ports stay within sign-off's ASAP7 bar (5% of the period or 30 ps, whichever
is more: 47.1 ps on ``clk_core``) of the mean arrival. ``clk_fab`` has a small tree in the north
strip.

Clock arrival plan
~~~~~~~~~~~~~~~~~~

Release 1.1 clocked every SRAM like its nearest registers and left hold to the
repair, which took 5,125 hold cells: about 2,700 in front of the ingress port
registers, whose inputs have a minimum delay of 0 from the mean arrival, and
about 600 in front of SRAM inputs, which need 50 ps of hold at every corner
(typical view only). From release 1.2 the arrival of both is planned:

- Ingress port registers. The skid and held registers, which take the payload
  inputs directly or through one gate and sit behind their own clock gates,
  are built 40 ps early against the tree builder's balanced tree (a latency
  set on their clock pins and built as skew); against the mean of all
  registers that is about 30 ps at SS and half that at FF. The other
  ingress registers keep the balanced arrival, since ``in_first`` to
  ``u_ingress.distance[7]`` is the block's tightest setup path. The payload
  ports' buffers are delay cells (HB3xp67) sized for the hold that the port
  budget still asks.
- SRAMs. Every SRAM input is launched by an ingress register. Each SRAM clock
  pin hangs on the root buffer's own net through a spine buffer for each half
  of the bank columns and a buffer at the pin, aimed at 45 ps before the
  register mean at FF; a pin that arrives more than 8 ps before that aim gets
  a delay buffer. The paths into the SRAMs give up that time at SS (the
  least left: write data +37.5 ps, address +167 ps, enables over +230 ps in
  the layout of release 1.2); the read path into the SRAM output registers
  gains it, and the one-cycle transfer from those registers into
  the lanes is unchanged, since both ends are ordinary registers of the tree.
- Scan. Chains pass from later clock leaves to earlier ones, in steps of
  10 ps of arrival at FF, so that few shift hops need hold cells.
- Hold is repaired once, on the routed layout's extracted wires, only where an
  end misses the 5 ps margin.

Figures of the layout of release 1.2 (functional mode, wires extracted as
sign-off extracts them, one corner a session; arrivals at the clock pins as the
timer takes them, launch early and capture late for hold, the reverse for
setup; slacks include the timer's credit for the clock path that launch and
capture share):

.. list-table::
   :header-rows: 1

   * - Case
     - FF
     - SS
   * - write data into bank 5 from ``u_ingress.held[337]``, hold: launch
       clock, SRAM clock, slack
     - 127.5, 127.2, +45.9 ps
     - 221.0, 221.3, +160.3 ps
   * - write data into bank 5 from ``u_ingress.held[69]``, setup slack
     -
     - +222.7 ps
   * - least setup slack into any SRAM pin
     -
     - +37.5 ps (write data, ``held[67]`` to bank 7)
   * - least hold slack at any SRAM pin
     - +17.2 ps (write data, ``held[47]`` to the 128x64)
     - +109.0 ps
   * - read from bank 5 into ``u_bank_sched.g_word[5]``, setup slack
     -
     - +628.8 ps
   * - ``in_data[222]`` into ``u_ingress.skid[300]``, hold: reference
       (mean) arrival, register clock, slack
     - 142.0, 149.0, +20.4 ps
     - 250.0, 257.1, +62.5 ps
   * - ingress port registers before the mean (flow's tree report)
     - 17.2 ps
     - 29.3 ps (bar 47.1 ps)
   * - SRAM clocks before the register mean (flow's tree report)
     - 21 to 27 ps
     - 48 to 58 ps

The SRAM clocks arrive later than the 45 ps aim at FF: the root's net, a spine
buffer and a pin buffer are the earliest feed the tree offers, and the delay
buffers only act on a pin that arrives too early. The banks need no hold cell
in the layout of release 1.2; 155 remain in front of the 128x64, the latest of
the SRAMs (140.5 ps at FF), against about 600 in front of SRAM pins in
release 1.1.

The signed-off figures are in the README and the run record of release 1.2.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair use LVT, and SLVT where a path needs it; flops and the
clock tree start as LVT. From release 1.2 the final stage moves every cell off
the clock network, flops included, to the next higher threshold voltage (SLVT
to LVT, LVT to RVT) where its slack at SS allows, in steps of 200, 100 and 60 ps of slack, keeping 10 ps, and takes
back what a miss or a slew limit runs through; the cells keep their footprint,
so no wire changes. The standard cells' leakage falls by about half; the
SRAMs' views give 1.16 mW of leakage at every corner, which no cell change
touches.

Size and lane count
-------------------

The locked cell count, 100,000, is a ceiling twice the estimate, because
synthesis settings alone move the count by half. The planned size is held by
the first synthesis's count, recorded in ``runs/``, and by the LANES rule.

The 1.125 GHz grade
-------------------

Release 1.5 is a second speed grade of the block: release 1.4.1's function
laid out anew with ``clk_core`` at 888.888 ps (1.125 GHz), 6% faster than
the base grade's 941.176 ps. It is a drop-in for release 1.4.1, with the same
outline, pins, ports, function and register map. ID reads 0x41520404 in both
grades, REVISION 4 included, so no register tells them apart and the part's
marking does. Every behaviour seen at the ports is the same in both grades,
the read latency aside, which the grade may change within its limit of 15
cycles and which stays at 14 (see `Read latency of the grade`_). Like every
current part, the grade also differs from release 1.4.1 in the first AHB
transfer after a fab reset and in when a merge ends for the BASE_TAG load
(see `Clocks and resets`_ and `Merge order and bank ports`_).

The grade changes these limits and goals. Every other requirement is the
base grade's, among them the 28 ps setup and 8 ps hold uncertainty, the 5%
derates (10% on the SRAMs), the port budgets in picoseconds (376 ps ingress,
425 ps egress, 1,250 ps AHB with ``clk_fab`` at 2.5 ns, 2,000 ps in shift at
5 ns), the 3% IR-drop limit and ``head_cycles`` of 64.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base grade
     - 1.125 GHz grade
   * - ``clk_core`` period, functional mode
     - 941.176 ps
     - 888.888 ps
   * - port registers' spread (5% of the period)
     - 47.1 ps
     - 44.4 ps
   * - SRAM power in the IR-drop analysis, a 256x64 and the 128x64
     - 4.0 and 2.0 mW
     - 4.24 and 2.12 mW
   * - standard-cell leakage at TT, goal
     - 0.052 mW measured in release 1.4
     - at most 0.106 mW
   * - logic power at TT, goal
     - 20.46 mW measured in release 1.4
     - at most 22.5 mW (20.46 mW scaled to 1.125 GHz, plus 4%)
   * - cell area, goal
     -
     - at most 9,100 um²

Budgets by path class
~~~~~~~~~~~~~~~~~~~~~

Every ``clk_core`` path of the functional mode loses 52.3 ps to the grade;
``clk_fab`` and the shift mode keep their periods. The table gives, for each class at SS,
the time that its data path has. That is the period less the 28 ps setup
uncertainty, the capture register's setup time and what the 5% clock
derates cost, net of the credit for the clock path that launch and capture
share. In run r15-1 the clock derates cost about 20 ps between registers,
15 ps where an SRAM clock is at one end, and 30 ps at a port, whose reference
register shares only the root buffer with the capturing one. The data path
then carries its own 5% late derate, or 10% inside an SRAM.

The cell figures are from the ASAP7 kit's Liberty views at SS (0.63 V,
100 C), at 30 to 40 ps slews and 2 fF. The scan flop SDFHx1, which every
register but the reset synchronizers uses, needs 25 ps of setup and gives
clock to Q in 70 ps as LVT, and 35 ps and 92 ps as RVT. The reset
synchronizers' DFFHQNx1 needs 13 ps and gives 68 ps as LVT. The SRAMs' views
are typical only, with clock to output 218 ps (239.8 ps with the 10% derate)
and setup and hold 50 ps, so every SRAM figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Class
     - 1.125 GHz
     - 1.0625 GHz
     - What the time must hold
   * - (a) SRAM read into the SRAM output register
       (``u_bank_sched.g_word*``)
     - 868.9 ps (est.)
     - 921.2 ps (est.)
     - the SRAM's clock to output, 239.8 ps (est.), and the word
       register's input gate. The early SRAM clock adds time here. It is
       counted at 48 ps, the least seen at SS (release 1.2).
   * - (b) bank-to-lane transfer, SRAM output register through the read
       rotator to the lane input register
     - 815.9 ps
     - 868.2 ps
     - clock to Q (74 ps derated), the 8:1 selection and up to 230 um of
       repeated wire, about 440 ps at SS in the base plan (see
       `Read bundle`_) and 462 ps derated. About 280 ps are left.
   * - (c) one lane stage, edges 4 to 12
     - 815.9 ps
     - 868.2 ps
     - clock to Q and one stage's logic. Release 1.4's worst lane stage
       had +16.9 ps at the base period, so synthesis and repair must
       find the 52.3 ps again.
   * - (d) one cycle of the scalar unit's sum loop
     - 815.9 ps
     - 868.2 ps
     - alignment, addition, or normalization and rounding. The loop keeps
       its three cycles a multiply-add and the unit its 50 to 53 cycles a
       head, within the 64 of one head.
   * - (e) write into the SRAMs, ingress registers to data, address and
       enable pins
     - 700.9 ps (est.)
     - 753.2 ps (est.)
     - clock to Q, the write rotator and the wire to the farthest bank,
       against the SRAM's 50 ps setup (est.). The early SRAM clock takes
       time here. It is counted at 95 ps, the most seen at SS (run
       r15-1). A launch from a held register, itself built early, gives
       20 to 28 ps back.
   * - (f) ingress, ``in_*`` to registers
     - 512.9 ps inside before uncertainty, 429.9 ps at a register of mean
       arrival, 389.9 ps at a skid or held register
     - 565.2, 482.2 and 442.2 ps
     - the port buffer (a delay cell sized for hold on the payload ports),
       the wire and the logic. The skid and held registers, built 40 ps
       early, take that time from their ports. In the base grade the
       tightest ingress path is ``in_first`` to ``u_ingress.distance[7]``.
   * - (g) egress, registers to ``out_*`` and ``out_ready`` to registers
     - 463.9 ps inside before uncertainty, 405.9 ps to a pin, 380.9 ps from
       ``out_ready``
     - 516.2, 458.2 and 433.2 ps
     - clock to Q and the wire to the pin, or ``out_ready``'s logic
   * - (h) crossings and resets, bounded by one ``clk_core`` period
     - 863.9 ps
     - 916.2 ps
     - clock to Q and the wire to the first synchronizer stage. The
       bound ignores clock latency and carries no uncertainty.

Measured paths, release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release layout is run r15-18, signed off in run signoff-24. It is laid
out with the grade's settings: M5 straps at 10.8 um, port registers within
42 ps of the mean, a repair round on the routed layout that closes setup to
20 ps at SS, a threshold swap that keeps 20 ps of setup at SS but never more
than the routed layout's worst slack, and synchronizer flops kept at the
threshold that synthesis and repair gave them (see `Clock arrival and
threshold voltages`_). Run r15-1, the grade's first layout and sign-off, had
the base grade's grid and swap margin and is given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r15-18
     - Run r15-1
   * - worst setup slack, functional mode, at SS, TT and FF
     - +22.3, +152.7 and +218.3 ps
     - +15.9, +154.5 and +219.2 ps
   * - worst hold slack, functional mode, at FF, TT and SS
     - +4.3, +10.2 and +15.9 ps
     - +3.8, +10.0 and +13.5 ps
   * - worst setup slack, shift mode, at SS
     - +717.1 ps
     - +711.3 ps
   * - port registers' spread at SS (bar 44.4 ps)
     - 37.3 ps (``u_ingress.held_valid``, 253.4 ps against a mean of
       290.7 ps)
     - 36.7 ps (the same register, 253.2 ps against 289.9 ps)
   * - cell area (goal at most 9,100 um²)
     - 8,842.7 um²
     - 8,836.2 um²
   * - standard-cell leakage at TT (goal at most 0.106 mW)
     - 0.0704 mW
     - 0.0566 mW
   * - logic power at TT (goal at most 22.5 mW)
     - 21.89 mW
     - 21.86 mW
   * - static IR drop on VDD and VSS (limit 3%)
     - 1.53% and 1.67%
     - 0.74% and 0.92%

Sign-off's report keeps the worst path to each end. Where that path belongs
to another class, as for class (a), the read rotator's data, the crossings
and the synchronizers' second stages, the figure comes from a timing query
on the release netlist with sign-off's extracted parasitics and the grade's
constraints. On all 42,606 setup and hold ends that both report, at SS and
at FF, the query gives sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Class
     - Setup at SS, run r15-18
     - Setup at SS, run r15-1
     - Worst path, run r15-18
   * - (a) SRAM read
     - +527.1 ps (est.)
     - +511.0 ps (est.)
     - ``g_bank[1].u_bank.u_macro`` (``rd_out[19]``) to
       ``u_bank_sched.g_word[1].word[19]``. The worst path into a word
       register is its load select, +268.0 ps from
       ``u_bank_sched.read_delayed``.
   * - (b) bank to lane
     - +91.5 ps
     - +88.6 ps
     - the rotator's select, ``u_bank_sched.rotate[0]`` to
       ``g_lane[0].u_lane.input_elem[101]``. The data has +270.7 ps
       (+348.9 ps in run r15-1), ``u_bank_sched.g_word[0].word[49]`` to
       ``g_lane[3].u_lane.input_elem[65]``.
   * - (c) lane stage
     - +25.6 ps
     - +15.9 ps
     - the first half of the product with 1/L (edge 10 to 11),
       ``g_lane[3].u_lane.round_recip_man[2]`` to
       ``g_lane[3].u_lane.scaled_low[32]``. The alignment (edge 5 to 6)
       has +29.0 ps, ``g_lane[3].u_lane.shift_amount[30]`` to
       ``g_lane[3].u_lane.align_term[219]``, and a scale set into the
       stage of edges 3 to 4 +30.4 ps, ``u_bank_sched.params0[156]`` to
       ``g_lane[0].u_lane.product_sig[63]``.
   * - (d) scalar sum loop
     - +35.7 ps
     - +19.2 ps
     - ``u_scalar.addend_exp[0]`` to ``u_scalar.align_small[4]``. The
       multiplier has +31.3 ps. The unit's worst path is a Newton step's
       next operand, summed from the partial products, +27.1 ps
       (``u_scalar.partial[51]`` to ``u_scalar.multiplier_b[21]``). The
       global maximum's compare has +104.8 ps.
   * - (e) write into the SRAMs
     - +32.5 ps (est.)
     - +27.5 ps (est.)
     - ``u_ingress.held[67]`` to ``g_bank[7].u_bank.u_macro``
       (``wd_in[29]``). The 128x64 has +152.9 ps (est.),
       ``u_ingress.distance[3]`` to ``u_pairs.u_macro`` (``addr_in[5]``).
   * - (f) ingress
     - +22.3 ps
     - +36.0 ps
     - ``in_first`` to ``u_ingress.distance[7]``, the block's worst.
       ``in_slot[0]`` to ``u_ingress.distance[7]`` has +54.6 ps. Its hold
       cell, 56 ps at SS in run r15-13, was moved by the routed repair from
       the port to the branch into ``u_ingress.packet_slot[0]``.
       ``in_data[49]`` to ``u_ingress.held[127]`` has +88.9 ps and
       ``in_data[62]`` to ``u_ingress.skid[140]`` +128.7 ps.
   * - (g) egress
     - +29.8 ps
     - +32.7 ps
     - ``out_ready`` to ``u_bank_sched.credit_ready``. The worst output
       is ``out_valid`` with +153.5 ps.
   * - (h) crossings and resets
     - +664.8 ps
     - +659.0 ps
     - ``u_cdc.fab_clear_req_q`` to ``u_cdc.u_clear_req_sync.sync_meta``.
       The resets have +842.1 ps (``rst_core_n`` to
       ``u_core_reset.stage1_q``) and the lockup latches +632.6 ps.

Read latency of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the read pipeline of 14 cycles, within the 15 allowed. The
transfer from the SRAM output register through the read rotator to the lane
input register stays one cycle, as the requirements fix it, so no register
can go on the read bundle. Its margin is the rotator's select, +91.5 ps in
run r15-18 (``u_bank_sched.rotate[0]`` to
``g_lane[0].u_lane.input_elem[101]``) and +88.6 ps in run r15-1. The data
itself has +270.7 ps. Should the select fall short, each rotator slice gets
its own copy of the rotate value in a register beside it. The value is known
at edge 0 and used between edges 2 and 3, so the copies add no cycle. The
one spare cycle is not spent, and ``head_cycles`` stays 64.

Hold
~~~~

The 8 ps hold uncertainty and the SRAMs' 50 ps hold window do not scale with
the period, so the grade keeps the base grade's hold plan: delay cells on the
ingress payload ports, early SRAM clocks, scan ordered by arrival and one
repair on the routed layout where an end misses 5 ps. The grade changes
nothing in hold unless the clock arrival plan moves. The repair's 5 ps margin
is judged on the flow's own extraction, so sign-off can find an end a little
below it. Such an end still has positive slack. In run r15-18 the least hold
slack at FF is +4.3 ps on a scan hop (``u_ingress.skid[152]`` to the scan
input of ``u_ingress.held[229]``), +11.4 ps on a functional path
(``in_slot[6]`` to ``u_ingress.packet_slot[6]``) and +28.9 ps at an SRAM
pin (``u_ingress.held[18]`` to the 128x64's ``wd_in[15]``). Run r15-1 had
+3.8, +11.7 and +35.6 ps.

Clock arrival and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the base grade's clock arrival plan (see
`Clock arrival plan`_), with these decisions:

- Port registers. The spread bar is 5% of the period, 44.4 ps, at every
  corner. After the tree the flow holds every port register within 42 ps of
  its clock's mean at both of its corners, so 2 ps are kept back. The 40 ps
  of the ingress registers below is the tree builder's latency target, not
  an arrival at a corner. Run r15-18 keeps the clock tree of run r15-13.
  The flow's tree report has every port register within 36.1 ps of the
  mean at SS and 22.8 ps at FF, and sign-off finds 37.3 ps at SS
  (``u_ingress.held_valid``).
- Ingress skid and held registers stay 40 ps early. Their hold at FF does
  not scale. In run r15-18 they arrive 10 to 15 ps before the mean at FF,
  and the least payload hold slack is +16.4 ps (``in_data[328]`` to
  ``u_ingress.skid[406]``, 9.9 ps early), which a balanced arrival would
  take to about 6.5 ps, close to the 5 ps repair margin. The early arrival
  costs their setup 23 to 30 ps at SS, and in run r15-18 the held
  registers keep +88.9 ps and the skid registers +128.7 ps (+36.0 and
  +84.9 ps in run r15-1). The 40 ps stay as long as these paths keep the
  swap's setup margin at SS. If they fall short, the path from the port to
  the held registers is shortened first.
- SRAM clocks stay aimed at 45 ps before the register mean at FF. In run
  r15-18 they arrive 43 to 46 ps early at FF and 79 to 85 ps early at SS on
  the extracted wires, about 1.8 times as much (40 to 49 and 77 to 91 ps in
  the flow's tree report). Run r15-1 had 48 to 51 and 88 to 95 ps, and
  release 1.2 had 48 to 58 ps at SS. The read path gains that time
  (+527.1 ps, est.) and the write paths give it up (+32.5 ps on write data,
  est.). If a write path falls below the swap's margin at SS, the aim is
  lowered. Each picosecond at FF then gives about 1.8 ps at SS, and the
  SRAM pins' +28.9 ps of hold at FF leaves room for about 24 ps before hold
  cells return.
- Threshold-voltage swap. The base grade keeps 10 ps of setup at SS in steps
  of 200, 100 and 60 ps. The grade's leakage goal of 0.106 mW is about twice
  release 1.4's 0.052 mW, so the grade keeps 20 ps, with the same steps.
  Run r15-1 used the base grade's 10 ps and ended at +15.9 ps with
  0.0566 mW; with 20 ps the same layout ends at +25.5 ps (run r15-3). A
  routed layout with less slack than the margin keeps what it has: the swap
  then keeps the routed worst slack and never makes it worse. With a
  routed repair margin of 0, run r15-13 had +5.7 ps after routing in the
  flow's own analysis, the swap kept 5.6 ps and sign-off found +3.3 ps.
  The grade's repair round on the routed layout therefore closes setup to
  20 ps at SS. In the release layout (run r15-18) it added 36 cells and
  reached +21.2 ps, and the swap kept 20 ps (+20.1 ps in the flow's
  analysis). Sign-off, on its own extraction, finds +22.3 ps at SS with
  0.0704 mW of leakage.
- Synchronizer flops. The swap moves flops as well as gates, and it had
  moved every synchronizer flop to RVT. The grade keeps them at the
  threshold that synthesis and repair gave them (the first and second
  stages of every two-flop synchronizer and of both reset synchronizers).
  All are LVT but the core reset's second stage, which the timing repair
  made SLVT. None is swapped, because the resolution time constant follows
  the threshold and the ``clk_core`` captures have less time to resolve
  (see below).
- Power grid. The grade spaces the M5 straps at 10.8 um, twice the base
  grid's pitch. With the base grid the bank channel's band where banks 1
  and 5 meet banks 2 and 6 (y = 79 to 108 um) reached 87.59% of the M3
  tracks in a 4.6 um slice in run r15-1, above the 85% that every layer of
  every slice must keep to. In the band the east two thirds of the
  channel's columns were at 95 to 100% of M3 and M5, and the west third at
  55 to 75%. The band carries every wire that passes between the bank rows
  (530 nets cross y = 90 um in the channel, against 498 in release 1.4),
  and each pair of M5 straps takes M5 tracks and, for its vias down to M2,
  M3 and M4 tracks under it. With the straps at 10.8 um the highest slices
  are 84.31% on M3, 78.93% on M5 and 83.09% on M7 in run r15-18, whose
  global route is that of run r15-13. Sign-off's IR drop rises from 0.92%
  (run r15-1) to 1.53% on VDD and 1.67% on VSS (run r15-18), within the
  3%. Other attempts are in the run record of release 1.5.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

Each two-flop synchronizer is rated as MTBF = exp(t_r / tau) /
(T_w · f_clk · f_data), each part from its own release layout. The
resolution time t_r is the setup slack at SS of the path from the first
stage to the second, plus the 28 ps uncertainty, on the routed netlist with
the SS parasitics of its views (``flow/sync_timing.tcl``, with the part's
functional constraints). It is the capture period less the first stage's
clock to Q, the gate and wire between the stages and the second stage's
setup, with the derates counted against it. The worst bit of each
synchronizer is taken, and ``flow/sync_mtbf.py`` does the arithmetic
(``make mtbf``).

The ASAP7 kit gives no metastability figures, so we assume them:

- tau = 12 ps for an LVT first stage. An LVT INVx1 at SS driving one or two
  inputs of its own kind takes 8 to 15 ps in the ASAP7 kit's Liberty views,
  about four fifths of the RVT inverter's 10 to 18 ps. A latch's
  regeneration time constant is usually below a gate delay, so this errs on
  the safe side. An RVT first stage gets 15 ps, and an SLVT one 10 ps.
- T_w = 40 ps for an LVT first stage, the LVT SDFHx1's setup and hold window
  at SS (up to 28 ps and 5 ps), rounded up, and 50 ps for an RVT one, scaled
  like tau. The LVT DFFHQNx1's window (up to 13 ps and 20 ps) fits in 40 ps.
- f_data is the fastest that the source can change. That is once a
  ``clk_fab`` cycle (400 MHz) for the fab levels and the resets, and once a
  core cycle for the core's outputs (a Gray count changes one bit at most
  once a core cycle). Enable, BASE_TAG and the clear request change only on
  register writes, so their real rate is far lower.

The 1.125 GHz grade's threshold swap leaves the synchronizer flops LVT.
The base flow's swap has no such list and swaps by slack. In release 1.7
it left every synchronizer flop RVT (SDFHx1 in the data synchronizers,
DFFHQNx1 in the reset synchronizers), and in release 1.6 LVT, but for the
core reset's second stage, an SLVT DFFHQNx1 in all three parts. Release
1.6's LVT stages come from this layout's swap, not from a list, and another
layout need not repeat them.

The results are estimates, per bit, from runs r15-22, r16-9 and r17-12:

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 12 10 12 10 12

   * - Synchronizer
     - Bits
     - Capture
     - t_r, 1.5
     - MTBF, 1.5
     - t_r, 1.6
     - MTBF, 1.6
     - t_r, 1.7
     - MTBF, 1.7
   * - enable
     - 1
     - core
     - 759.4 ps
     - 5.4 × 10^12 years
     - 804.4 ps
     - 2.4 × 10^14 years
     - 781.8 ps
     - 6.4 × 10^7 years
   * - BASE_TAG
     - 8
     - core
     - 732.7 ps
     - 5.8 × 10^11 years
     - 784.8 ps
     - 4.7 × 10^13 years
     - 761.7 ps
     - 1.7 × 10^7 years
   * - clear request
     - 1
     - core
     - 765.5 ps
     - 8.9 × 10^12 years
     - 809.8 ps
     - 3.8 × 10^14 years
     - 781.0 ps
     - 6.1 × 10^7 years
   * - core reset
     - 1
     - core
     - 765.0 ps
     - 8.5 × 10^12 years
     - 774.3 ps
     - 2.0 × 10^13 years
     - 755.4 ps
     - 1.1 × 10^7 years
   * - clear acknowledge, Gray counts (48), status with ERROR_INFO (24),
       core in reset, fab reset
     - 75
     - fab
     - 2,316.0 ps or more
     - over 10^60 years
     - 2,348.9 ps or more
     - over 10^60 years
     - 2,296.0 ps or more
     - over 10^51 years

The ``clk_fab`` captures have about 2.3 ns to resolve. The ``clk_core``
captures are the ones to watch. A die carries eight of these reducers, so
88 ``clk_core`` bits. At the bound rates their failure rates add up to an
MTBF for the die of about 1.2 × 10^10 years in release 1.5, 8.1 × 10^11
years in release 1.6 and 3.5 × 10^5 years in release 1.7. The die falls to
1,000 years if every tau is 1.36 times the assumed one in release 1.5 (LVT
16.3 ps), 1.46 times in release 1.6 (LVT 17.5 ps) and 1.13 times in
release 1.7 (RVT 16.9 ps). In release 1.7 that margin is thin, and the real
rate of register writes is what keeps the die far above 1,000 years. The
remedies are the grade's keep list for the synchronizer flops in the base
flow, or a third stage on the ``clk_core`` side; neither is in these
releases.

The two-lane derivative
-----------------------

Release 1.6 is a second part for the chip's lower-cost products: release
1.4.1's function with LANES = 2, at the base grade's clock (941.176 ps), on
an outline of its own. Its ports, port order, pin edges and layers, register
map, clocks, modes and constraints are release 1.4.1's. Each head still takes
64 cycles, because each group is read once and the SRAM output registers hold
it a second cycle (see `Read pipeline, LANES = 2`_). ID reads 0x41520402
(REVISION 4, LANES 2), so software tells the parts apart by ID[7:0]. The
derivative is not a drop-in for release 1.4.1, since its outline and pin
positions differ.

The derivative keeps the base grade's limits, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4.1
     - Release 1.6
   * - LANES, ID
     - 4, 0x41520404
     - 2, 0x41520402
   * - cell count, locked ceiling
     - 100,000
     - 70,000 (twice the two-lane synthesis)
   * - die area
     - 31,070.3 um², frozen
     - its own outline, goal at most 27,000 um²
   * - cell area, goal
     - at most 8,840.0 um²
     - at most 6,500 um² (release 1.4's 8,742 um² scaled by 0.708, the
       ratio of the synthesized areas, plus 5%)
   * - standard-cell leakage at TT, goal
     - at most 0.0795 mW
     - at most 0.045 mW
   * - logic power at TT on the workload, goal
     - at most 21.06 mW
     - at most 20.46 mW, release 1.4's figure
   * - read latency
     - 14 cycles
     - 15 cycles, the limit
   * - hold cells, at most
     - 1,708
     - 1,319 (1,708 scaled by the flop count)

Each head's lane work is the same at two lanes, spread over twice the
cycles, so logic power falls far less than area.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the derivative's own netlist by the base's rule
(see `Outline`_): height 1.3 times width, 48% starting utilization with every
flop counted as a scan flop, the width snapped to eight sites and the height
to two rows, and 2.16 um from core to die on every side. The rule is applied
at RTL freeze to the two-lane synthesized netlist (``flow/outline.py``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized netlist
     - 34,780 cells and 9 macros, 7,914 flops
   * - cell area, synthesized
     - 5,258.9 um²
   * - added by scan flops (0.0729 um² a flop)
     - 576.9 um²
   * - macros
     - 5,979.1 um²
   * - core, (5,258.9 + 576.9 + 5,979.1) / 0.48, snapped
     - 137.376 x 178.740 um = 24,554.6 um² (48.12%)
   * - height / width
     - 1.3011
   * - die, core plus 2.16 um on every side
     - 141.696 x 183.060 um = 25,939.0 um² (base 31,070.3 um²)
   * - bank column with halos
     - 172.68 um, inside the 178.74 um core

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps the base's data flow from the link on the west to the
output on the east.

- Banks. The two bank columns are the base's, from the core's south-west
  corner: the outer column flush with the west edge with pins east, a
  15.12 um channel, and the inner column with pins west. Every bank still
  takes every ingress word and feeds every lane, so no other order shortens
  a path, and the channel keeps all 1,112 bank signal pins in one place.
- The 128x64. A column now leaves 6.06 um of the core's height, less than
  the 21.6 um memory. We keep it where the data flow puts it in the base: at
  the west end of the north strip, against the inner column and flush with
  the north edge, pins east (MY). In the base it stands north-east of the
  column's top, clear of the banks. In the derivative it stands beside
  bank 7, its non-pin side to bank 7's non-pin side.
  Its write data and address come from the ingress registers in the
  channel, which reach it across the inner column's north end, and its
  reads go to the scalar unit beside it in the north strip. A place on the
  north edge further east would lengthen the writes by the distance moved
  and gain nothing for the reads. A place in the channel or over the
  column's end is not possible (the channel is 15.12 um, the memory
  16.72 um wide).
- Logic region. East of the inner column the region is 88.8 um wide
  (102.2 um in the base). The two lanes lie below the north strip as two
  horizontal bands, each with its rotator slice and input registers on its
  west side, and the egress FIFO and output registers at the east edge.

Read bundle of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At two lanes the read rotator takes only the low 32 bits of each SRAM output
register, because the word's upper half is moved down in the register for
the second cycle. The bundle that crosses the inner column is therefore 256
bits, half the base's, and stays on M6 next to the 73 bits into the 128x64.
The logic region is narrower and lower, so the longest bank-to-lane route,
from the south end of the channel to the north lane's west end, is about
170 um (230 um in the base). This one-cycle transfer no longer drives the
floorplan. The new two-lane path, from the word register's upper half into
its lower half, stays within one bank's stretch of the channel.

Bank channel of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel holds what it holds in the base: the ingress registers, the
write rotator, the per-bank address registers and the SRAM output registers,
with the write data and the read data passing along it. Two lanes change
none of these, so the channel's demand is the base's on a core 17.28 um
lower, with the banks at the base's heights. The band where banks 1 and 5
meet banks 2 and 6 is kept clear of cells from y = 79 to 108 um, as in the
base, and for the same cause. The derivative is designed to keep every
layer of every 4.6 um slice of the channel at or below 85% with the base
grid's M5 pitch of 5.4 um. The record says which nets fill the channel, by
kind (``flow/channel_nets.py``).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every port is on the base's edge, on the base's layers and in the base's
order along it, spread over the new edges by the base's rule:

- 590 ingress pins on M6 along the west edge, one every 0.303 um over the
  178.74 um of core height (0.332 um in the base). M6 tracks are 0.064 um
  apart, so the pins take 21% of the edge's 2,793 tracks.
- 140 egress pins on M4 and M6 along the east edge.
- About 125 pins on M5 and M7 along the north edge, from 35% to 95% of the
  core width: AHB, scan, clocks and resets.
- Nothing on the south edge.

The abstract's pins are compared with release 1.2.1's: the same names,
directions, layers and widths, each on the same edge and in the same order
along it.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base grid's straps and pitches (M5 at 5.4 um, M6 and
M7 at 5.4 um, M8 and M9 at 10.8 um, supply pins on M9), laid over the new
outline from its origin. The analysis puts 34 mW in the SRAMs and about
20 mW of logic on a core of 24,555 um², 17% less area than the base's
29,553 um², so the drop is expected to rise from release 1.4's figure by
about a fifth, well within the 3%.

Clock arrival plan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's plan (see `Clock arrival plan`_) applies unchanged, since the
clock, the port budgets and the SRAMs are the base's: the root buffer at the
core's centre, port registers within 45 ps of the mean (bar 47.1 ps), the
ingress skid and held registers built 40 ps early, the SRAM clock pins fed
from the root's net and aimed 45 ps before the register mean at FF, scan
chains from later clock leaves to earlier ones, and hold repaired once on
the routed layout where an end misses 5 ps. The tree is smaller (7,914
flops against 10,161), so its latency and the port registers' spread are
expected to fall.

Budgets by path class of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is the base's, so each class has the time of the 1.0625 GHz
column in `Budgets by path class`_. Two classes are new at two lanes:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Class
     - Time at SS
     - What the time must hold
   * - (a2) word register's upper half into its lower half
       (``u_bank_sched.g_word*.word``)
     - 868.2 ps
     - clock to Q and a 2:1 selection inside one bank's word register,
       with the load select from ``u_bank_sched.read_delayed``
   * - (g2) egress staging, ``g_lane*`` output registers into
       ``u_egress`` staging and FIFO
     - 868.2 ps
     - clock to Q, the wire from the lanes' east ends and the FIFO's
       write selection

Read latency of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last element of a group reaches the egress register at edge 15 (see
`Read pipeline, LANES = 2`_), which is the requirement's limit. No register
can be added to a read path, so a failing read path is fixed by its logic or
its placement.

Hold of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Hold at FF follows the base's plan: delay cells on the ingress payload
ports, early SRAM clocks against the SRAMs' 50 ps hold window (typical
view only), scan ordered by arrival and one repair on the routed layout.
The limit of 1,319 hold cells is a little under the base's 1,708 scaled by
the flop count (1,330). Most of the base's hold cells stood in front of the
ingress registers and the SRAMs, which the derivative keeps, so the limit
is tight rather than proportional.

Measured, release layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release layout is run r16-5, signed off in run signoff-28. Its settings
are the base's, judged again on this floorplan, and a spare grid with rows
22 um apart (see the run record of release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run r16-5
   * - worst setup slack, functional mode, at SS, TT and FF
     - +10.9, +162.5 and +240.0 ps
   * - worst hold slack at FF, TT and SS
     - +4.0, +11.0 and +17.8 ps
   * - worst setup slack, shift mode, at SS
     - +680.5 ps
   * - port registers' spread at SS (bar 47.1 ps)
     - 32.3 ps
   * - cell area (goal at most 6,500 um²)
     - 6,249.4 um²
   * - standard-cell leakage at TT (goal at most 0.045 mW)
     - 0.0296 mW (1.1897 mW with the SRAMs)
   * - logic power at TT (goal at most 20.46 mW)
     - 20.37 mW
   * - static IR drop (limit 3%)
     - 0.86%
   * - bank channel, highest 4.6 um slice (limit 85%)
     - 83.08% (M3, y = 85.0 to 89.6 um), overflow 0
   * - hold cells (limit 1,319)
     - 624

Worst setup paths at SS by class, from sign-off's report (the worst path to
each end):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Class
     - Slack
     - Worst path
   * - (a2) word register
     - +50.2 ps
     - the load select, ``u_bank_sched.read_delayed`` to
       ``u_bank_sched.g_word[7].word[23]``
   * - (b) bank to lane
     - +148.2 ps
     - the rotator's select, ``u_bank_sched.rotate[2]`` to
       ``g_lane[1].u_lane.input_elem[37]``
   * - (c) lane stage
     - +18.3 ps
     - the alignment, ``g_lane[1].u_lane.shift_amount[0]`` to
       ``g_lane[1].u_lane.align_term[27]``
   * - (d) scalar unit
     - +23.1 ps
     - the multiplier, ``u_scalar.multiplier_b[20]`` to
       ``u_scalar.partial[107]``
   * - (e) write into the SRAMs
     - +24.5 ps (est.)
     - ``u_ingress.held[67]`` to bank 4's ``wd_in[43]``; the 128x64
       +123.5 ps (est.)
   * - (f) ingress
     - +10.9 ps
     - ``in_first`` to ``u_ingress.distance[6]``, the block's worst, as
       in the base; held registers +84.5 ps, skid registers +124.6 ps
   * - (g) egress
     - +21.8 ps
     - ``out_ready`` to ``u_egress.count[4]``; the worst output is
       ``out_valid`` with +176.2 ps
   * - (g2) egress internal
     - +84.1 ps
     - ``u_egress.read_pointer[0]`` to ``u_egress.out_data[10]``
   * - (h) crossings and resets
     - +430.0 ps
     - ``u_core_reset.stage2_q`` to
       ``u_cdc.u_clear_req_sync.sync_meta``

The lanes' input registers lie at y = 30 to 62 um (lane 0) and 69 to
104 um (lane 1), west of the lanes, and the farthest word register is
135.3 um from its lane input. Of the 124 north pins, 25 stand over the
128x64 (17 in the base), and the routed layout has no DRC marker. The
128x64's clock arrives 50.4 ps before the register mean at FF in the flow's
tree report, and its least hold slack is +42.2 ps. The least hold slack at
FF is on a scan hop (``u_egress.g_entry[7].value[5]`` to the scan input of
``u_egress.g_entry[5].value[5]``); on a functional path it is +12.1 ps
(``in_device[1]`` to ``u_ingress.packet_device[1]``).

The two-port derivative
-----------------------

Release 1.7 is release 1.4.1's function with LANES = 4 and the {max, sum}
pairs held in the kit's two-port memory ``fakeregfile_64x64`` instead of the
128x64. It runs at the base grade's clocks (``clk_core`` at 941.176 ps) with
the base grade's budgets and limits, on the frozen outline (die 155.088 x
200.34 um, core from 2.16 to 152.928 um in x and from 2.16 to 198.18 um in y)
with release 1.2.1's pins, so it is a drop-in for release 1.4.1. Ports,
register map, clocks, modes and constraints are release 1.4.1's. ID reads
0x41520504 (REVISION 5, LANES 4), and software tells the part by REVISION.
REVISION is set on the tie cells as from release 1.4, each bit from its own
TIEHI and TIELO pair. Here the macro is called the two-port pairs memory,
since "register file" already names the AHB slave's registers on ``clk_fab``.

The two-port pairs memory
~~~~~~~~~~~~~~~~~~~~~~~~~

The 128x64 has one port, which the {max, sum} write of every stored beat 0
and the scalar unit's eight reads of a head share, and the write goes first
(see `Memories and addressing`_). A well-formed stream writes it at most once
every four cycles and costs the scalar unit up to three cycles a head. A link
that raises ``in_first`` on every beat writes it on every accepted beat, and
while no lane read is pending the scalar unit's reads are then refused for as
long as that stream lasts (finding G10 of the design review, section "Sixth
review: the 1.125 GHz grade of release 1.5"). The 128x64 also uses only half
its words, since address bit 6 is always 0.

The pairs fill exactly 64 words at address {slot, device}, so the kit's
64 x 64 two-port macro holds them with a port for each user, in 127.1 um²
less area. Its figures come from the kit's LEF and Liberty views, which are
typical only like the SRAMs'.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``fakeram7_128x64``
     - ``fakeregfile_64x64``
   * - words x bits
     - 128 x 64, of which 64 are used
     - 64 x 64
   * - ports
     - one, on ``clk``
     - write on ``wclk`` (``wen_in``, ``waddr_in[5:0]``, ``wdata_in``,
       ``wmask_in``), read on ``rclk`` (``ren_in``, ``raddr_in[5:0]``,
       ``rdata_out``)
   * - size
     - 16.72 x 21.6 um = 361.2 um²
     - 8.36 x 28.0 um = 234.1 um², 127.1 um² less
   * - signal pins
     - 138 on M4 along the 21.6 um edge, 0.144 um apart
     - 208 on M4 along the 28 um edge, 0.096 um apart
   * - supply pins
     - M4 straps across the width
     - 37 M4 straps (19 VSS, 18 VDD) across the width, 0.768 um apart
   * - clock to output, setup and hold
     - 218, 50 and 50 ps
     - 218, 50 and 50 ps
   * - leakage
     - 128.9 uW
     - 128.9 uW

The kit's Verilog model of ``fakeregfile_64x64`` has a single port and does
not match its views, so every simulation of the derivative uses the
project's own two-port model.

Wrapper of the two-port memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``aru_pairs_memory`` replaces ``aru_sram_128x64``. Both clock pins are fed
by ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``wclk``
     - in
     - 1
     - write clock, ``clk_core``
   * - ``we``
     - in
     - 1
     - write enable, the granted beat 0 of a stored packet
   * - ``waddr``
     - in
     - 6
     - write address {slot, device}
   * - ``wdata``
     - in
     - 64
     - {max, sum}, max in bits 63:32
   * - ``rclk``
     - in
     - 1
     - read clock, ``clk_core``
   * - ``re``
     - in
     - 1
     - read enable, the scalar unit's request
   * - ``raddr``
     - in
     - 6
     - read address {slot, device}
   * - ``rdata``
     - out
     - 64
     - read data, 218 ps after the ``rclk`` edge that takes the address
   * - ``scan_en``
     - in
     - 1
     - forces both enables low while high

The write mask is tied to all ones, so every write writes the whole word.

Scheduler of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler gives up the contest between the pairs write and the scalar
reads. The write enable is the granted beat 0 of a stored packet, as the
128x64's write was, with the address and data taken straight from the held
register. The scalar unit's read request drives the read port and is granted
in the cycle it is raised (``ms_gnt`` = ``ms_req``), so scalar reads never
wait. Nothing else in the scheduler changes: bank-port turns, credits,
parameter sets and the read pipeline are release 1.4.1's.

Scalar unit timing
~~~~~~~~~~~~~~~~~~

With every read granted at once, the scalar unit takes exactly 50 cycles from
the cycle in which ``start`` is high to the cycle in which ``done`` is high
with the results. A read granted in cycle c is registered in the scheduler
(``ms_rdata``) and valid in cycle c + 2, captured in the scalar unit in
c + 3 and stored in c + 4. Counted from the start cycle s:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Cycles
     - State
     - Work
   * - s
     - IDLE
     - ``start`` high, slot taken
   * - s + 1 to s + 8
     - READ
     - eight reads, devices 0 to 7
   * - s + 3 to s + 10
     - READ
     - read data valid (two-cycle read latency)
   * - s + 4 to s + 11
     - READ
     - entry captured and decoded
   * - s + 5 to s + 12
     - READ
     - entry stored and folded into the maximum; the last fold ends READ
   * - s + 13 to s + 40
     - LOOP
     - steps 0 to 8 of three phases, then phase 0 of step 9, which rounds
       the last multiply-add (28 cycles)
   * - s + 41 to s + 49
     - RECIPROCAL
     - ticks 0 to 8, seed and two Newton steps
   * - s + 50
     - IDLE
     - ``done`` high, results registered

An assertion in the RTL holds the 50 cycles from every start.

Collision rule
~~~~~~~~~~~~~~

A read and a write of one word never meet in one cycle. A write needs a
granted beat 0 whose arrival bit is clear, and the scalar unit reads only a
complete slot, whose eight bits stay set until the slot is freed after its
last merge read, long after the scalar unit has finished with it. The
nearest read of a written word comes five cycles after the write:

#. cycle w: beat 0 of the slot's last packet is granted and writes the pair
   of (slot, device),
#. cycles w + 1 to w + 3: beats 1 to 3 are written, at the earliest one a
   cycle, and beat 3's grant sets the arrival bit at the end of w + 3,
#. cycle w + 4: the slot is complete and the scalar unit can start on it,
#. cycle w + 5: the scalar unit reads device 0 of the slot, and device d in
   cycle w + 5 + d.

A packet cut by ``in_first`` never sets its arrival bit, so its slot stays
incomplete until the packet is sent again, and the new beat 0 rewrites the
word. An assertion in the RTL holds that no cycle enables both ports at one
address.

Cycle timing and framing-error streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same traffic, release 1.7 gives release 1.4.1's cycle timing except
where a scalar read would have waited behind a pairs write. In release 1.4.1
that happens whenever a beat 0 is written in a cycle in which the scalar unit
reads. Release 1.7 then finishes the scalar unit's work earlier, in exactly
50 cycles, so a head's parameters can be ready earlier and its merge can
start earlier. From that point the bank-port turns, and with them
``in_ready`` and ``out_valid``, can fall in other cycles. Data, head order
and the sum of the error counters are the same, but a copy of a packet that
arrives between the two releases' retire cycles of its head is a late copy in
release 1.7 and a duplicate in release 1.4.1 (RANGE_COUNT against DUP_COUNT,
and ERROR_INFO's KIND). The first AHB transfer after a fab reset and the
BASE_TAG load differ as in every current part.

A stream that raises ``in_first`` on every beat now behaves as follows.

- Each beat after the first cuts the packet that the beat before it began,
  a framing error that FRAME_COUNT counts, and starts a new one. Each beat 0
  that is in the window and not a duplicate takes a bank-port write and a
  pairs write.
- The cut packets never set their arrival bits, so their heads stay
  incomplete.
- Heads whose packets had all arrived before the stream, counted from the
  oldest head not yet sent up to the first incomplete one, are sent during
  it. With ``out_ready`` held high, the last beat of the k-th of them
  (k = 1 to K, in retire order) leaves within 64·k + 100 cycles of the
  stream's first beat.

The bound follows from the merge order. Count cycles from the one in which the
stream's first beat is taken. The skid register is then empty, so the last
beat of an earlier packet is in the held register at the latest and is written
in cycle 0 or 1. The first head's slot is complete by cycle 2. The scalar
unit, idle since every older head has been sent, starts on it by cycle 2, and
its parameters are in a set by cycle 52. The bank port alternates the head's
reads with the stream's writes, so its 32 reads take at most 64 cycles and end
by cycle 116, and the last beat leaves 14 cycles after its read, by cycle 130.
The scalar unit's 50 cycles for the next head overlap this head's merge, and
the two parameter sets hold the next head's results before this head's last
read, so each later head's reads start at most two cycles after the previous
head's last read and end at most 64 cycles after it. The k-th head thus ends
by 64·k + 66 cycles, and the bench's bound of 64·k + 100 leaves 34 cycles.

Floorplan of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks, the channel, the lanes and the pins are release 1.4.1's. The
memory is placed by the data flow where the 128x64 stood: in MY at the top
of the core, against the inner bank column (x = 50.76 um, the column's east
edge), with its pins east toward the scalar unit. Its write inputs come from
the ingress registers in the channel and cross the inner column, and its
reads go to the scalar unit beside it, as in the base. The corner stays on
the 2.16 um grid, so the memory spans y = 168.48 to 196.48 um. Its foot lies
29.7 um below the core's top edge and 5.3 um below bank 7's top, so it
stands beside bank 7, the non-pin sides of both facing.

- With its halo (0.54 um in x, 1.08 um in y) the memory reaches y =
  167.40 um, 6.48 um further south than the 128x64's halo. That takes about
  61 um² (9.44 x 6.48 um) at the north lane's west end, where the lane input
  registers capture the bank-to-lane transfer. The narrower memory returns
  about 199 um² of the north strip east of it to the scalar unit.
- The floorplan check's north strip is 30 um deep over the memory's width,
  because the 28 um memory does not fit the 25 um strip. Elsewhere the strip
  stays 25 um.
- The cost is judged by the placed timing of the lane input class (b) and
  the scalar read class (a3) below. Both are measured in the derivative's
  runs, see the release record.

Pin edge of the two-port memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 208 signal pins lie on M4 along the east edge (x = 59.12 um), from
y = 168.59 to 194.22 um, in groups from south to north: read data, write
data, read address, write address, write mask, then the enables and clocks.
At 0.096 um they take every other M4 track (M4 pitch 0.048 um), against
every third for the 128x64. Each pin is reached on its own M4 track from the
east and the wire steps up to M5 beside the macro, so the track between two
pins stays empty. The channel east of the edge is the north lane and scalar
region, whose own wiring shares those first microns of M4 and M5. The 64 mask
pins are tied high in the wrapper and need only short wires. Pin access is
checked on the routed layout of the derivative's runs, see the release
record.

Power grid of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base grid. The macro grid connects the memory's M4 supply
pins to the M5 straps that cross it, as for the SRAMs. At the 5.4 um pitch
one or two strap pairs cross its 8.36 um width. At full load the memory draws
about 8.5 W/mm² (2 mW over 234.1 um²), against 5.5 to 5.7 W/mm² for the SRAMs
(4 mW over 702.2 um² for a 256x64, 2 mW over 361.2 um² for the 128x64), the
densest load on the grid. The IR-drop analysis takes 4 mW for each 256x64
and 2 mW for the two-port memory. That is full load with a read and a write
every cycle, each taken as half of the 128x64's access by the
specification's scaling with depth (4 mW for 256 words, 2 mW for 128). The
total stays 34 mW and the limit 3%.

Clock arrival plan of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's plan applies (see `Clock arrival plan`_), with two memory clock
pins in place of the 128x64's one, and with the ingress skid and held
registers built 38 ps early instead of 40: at 40, the tree of the current
RTL put ``u_ingress.held_valid`` 45.7 ps before the register mean at SS,
over the 45 ps that the flow allows a port register after the tree.

- ``wclk`` is clocked as the 128x64's ``clk`` was: from the spine buffer of
  the north half, through a buffer of its own at the pin, aimed 45 ps before
  the register mean at FF. Its inputs are launched by ingress registers, the
  held registers among them built early, and need the 50 ps hold window.
- ``rclk`` is set from the scalar unit's read path. Its inputs are the
  scalar unit's read address and enable registers, ordinary registers of the
  balanced tree that stand beside the memory, and its output goes to the
  scheduler's ``ms_rdata`` register. An early ``rclk`` gives the read path
  (218 ps, 239.8 ps derated, and the wire) its time, and it moves the read
  inputs' 50 ps hold window earlier, which these short paths need. With a
  balanced ``rclk`` the LVT SDFHx1's clock to Q of about 35 ps at FF would
  miss the window and the 8 ps uncertainty by about 20 ps, and each of the
  seven read inputs would take hold cells. The cost is the read inputs'
  setup, which has most of a period for a compare and a short wire. ``rclk``
  therefore takes the same aim, from the same spine buffer, through a buffer
  of its own, so that the delay step can act on either pin alone.

Budgets by path class of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is the base's, so every class has the time of the 1.0625 GHz
column in `Budgets by path class`_, by the same method: the period less the
28 ps setup uncertainty, the capture's setup (25 ps for a flop, 50 ps for a
memory pin), 15 ps of clock derates where a memory clock is at one end, and
the early memory clock, counted at 95 ps against a path into the memory and
48 ps for a path out of it. The data path then carries its own 5% late
derate, or 10% inside the memory. Three classes are new:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Class
     - Time at SS
     - What the time must hold
   * - (a3) read of the two-port memory into ``u_bank_sched.ms_rdata``
     - 921.2 ps (est.)
     - the clock to output, 239.8 ps derated (est.), and the wire from the
       memory's east edge to the register. From there to the scalar unit's
       capture register is a register-to-register path of 868.2 ps.
   * - (e2) write into the two-port memory, ingress registers and the
       bank-port grant to ``wen_in``, ``waddr_in`` and ``wdata_in``
     - 753.2 ps (est.)
     - clock to Q and the wire from the channel across the inner column and
       the memory on M6 to its east edge. Address and data come straight
       from the held register, and only the enable waits for the grant. In
       release 1.4.1 the 128x64's address also passed the grant's
       selection.
   * - (e3) scalar read request, ``u_scalar`` registers to ``ren_in`` and
       ``raddr_in``
     - 753.2 ps (est.)
     - clock to Q, the request's compare, the wrapper's scan gate and the
       short wire from the scalar unit

Hold of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF follows the base's plan, and both ports of the memory need its
50 ps hold window at every corner, with the 8 ps uncertainty on top.

- Write port. Its inputs and ``wclk`` are clocked as the 128x64's were. The
  least hold slack at the 128x64 was +17.2 ps in release 1.2 (with 155 hold
  cells), +28.9 ps in run r15-18 and +42.2 ps in run r16-5. The pins stand
  8.36 um nearer the channel than the 128x64's, which shortens the write wires
  a little.
- Read port. The early ``rclk`` above keeps the read address and enable
  inside the window without hold cells. The read data leaves 196 ps after
  ``rclk`` (218 ps less the 10% early derate), so the ``ms_rdata`` register
  has no hold concern.

Hold is repaired once on the routed layout where an end misses 5 ps, within
the base's limit of 1,708 hold cells.

Utilization of the two-port derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros take 5,852.0 um² (eight 702.2 um² banks and the 234.1 um²
memory) against 5,979.1 um². At the outline's cell area (the frozen netlist's
8,199.1 um² with scan flops) the starting utilization falls from 47.97% to
14,051.1 / 29,553.5 um² = 47.54%. The figure is recorded and not made up
with cells, since the outline and pins are frozen.

Against release 1.4.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.4.1
     - Release 1.7
   * - pairs memory
     - ``fakeram7_128x64``, one port, 64 of 128 words used
     - ``fakeregfile_64x64``, a write and a read port
   * - macro area, starting utilization
     - 5,979.1 um², 47.97%
     - 5,852.0 um², 47.54%
   * - ID, REVISION
     - 0x41520404, 4
     - 0x41520504, 5
   * - scalar unit, start to results
     - 50 cycles and one for each refused read, without bound while
       ``in_first`` rises on every beat
     - exactly 50 cycles
   * - cycle timing on the same traffic
     - a scalar read waits behind a pairs write in its cycle
     - the same, except that a head whose scalar read would have waited
       behind a pairs write can be merged earlier

Releases
--------

Software tells the releases apart by ID.REVISION (ID bits 15:8, see
:doc:`interface`). Release 1.5 reads as release 1.4.1 and is told apart by
the part's marking (see `The 1.125 GHz grade`_). Release 1.6 reads
REVISION 4 with LANES 2 in ID bits 7:0 (see `The two-lane derivative`_).
Release 1.7 reads REVISION 5 with LANES 4 (see `The two-port derivative`_).

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Release
     - Change
     - REVISION
   * - up to 1.2.1
     - the block as specified here, without ERROR_INFO
     - 1
   * - 1.3
     - ERROR_INFO at 0x01C, by an ECO of release 1.2.1's routed database
     - 2
   * - 1.4
     - release 1.3's function on a new layout, with spare cells and a
       metal-programmable REVISION
     - 3
   * - 1.4.1
     - ERROR_INFO[3] MULTIPLE built from spare cells, and REVISION 4, by a
       metal-only ECO of release 1.4's layout
     - 4
   * - 1.5
     - release 1.4.1's function laid out anew at 888.888 ps, the 1.125 GHz
       grade
     - 4
   * - 1.6
     - release 1.4.1's function with LANES = 2 on an outline of its own, the
       two-lane derivative
     - 4
   * - 1.7
     - release 1.4.1's function with the {max, sum} pairs in a two-port
       memory, laid out anew on the frozen outline, the two-port derivative
     - 5

From release 1.4 each of the eight REVISION bits is driven by a tie cell of
its own (TIEHI or TIELO), with the opposite tie placed beside it. Both are
kept by name through synthesis and layout, and neither is repaired, resized
or buffered. Moving a bit's net from one tie to the other is one via and a
short wire, so a metal-only change can set any value. The layout of release
1.4 also carries clusters of spare cells on a 25 um grid, each with two
inverters, two buffers, two NAND2, two NOR2, one AOI21, OAI21, AOI22 and
XOR2 and two scan flops, all inputs on the cluster's own TIELO and all
outputs open. Release 1.4.1 is the first change made from them. Its plan is
in the engineering note "Release 1.4.1: the MULTIPLE bit and its metal-only
ECO".

Verification
------------

- A bit-exact Python reference model written from this specification
  (``model/``), with its own tests, including results unchanged over shuffled
  arrival orders.
- Two Murphi models of the slot protocol (``protocol/``), run by
  ``make model``: the messages, and the scheduling pipeline cycle by cycle.
- A self-checking top-level testbench (``tb/``) written from this
  specification, with the runs listed in ``tb/README.rst``. Expected results
  come from vectors that the model writes (``tests/cases/``). The ``workload``
  run measures ``head_cycles`` and gives the activity for power.
- Sign-off as described in the README. The block is one flat level with no
  hardened partition inside it, so sign-off's timing is already flat and a
  separate flat timing run across a hierarchy has nothing to add.
- Short scripts of our own cover what sign-off does not measure: the scan
  shift simulation through every chain (``flow/scan_shift_sim.py``), the
  four-state reset check, the floorplan check (utilization, outline ratio,
  macro places, pin sides, layers, chains), the SLVT share, the track use
  over the rotator and lane region, the bank channel and the inner bank
  column, and over the channel in 4.6 um slices, the hand-off SDCs against
  sign-off, the port-register skew after the clock tree, and the count of the
  cells that the back end adds, hold cells by region and endpoint
  (``flow/backend_cells.py``, at most 1,708 hold cells). The read latency of 15 cycles is held by assertions in the RTL
  that every bench run carries.

Protocol models
~~~~~~~~~~~~~~~

The message model (2 devices, a window of 2, tags modulo 8, 2 beats a packet,
4 heads with a tag wrap, up to 2 copies and 2 core resets) checks ownership of
slots, data, retire order, deadlock freedom under the upstream rule and the
counters. It leaves out framing errors from the link, the fab reset, the
counter clear and disabling without a reset. The schedule model (2 slots, 2
writes and 2 reads a head, a pipeline of 2, a FIFO of 2, a scalar latency of
2) checks cycle by cycle that no unread data is overwritten, the FIFO never
overflows, credits stay non-negative, reads stay in order, heads keep leaving,
and that with writes always offered and ``out_ready`` high no bank-port cycle
idles. It leaves out the ingress window, the 128x64 conflict, LANES = 2 and
resets. Their sizes, run times and cases are in ``protocol/README.rst``.

Two points of this specification came from the models:

- The core's enable synchronizer resets to 1. With a reset value of 0 it
  reads low right after a core reset, "core in reset" clears at once and the
  hold on the enable does nothing.
- A late copy older than half the tag space looks ahead of the window and
  stalls the ingress, so :doc:`interface` bounds the age of a copy.

Each counterexample became a testbench case.
