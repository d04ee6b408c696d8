==========================
Fathom-NX Specification
==========================

Fathom-NX is the inbound cross-chip net exchange of an emulation chip. Nets that
cross chips arrive as tokens on four link ports. For every token the block writes
the net value to the compute array's net memory at a fixed latency, sets the
token's slot bit in its partition's arrival word, and fires the partition when
the arrival word holds the partition's expected-input mask. Fired partitions are
looked up in a dispatch table and queued for one of 16 compute engines, which take
them as their credits allow.

The block is built in ASAP7 at 850 MHz as two levels:

* ``nx_slice`` is hardened once and placed four times (``u_slice0`` to
  ``u_slice3``) on the switched rail VDD_X. Slice k serves link port k and
  partitions 128k to 128k+127.
* ``fathom_nx`` is the top on VDD. It holds the fire merge, the dispatch table,
  the ready queues, the AXI4-Lite configuration port, the power sequencer and the
  clamps on every slice output.

Throughput is one token per port per cycle (435.2 Gb/s of net values) and one
dispatch per cycle. Every port, register and stream timing is given in
*Fathom-NX Ports and Registers*.

Formats
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stream
     - Fields
   * - token, ``tokK_data[167:0]``
     - value 127:0, nm_addr 143:128, epoch 144, slot 150:145, partition 159:151,
       parity 167:160
   * - value write, ``vwK_data[152:0]``
     - value 127:0, nm_addr 143:128, epoch 144, parity 152:145
   * - dispatch, ``disp_data[63:0]``
     - program_base 49:0, partition 58:50 (global, 0 to 511), epoch 59,
       engine 63:60
   * - dispatch-table entry
     - program_base 49:0, reserved 59:50, engine 63:60
   * - ready-queue entry
     - program_base 49:0, partition 58:50, epoch 59 (bits 63:60 unused)
   * - fire stream entry
     - partition 6:0 (local), epoch

Token parity bit i (i = 0 to 7) is the even parity of the token bits j in 159:0
with j mod 8 = i, so the XOR of the group and its parity bit is zero. The value
write's parity bit i is the token's parity bit i XOR the token bits j in 159:145
with j mod 8 = i. That is the even parity of value-write bits 144:0 by the same
interleave, and the value is never re-encoded between the pin and the net memory.

A good token has correct parity and partition[8:7] equal to its port number.

Slice
=====

Pipeline
--------

Edge 0 is the rising edge of core_clk at which ``tok_valid`` and ``tok_ready``
are both high. The schedule below is exact for a token that meets no stall. The
top's stages are included so that the whole path to the pins can be read in one
place.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Edge
     - Value path
     - Scoreboard and dispatch path
   * - 0
     - input register at the slice's west edge
     -
   * - 1
     - check register, valid only for a good token
     - tag {partition[6:0], slot, epoch} pushed into the skid buffer (good tokens only)
   * - 2
     - pass-through register 1
     - skid head address captured by arrival[epoch] and by the mask SRAM (edge s = 2)
   * - 3
     - pass-through register 2
     - merge result written back to arrival[epoch], fire register
   * - 4
     - pass-through register 3
     - fire enters the fired-partition buffer
   * - 5
     - pass-through register 4
     - fire stream register (``fire_valid`` launched)
   * - 6
     - pass-through register 5
     - top fire FIFO entry written
   * - 7
     - pass-through register 6, drives ``vw_valid`` and ``vw_data`` at the slice's east pins
     - top round-robin pick over the four FIFO heads, dispatch-table read, fire_credit register
   * - 8
     - top value-write output register behind the clamp, drives the ``vwK`` pins
     - top lookup result register
   * - 9
     -
     - enqueue into the ready queue, eligibility registered from the next state
   * - 10
     -
     - engine pick and queue head read
   * - 11
     -
     - dispatch output register, drives the ``disp`` pins

The value path never stalls. Every good token has its value write launched at
edge 8, and a token with a parity or partition error has none. A token that
completes a partition is dispatched at edge 11 when nothing contends, and never
earlier, because no stage can be skipped. The bound that verification holds is
edge 9 at the earliest and, without contention, edge 14 at the latest, so a
dispatch never comes before its token's value write.

Scoreboard
----------

The scoreboard works on tags, not on values. When the head of the skid buffer is
read at edge s (s is 2 without a stall), the merge runs through cycles s to s+1.

* The new word is the read data of arrival[epoch] with the slot bit set when the
  slot is in the mask. When the previous merge wrote the same partition and
  epoch, the word written at edge s replaces the read data (a one-deep bypass).
* The partition fires when the slot is in the mask and the new word holds every
  bit of the mask. The fire writes zero at edge s+1.
* Any other token whose slot is outside the mask or already set is a slot error,
  and the old word is written back. A zero mask therefore makes every token a
  slot error.
* Every other token writes the new word.

The fire register is loaded at edge s+1 and the fire enters the fired-partition
buffer at edge s+2. Back-to-back tokens to one partition therefore merge without
a stall, including a token that follows a fire of its own partition.

The mask SRAM is single-port. A configuration access takes it at its own edge and
the skid head's read waits one cycle. While the mask stays the same, a word never
holds every bit of it, so the token that sets the last bit fires.

Re-evaluation after a mask write
--------------------------------

A mask write can leave an arrival word that already holds every bit of the new
mask, because the write dropped the slots that the open round still lacked. No
token of that round is then left to fire it. Every mask write that the slice
performs therefore queues a re-evaluation of its partition, first in epoch 0 and
then in epoch 1.

* A re-evaluation goes through the merge stage like a tag, ahead of the skid
  head, which waits until the queue is empty. It needs room in the
  fired-partition buffer, as a tag does.
* It reads the arrival word and the new mask and sets no slot bit. It fires when
  the mask is non-zero and the word holds every bit of it. The fire writes zero,
  counts in FIRES and enters the fired-partition buffer like a fire from a token.
* Otherwise it writes the word back unchanged. It is never a slot error.
* The bypass works for it as for a tag, so a token merged in the cycle before
  it is seen.

With the mask SRAM written at edge w, the two re-evaluations read at edges w+1
and w+2, and their fires load the fire register at w+2 and w+3, when the buffer
count and the fire register together hold at most FIRE_DEPTH - 2 entries at
edge w. With one entry less of room, the epoch 1 re-evaluation waits until an
entry leaves, because the epoch 0 one in the merge stage counts against the room.
A token still in the merge stage at edge w was read with the old mask and is
merged before the re-evaluation reads its word.

A mask write performed while an earlier re-evaluation still waits for room turns
the queue into one pass over all 256 partitions and epochs of the slice,
starting at the waiting one, so that no waiting partition is lost. A further
write during the pass starts its count again from where it stands, so the pass
ends 256 merge cycles after the last write, each with room, and it holds the
skid head until then. It can only start while the fired-partition buffer lacks
room for both re-evaluations, because otherwise both are done two edges after
the write and the next configuration access comes four edges after the last.

A re-evaluation reads the mask that the table holds at its own read, not the
mask of the write that queued it. A second write to a partition whose
re-evaluation still waits therefore replaces the first mask, and the open round
fires only if its word also holds every bit of the second. A pass reads the
positions in order from the waiting one, so a partition that is written while
its epoch 1 is next is read in epoch 1 first and in epoch 0 at the end of the
pass, and its fires enter the buffer in that order.

After its re-evaluation no word holds every bit of a non-zero mask, so a token
never finds such a word. A word may still hold bits outside the new mask. The
fire test ignores them and a fire clears them.

Skid buffer and ready
---------------------

The skid buffer holds 4 tags. ``tok_ready`` is a register and is high only when
the slice is out of reset, has finished clearing, its ``run`` input register is
high, and the skid buffer has room for every token that can still arrive before
``tok_ready`` falls. No tag is ever dropped. The scoreboard stalls for a mask
access (one cycle) and while the fired-partition buffer lacks room.

