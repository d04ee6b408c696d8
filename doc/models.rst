==========================
Fathom-NX Protocol Models
==========================

The fire protocol and the slice scoreboard are model-checked with two small
Murphi models before the scoreboard RTL is relied on. The first model follows
the messages between one slice, the top and the regulator edge by edge. The
second follows the scoreboard pipeline cycle by cycle with its tables, mask
writes and re-evaluations, and compares every arrival word and every fire
against a reference that takes tokens and re-evaluations in the order in which
they use the mask port. Both run with ``make model`` outside CI. The target needs
rumur and a C compiler, compiles the verifier with ``-O2 -mcx16``, uses two
threads, stops a run after five minutes, and fails when a tool is missing,
when a model reports an error or when a run times out.

Each flaw that the plan's reviews found, and each rule that a later revision
replaced, is kept in the model behind a switch that selects the current rule by
default. ``make model`` also builds each flawed copy and requires it to fail on
the expected check, so every check has been seen to fail once.

Message model
-------------

``model/nx_messages.m`` holds one slice, its top fire FIFO, the lookup with
its result buffer, one ready queue and engine, the power sequencer with both
clamps, and a regulator. Every register on the fire path is modelled at its
edge:

* token accepted at edge 0, tag in the skid buffer at edge 1, head read at
  edge s, arrival write and fire register at s+1, fired-partition buffer at
  s+2, fire stream register, top FIFO, lookup, result buffer, ready queue,
  engine pick and dispatch register;
* value writes reach the top's vw register exactly 8 edges after acceptance;
* the fire credit returns through the top's credit register and the slice's
  credit input register;
* the sequencer runs off, request, reset, clearing, on, drain and the two
  close paths, with pwr_good through a two-flop synchronizer;
* the regulator can ramp slowly, hold pwr_good high for any time after
  pwr_req falls, and lose pwr_good while requested, after which VDD_X stays up
  for 8 edges.

A message that a part does not expect is an error. Examples are a fire at a
full FIFO, a fire credit at a full counter, a lookup result with no buffer
slot, a tag at a full skid buffer and a dispatch to an engine without a
credit. The model also checks the following:

* every fire created is in flight, dispatched once, flushed from the top FIFO
  at a forced power-down or pwr_good loss, or dropped inside the slice on
  those two paths only;
* no dispatch register is loaded before its partition's last value write has
  been captured, and no fire that passed the fire clamp loses its value write
  at the vw clamp;
* an orderly power-down resets the slice only when nothing is in flight and
  every fire credit is home;
* fire credits and engine credits are conserved and never exceed their start;
* both clamps are closed whenever VDD_X is off;
* pwr_lost is set only after the regulator really dropped pwr_good;
* every state that holds a dispatch-pending fire moves a fire at the next
  edge or waits on a credit that an engine still owes.

Sizes:

=====================  =====
item                   value
=====================  =====
partitions             2
slots per partition    2
skid buffer            2
fired buffer           2
fire credits, FIFO     2
result buffer          2
engines                1
queue depth            1
engine credits         1
tokens per power-on    4
slice reset            2 edges
=====================  =====

Scoreboard model
----------------

``model/nx_scoreboard.m`` holds the skid buffer, the head read at edge s, the
merge and write-back at s+1, the sorted fired-partition buffer at s+2, the
mask table with its configuration accesses, and the re-evaluation queue. The
tables are the arrival words for two partitions and two epochs and the mask
of each partition. The read of an arrival word captures the array before the
write of the same edge. The one-deep bypass is chosen at the head read from
the word that the merge ahead of it writes in that edge, when partition and
epoch match. A fire writes zero in the same write. A tag or a re-evaluation
enters the pipeline only while the buffer count plus the reads in the two
stages is below FIRE_DEPTH. The buffer head leaves at any edge, standing in
for the fire credit.

A configuration access takes the mask port at its edge and the head read
waits. Accesses come at least 4 edges apart, which is the closest that the
slice configuration port allows. A mask read changes nothing else. A mask
write changes the table at its edge and queues re-evaluations as the RTL does:

* with the queue empty, it queues epoch 0 and then epoch 1 of its partition;
* with a re-evaluation still waiting, it turns the queue into a pass over all
  four partitions and epochs, starting at the waiting one;
* the queue goes ahead of the skid head, which waits until the queue is empty;
* a re-evaluation reads the word and the mask like a tag and uses the bypass.
  It sets no bit, fires when the mask is non-zero and the word holds every bit
  of it, and otherwise writes the word back.

Both masks read zero after clearing. Partition 0 can be written with any of
its four masks. Partition 1 is loaded with mask 1 before the first token and
every write to it rewrites that value, which still queues its re-evaluation.
Its slot 1 tokens are slot errors.

The reference applies each token and each re-evaluation at its head read,
with the mask that the table holds at that edge. A token read before a mask
write, including the one in the merge stage at the write's edge, therefore
merges with the old mask, and a token still in the skid buffer merges with
the new one after the re-evaluations. The model checks the following:

* each arrival word equals the reference unless a read of its partition and
  epoch is in the merge stage;
* the fires of each partition in the buffer, the fire register and the merge
  stage, in that order, are exactly the reference fires that have not left, so
  every fire is of a word that held every bit of its mask and none is lost,
  doubled or reordered;
* the buffer is sorted by partition, with equal partitions in fire order;
* while the queue is empty, no arrival word outside the merge stage holds
  every bit of a non-zero mask, so no partition that should fire is stranded.

The covers must each be hit, or the run fails. They include a mask write at
the edge where a fire of its own partition is loaded, a re-evaluation that
fires, one that waits for room, a token waiting behind a re-evaluation of its
partition, and a pass.

=============================  ======================================
item                           value
=============================  ======================================
partitions                     2
epochs                         2
slots per partition            2
skid buffer                    2
FIRE_DEPTH                     2
masks of partition 0           0 to 3
mask of partition 1            1
mask access spacing            4 edges or more
queue positions                4 (the RTL has 256)
=============================  ======================================

We tried larger versions first. Each of the first three rows below was run
with a second two-thread run beside it, so their times are high.

=================  ==========================  =========  ===================
skid buffer        partition 1's mask          states     time
=================  ==========================  =========  ===================
2                  written with any value      over 8.0M  stopped at 300 s
1                  written with any value      4,059,924  179 s
1                  fixed at 1                  172,108    5 s
2                  fixed at 1                  1,404,724  50 s (kept)
=================  ==========================  =========  ===================

The first row still had states queued when it was stopped.
Letting partition 1's mask change multiplies the reachable arrival words,
because a word can then keep bits outside its mask in both partitions.

Results
-------

One run of ``make model`` on two threads (3 min 48 s in all, and 4 min 7 s in a
second run):

====================================  =========  =====  =============================================
model                                 states     time   result
====================================  =========  =====  =============================================
nx_messages                           4,517,448  133 s  no error
nx_scoreboard                         1,404,724  50 s   no error
nx_scoreboard, no bypass              9,971      < 1 s  fire lost or doubled
nx_scoreboard, no re-evaluation       24,141     1 s    partition left holding its whole mask
nx_scoreboard, no pass                157,731    4 s    partition left holding its whole mask
nx_messages, old idle rule            824        < 1 s  slice reset drops work after power-down
nx_messages, clamps close together    26,636     1 s    fire passed the clamp, value write clamped
nx_messages, old power-up             887        < 1 s  pwr_good loss the regulator did not cause
====================================  =========  =====  =============================================

A flawed copy stops at its first error, so its state count is the count
explored up to the counterexample. With two threads that count changes from
run to run (the copy without the pass has explored from 157,731 to 585,262
states, in 4 to 20 s).

The covers show that the runs reach a fire flushed at a loss (530,460 states),
a fire in the top while the vw clamp closes (180,624) and an orderly
power-down with fires still in the top (10,080). In the scoreboard model the
bypass is used in 7,344 states, 5,760 of them carrying a zero. A
re-evaluation fires in 25,696 states and waits for room in 399,456, a mask
write lands at the edge of a fire of its own partition in 29,200, and a pass
is queued in 304,556.

