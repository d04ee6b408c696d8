=============================
Fathom-NX Ports and Registers
=============================

Fathom-NX takes tokens on four valid and ready ports at its west edge. It drives
four value-write streams and one dispatch stream at its east edge, where it also
takes 16 credit returns, and it is configured over AXI4-Lite on cfg_clk at its
north edge. Field formats and the internal pipeline are in *Fathom-NX
Specification*, sections Formats and Slice.

We count time in rising edges of core_clk. A monitor samples every pin at every
rising edge, and sample n is the value seen at edge n. A register that is loaded
at edge m launches its value at edge m, so a monitor sees it first at sample m+1.
Edge n below is always the edge at which a token is accepted.

Top ports
=========

Budgets are the outside delays, counted from the mean clock arrival. Minimum
delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - core_clk
     - in
     - 1
     -
     - 1.176 ns period
   * - cfg_clk
     - in
     - 1
     -
     - 2.352 ns period, rising with every other core_clk edge
   * - core_rst_n, cfg_rst_n
     - in
     - 1
     - asynchronous
     - synchronized inside
   * - tok0_valid to tok3_valid
     - in
     - 1
     - core_clk
     - 470 ps input
   * - tok0_data to tok3_data
     - in
     - 168
     - core_clk
     - 470 ps input
   * - tok0_ready to tok3_ready
     - out
     - 1
     - core_clk
     - 470 ps output
   * - vw0_valid to vw3_valid
     - out
     - 1
     - core_clk
     - 590 ps output
   * - vw0_data to vw3_data
     - out
     - 153
     - core_clk
     - 590 ps output
   * - disp_valid
     - out
     - 1
     - core_clk
     - 590 ps output
   * - disp_data
     - out
     - 64
     - core_clk
     - 590 ps output
   * - credit
     - in
     - 16
     - core_clk
     - 530 ps input
   * - axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready
     - in
     - 1
     - cfg_clk
     - 1,180 ps input
   * - axi_awaddr, axi_araddr
     - in
     - 16
     - cfg_clk
     - 1,180 ps input
   * - axi_wdata
     - in
     - 32
     - cfg_clk
     - 1,180 ps input
   * - axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid
     - out
     - 1
     - cfg_clk
     - 1,180 ps output
   * - axi_bresp, axi_rresp
     - out
     - 2
     - cfg_clk
     - 1,180 ps output
   * - axi_rdata
     - out
     - 32
     - cfg_clk
     - 1,180 ps output
   * - pwr_req
     - out
     - 1
     - asynchronous
     - always-on register, bounded at 1.176 ns to the pin
   * - pwr_good
     - in
     - 1
     - asynchronous
     - synchronized inside
   * - scan_mode
     - in
     - 1
     - static
     - set by case analysis
   * - scan_en
     - in
     - 1
     - shift clocks
     - 4.0 ns input
   * - scan_in
     - in
     - 6
     - clock of its chain
     - 4.0 ns input
   * - scan_out
     - out
     - 6
     - clock of its chain
     - 4.0 ns output

The AXI4-Lite port has no AWPROT, ARPROT or WSTRB. Scan chain 0 is the top's
core_clk chain, chain 1 the top's cfg_clk chain and chains 2 to 5 are slices 0
to 3, in bit order of scan_in and scan_out.

Slice ports
===========