Fired-partition buffer
----------------------

The buffer holds FIRE_DEPTH entries of {partition[6:0], epoch}. FIRE_DEPTH is a
parameter, 64 in the plan and accepted from 48 to 96. It is fixed at the first
synthesis to bring the slice nearest 22,000 cells (see Cell budgets).

* Entries leave lowest local partition index first. Equal indices leave in fire
  order.
* One insert and one removal can happen in the same cycle.
* A tag enters the scoreboard at edge s only if the buffer count plus the tags in
  the merge stage and the fire register is below FIRE_DEPTH.

Fire credit loop
----------------

A fire is launched only while the slice holds a fire credit, and each entry that
the top pops returns one credit. The loop is counted register by register, with
t the edge at which the slice launches a fire.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - t
     - slice fire stream register, credit counter decremented
   * - t+1
     - top fire FIFO entry written
   * - t+2
     - entry popped by the merge (earliest), top ``fire_credit`` register set
   * - t+3
     - slice ``fire_credit`` input register
   * - t+4
     - slice credit counter incremented
   * - t+5
     - next launch that can use the returned credit

The loop is 5 edges, so FIRE_CREDITS is 5 and each top fire FIFO has 5 entries.
One slice alone can then fire once per cycle.

Clearing, run and idle
----------------------

After ``rst_n`` rises the slice writes zero to every word of its three SRAMs,
which takes 128 cycles. ``tok_ready`` stays low and configuration accesses are
refused by the top while it clears. Masks are lost with VDD_X at every
power-down and read zero after the clear, so they must be loaded after every
power-up.

``idle`` is a register. It is high only when the run input register is low,
``tok_ready`` is low, the input, check and value-path valid bits are clear, the
skid buffer, scoreboard stages, fired-partition buffer and fire register are
empty, no re-evaluation is queued, all 5 fire credits are home and clearing is
done.

Top
===

Clamps
------

Every slice output passes an AND gate on VDD before it reaches top logic or a
pin. Always-on registers of the power sequencer drive the enables.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Enable
     - Gates
   * - ``iso_open_fire``
     - fire_valid, fire_partition, fire_epoch, cfg_ack, cfg_rdata, idle,
       scan_out
   * - ``iso_open_ready[k]``
     - tok_ready of slice k
   * - ``iso_open_vw``
     - vw_valid, vw_data

``iso_open_vw`` opens with ``iso_open_fire`` and closes two edges after it. A
fire leaves the slice two edges before its token's value write, so a fire that
passed its clamp always has its value write pass too. With ``scan_mode`` high the
effective enable of every clamp is the raw ``pwr_good`` pin instead of the
registers.

The ``tok_ready`` clamps sit in the west strip, all others beside their slice in
the east column. One register serving both sides could not reach the four
``tok_ready`` clamps within the output budget at 1 GHz, so ``iso_open_ready``
holds a copy of ``iso_open_fire`` for each of them. Each copy stays beside the
sequencer and drives one clamp, which stands in the west strip level with its
pin, so one wire with one load crosses the die. Each copy loads the next value of
``iso_open_fire`` in every cycle, so it equals ``iso_open_fire`` from the second
cycle on, from any start state and after a scan pattern too. A proof
(``make formal``) shows this. Synthesis keeps the copies as separate flops and
keeps each ready clamp's enable as a net of its own, which the power intent
names.

Fire merge and dispatch table
-----------------------------

Each slice has a fire FIFO of 5 entries in the top. The global partition is
{k[1:0], local partition}. One FIFO head is picked per cycle by round robin,
whenever a lookup can be started.

The dispatch table is two single-port 256x64 SRAMs. Table t holds partitions 256t
to 256t+255 (t = partition[8], address partition[7:0]). Lookup results go to a
two-entry result buffer, and a lookup is started only when a slot of that buffer
is reserved for it. Every read that has been started therefore leaves the SRAM
output even when the queues stall. A waiting configuration access gets the next
table cycle, and lookups skip that cycle, so its wait is bounded. A result that
enqueues in a cycle frees its slot for a lookup started in that cycle. The head
result enqueues only if its engine's queue held fewer than 16 entries at the
previous edge.

Ready queues and engine pick
----------------------------

The ready queues are two 1R1W 128x64 SRAMs, engines 0 to 7 in the first and 8 to
15 in the second, 16 entries for each engine at address {engine[2:0], slot[3:0]}.
Head, tail and count of every engine are flops. One enqueue and one dequeue can
happen in each cycle. A result whose engine queue is full holds the result
buffer, and with it the merge. The full bit of the head result's engine is a
register, loaded from the next head and the queues' next-state full bits,
because the pop lies inside the fire credit loop and has no time left for a
16-way selection after the edge.

An engine is eligible when its count is at least 1 and its credit count is at
least 1. The eligibility vector is registered from the next state, after this
cycle's grant, enqueue and credit return, with prepared bits for two or more
entries and two or more credits. The round-robin pick, the head read and the
pointer and credit updates close in one cycle, and the dispatch output register
follows one edge after the read. The same engine can be picked in consecutive
cycles without a stale pick.

Credits are 4-bit counters, one per engine, written by software and saturating
at 15. Each credit bit passes the credit input register, so a pulse sampled at
edge m is counted at edge m+1. A pulse counted and a pick of the same engine at
one edge leave the count unchanged, and a software write at that edge wins over
both. A pulse sampled at edge m into a count of 0 therefore allows a pick at edge
m+2, with its dispatch at sample m+4.

Round-robin order, for both the merge and the engine pick, starts at index 0
after reset and moves to the index after the last grant.

Configuration
-------------

AXI4-Lite runs on cfg_clk with 16-bit addresses and 32-bit data, one access at a
time. Each access is passed to core_clk registers by a four-phase request and
acknowledge, performed there and answered within 8 cfg_clk cycles. The two clocks
keep a fixed phase, so the crossing is a timed path of one core period and uses
no synchronizer. Slice accesses reach the slice over its cfg port, which has a
fixed latency of four edges from request to capture of the acknowledge.

The address is decoded on the cfg_clk side. The AXI slave decodes the address of
each accepted access and registers the result together with the address, in the
same cycle and under the same accept. These registers have no reset, like the
address register beside them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Value
   * - request_control
     - 1
     - address in 0x0000 to 0x000F
   * - request_credit
     - 1
     - address in 0x0100 to 0x013F
   * - request_queue
     - 1
     - address in 0x0200 to 0x023F
   * - request_table
     - 1
     - address in 0x1000 to 0x1FFF
   * - request_slice
     - 1
     - address in 0x4000 to 0x7FFF with bit 11 clear
   * - request_engine_select
     - 16
     - one-hot, bit address[5:2]
   * - request_control_select
     - 4
     - one-hot, bit address[3:2]
   * - request_slice_select
     - 4
     - one-hot, bit address[13:12]

