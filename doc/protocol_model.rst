Protocol model
==============

The ordering rules of the scheduler, the write buffer and the return buffer are checked in two Murphi models before the scheduler RTL is written. Both are explicit-state models for rumur. ``make -f model/murphi/model.mk model`` builds and runs both with two threads and fails when either reports a violated invariant, an error statement, a deadlock or a run longer than five minutes. The models and the make include are in ``model/murphi/``, and the verifiers and their logs are written to ``build/model/``.

Message model
-------------

The message model (``messages.m``) holds one subchannel with its lane and treats every step as one atomic message. It contains:

- fabric reads with two tags and fabric writes, to two line addresses, both on the subchannel
- a queue of 2 entries with a pending bit per sector, a write buffer of 2 lines and a return buffer of 2 lines with one reserve register
- the lane as an ordered channel of up to 2 commands and return words, and the DRAM, which executes commands in order
- the return-order queue, one lane reset and one core reset

The scheduler may grant any sector that the rules allow, in any order, so every slot choice that the cycle-level scheduler could make is covered. A write is accepted together with its data, and its data is the inverse of the latest accepted data for that line, so that two consecutive writes to one line can always be told apart.

The model checks:

- ownership: a return line or write line is held by at most one request, the reserve line is unowned, every outstanding tag is held by exactly one queued read or return line, and no tag is in flight twice
- data: every sector of a read returned without error carries the latest write to that line accepted before the read (after a core reset, the latest write granted)
- order: same line and pseudo-rank are granted in arrival order, checked as an error at the grant
- unexpected messages: a return word whose pseudo-rank differs from the return-order queue, a word for a line that does not expect that sector, a word written into the line of another address, and read data for a tag that is not outstanding
- deadlock: no reachable state without an enabled rule

After a lane reset or a core reset the model marks every command and return word still on the lane as old, and no read is granted while an old read is on the lane. This is the condition that the quiet window (read latency plus margin after the last read command) must guarantee. The window length itself is derived in the specification and is not checked here.

Pipeline model
--------------

The pipeline model (``pipeline.m``) steps both subchannels one core cycle at a time in a single rule. The inputs chosen freely each cycle are the fabric request (none, or a read or write on either subchannel), fabric read-data ready, and whether lane B's next word crosses in k or k+1 cycles. Lane A always crosses in k cycles, which covers every relative phase of the two lanes. Each cycle runs in this order: egress, return-buffer writes, crossing, slot grants, reserve refill, write-line write, request acceptance.

It contains:

- two subchannels with one line address each, a queue of 2 entries each, and the slot pseudo-rank alternating per subchannel
- a shared write buffer of 2 lines, written in the cycle after acceptance, and a shared return buffer of 2 lines with one reserve register per scheduler
- a read latency of 1 cycle and k of 1 cycle, a crossing FIFO of 3 words, a holding register and a return-order queue per lane
- a ready queue and one egress with back-pressure in any cycle
- the read-to-write and write-to-read turnaround of 1 cycle, an age per entry and the starvation hold at an age of 1

It checks that a return line or write line is held by at most one request, that read data returns only for an outstanding tag and with the latest accepted write of its line, and that same line and pseudo-rank are granted in arrival order. It also checks:

- no return-buffer bank written twice in one cycle, and no bank written out of phase
- no two schedulers own one return line, and each reserve line is held by its own scheduler
- no sector lost: a FIFO overflow, a word with no return-order entry and a word matched to another read are errors
- no entry is blocked by the turnaround alone for 3 or more cycles

Results
-------

Both models pass with every rule switch at its correct value.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Threads
   * - message model
     - 9,644,900
     - 43,395,394
     - 123 s
     - 2
   * - pipeline model
     - 795,494
     - 15,909,880
     - 105 s
     - 2

The whole ``make`` run takes about 236 s.

Each rule switch was set false once from the command line, to show that the models fail on a broken rule. The committed files keep every switch true.

.. list-table::
   :header-rows: 1

   * - Model
     - Switch set false
     - Printed error
     - States to the error
   * - message model
     - ``QUIET_RULE``
     - return word pseudo-rank differs from the return-order queue
     - 13,550
   * - message model
     - ``TX_HOLD_RULE``
     - read returned data other than the latest write before it
     - 187,446
   * - message model
     - ``CANCEL_RULE``
     - invariant "queued read owns its return line" failed
     - 155
   * - pipeline model
     - ``RESERVE_RULE``
     - two schedulers own one return line
     - 6,782
   * - pipeline model
     - ``PHASE_RULE``
     - return-buffer bank written twice in one cycle
     - 2,679
   * - pipeline model
     - ``ORDER_RULE``
     - same line and pseudo-rank granted out of arrival order
     - 1,069