All slice ports except the clock are timed on the slice clock. Every output comes
straight from a register and every input goes into a register first.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 16 40

   * - Port
     - Dir
     - Width
     - Budget
     - Notes
   * - core_clk
     - in
     - 1
     -
     - gated slice clock from the top's clock gate
   * - rst_n
     - in
     - 1
     - 600 ps input
     - synchronous, active low
   * - tok_valid
     - in
     - 1
     - 570 ps input
     -
   * - tok_data
     - in
     - 168
     - 570 ps input
     - token format
   * - tok_ready
     - out
     - 1
     - 570 ps output
     -
   * - vw_valid
     - out
     - 1
     - 600 ps output
     - launched at edge n+7
   * - vw_data
     - out
     - 153
     - 600 ps output
     - value-write format
   * - fire_valid
     - out
     - 1
     - 600 ps output
     - one cycle per fire
   * - fire_partition
     - out
     - 7
     - 600 ps output
     - local partition
   * - fire_epoch
     - out
     - 1
     - 600 ps output
     -
   * - fire_credit
     - in
     - 1
     - 600 ps input
     - one-cycle pulse, one credit back
   * - cfg_req, cfg_we
     - in
     - 1
     - 600 ps input
     - cfg_req is a one-cycle pulse
   * - cfg_addr
     - in
     - 8
     - 600 ps input
     -
   * - cfg_wdata
     - in
     - 64
     - 600 ps input
     -
   * - cfg_ack
     - out
     - 1
     - 600 ps output
     - one-cycle pulse
   * - cfg_rdata
     - out
     - 64
     - 600 ps output
     - meaningful with the ack of a read
   * - run
     - in
     - 1
     - 600 ps input
     - ingress enable
   * - idle
     - out
     - 1
     - 600 ps output
     -
   * - slice_id
     - in
     - 2
     - 600 ps input
     - tied to k at the top
   * - scan_en
     - in
     - 1
     - 4.0 ns input
     - shift only, unused in the RTL
   * - scan_in
     - in
     - 1
     - 4.0 ns input
     - stitched by the flow
   * - scan_out
     - out
     - 1
     - 4.0 ns output
     - tied 0 in the RTL, stitched by the flow

Streams
=======

Tokens
------

Port K accepts a token at every rising edge at which tokK_valid and tokK_ready
are both high. The source may raise or drop tokK_valid at any edge, and nothing
is taken while tokK_ready is low. tokK_ready comes from a slice register through
the clamp. It is low while the core domain is in reset, while the sequencer is
in any state but ON, while run is low (CTRL.start clear), and while
the skid buffer could not take every token that can still arrive. With no
configuration traffic and free engines, a port takes a token at every edge.

Value writes
------------

For a good token accepted at edge n, vwK_valid is high at sample n+9 and only
there, and vwK_data carries the token's value, nm_addr, epoch and derived parity.
A token with a parity or partition error has no value write, and vwK_valid is low
at sample n+9. Value writes leave in acceptance order and cannot be stalled.
vwK_data is not defined while vwK_valid is low.

Dispatches
----------

disp_valid is high for one sample per dispatch, and disp_data carries the
program base, global partition, epoch and engine. Let edge n be the acceptance of
the token that completes a partition. Its dispatch is launched no earlier than
edge n+9 (sample n+10), after its value write. Without contention it is launched
at edge n+11 (sample n+12) by design, and the requirement bounds it at edge n+14
(sample n+15).

Without contention means that, from edge n on, the slice's fired-partition buffer
and the top's fire FIFO for that slice hold no other entry, no other slice's fire
is picked ahead of it, the engine's queue is empty and its credit count is at
least 1, and no configuration access uses the mask SRAM or the dispatch table.

Dispatch order follows these rules, which the reference model implements:

* One slice's fires leave lowest local partition first, and equal partitions in
  fire order.
* The merge picks among the four fire FIFO heads by round robin. Slice 0 comes
  first after reset, and after a pick the next slice in order does.
* Each engine's queue is first in, first out.
* The engine pick is round robin over the eligible engines in the same way,
  starting at engine 0 after reset.
* An engine gets a dispatch only while its credit count is at least 1, and each
  dispatch takes one credit.

Credits
-------

credit[e] high at a sampled edge returns one credit to engine e. A bit that stays
high for several edges returns one credit at each. The count saturates at 15, and
a pulse that would pass 15 is dropped. Pulses are ignored while the core domain
is in reset. A pulse sampled at edge m is counted at edge m+1. It meets a pick or
a credit write at edge m+1 in one cycle.

AXI4-Lite
---------

* AW and W are taken together. AWREADY and WREADY rise together, only in a cycle
  in which AWVALID and WVALID are both high and no access is outstanding.
* ARREADY rises only when ARVALID is high, no access is outstanding and no write
  is presented in the same cycle (AWVALID and WVALID both high). A read is taken
  while AWVALID is high and WVALID is still low.
* One access is outstanding at a time. No ready rises again until the B or R
  handshake completes.