The core_clk side uses these registers for the access sequence, the response,
the register writes, the credit write and the read muxes, which are AND-OR trees
on the one-hot selects. It takes only address bits 11 to 2 from the address
register, as the table and slice word address and the high-half select. Every
path from cfg_clk to core_clk therefore runs from a register through the access
sequence or a read mux to a register, with no decode between. The request rises
in the cycle that it did before, so the cycle behaviour at every port is
unchanged. A proof (``make formal``) shows that the decode registers equal the
decode of the address register in every cycle after the first accepted access.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Condition
     - Outcome
     - Counted in
   * - parity error (any token parity bit wrong)
     - token accepted and consumed, no value write, no arrival bit
     - PARITY_ERRORS
   * - partition error (partition[8:7] differs from the port), parity good
     - as for a parity error
     - PARTITION_ERRORS
   * - slot error (slot bit outside the mask, which includes a zero mask, or
       already set)
     - value write goes out, arrival word unchanged, no fire
     - SLOT_ERRORS
   * - mask write after which the arrival word of its partition holds every
       bit of the non-zero mask that the table holds at the re-evaluation, in
       either epoch
     - that epoch fires at the write's re-evaluation, its word is cleared and
       the fire is dispatched (see Scoreboard). The open round's tokens outside
       the new mask are slot errors
     - FIRES
   * - credit pulse sampled at edge m on an engine at 15, with no pick at edge
       m+1
     - pulse dropped, count stays 15
     - not counted
   * - AXI access to an unmapped address
     - DECERR, no effect
     -
   * - AXI access to a slice whose clamps are closed or that is clearing
     - SLVERR, not performed
     -
   * - slice access pending when the clamps close
     - SLVERR. A slice write may or may not have been performed, which does not
       matter because the slice is cleared at its next power-up
     -
   * - AXI access pending when the core domain enters reset
     - SLVERR
     -
   * - pwr_good falls while the slices are on
     - sequencer goes to OFF (see Power sequencing), ERROR.pwr_lost set
     - FLUSHED
   * - forced power-down (CTRL.force)
     - as for pwr_good loss, without pwr_lost
     - FLUSHED
   * - an engine's ready queue holds 16 entries (revision 1.3)
     - ERROR.queue_full set, and the merge stalls as before
     -
   * - lookup of a table entry never written
     - the dispatch carries whatever the SRAM holds, so every entry must be
       written before its partition gets a non-zero mask
     -

A token with both a parity and a partition error counts as a parity error. The
slice's counters are 32 bits and saturate.

Resets
======

Both top resets are active low and asynchronous at the pin. Each is synchronized
by ``nx_sync`` (two flops, no reset) in its own domain and then used as a
synchronous reset. No flop has an asynchronous reset, because no ASAP7 scan flop
has one, and datapath flops have no reset at all. cfg_rst_n reaches its logic
at the third or fourth cfg_clk edge after the pin changes. core_rst_n reaches the
AXI interface at the third or fourth core_clk edge and the core_clk logic two
edges later, at the fifth or sixth core_clk edge, so the AXI side drops its
readies first.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Reset
     - Domain
     - Minimum low time
     - Effect when asserted alone
   * - ``core_rst_n``
     - core_clk
     - 8 core_clk cycles
     - Power sequencer to OFF (pwr_req low, clamps closed, slice rst_n low, slice
       clocks stopped), CTRL, ERROR, FLUSHED, credits, queue pointers, FIFOs and
       result buffer cleared. Dispatch-table contents are kept. AXI ready is held
       low and a pending access gets SLVERR. Tokens and value writes in flight
       are lost.
   * - ``cfg_rst_n``
     - cfg_clk
     - 4 cfg_clk cycles
     - AXI interface returns to idle with every ready and valid low. An access
       already passed to core_clk is performed there and its response is
       dropped. No core_clk state changes.
   * - ``rst_n`` (slice)
     - slice clock
     - 16 slice clock cycles, clock running
     - Driven only by the sequencer, while the clamps are closed. Clears the
       slice's control state, then the slice clears its SRAMs.

The minimum lengths cover the two synchronizer edges and the four-phase handshake
between cfg_clk and core_clk, so that each side has left its handshake before
the other leaves reset. Both resets together clear everything above. After
``core_rst_n`` the sequencer also waits for ``pwr_good`` to be seen low before
any power-up.

Power sequencing
================

The slices and their SRAMs are on VDD_X, which the board regulator switches. The
top, including its SRAMs and the clamps, stays on VDD. Both rails are 0.7 V and
share VSS, so no level shifter is needed. The sequencer is on core_clk and is
always on.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Action
   * - OFF
     - 0
     - pwr_req low, slice clocks stopped, rst_n low, clamps closed, run low
   * - REQUEST
     - 1
     - pwr_req high, waiting for the synchronized pwr_good
   * - RESET
     - 2
     - slice clocks running, rst_n low for 16 cycles
   * - CLEAR
     - 3
     - rst_n high, fixed wait of at least 128 cycles for the SRAM clear, then
       until every top fire FIFO is empty
   * - ON
     - 4
     - both clamps open, run follows CTRL.start
   * - DRAIN
     - 5
     - run low, waiting until every slice is idle and every top fire FIFO is empty
   * - CLOSE
     - 6
     - fire clamps closed, vw clamps two edges later, rst_n low, slice clocks
       stopped, pwr_req low

Power-up starts when CTRL.power is set in OFF, but only after the synchronized
pwr_good has been seen low since pwr_req last fell. The synchronizer's value
after reset does not count. The clamps open only when the top's fire FIFO of
every slice is empty, so each slice's credit counter starts true. ``run`` stays
low until software sets CTRL.start, which gives software the time to load the
masks.

Clearing CTRL.power starts the orderly power-down from ON, or from the moment the
power-up reaches ON. The slice clocks stop one cycle after rst_n is asserted, so
every slice sees rst_n low at one edge. CTRL.start is cleared at every
power-down. CTRL.power set during DRAIN or CLOSE does not stop the power-down,
and the power-up follows from OFF.

If the synchronized pwr_good falls in any state after REQUEST, the sequencer
closes the fire clamps at once, which is within three edges of the pin falling
(two synchronizer edges and the clamp register), and the vw clamps two edges
later. It flushes the top fire FIFOs and counts the fires in FLUSHED, answers a
pending slice access with SLVERR, sets ERROR.pwr_lost, asserts rst_n, stops the
slice clocks, drops pwr_req and goes to OFF. No core reset is needed afterwards.
CTRL.force takes the same path without setting pwr_lost. It is also the way back
to OFF from REQUEST when pwr_good never rises. Loss and force clear CTRL.power
and CTRL.start, so software decides when to power up again.

The regulator must meet the following:

* VDD_X is in regulation whenever pwr_good is high.
* VDD_X stays in regulation for at least 8 core cycles (9.4 ns) after pwr_good
  falls. The clamps need 3 edges for the fire clamps and 2 more for the vw
  clamps, which leaves 3 cycles for the pin's phase against core_clk.
* pwr_good falls after pwr_req falls. The sequencer never raises pwr_req again
  before it has seen pwr_good low, so a regulator that keeps pwr_good high blocks
  the next power-up.

Writing the protocol models (*Fathom-NX Protocol Models*) settled these points:

* The FIFO flush starts at the edge after the fire clamps close, so a fire
  captured at the closing edge is either looked up or counted in FLUSHED.
* At a forced power-down or a pwr_good loss, fires still inside a slice (its
  fired-partition buffer, fire register and scoreboard stages) are lost and not
  counted in FLUSHED. Software reads OCCUPANCY first when it needs the count,
  which leaves out the scoreboard stages.
* A pwr_good loss after the fire clamps have closed in an orderly power-down
  lets the close finish and does not set ERROR.pwr_lost. In an orderly
  power-down the fire clamps close three edges before pwr_req falls.
* Partitions that are partly arrived when the slices power down are lost, so
  software powers down only between rounds of the job.

Clocking
========

core_clk (850 MHz, 1.176 ns) enters at the north edge above the east column. A
trunk runs south in the column and feeds the four slice clock gates
(``nx_clock_gate``, on VDD) and the top's registers. Each slice's clock pin is at
mid-height on its east edge, with its clock gate beside it. The top tree reaches
each slice's clock pin early by the slice's own insertion delay, so slice and
top registers share one mean arrival. The flat timing check measures this.

The trunk is placed by script: a root buffer at the pin, a middle buffer at
mid-height, and from it the register branch and two buffers that each feed a pair
of slice clock gates from halfway between them. Each slice gate stands 16.43 um
from its slice's pin, north of it for slices 0 and 1 and south of it for slices 2
and 3, so every slice branch from the middle buffer to its pin, gated net
included, has the same length. The gates and the trunk buffers are fixed on rows
before placement. The trunk nets alone are routed on M5 to M7 with a rule of
double spacing, after global routing and its repairs and before the detailed
route, which keeps their wires. The kit's width table allows only the default
width or five times it, so the rule keeps the default width. The leaf trees use
the stock layers. The slice gates are ICGx5 or a near size, stronger than the
wrapper's ICGx2, because the slice's tree slows with the edge at its pin (about
15 ps between a 50 ps and a 110 ps edge at SS).