The ``QUIET_RULE`` trace is short. A read of pseudo-rank 0 is granted and commanded, the lane is reset, a second read to the same line is granted its pseudo-rank 1 sector at once, and the old pseudo-rank 0 word then pops the second read's return-order entry. In the ``TX_HOLD_RULE`` run the TX stages drop a granted write at a core reset, so a later read returns the data from before that write. In the ``CANCEL_RULE`` run a partly granted read keeps its pending sector after its line has become an error line.

``ORDER_RULE`` of the message model was not run in the broken setting. With ``STARVATION_RULE`` false the pipeline model still passes with the same 795,494 states, so at this size the starvation hold is never set and the model does not exercise it. Two queue entries and two return lines cannot sustain the read stream that holds a write behind the turnaround, and the testbench must cover the starvation rule (case 6).

Neither model found a counterexample to the rules as they stand, so no change to the rules is proposed.

Decisions
---------

The models needed these choices, which the specification must state:

- A word popped while the return-order queue of its lane is empty is dropped at the pop, without waiting for its bank phase.
- The reserve refill takes the lowest free line and alternates its priority between the schedulers after each refill.
- The starvation hold stops the direction opposite to the aged entry and ends at the next grant in the direction of the aged entry.
- A lane reset turns every line of that lane that is still being assembled into an error line, which goes to the ready queue with ``fab_rdata_error`` set. These are exactly the reads with a sector in the return-order queue or only partly granted.
- A core reset clears the queues, both buffers, the reserve registers and the return-order queues. The fabric regards every outstanding read tag as ended by the reset.
- The data check uses arrival order. Under the order rule the latest write accepted before a read is also the latest granted before it, except after a core reset, which discards writes that were accepted but not granted.

What the models leave out
-------------------------

- Bank timing (same-bank and bank-group intervals) is left out of both models. The message model grants in any order, which covers any bank-timing stall.
- The pipeline model has no lane or core reset. Resets are covered only by the message model, at message level.
- The pipeline model has one line address per subchannel, so passing between two addresses on one subchannel is covered only by the message model.
- Neither model checks that every accepted request completes (a liveness property). With rumur the liveness pass of the message model ran far past five minutes and was removed. The message model checks only that no state is stuck.
- The handshake at the reset edge (the port registers cleared by the refuse, so that the last transfer is at the edge at which the logic enters reset) is below the level of the message model.

Cases for the testbench
-----------------------

1. Lane reset with an old read in flight (DR-2). Stimulus: two reads to one line address on subchannel A, the first read's sector of pseudo-rank 0 granted, then a lane reset of A before its data returns, then the second read granted in the first cycle allowed. Expected: the first read returns with ``fab_rdata_error`` set and its own tag, the old sector is dropped and counted, and the second read returns with the data of that line and no error.
2. Last return line taken by both schedulers (DR-4). Stimulus: hold ``fab_rdata_ready`` low until all but two return lines are taken, then issue reads on both subchannels so that both grant a first sector in the same cycle, then release. Expected: every tag returns once with its own data, and no read is granted its first sector while its scheduler has no reserved line.
3. Both lanes writing one return-buffer bank (DR-1). Stimulus: both lanes streaming reads, lane B crossing one cycle later than lane A, so that lane A's pseudo-rank 1 sector and lane B's pseudo-rank 1 sector reach the return buffer in the same cycle. Expected: one of them waits one cycle in its holding register, no sector is lost, and every line returns with its own data.
4. Core reset with a granted write on its way to the lane (DR-6). Stimulus: a write granted both sectors, a core reset within the write latency of the grant, then a read of that line after the reset. Expected: the DRAM model sees the write command with its data exactly on time, and the read returns the data of that write.
5. Lane reset with a partly granted read (DR-2). Stimulus: a read granted its sector of one pseudo-rank and still pending on the other, then a lane reset, then further reads on that subchannel. Expected: the read returns once with ``fab_rdata_error`` set and its own tag, its pending sector is never granted, and its return line is not written again after it is freed.
6. Write behind a read stream (starvation). Stimulus: one write queued on a subchannel while reads to other lines are granted in every slot, with a turnaround longer than one slot. Expected: once the write reaches the age limit no further read is granted on that subchannel until the write is granted, and the write is granted within the age limit plus the read-to-write turnaround.