Counterexamples
---------------

Each counterexample becomes a directed case in the testbench run named with
it.

Lost arrival bit without the bypass (merge run)
   Partition 0 is given mask 3, and tokens for epoch 0, slots 0 and 1 arrive
   on consecutive edges. The first tag merges and writes 1 at the edge where
   the second tag's read captures the array, so the second read returns 0.
   The reference fires at that read and the merge stage does not, and the
   write would leave 2. The partition never fires. The merge run sends
   back-to-back tokens to one partition and epoch, and also a token right
   behind one that fires, so the bypass carries a zero.

Partition stranded by a mask write (config run)
   Partition 0 has mask 3 and a token sets slot 0 of epoch 0. A write of mask
   1 lands at the edge where that token's merge writes the word 1 back. Under
   the old rule nothing reads the word again, so it holds every bit of mask 1
   and no token of the round is left to fire it. With the re-evaluation the
   word is read at the next edge and fires. The config run's case for a mask
   that drops the missing slot covers this at the ports, though not at the
   merge's edge, and under the current rule it must expect the fire at the
   write.

Waiting re-evaluation dropped by a second write (no case yet)
   Partition 0's epoch 0 word holds slot 0 under mask 0, and two fires of
   partition 1 fill the buffer. A write of mask 1 to partition 0 queues its
   re-evaluation, which waits for room. Four edges later a write to partition
   1 arrives while the top takes one fire. If that write simply replaced the
   queue, partition 0 would never be read again and its word would hold every
   bit of mask 1. The pass reads it and fires it. A testbench case needs the
   fire credits held so that the buffer stays full across two mask writes to
   one slice, and the testbench has no such case yet.

Mask write against a waiting re-evaluation of its own partition (no case yet)
   This is not a flaw switch. We also ran the model with a variant of the
   reference, not kept in the repository, that re-evaluates the written
   partition at the write's edge, as the Errors table of the *Fathom-NX
   Specification* reads, and compares only while the queue is empty. It fails on this trace.
   Partition 0 has mask 3 and slot 0 set in both epochs, and one fire is in
   the buffer. A write of mask 1 fires epoch 0, which fills the buffer, and
   epoch 1 waits for room. A write of mask 0 to partition 0 four edges later
   turns the queue into a pass, and the pass reads epoch 1 with mask 0, so
   epoch 1 never fires although its word held every bit of mask 1. The RTL
   does the same. With writes to a partition whose re-evaluation is still
   queued left out, and the order between the two epochs of one partition
   ignored, that reference passes (2,382,036 states).

Idle reported with a token still in the input register (power run)
   Software clears CTRL.power on the edge where tok_ready is still high and the
   slice is quiet. A token is accepted on the next edge while the sequencer
   reads the old idle and closes the fire clamp. The tag reaches the head read
   and the slice reset drops it together with its value write. With idle
   requiring the run input low, tok_ready low and the input, check and value
   path registers empty, the sequencer waits. The power run presents a token
   in each cycle around the clear of CTRL.power and expects every accepted
   token's value write and fire.

Value write clamped behind its fire (pwrloss run)
   Two tokens complete partition 0 and the fire enters the top FIFO 6 edges
   after the second. Software forces a power-down one edge later and both
   clamps close together. The fire is already in the lookup, but its value
   write reaches the clamp one edge later and is blocked, so the partition
   would be dispatched without its input. With the vw clamps closing 2 edges
   after the fire clamps the value write passes. The pwrloss run forces the
   power-down and drops pwr_good at every edge from the fire's FIFO write to
   its value write and checks each dispatched fire against the value writes
   seen.

Power-up on a stale pwr_good (power run)
   After a forced power-down drops pwr_req, software sets CTRL.power again at
   once. The regulator still holds pwr_good high, so the sequencer passes
   request and starts the reset. The regulator then completes its power-off
   and pwr_good falls, which the sequencer takes for a loss, so pwr_lost is set
   and the power-up is lost. If the clamps had opened first, they would be
   open on an unpowered rail. Waiting until the synchronized pwr_good has been
   seen low since pwr_req fell removes it. The power run sets CTRL.power in the
   first cycles after a power-down with the regulator model holding pwr_good
   high, and expects no pwr_lost and a completed power-up.