The slice's insertion delay is the mean clock arrival of its flip-flops. The
slice's views give it at SS and at FF for edges of 20 to 140 ps at the clock pin,
and the top reads it at the edge that each slice pin sees. The slices read 12 to
17 ps later against the top at FF than at SS, so each slice is balanced on the
mean of its offsets at the two corners, which puts its SS offset at about minus
half of that shift. The balance is made on placement parasitics with two
allowances for what routing changes. The trunk on M5 and M6 reads 25 ps (SS) and
16 ps (FF) faster than its estimate, and the top's own leaves on the stock layers
read 10 ps and 6 ps slower. Delay buffers of about 24 ps at SS, in front of the
register branch or of both slice branches, make the coarse balance. Each knob of
the trunk (the register root and its delay buffer, the two pair buffers and each
slice gate) then takes the size from its own short ladder that leaves the
smallest worst offset. Neighbouring sizes move the arrival by 8 ps or less, and
each slice gate is trimmed on its own. cfg_clk is balanced to core_clk in the
same steps. The SRAM clock pins hang on leaves of the register tree. A leaf whose
sinks span more than 40 um is split, since the estimate does not see a long leaf
net routed on the stock layers.

The top's own routed mean has come out from 4 ps earlier to 15 ps later than its
estimate from build to build, so the balance is trimmed again in each ECO round
on the routed parasitics. Each knob of the trunk (the register branch's delay
buffers and root, the pair buffers and the slice gates) in turn keeps its LVT
cell or takes the RVT twin, whichever leaves the smaller worst offset over the
four slices at SS and FF. The twins share outline and pins, so no wire moves. An
RVT cell is slower by about three times as much at SS as at FF, so the trim
mostly spreads the offsets around zero between the two corners. The ECO session
reads the slices 4.8 ps (SS) and 3.8 ps (FF) later than the flat timing of the
same layout, and it takes those figures off before it compares.

The Liberty's own figure, the middle of its shortest and longest clock paths,
served until release 1.1. Once the arrival SRAMs' read clock came one level
earlier it read 46 ps under the mean, and slices 1 to 3 arrived 31.5 to 38.9 ps
after the top's registers at SS.

Inside the slice each SRAM clock pin has a buffer of its own beside the pin,
driven by a feed buffer that stands beside a tree buffer and takes its input
from that buffer's input or output net, so that no tree net carries a load far
from its own pins. The mask SRAM's clock runs one buffer ahead of the flops and
the arrival SRAMs' write clocks run with them. The read clock of the two arrival SRAMs is
driven one level further up and arrives about 40 ps earlier. The merge reads one
arrival SRAM and writes the other in the same cycle, and the read addresses have
over 300 ps to spare, so the early read clock is useful skew on the slice's
worst path.

The slice clock gates are enabled by the sequencer, and their test enable is
scan_en. The west strip holds no registers and needs no clock.

cfg_clk (425 MHz, 2.352 ns) is core_clk divided by two outside the block, with
its rising edges aligned with every other core_clk rising edge. It has its own pin
and a small tree for the AXI logic at the north end of the column, balanced to the
same mean arrival as core_clk. Both clocks are defined from a rising edge at time
zero and are timed together. Paths between them are timed at one core period.

Offset between the clock pins
-----------------------------

cfg_clk is made by a divider in the chip's clock tree, so its pin can arrive
early or late against the core_clk pin. The block has no synchronizer between the
two clocks, and an offset at the pins takes its size from the setup slack of one
direction of crossing and the hold slack of the other. The sign is not known, so
we apply it to both directions, for setup and for hold, as an inter-clock
uncertainty on top of the common 35 ps and 8 ps.

The crossings are the AXI requests into core_clk registers (456 endpoints) and
the read data and responses back into cfg_clk registers (39 endpoints). With no
offset constrained, the signed-off layout of commit c55baf3 gave these worst
slacks (sign-off parasitics, func mode):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Setup, SS
     - Hold, FF
   * - cfg_clk to core_clk
     - +105.5 ps
     - +26.3 ps
   * - core_clk to cfg_clk
     - +738.3 ps
     - +3.1 ps

Hold can be bought with buffers on the short paths, whose setup slack is large,
but the setup side of the cfg_clk to core_clk crossing is fixed by the logic
between the request registers and the core_clk registers. We keep about 60 ps of
its 105 ps for the hold buffers that the same endpoints take and for the changes
of routing, which leaves 40 ps. The chip therefore holds the cfg_clk pin within
40 ps of the core_clk pin, early or late, at every corner. That is twice the
mismatch that two balanced branches of a tree and the divider's clock-to-output
spread over corners are expected to give, so the chip can meet it without tuning.

The SDC of every mode sets an uncertainty of 75 ps for setup and 48 ps for hold
between the two clocks in both directions (35 ps and 8 ps plus 40 ps). The flow
repairs hold against 60 ps, so that every crossing keeps at least 15 ps over the
contract after the repair's own 10 ps margin and the routing that follows. The
project check ``make crossing-margin`` gives the offset that a layout tolerates,
40 ps plus the worst crossing slack, at both grades, and fails under 55 ps. The
worst crossing slacks of the signed-off layout are given in the integration
notes.

The 1 GHz grade keeps the same 40 ps. At 1 GHz the setup side of the cfg_clk to
core_clk crossing loses 176 ps against 850 MHz, which the old logic could not
spare, so the address decode moved to the cfg_clk side (section Configuration).
With the 40 ps in the SDC, the layout that serves both grades leaves this much
at each crossing (sign-off parasitics of release 1.2, func mode):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Crossing
     - Setup, SS, 850 MHz
     - Setup, SS, 1 GHz
     - Hold, FF
   * - cfg_clk to core_clk
     - +208.8 ps
     - +32.8 ps
     - +10.3 ps
   * - core_clk to cfg_clk
     - +574.5 ps
     - +398.5 ps
     - +32.4 ps

Each of these slacks can take that much more offset in its own direction, so the
layout tolerates 50 ps. Hold of the cfg_clk to core_clk crossing binds, and it
does not depend on the grade. The setup side of the same crossing binds next, at
72 ps in the 1 GHz grade, on the core_clk read data register. The contract stays
at 40 ps, and the 10 ps above it are left for the changes of routing that a later
layout brings. Release 1.1.1 tolerated 59 ps. The release 1.2 layout, with its
spare cells and the top's tree balanced one delay step later against the
slices, reads 8.7 ps less on that hold path.

Clock-pin slew is held to 60 ps at the typical corner, the sign-off limit for
ASAP7.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 25 25

   * - Mode
     - Rails
     - scan_mode
     - scan_en
     - Clamp enables
     - Clocks
   * - func
     - VDD, VDD_X
     - 0
     - 0
     - from the sequencer
     - core_clk 1.176 ns, cfg_clk 2.352 ns
   * - xoff
     - VDD
     - 0
     - 0
     - 0
     - as func
   * - shift
     - VDD, VDD_X
     - 1
     - 1
     - pwr_good = 1
     - core_clk and cfg_clk 10 ns

The values in the table are set by case analysis. In xoff the closed clamps stop
every path that starts at a slice pin. The slice has func and shift only. In
shift scan_mode holds pwr_req high, so VDD_X stays on, and the clamps open only
while the raw pwr_good is high, so no slice unknown reaches the top even when
VDD_X is off. scan_en holds the slice clock gates open. There are six chains, each
on one clock: chain 0 on the top's core_clk, chain 1 on cfg_clk and chains 2 to 5
in slices 0 to 3.