* BVALID or RVALID is sampled high within 8 cfg_clk edges of the edge that took
  the access, and stays high until BREADY or RREADY.
* A read that ends in SLVERR or DECERR returns zero data.
* Writes are always full words. Address bits 1:0 are ignored.
* No ready is high while the cfg_clk domain or the core_clk domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Response
     - Code
     - When
   * - OKAY
     - 0
     - every other access, including writes to read-only registers, which are
       ignored
   * - SLVERR
     - 2
     - SLICE access while iso_open_fire is 0 (slices off, in reset or clearing),
       slice access pending when the clamps close, any access pending when the
       core domain enters reset
   * - DECERR
     - 3
     - address outside the map below, no effect

Slice configuration port
------------------------

The top launches cfg_req for one cycle at edge r, with cfg_we, cfg_addr and
cfg_wdata. The slice registers it at r+1, accesses its SRAM or register at r+2,
and launches cfg_ack for one cycle with cfg_rdata at r+3. The top captures them
at r+4 and sends no new request before that. A mask access takes the mask SRAM
at r+2 and the scoreboard's head read waits one cycle, and after a mask write
two more for the re-evaluation of both epochs (*Fathom-NX Specification*,
section Re-evaluation after a mask write). The slice gives no ack
while rst_n is low.

Registers
=========

Every register lives in the core_clk domain. Reserved bits read 0 and ignore
writes. Bits 59:50 of a table entry are stored and read back as written, and
never reach disp. Reset values apply after core_rst_n, except where noted.

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - Address
     - Register
     - Access
     - Reset
   * - 0x0000
     - CTRL
     - RW
     - 0
   * - 0x0004
     - STATUS
     - RO
     - 0, with bit 3 following pwr_good
   * - 0x0008
     - ERROR
     - W1C
     - 0
   * - 0x000C
     - FLUSHED
     - RO, write clears
     - 0
   * - 0x0100 + 4e, e = 0 to 15
     - ENGINE_CREDIT[e]
     - RW
     - 0
   * - 0x0200 + 4e, e = 0 to 15
     - ENGINE_QUEUE[e]
     - RO
     - 0
   * - 0x1000 + 8p, p = 0 to 511
     - TABLE[p] low word
     - RW
     - not reset
   * - 0x1004 + 8p
     - TABLE[p] high word
     - RW
     - not reset
   * - 0x4000 + 0x1000k + 8w, k = 0 to 3, w = 0 to 255
     - SLICE[k] word w, low half
     - RW
     - see the slice map
   * - 0x4004 + 0x1000k + 8w
     - SLICE[k] word w, high half
     - RW
     - see the slice map

Every other address gives DECERR.

.. list-table::
   :header-rows: 1
   :widths: 20 10 15 55

   * - Field
     - Bits
     - Access
     - Meaning
   * - CTRL.power
     - 0
     - RW
     - 1 requests power-up, 0 an orderly power-down. Cleared by hardware at
       pwr_good loss and at a forced power-down.
   * - CTRL.start
     - 1
     - RW
     - token ingress enable, acting only in ON. Cleared by hardware at every
       power-down.
   * - CTRL.force
     - 2
     - W1, reads 0
     - writing 1 starts a forced power-down. A write with power and force both
       set powers down, and CTRL reads 0 afterwards.
   * - STATUS.state
     - 2:0
     - RO
     - sequencer state: OFF 0, REQUEST 1, RESET 2, CLEAR 3, ON 4, DRAIN 5,
       CLOSE 6
   * - STATUS.pwr_good
     - 3
     - RO
     - synchronized pwr_good
   * - STATUS.iso_open
     - 4
     - RO
     - iso_open_fire
   * - STATUS.run
     - 5
     - RO
     - run as driven to the slices
   * - STATUS.idle
     - 9:6
     - RO
     - idle of slices 0 to 3 (bit 6 is slice 0), through the clamps, so 0 while
       they are closed
   * - ERROR.pwr_lost
     - 0
     - W1C
     - pwr_good fell while the slices were on
   * - ERROR.queue_full
     - 1
     - W1C
     - some engine's ready queue held 16 entries (see Revision 1.3). Release
       1.2 and earlier read 0
   * - FLUSHED.count
     - 15:0
     - RO, write clears
     - fires flushed from the top's fire FIFOs at pwr_good loss or forced
       power-down, wrapping at 2^16. A flush in the cycle of the clearing write
       leaves its own count.
   * - ENGINE_CREDIT.count
     - 3:0
     - RW
     - the engine's credit count. A write sets it, a read returns it.
   * - ENGINE_QUEUE.entries
     - 4:0
     - RO
     - entries in the engine's ready queue, 0 to 16