Decisions the models forced
---------------------------

The specification must state these:

* tok_ready is high only when the skid count plus the input register plus
  the current tok_ready plus one fits in the skid buffer, which counts the
  token that can arrive at this edge and at the next;
* idle also requires the run input register low, tok_ready low and the input,
  check and value-path registers empty, and the sequencer closes the clamps
  only with idle seen through the open clamp and every top fire FIFO empty;
* the fire FIFO is flushed from the edge after the fire clamp closes, so a
  fire captured in the closing edge is either looked up or counted;
* a forced power-down or pwr_good loss drops the fires still inside the slice
  (fire register, fired buffer, fire stream register) and FLUSHED does not
  count them, so OCCUPANCY read before CTRL.force is the only record and it
  does not show the scoreboard stages;
* a pwr_good loss after the fire clamp has closed in an orderly power-down
  finishes that power-down and does not set pwr_lost;
* arrival words hold partial rounds that any power-down clears, so software
  powers down only between rounds;
* the result of a merge never depends on what the 1R1W array returns when an
  address is read and written on one edge, because the bypass replaces that
  read;
* a fire leaves the buffer behind every earlier fire of the same partition;
* a mask write and the tokens of its partition are ordered by their use of the
  mask port, so a token read before the write's edge, including one in the
  merge stage at that edge, merges with the old mask, and every later token
  waits behind the re-evaluations;
* a re-evaluation uses the mask that the table holds when it reads, not the
  mask of the write that queued it. A second write to a partition whose
  re-evaluation still waits for room replaces the first mask, and a round that
  was complete under the first mask fires only if its word also holds every
  bit of the second;
* a pass starts at the waiting position. When that is epoch 1 of a partition
  that is then written, the partition is read in epoch 1 first and in epoch 0
  at the end of the pass, and both fires leave the buffer in that order. Epoch 0
  goes first when the queue is empty at the write;
* a mask write that arrives during a pass starts the pass again at its current
  position, whether or not the buffer has room, so the skid head waits until a
  whole pass (256 reads) after the last write of a burst. A pass begins only
  after a re-evaluation has waited for room, but it then lasts as long as the
  writes keep coming. The model reaches a restart with room after a take (a
  check put in for one run failed on it).

What the models leave out
-------------------------

Versions of the message model with two engines, with six tokens per
power-on or with configuration accesses were still growing after more than
three minutes, and its liveness check (every state can reach one with no
dispatch pending) was still running after the search, so it was cut to the
sizes above. It leaves out:

* more than one slice, so the round-robin over four FIFOs is not checked;
* the epoch bit, which only the scoreboard model carries;
* configuration accesses to the masks and the dispatch table, which delay the
  fire path in the way engine credits already do. A mask write can also start
  a fire, which enters the fired-partition buffer like a token's fire and is
  covered by the scoreboard model;
* parity, partition and slot errors;
* core_rst_n, cfg_rst_n and the AXI handshake;
* the full reset (16 cycles) and clearing (128 cycles), cut to 2 and 1 edges;
* deadlock as a liveness property, replaced by the one-step progress check.

The scoreboard model leaves out the following:

* the input, check and value-path registers and tok_ready, since tags enter
  the skid buffer directly;
* the fire stream and its credits;
* mask changes of partition 1, whose writes keep mask 1, since letting both
  masks change took the model past five minutes;
* the AXI side of a mask write, so FIRES, SLOT_ERRORS, the B handshake and the
  dispatch bound after it are not checked;
* slot errors as an output, so the rule that a re-evaluation is never a slot
  error is not checked;
* clearing, and the 128-entry address range, so the pass is 4 reads long
  instead of 256;
* deadlock as a liveness property. Two liveness properties (the queue and the
  skid buffer can always empty) held at the kept size but took the run from
  50 s to 143 s, so they were removed.