The slice's chain is stitched by location after placement and again leaf by leaf
once the clock tree exists, so only the hops between leaves cross a clock skew.
It starts on the leaf with the earliest clock. The top reaches a slice's scan_in
from the tester's half period and across most of the die, which leaves that input
the least setup slack of any slice input in the flat timing at 1 GHz. Its hold at
the first flop is therefore met with plain BUFx2 cells behind the port buffer
(about 30 ps each at SS) instead of an HB4xp67 (136 ps at SS in the chip). The
other hold-delay cells behind the configuration, control and scan inputs stand
behind each input's port buffer, because the slice's Liberty constraints are
written for an ideal edge at the pin and a delay cell at the pin is slowed by the
top's real edge. The token inputs keep theirs at the pin. Behind the buffer they
gave those 168 inputs about 6 ps less minimum delay at FF, which the top would
have to make up in the west strip, where its VDD is thinnest.

Floorplan
=========

Outline
-------

The outline is a rectangle with a 3:2 aspect ratio and its long edges west and
east. It is fixed at RTL freeze. West to east it holds the west strip, the four
slices stacked north to south in port order (slice 0 at the north), and the east
column.

::

        north: axi, clocks, resets, pwr (over the column)
   +-----+-----------------------------+-------------+
   |     |  u_slice0   (port 0)        | clamps, vw  |
   |  W  |-----------------------------| regs, AXI   |
   |  e  |  u_slice1                   | dispatch    |
   |  s  |-----------------------------| tables and  |
   |  t  |  u_slice2                   | queues      |
   |     |-----------------------------| clamps, vw  |
   |     |  u_slice3   (port 3)        | regs, scan  |
   +-----+-----------------------------+-------------+
        south: scan (over the column)

The slice size follows from its synthesized area. With A_cells the slice's cell
area, A_sram its SRAM area and U = 0.53 its utilization, the slice area is
A = (A_cells + A_sram) / U. The slice's width w and height h meet w h = A. With
strip width s, column width e, channel width c and a margin m at the north and
south edges, the die is

* W = s + w + e wide,
* H = 4h + 3c + 2m tall,
* H = 1.5 W.

Substituting h = A / w gives 1.5 w^2 + (1.5 (s + e) - 3c - 2m) w - 4A = 0, which
fixes w, and from it h, W and H.

The RTL is frozen, and with it the outline: the die is 164.538 um wide and
246.780 um tall (3:2, long edges west and east). After the freeze an RTL change
needs a reason from a report, a review or a failing test.

The first estimate used 22,000 cells at about 0.13 um2 each (with scan flops),
s = 8 um, e = 45 um, c = 8 um and m = 4 um. The first synthesis came out far
smaller (see Cell budgets), so the outline was drawn from the synthesized slice.
At RTL freeze the slice's core was sized from its scanned netlist at 53%, twice
as wide as it is tall, and the top takes its height from the placed slice. The
figures below were fixed then, and the slice flow keeps that core size after
later RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - At RTL freeze
   * - slice cells and SRAMs after scan
     - 3,783 um2 (2,860 + 923)
     - 2,881.5 um2 (1,987 + 894)
   * - slice core at 53%
     - 7,138 um2
     - 104.814 x 52.380 um (5,490 um2)
   * - slice die w x h
     - 123 x 58 um
     - 106.974 x 54.540 um
   * - west strip s, channel c, margin m
     - 8, 8, 4 um
     - 8.21, 8.10, 2.16 um
   * - east column e
     - 45 um
     - 47.20 um
   * - die W x H
     - 176 x 264 um
     - 164.538 x 246.780 um (1.4998)

The SRAM area per slice is 894 um2 (2 x 8.36 x 33.6 + 16.72 x 21.6). With the
slice fixed, H = 4 h + 3 c + 2 m = 246.78 um and W = H / 1.5 = 164.52 um, which
the site grid rounds to 164.538 um. The column takes what the strip and the slice
leave.

East column
-----------

The column is driven by the four top SRAMs, which must sit at mid-height beside
slices 1 and 2 with the merge, dispatch and queue logic. In one stack they would
be 151.2 um tall against a band of 2h + c = 124 um, so they form two stacks side
by side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stack
     - Macro
     - Height (um)
     - Width (um)
   * - dispatch tables
     - 2 x fakeram_256x64
     - 2 x 42.0 = 84.0
     - 16.72
   * - ready queues
     - 2 x fakeregfile_128x64
     - 2 x 33.6 = 67.2
     - 8.36

Both stacks fit in the 124 um band, with 40 um and 57 um to spare for halos.
Their pins are on the west edge in M4, so the dispatch tables are mirrored to put
their pins east. Both stacks then face one logic lane between them. West to east,
beside slices 1 and 2, the column is budgeted as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Band
     - Width (um)
   * - clamps of slices 1 and 2, with the macro halo
     - 4.0
   * - dispatch-table stack (mirrored)
     - 16.72
   * - logic lane: fire FIFOs, merge, result buffer, queue pointers, engine pick,
       with both halos
     - 11.0
   * - ready-queue stack
     - 8.36
   * - value-write registers of slices 1 and 2, disp and credit registers
     - 5.0
   * - total
     - 45.1

The clamped value-write bits of slices 1 and 2 cross over the SRAMs on M6, the
free horizontal layer, because the SRAMs block only M1 to M4. Beside slices 0
and 3 the full width holds the clamps and value-write registers. The AXI logic,
cfg_clk tree and power sequencer sit at the north end and the scan logic at the
south end.

Slices, west strip and channels
-------------------------------

Inside a slice the three SRAMs lie in its western half, beside the scoreboard
logic that their pins face. The value path runs east beside them and over them on
M6, with its eight registers spread across the slice width (about 18 um apart at
the estimated width). The fired-partition buffer and the east pins take the
eastern part.

The west strip holds the token input buffers and the tok_ready clamps on VDD,
4 x 170 = 680 small cells, and is about 8 um wide. The placement script stands
each ``tok_ready`` clamp level with its pin. Its rows get taps like any
other rows.

Channels between slices are plain routing channels of about 8 um and never more
than 12 um. No value bit crosses a channel. They carry the clamp enable for the
west strip, the scan connections and the strip's VDD on M8.

The slice abstract and the SRAMs draw their pins on their own M4 and M5 tracks,
so every slice and SRAM origin is placed on the top's track grid: 2.16 um steps in
y (rows and the M4 pitch) and 0.432 um steps in x for the slices (sites and the M5
pitch). The strip is therefore 8.21 um, and each channel is the smallest width of
at least 8.10 um that keeps the next slice on the grid.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Edge
     - Top ports
     - Count
   * - west
     - tok0 to tok3 (valid, ready, data), north to south, each beside its slice
     - 680
   * - east
     - vw0 to vw3, each beside its slice, with disp and credit at mid-height
       between vw1 and vw2
     - 697
   * - north
     - axi, core_clk, cfg_clk, core_rst_n, cfg_rst_n, pwr_req, pwr_good
     - 116
   * - south
     - scan_mode, scan_en, scan_in, scan_out
     - 14

North and south pins lie only over the east column and the west strip, because
a slice's abstract blocks every signal layer of the top. West and east pins are
on M4, north and south pins on M5.

The slice has its 170 token pins on the west edge, 309 pins on the east edge
(clock at mid-height) and its 3 scan pins on the south edge. On the east edge the
fire, configuration and control pins are packed at the bottom (slice y 1.1 to
15.8 um). The 154 value-write pins are spread at 0.24 um over slice y 16.5 to
51.0 um, vw_valid lowest, and each top vwK pin stands level with the slice's pin
of the same bit. Beside slices 1 and 2 the value write crosses both SRAM stacks
on M6 alone, and the spread gives each bit its own M6 track there
(*Routing margin in the east column*, a run record). The disp and credit pins
are centred on the die's mid-height between the vw2 and vw1 pins.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supply
   * - nx_slice
     - M1 to M6
     - M1 and M2 follow-pins, M5 and M6 straps, M7 straps as pins
   * - fathom_nx
     - M1 to M7
     - M8 and M9 only