Table entries and slice words are 64 bits wide. A low-half write loads a single
32-bit staging register, which is common to all of them and has no reset. A
low-half write to a slice answered SLVERR does not load it. A high-half write
commits the high half with the staging register's contents as the low half, in
one write. Software writes the low half of an entry just before
its high half. A read of either half performs a full read of the entry and
returns that half.

The dispatch table is not reset and holds its contents across core_rst_n. Its
contents after VDD comes up are undefined.

Slice configuration map
-----------------------

Through AXI, slice word w of slice k is at 0x4000 + 0x1000k + 8w. For the
32-bit counters the high half reads 0. Values are those after the slice's rst_n
and clearing.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 15 35

   * - cfg_addr
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x7F
     - MASK[p]
     - RW
     - 0
     - expected-input mask of local partition p, 63:0
   * - 0x80
     - PARITY_ERRORS
     - RO, write clears
     - 0
     - count 31:0, saturating
   * - 0x81
     - PARTITION_ERRORS
     - RO, write clears
     - 0
     - count 31:0, saturating
   * - 0x82
     - SLOT_ERRORS
     - RO, write clears
     - 0
     - count 31:0, saturating
   * - 0x83
     - TOKENS
     - RO, write clears
     - 0
     - good tokens accepted 31:0, saturating
   * - 0x84
     - FIRES
     - RO, write clears
     - 0
     - fires 31:0, saturating
   * - 0x85
     - OCCUPANCY
     - RO
     - 0x050000
     - fired-buffer entries 7:0, skid entries 15:8, fire credits held 23:16
   * - 0x86 to 0xFF
     - none
     -
     - reads 0
     - writes ignored

A write that clears a counter wins over an increment in the same cycle.

Requests that meet
==================

Where the outcome depends on the exact core_clk cycle in which an AXI access is
performed, the pins do not show that cycle. The outcome is then given for
requests clearly before or after the access, and the order is free in between.

Mask write and tokens to one partition
  Both use the mask SRAM, and they are ordered by the cycle in which each uses
  it. The configuration access goes first in a cycle in which both want it. A
  token accepted after the write's B handshake sees the new mask. A token whose
  fire or slot error was already visible in FIRES or SLOT_ERRORS before the
  write was taken saw the old one. For any other token the order is free.

  After the write the slice re-evaluates the partition in epoch 0 and then in
  epoch 1, ahead of every token still waiting in it. An epoch whose arrival
  word holds every bit of the non-zero mask that the table holds when the
  re-evaluation reads it fires once. FIRES counts it,
  SLOT_ERRORS does not, the word is cleared, and its dispatch follows as for a
  fire from a token. When the slice's fired-partition buffer has room for two
  more fires, both are counted in FIRES by the B handshake. Their dispatches,
  epoch 0 first, are then launched no later than the eighth core_clk edge after
  it without contention, for which the engine must hold two credits when both
  epochs fire. A token of the open round whose slot the new mask dropped is a
  slot error. The next round of that partition and epoch starts from a cleared
  word and fires on its own last token. No arrival word is left holding every
  bit of a non-zero mask without a fire.

  A re-evaluation that finds no room waits, and the tokens of that slice wait
  behind it. A second mask write to the slice while one waits makes the slice
  re-evaluate every partition in both epochs, from the waiting one on, before
  it takes a token again. A further write during that pass extends it to 256
  merge cycles after that write, and a second write to a partition whose
  re-evaluation still waits replaces the first mask.