Spare cells
-----------

Both levels carry spare cells for a metal-only change. Every flip-flop must lie
within 20 um of a spare cluster, from its centre to the mean of the cluster's
cell centres. The placement stage takes the fewest points of a regular grid over
the registers' region that meet this rule, each moved to the nearest place clear
of macros, their halos and the value-write fences. That gives 8 clusters (4 by 2)
in the slice and 16 (2 by 8, in the east column) at the top. A cluster holds two
DFFHQNx1, two each of NAND2x1, NOR2x1 and INVx1, and one each of AO22x1, OA22x2,
XOR2x1 and BUFx6f, in LVT like the critical paths of both levels. The three top
clusters nearest the configuration registers also hold two HB4xp67 each, because
a metal-only change can add no delay cell. Each cluster's TIELOx1 ties every
input, the clocks included, and every output is open. Spares are named
spare_<k>_<role> and stay out of the scan chains and the clock tree.
``make spares`` checks the rule and holds every spare flip-flop to the cell,
place and nets that placement gave it. A metal-only ECO names the spare
flip-flops that it connects (TOP_SPARES_USED), and the check reports those as
used while they keep their cell and place and every changed pin is on a net. In
the first build with spares (commit
80d0347) it read 104 cells (13.3 um2) and 18.31 um in the slice, and 214 cells
(27.2 um2) and 19.07 um at the top.

Power grid and bumps
====================

In the slice, M5 straps also tie the SRAMs' M4 supply pins, and the M7 straps
cover the whole slice as its VDD and VSS pins. At the top, the slices' VDD pins
join VDD_X. The top's rows in the column and strip use the same follow-pins and
M5 and M6 straps as the slice.

The top puts M8 (horizontal) and M9 (vertical) straps on VDD, VDD_X and VSS.
Over the slices they carry VDD_X and VSS, with VDD only over the channels and the
west strip. Over the east column they carry VDD and VSS. Vias stack from M9
through M8 onto the slices' M7 pins. VDD_X keeps at least a third of the M8 and
M9 straps over the slices.

Bumps sit on a 50 um grid. The grid is placed so that one bump column lies over
the middle of the east column and the others over the slices, and none over the
west strip, whose VDD (estimated under 1 mW for 680 small cells) comes along M8 over the channels. VDD_X and
VSS alternate in a checkerboard over the slices, and VDD and VSS alternate over
the column. VDD_X bumps are only over the slices. On the final outline the bump
columns stand at x = 39.86, 89.86 and 139.86 um. The rows stand a quarter pitch
below the grid's middle, at y = 10.89 to 210.89 um, so that one VDD row and one
VSS row cross the column's SRAMs. That gives 15 bumps: 3 VDD, 4 VDD_X and 8 VSS,
with one VDD_X bump over each slice. Each bump feeds every strap under its 16 um
pad along the pad's height. The bump table (generated by the top's bump script
from the final floorplan) gives the sign-off IR check its sources.

The M9 straps over the slice columns belong to the top grid and run the full
height as VDD_X and VSS (2.0 um on a 6.0 um pitch), so they cross the channels
and join the four slices into one VDD_X net. M8 stays at 2.0 um on an 8 um pitch,
and each channel carries one M8 VDD strap for the west strip.

In the column the top's M7 straps (0.544 um) stand on a 10.8 um pitch, and over
the four SRAMs on a 5.4 um pitch, so that an SRAM's M4 pins reach M7 over no more
than 2.7 um of M6. The denser M7 takes 1% of the top's M7 routing capacity.

The rows between the two stacks end at the queue register files' halo, and the
SRAM clock buffers stand on those row ends. One more VDD and VSS pair of M5 straps
runs just west of that halo, so that no follow-pin there reaches more than 0.3 um
past an M5 via. It takes about 0.5% of the top's M5 routing capacity.

IR budget
---------

The limit is 3% static drop on VDD and on VDD_X at 1.25 times the power of the
peak workload. Static drop scales with current, so the limit is 3 / 1.25 = 2.4%
at the workload's own power, which is the power that sign-off measures. The drops
of the two levels add on VDD_X, so we share the 2.4% as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Covers
   * - nx_slice
     - 0.5% (3.5 mV)
     - slice M7 pins to cells
   * - fathom_nx
     - 1.9% (13.3 mV)
     - bumps to slice pins on VDD_X, bumps to cells on VDD

VDD is held to the top's 1.9% as well, because one limit serves every net of a
level. An estimate of about 9 mW per slice (4.8 mW of SRAM at the specification's
figures and about 4 mW of logic) puts the top's VDD_X drop at about 0.5% divided
by VDD_X's share of M8 and M9 over the slices. That share must stay above about a
quarter to meet 1.9%, and we keep it at a third or more for margin.

Timing
======

Timing closes in every mode at SS, 0.63 V, 100 C with 5% OCV derates on cells and
nets, early and late, and hold also closes at FF. The SRAMs have typical views
only, so their instances get a 10% derate and every path through them is an
estimate until better views exist. Setup uncertainty is 35 ps and hold
uncertainty 8 ps.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The outside
delay is the specification's limit. What is left inside is the period less the
outside delay and the setup uncertainty. Minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - tok*_valid, tok*_data (in)
     - core_clk
     - 470
     - 671, pin to the slice input register
   * - tok*_ready (out)
     - core_clk
     - 470
     - 671, slice ready register to the pin
   * - vw*, disp* (out)
     - core_clk
     - 590
     - 551, top output register to the pin
   * - credit (in)
     - core_clk
     - 530
     - 611, pin to the credit input register
   * - axi* (in and out)
     - cfg_clk
     - 1,180
     - 1,137
   * - scan_in, scan_en (in), scan_out (out)
     - shift clocks
     - 4,000
     - 5,965
   * - core_rst_n, cfg_rst_n, pwr_good (in), pwr_req (out)
     - none
     - asynchronous
     - bounded at 1,176 to or from the synchronizer or register

scan_mode is static and is set by case analysis in every mode.

The slice budgets split the top's inside budget. Slice and top registers share
one mean arrival, so a path between them has the full period.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Slice ports
     - Outside (ps)
     - Left inside the slice (ps)
   * - tok_valid, tok_data (in), tok_ready (out)
     - 570
     - 571 (the top keeps 100 for the strip)
   * - all other east inputs and outputs
     - 600
     - 541
   * - scan_en, scan_in, scan_out (shift)
     - 4,000
     - 5,965

Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 4 fF, in
every mode and at both levels. The block's neighbours are standard-cell logic,
and a BUFx2 is the weakest buffer we expect at a neighbour's edge. 4 fF stands
for one neighbour input (about 0.5 fF) and a short wire across the boundary. A
stronger driver or a smaller load would hide slew at the pins.

Critical paths
--------------

* The scoreboard merge (SRAM read, bypass mux, OR, 64-bit compare, write data) is
  estimated at about 770 ps of 1,176, resting on the SRAM's typical 218 ps clock
  to output and 50 ps setup.
* The engine pick, head read and pointer update are estimated at about 600 ps.
* The value path has a register about every 18 um and only valid-bit logic
  between registers.

SLVT cells are at most 28% of the cells of each level.

The 1 GHz grade
---------------

A second speed grade of the same block runs core_clk at 1.000 ns and cfg_clk at
2.000 ns, with the same RTL, ports, pin positions, outline, bump table and layers,
so the chip can place either grade in the same spot. Its sign-off configurations
are nx_slice_1ghz and fathom_nx_1ghz, with clocks and modes named as at 850 MHz.
Scan shift stays at 10 ns and the uncertainties at 35 ps and 8 ps.

Every constraint file reads the core_clk period in ps from CORE_PERIOD_PS (1176
when it is unset) and derives from it what follows the period: cfg_clk at twice
the period, half a period for the scan ports in func and xoff, one period for the
cfg_clk chain and for the bounds on the asynchronous pins. Read at 1176 they give
exactly the constraints of the 850 MHz grade.

The port budgets stay in ns, as the requirements give them, because the
neighbours' delays do not shrink with this block's grade:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Outside (ps)
     - Inside at 850 MHz (ps)
     - Inside at 1 GHz (ps)
   * - tok*_valid, tok*_data, tok*_ready
     - 470
     - 671
     - 495
   * - vw*, disp*
     - 590
     - 551
     - 375
   * - credit
     - 530
     - 611
     - 435
   * - axi*
     - 1,180
     - 1,137
     - 785

The slice keeps 37.5% of the period for its pin paths (441 ps at 850 MHz, 375 ps
at 1 GHz) and the top takes the rest less the setup uncertainty (700 and 590 ps).
SRAM power scales with the clock (2.12, 1.42 and 1.77 mW), and the drop shares
stay at 0.5% in the slice and 1.9% at the top. The cycle behaviour at the pins is
the same in both grades, and the fire credit loop stays at 5 edges with 5
credits.

One layout of each level serves both grades. Every stage of the flow builds and
repairs at the 1 GHz period, and the 850 MHz configurations read the same
databases with their own period. Hold checks are same-edge checks, so hold does
not depend on the grade, and every setup path gains 176 ps at 850 MHz. The
hand-off views are shared too, except the plain SDC files, which are written for
each grade. Liberty written at either period is the same.

For the grade the head result's queue-full bit became a register (section Ready
queues and engine pick). A proof (``make formal``) shows that it equals the full
bit in every cycle in which the result buffer holds an entry.

The address decode of the configuration crossing moved to the cfg_clk side
(section Configuration), so the crossing runs from register to register. The
offset between the clock pins stays 40 ps for both grades. Its derivation
(section Offset between the clock pins) still rests on the 850 MHz layout of
commit c55baf3, and it is derived again when a layout with the moved decode has
been read at both grades.

Cell budgets
============

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - Item
     - First estimate
     - Limit
     - First synthesis
   * - nx_slice cells
     - 22,000
     - 27,000
     - 13,337 (10,727 logic, 2,608 flops)
   * - fathom_nx own cells
     - 13,000
     - 15,000
     - 7,511
   * - all levels
     - 101,000
     -
     - 60,859
   * - FIRE_DEPTH
     - 64
     - 48 to 96
     - 96

The fired-partition buffer moves the slice's size most, so FIRE_DEPTH is the one
parameter adjusted at the first synthesis. Each entry costs about 77 cells and the
rest of the slice about 3,600, so the slice was 8,523 cells at depth 64 and 11,053
at 96 before scan and buffering. We set FIRE_DEPTH to 96, the accepted depth that
comes nearest 22,000 cells, and added no logic to reach a size. The 22,000 figure
would need a depth of about 230. The top is smaller than planned for the same
reason that every unit is smaller than its estimate, and its east column is sized
from what it holds. The planned sizes are now those of the first synthesis, and each
level's cell limit is twice that count (27,000 and 15,000). The counts are from the synthesis runs of the slice and top
flows (``make nx_slice-synth fathom_nx-synth``).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 25 10 10 15 15

   * - Use
     - Macro
     - Level
     - Count
     - Size (um)
     - Power (mW)
   * - arrival bits, one per epoch
     - fakeregfile_128x64 (1R1W)
     - slice
     - 2 x 4
     - 8.36 x 33.6
     - 1.8
   * - expected masks
     - fakeram7_128x64 (1RW)
     - slice
     - 1 x 4
     - 16.72 x 21.6
     - 1.2
   * - dispatch table
     - fakeram_256x64 (1RW)
     - top
     - 2
     - 16.72 x 42.0
     - 1.5
   * - ready queues
     - fakeregfile_128x64 (1R1W)
     - top
     - 2
     - 8.36 x 33.6
     - 1.8

The kit's SRAM views are typical only, with 218 ps clock to output and 50 ps
setup. Their timing and the power figures above are estimates, and every result
that rests on them is marked as one. The kit's behavioural models do not match
its LEF pins, so the project has its own. SRAMs, clock gates and synchronizers
are used only through the wrappers ``nx_sram_1r1w_128x64``,
``nx_sram_1rw_128x64``, ``nx_sram_1rw_256x64``, ``nx_clock_gate`` and
``nx_sync``.

Verification plan
=================

The self-checking testbench drives the top with a reference model and checks
every value write, dispatch and AXI response. Its runs are listed below. Each
checks the latency rules at the pins, and assertions check that no dispatch goes
without a credit, no queue is read empty and dispatches equal enqueues for every
engine.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - workload
     - all four ports at full token rate with one dispatch per cycle. Prints
       FIGURE token_rate and FIGURE dispatch_rate over a steady-state window and
       gives the activity for power
   * - merge
     - back-to-back tokens to one partition, fires followed by a token of the
       same partition, both epochs interleaved, fired-buffer order by rank,
       dispatch latency without contention
   * - errors
     - parity, partition and slot errors, zero masks, counter saturation and
       clearing, unused slice words reading 0 while the counters hold counts,
       DECERR
   * - backpressure
     - full queues, zero and single credits (one engine with 1 entry and 1
       credit, 1 and 2, 2 and 1, picked back to back), credit pulse against a
       pick, credit saturation, full fired-partition buffer, skid full and
       tok_ready low
   * - config
     - the AXI map, table low and high words, table access during a queue
       stall, write and read in one cycle, SLVERR and the response bound, credit
       writes against pulses and picks. Mask writes on slices 0 and 1 race the
       token that completes a round, and either order fires the partition once.
       Mask writes that leave a partly filled word holding the new mask fire it
       at the write, in one epoch or both and straight after a power-up. Tokens
       outside the new mask are slot errors, and the next round fires on its own
       last token. Two such writes while the fired-partition buffer of slice 0
       is full make the pass over the slice, after which each fires once in rank
       order and no other partition fires. FIRES, SLOT_ERRORS and the dispatches
       are checked after every step, and a write's fires by the eighth edge
       after its B handshake
   * - resets
     - each reset alone and together at its minimum length, in mid-traffic, from
       a random start state, in each cycle of a transfer between the clocks, and
       an access in the first cycle after each reset ends
   * - power
     - power-up and orderly power-down, masks loaded before CTRL.start, clamps
       opening only with empty fire FIFOs, a power cycle with one engine at zero
       credits, forced power-down and FLUSHED. A mask write to slice 0 in DRAIN
       fires epoch 1 alone at its re-evaluation while slice 1's fires, held
       behind engine 9 at zero credits, keep DRAIN open. One credit pulse
       releases them at each of 19 offsets around the write, with one power
       cycle for each. A write answered OKAY must have its fire counted while
       the sequencer stays in DRAIN and dispatched once, a write answered SLVERR
       fires at most once, and the sweep must pass from SLVERR to OKAY
   * - pwrloss
     - pwr_good falling in ON with traffic at four core_clk phases, in RESET,
       in CLEAR, in DRAIN with fires held, and in each cycle of a mask read,
       then power-up without a core reset
   * - single_port
     - only port 0 active with one-input masks, where the dispatch rate must be 1.00
   * - latency
     - 512 completions dispatched one at a time without contention, over all
       four ports, all 16 engines, both epochs and both dispatch-table SRAMs.
       Prints FIGURE dispatch_latency_min, dispatch_latency_max and
       dispatch_latency_samples and holds every dispatch to edges 9 to 14
   * - slice_resets
     - core_rst_n alone, cfg_rst_n alone and both together, at their minimum
       lengths, falling in each core_clk cycle of a mask read and of a mask
       write, from the address phase to the response (13 offsets each), with
       an access in the first cycle after each reset. Checks every answer
       against the bound of 8 cfg_clk edges, that a configuration reset
       performs a write only when the pins took it, that no write outlives a
       core reset, and that power-up and traffic recover. Prints the offsets
       run for each reset kind