Dispatch-table configuration and lookups
  A waiting configuration access gets the next table cycle and lookups skip it.
  A lookup started before the commit reads the old entry and one started after
  it reads the new one, never a mix of halves. Results already in the result
  buffer are kept through any configuration access. A completing token accepted
  after the high-half write's B handshake is dispatched with the new entry.
  Dispatches that appeared before the write was taken used the old one. For any
  other the order is free.

AXI and a slice that is off or clearing
  A SLICE access performed while iso_open_fire is 0 is answered SLVERR and has no
  effect. A slice access still pending when the clamps close is answered SLVERR,
  and whether a slice write took effect is not defined, because the slice is
  cleared at its next power-up.

Enqueue and dequeue of one engine
  Both happen in the same cycle, and the count is unchanged. An entry enqueued
  at edge m into an empty queue can be dequeued at edge m+1 at the earliest. A
  result for a full queue waits, and no entry is lost or reordered.

Credit return and a pick
  A pulse and a pick of the same engine in one cycle leave the count unchanged,
  at 15 too. A pick needs a count of at least 1 at the previous edge, so a pulse
  sampled at edge m into a count of 0 allows a pick at edge m+2, with its
  dispatch at sample m+4.

Credit write against a pulse and a pick
  The write wins. The count becomes the written value and a pulse or pick in
  the same cycle is not counted, although the pick's dispatch still goes out.
  Software writes ENGINE_CREDIT only while the engine has no pulses and no
  queued entries. Otherwise the order of the write against pulses and
  dispatches during its AXI transfer is free.

AXI write and read in the same cycle
  The write is taken first and the read is taken after the write's B handshake.
  A read of the same address returns the written value.

Core reset during an AXI transfer
  The pending access is answered SLVERR. Core registers are reset anyway. A
  table commit in flight may or may not have been written, so its entry holds
  either value. No ready rises until the core domain is out of reset.

Configuration reset during an AXI transfer
  Every valid and ready drops and the pending response is not given. An access
  that was taken before the reset reached the interface is performed, so a write
  takes effect. The interface raises no ready after its reset until the core side
  has finished that access.

Resets at the ports
===================

cfg_rst_n reaches its logic at the third or fourth cfg_clk edge after the pin
changes, through two synchronizer flops. core_rst_n reaches the AXI interface in
the same way, at the third or fourth core_clk edge, and the core_clk logic two
edges later, at the fifth or sixth core_clk edge, so the AXI side drops its
readies first. No port takes a transfer while the logic behind it is in reset.

* core_rst_n low: tokK_ready, vwK_valid and disp_valid are low, credit pulses
  are ignored, AXI ready is low and a pending access gets SLVERR. Tokens accepted
  up to the edge at which the reset reaches the clamps are lost, with their value
  writes.
* cfg_rst_n low: every AXI ready and valid is low. Tokens, value writes,
  dispatches and credits are not affected.
* A transfer presented in the first cycle after a reset ends is taken as soon as
  its ready rises, and is answered normally. Token ports stay not ready after a
  core reset until a power-up and CTRL.start.

Revision 1.3
============

Revision 1.3 adds bit 1 to ERROR and changes nothing else at the ports or in
the other registers. Release 1.3 made it as a metal-only change of release 1.2's
top, and from release 1.4 it is an ordinary register of the configuration logic
in the RTL. Release 1.2 and earlier read the bit as 0.

ERROR.queue_full (bit 1, W1C, reset 0)
  The bit is set at every core_clk edge that ends a cycle in which some
  engine's ready queue holds 16 entries, that is, in which that engine's
  ENGINE_QUEUE.entries reads 16. A queue that holds 15 entries does not set it.
  Once set, the bit holds until a write of ERROR with bit 1 high clears it. A
  set and a clearing write at the same edge leave the bit set, as for
  ERROR.pwr_lost, so software that clears the bit while a queue is still full
  reads it set again. Bits 0 and 1 are cleared independently by their own
  write bits.

  A core reset clears the bit, and a configuration reset alone leaves it. No
  slice signal reaches it, so VDD_X off, the xoff mode, pwr_good loss and a
  forced power-down leave it as it is.

Software polls this one bit, instead of sixteen ENGINE_QUEUE reads, to learn
that dispatch back-pressure has reached the fire path.