Beside the testbench:

* ``make powercycle`` runs the power-cycle simulation on the final netlist. pwr_good
  falls in ON at several core_clk phases, in RESET, in CLEAR and in DRAIN, and
  the slice outputs are forced unknown 8 cycles later. No unknown may reach an
  always-on flop or a block output, every loss must end in OFF with
  ERROR.pwr_lost set, and traffic checked by the model must resume after
  power-up.
* The scan shift simulation shifts a pattern through all six chains on the
  scanned netlist, starting from core reset with the slice outputs unknown until
  pwr_good rises, and checks every scan_out and every top register.
* The four-state reset simulation (Icarus) starts every flop unknown, applies
  each reset at its minimum length and checks that no control output is unknown
  afterwards.
* The flat timing check links both levels' final netlists with their parasitics
  and times the slice and top registers together in every mode and corner.

Revision 1.3
------------

Revision 1.3 is in the RTL and the locked testbench from release 1.4. Release 1.3
carried it as a metal-only change of release 1.2's top, with its RTL, reference
model and testbench changes kept as patches, and those patches were applied to
rtl/ and tb/ unchanged. Every run and check above stays, and the runs still
number twelve.

The pins show a queue's count only through ENGINE_QUEUE, so the reference model
keeps two bits for ERROR.queue_full. The flag must be set once an ENGINE_QUEUE
read has returned 16. It may be set while the fires not yet dispatched could
fill some queue, where each fire counts for every engine that its table entry
can name between its token and now. A clearing write leaves the flag set when
a queue read at 16 got no credit before the write ended, and may leave it set
when a queue could be full at any edge from the write's address phase on. A
core reset clears both bits. Every ERROR read is judged against the model
where the flag is known, and bit 1 is free where it is not.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Added
   * - backpressure
     - every engine in turn at zero credits: the flag clear at 15 entries and set
       at 16, kept by writes of 0x1 and 0x0 and by a write of 0x2 while the
       queue is full, held after the queue drains, and cleared by the next
       engine's write of 0x2. Then the release sweep below on engine 12
   * - power
     - ENGINE_QUEUE[5] reads 16 before the forced power-down, the ERROR read
       after it is judged by the model (0x2), and the flag still reads set after
       the next power-up
   * - pwrloss
     - after the first loss a write of 0x2 leaves pwr_lost set, and every ERROR
       read is judged by the model
   * - resets
     - engine 10 filled to 16 entries and drained: the flag holds through a
       configuration reset alone and reads 0 after a core reset

The release sweep holds a full queue at zero credits and sends one credit pulse
in each core cycle across a clearing write. A pulse sampled at edge p allows a
pick at edge p+2 at the earliest, and a dispatch seen at sample d was picked at
edge d-2. The sweep places the released entry's dequeue between edges p+1 and
d-1, a window that holds the pick. When it leaves before the edge at which the
write's address was taken, the flag must read 0. When it cannot leave before the
edge of the write's response, the flag must read 1. In between, the
specification leaves the order free, so the sweep only prints the outcome for
each pulse.

The register is also proved (``make formal``, proof
``queue_full``), with the lookup, ready queues, engine pick and nx_cfg_regs
wired as in fathom_nx, the memories cut out and every other input free. From
any start state the bit reads 0 after a core reset, 1 after every edge that ends
a cycle in which some queue_full register was high, whatever the write at that
edge, 0 after a clearing write with no queue full, and held otherwise. An ERROR
read returns it on bit 1 beside pwr_lost on bit 0. After a core reset each
queue_full register is high exactly while its queue holds 16 entries. Writes and
reads are taken as nx_cfg_regs decodes the request, so the address decode rests
on the proof of the decode registers and the crossing is not covered. A copy in
which the clear wins fails the proof (``make formal-selftest``).

Listed weaknesses
-----------------

These are known gaps of the verification, kept in view rather than hidden.

* With revision 1.3's testbench, the slice's control mutant that inverts the
  remove select of the fired-partition buffer's shift (``remove ? after[i + 1] :
  after[i]`` in nx_fire_buffer) survived all twelve runs. Release 1.2's
  testbench caught it in its backpressure run, which held fires in the buffer
  while older ones left. Revision 1.3's backpressure run spends that time on the
  queue-full cases and no longer removes an entry with newer ones behind it at
  the moment the mutant matters. No run has been added for it. The draw of the
  scoreboard with its re-evaluation queue no longer holds this mutant.

* Four mutants that survive the sign-off mutant runs of the re-evaluation's RTL
  cannot change any port behaviour that the specification fixes. The slice clock
  gate's test enable stuck at 1 adds edges only while the slice is held in reset.
  Bit 4 of the fired-buffer count is always 0 when the idle test reads it,
  because idle also needs every credit home. A pass-through valid bit set by
  reset is shifted out before the clamps open, and an inverted bit of the clear
  address still clears every word in 128 cycles.
* In the RTL a token whose slot bit is already set fires when the word holds
  every bit of the mask. After the re-evaluation no token finds such a word, so
  no run reaches that case.
* On pwr_good loss the bench prints FLUSHED but does not reconcile it against the
  fires. The exact account (dispatched, flushed and held) is checked only for the
  forced power-down.
* The access stream through power-up in the power run is dense but not one in
  every cycle.
* The power-cycle simulation runs with zero delay. Neither it nor the pwrloss
  run loses pwr_good in CLOSE, and only the pwrloss run loses it with a slice
  access pending.
* The UPF is read by no tool of this flow, since OpenROAD's reader takes a
  subset that lacks supply ports. The clamps are in the RTL and are proved and
  tested as logic.
* A version of the lookup whose head full bit takes the leaving entry's engine
  after a pop passes all twelve testbench runs, and only the proof of the head
  full bit finds it. A run that would catch it fills engines A and B at zero
  credits, sends a fire to A and then one to B, and returns two credits to A so
  that A is picked in two consecutive cycles while B has none. The run has not
  been added.
* Another draw of mutants (seed 4) left bit 4 of one engine's queue count stuck
  at 0. A run that fills engine 14's queue and reads its count would kill it.
  The testbench of revision 1.3 has such a run, and its backpressure run caught
  this mutant in the same draw on release 1.3's top.
* A set of ERROR.queue_full and a clearing write in the same cycle cannot be
  told from a clear followed by a set one edge later, because the pins do not
  show the core_clk cycle in which a write is performed. A version of the flag
  in which the clear wins moves the release sweep's first set outcome from 1 to
  2 edges after the write's address was taken, both inside the span where the
  order is free, and passes every run. The proof of the flag's register
  (section Revision 1.3) fails on that version, so the priority is covered by
  the proof and stays listed here for the testbench. If the specification fixed
  the core_clk edge at which a register write is performed after its address
  phase, the sweep could judge every pulse.
* While fires are in flight, the model's bound often leaves bit 1 of an ERROR
  read free, because it counts every fire not yet dispatched against its engine.
  In the pwrloss run, 16 of 25 ERROR reads leave it free.
* The slice's Liberty gives scalar setup and hold constraints at its inputs,
  written for an ideal edge at the pin, so the top's own timing does not see how
  the top's edge there slows the slice's first cells. The flat timing of
  commit 5657ecf read a configuration input's port buffer and the delay cell
  behind it 26 ps slower in the chip than the Liberty has them (the top's edge
  at that pin is 80 ps at SS), and a token input's delay cell at the pin about
  36 ps slower. Only the flat timing reads this in full.
* The ECO's clock trim takes off a fixed difference between its own reading
  and the flat timing (4.8 ps at SS, 3.8 ps at FF), measured on release 1.5's
  layout. Its cause was not traced, and only the flat timing judges the result.
