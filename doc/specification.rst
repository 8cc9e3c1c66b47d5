Kirkwall-SIL specification
==========================

Kirkwall-SIL is the sector interleaver for one MRDIMM channel. It takes
640-bit lines from the fabric on the west edge, splits each into two 320-bit
sectors, one for each pseudo-rank, and schedules them onto two
source-synchronous PHY lanes on the east edge, one lane for each DDR5
subchannel. Read sectors come back on the same lanes, cross into core_clk
and are reassembled into lines that leave on the west edge with their tags.
The block is ASAP7, flat, one sign-off level named ``kirkwall``, with 20
SRAM macros. What is seen at the ports and registers is in
*Kirkwall-SIL interface*; this note gives the design behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock
     - Contents
   * - ingress mapper
     - ingress_mapper
     - u_ingress
     - core_clk
     - request skid register, address decode, subchannel select, write-buffer line allocation and write, enqueue
   * - write buffer
     - write_buffer
     - u_write_buffer
     - core_clk
     - 64 lines in ten SRAMs (PR0 bank of five, PR1 bank of five), free list, read-data lane select
   * - scheduler (two)
     - scheduler
     - u_sched_a, u_sched_b
     - core_clk
     - queue of QUEUE_DEPTH entries, age order, bank timers, slot pick, command register, return-line reserve
   * - TX formatter (two)
     - tx_formatter
     - u_tx_a, u_tx_b
     - core_clk, lane branch
     - beat order, parity, 330 launch flops, lane clock gate, forwarded clock
   * - RX capture (two)
     - rx_capture
     - u_rx_a, u_rx_b
     - rx_clk_x
     - 330 capture flops, beat parity check
   * - crossing FIFO (two)
     - crossing_fifo
     - u_fifo_a, u_fifo_b
     - rx_clk_x to core_clk
     - 8 entries of 322 bits, Gray pointers, flush handshake
   * - return buffer
     - return_buffer
     - u_return_buffer
     - core_clk
     - 64 lines in ten SRAMs (PR0 bank, PR1 bank), free list, tag table, return-order queues, bank-phase holding registers, line state, ready queue, egress
   * - register file
     - register_file
     - u_register_file
     - cfg_clk, core_clk
     - register port, timing registers, parameter handshake, counter read handshake, core-side parameter copy
   * - wrappers
     - sram_64x64, clock_gate, sync_cell, reset_sync, clock_forward
     -
     -
     - every SRAM, clock gate, synchronizer and the forwarded-clock cells are instantiated through these

QUEUE_DEPTH is the sizing parameter of the scheduler, within 8 to 32. It is
set from the trial synthesis (see *Size* below).

Slot model
----------

A slot is one core cycle on one lane and carries one sector. The data
buffer multiplexes the two pseudo-ranks, so the slots of a lane alternate
between them. In cycle n lane A's slot belongs to pseudo-rank p(n), which is
cmd_slot_phase as registered one cycle earlier and corrected for the
pipeline, and lane B's slot to the other one. Each subchannel thus offers
each pseudo-rank one slot every two cycles, and in each cycle each
write-buffer bank is read for exactly one lane.

Every sector is one closed-page access: one activate and one column command
with auto-precharge. The scheduler keeps, for each pseudo-rank of its
subchannel, a timer for each of the 32 banks, one for each of the 8 bank
groups, one for the whole pseudo-rank (other bank groups) and the two
turnaround timers. A grant loads each with its interval, for the grant's
direction, and a sector is allowed when all timers that bind it have run
out.

We derive the reset defaults from this model, with the core cycle of
0.909 ns:

- T_SAME_BANK_RD = 53. A closed-page read holds its bank for about the row
  cycle time of 48 ns, 52.8 cycles.
- T_SAME_BANK_WR = 88. A write holds its bank for the row cycle time plus
  the write recovery and the write latency, about 80 ns.
- T_SAME_BG = 2 and T_OTHER_BG = 2. Each pseudo-rank has one slot every two
  cycles, so these values let it use every slot. The activate spacing of a
  real DDR5 part is longer and is left to the PHY (see
  *Kirkwall-SIL integration notes*).
- T_RTW = 8 and T_WTR = 16, about 7 and 15 ns of bus turnaround.
- READ_LATENCY = 40, inside the range of 2 to 59 that the interface note
  gives. A read takes its return-buffer line at its first grant, and its
  second sector is commanded a cycle later. With rx_clk_x at the core
  frequency the line leaves the west port 7 or 8 cycles after that sector
  is back, and it is free again two cycles later. The line is held for
  READ_LATENCY plus 11 or 12 cycles, and at 0.9 lines per cycle the 64
  lines cover 71 cycles, which gives the ceiling of 59. After a lane reset
  the first read command comes about 7 rx_clk_x cycles after the pin rises,
  and the rx port takes words from the eighth edge (*Resets*). At
  READ_LATENCY 0 the first word would arrive about when the FIFO write side
  is released, so the floor of 2 leaves room for a synchronizer that
  resolves a cycle late.
- AGE_LIMIT = 32.

A read stream spread over the banks needs 0.45 lines each cycle on each
subchannel, which is 0.45 sectors each cycle on each pseudo-rank against 0.5
slots. Each read holds its bank for 53 cycles, so 32 banks serve up to 0.6
sectors each cycle, and the stream is limited by the slots, not the banks.

Scheduler
---------

Each scheduler holds QUEUE_DEPTH entries, reads and writes together. An
entry holds the direction, bank, row and column, the tag (read) or
write-buffer line (write), the return-buffer line once allocated (read),
and one pending bit for each pseudo-rank.

In each cycle the scheduler grants the slot of that cycle's pseudo-rank p
to the oldest entry that is eligible for p:

- its sector p is pending;
- every bank, bank-group and turnaround timer of p that binds it has run
  out;
- no older entry to the same line has sector p pending (arrival order for
  one line and one pseudo-rank);
- it was enqueued at least two cycles earlier (a write's line is then in
  the write buffer);
- for a read whose other sector is not yet granted, the subchannel's
  return-line reserve is full;
- the lane is on (CTRL), the parameters are valid, and the quiet time after
  a reset has passed;
- no yield is in force against its direction (below).

The pick is an age-ordered select over QUEUE_DEPTH registered eligibility
bits. Readiness is kept as registered bits for each entry and pseudo-rank,
recomputed every cycle from the timers and the last grants, so the
single-cycle loop holds only the select, the grant and the timer load.
T_OTHER_BG binds every bank of the pseudo-rank and T_SAME_BG every bank of
the group, the granted bank included, so an access in the same group waits
the larger of the two. This is never shorter than the interface note
requires and saves eight timers a pseudo-rank. The loop for one pseudo-rank has two cycles, because its next slot is two cycles
later, so the eligibility bits computed in the cycle after a grant already
see it.

Same-line order is kept by a mask of older entries to the same line, made
by an address compare at enqueue, never in the loop.

A read's first granted sector takes the line in the subchannel's reserve
register, which is refilled from the return buffer's free list in a later
cycle. The two schedulers refill from one free list; the free list serves at
most one of them each cycle, gives the lowest free line, and alternates
its priority between the schedulers after each refill, so two schedulers
can never take one line. The reserve is refilled in the cycle after the request at the earliest,
so one scheduler can take a first sector every second cycle, 0.5 lines a
cycle, against the 0.45 that the read stream needs. When the free list is
empty the reserve stays empty, first
sectors of reads wait, and second sectors, writes and everything else go
on.

Yield. Each entry counts its age in cycles from enqueue (saturating).
Once an entry that is eligible apart from a turnaround timer has reached
AGE_LIMIT, the scheduler takes the oldest such entry and stops granting
sectors of the other direction on that subchannel until both sectors of
that entry have been granted. The turnaround then runs out and the entry is
taken. The yield also ends early when an older entry on the same line must
go first, because that entry may be of the stopped direction, and it goes on
at once with the next aged entry if there is one. This bounds the wait of a
write behind a steady read stream, and of a read behind a steady write
stream, to AGE_LIMIT, one turnaround and one same-bank interval (for the one
grant of the other direction that may still follow), plus the bank timing
of the entry's own sectors.

Each grant is registered and appears on the command port in the next cycle.
A write's grant also sends the line and pseudo-rank to the write buffer. A
read's grant writes the tag into the return buffer's tag table (first
sector) and pushes the line and pseudo-rank into the lane's return-order
queue. An entry leaves the queue when both its sectors are granted; a write
then frees its write-buffer line once its second sector has been read.

Write path
----------

Write data is at the TX pins exactly six cycles after the grant. No stage
may be added.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register at the end of the cycle
   * - 0
     - pick and timer update
     - grant register
   * - 1
     - command port; write-buffer read address to both banks
     - SRAM read address (inside the macro)
   * - 2
     - SRAM read (218 ps from the clock)
     - read-data register, one for each bank
   * - 3
     - lane select and transport east
     - lane sector register
   * - 4
     - beat order and parity
     - formatted word register
   * - 5
     - transport into the launch strip
     - launch flops on the lane clock
   * - 6
     - word at the tx pins
     -

Read path
---------

A line reaches the west port at most 9 cycles after its second sector is at
the rx pins, when the west port is free. No transport stage may be added
between the lanes and the return buffer. The stages and the worst case of 9
cycles are derived under *Read latency* below.

In cycle m lane A may write only the return-buffer bank of pseudo-rank
m mod 2 and lane B only the other one. A sector that arrives in the wrong
phase waits one cycle in a 330-bit holding register while that lane's FIFO
pop is held, and the lane then stays in phase. When the second sector of a
line is written, no other line is waiting and a line may be issued, the
first sector is read from its bank in the same cycle and the second is
forwarded past the SRAM. Otherwise the line enters the ready queue, and both
sectors are read later. The ready queue has 64 entries, so it never
overflows, and the egress takes the oldest ready line first.

The egress register has a skid register of one line behind it, and a line
is issued only while the skid register is empty or no earlier read still
waits at the macro outputs. Both conditions are registered, so
fab_rdata_ready drives only the load enables of the two registers, and a
read that finds both full waits in the macro outputs, which hold their data
until the next read. The skid drains ahead of that read and is bypassed
while empty, so with fab_rdata_ready high a line leaves every cycle and the
read latency is unchanged.

A word popped while its lane's return-order queue is empty is dropped at
the pop and counted, without waiting for its bank phase.

The return buffer keeps for each line its tag and a state for each sector
(outstanding, arrived, lost). A line is complete when neither sector is
outstanding; it returns with fab_rdata_error if a sector is lost or had a
parity or rank error. The line goes back to the free list when it leaves
the west port.

Lane reset. The lane's reset is synchronized into core_clk. A word captured
from the first rx_clk_x edge that samples the pin low reaches the FIFO
output register no earlier than the core_clk edge that shows the reset to
the core, when both clocks run at one frequency, so it is never popped. On
seeing the reset,
the return buffer stops popping that lane's FIFO, marks every sector in the
lane's return-order queue as lost and empties the queue, so every line of
that lane still being assembled becomes an error line that goes to the
ready queue with fab_rdata_error set, and the scheduler
cancels the pending sector of every partly granted read and marks it lost
too. The core then acknowledges the reset to the lane, and only then does
the lane clear its FIFO write pointer. The core clears its read pointer during the
flush and resumes popping once the lane's reset has ended, the synchronized
write pointer has been seen at zero, and every return-order entry pushed
during the flush has been marked lost. The scheduler grants no read on the
subchannel while the lane is in reset, nor for the quiet time after it.
This keeps the FIFO from delivering an old word between the two
synchronizers.

Read latency
~~~~~~~~~~~~

We count the read latency from the rx_clk_x rising edge that captures the
line's second sector at the rx pins to the core_clk rising edge at which the
fabric takes the line, which is the first edge with fab_rdata_valid high.
The first cycle is the lane's own: on its next rising edge the word is
written into the crossing FIFO and the Gray write pointer moves. From there
every core_clk rising edge after that FIFO write counts, up to and including
the one at which the fabric takes the line. A core_clk edge at the same
instant as the FIFO write does not count, because the first synchronizer
stage then takes the old pointer. In silicon that edge may resolve either
way, and we count the later outcome.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Cycles
   * - capture flops and parity check to the FIFO entry and Gray write pointer
     - rx_clk_x
     - 1
   * - first synchronizer stage, on the first core_clk edge after the FIFO write
     - core_clk
     - 1
   * - second synchronizer stage
     - core_clk
     - 1
   * - FIFO output register (fifo_valid), return-order queue head matched
     - core_clk
     - 1 or 2
   * - bank-phase holding register
     - core_clk
     - 0 or 1
   * - second sector written to its bank, first sector read from the other
       bank, second sector forwarded past the SRAM
     - core_clk
     - 1
   * - egress register, fab_rdata_valid high
     - core_clk
     - 1
   * - fabric takes the line
     - core_clk
     - 1
   * - total
     -
     - 7 to 9

The rx_clk_x phase and READ_LATENCY decide in which core cycle the second
sector is popped, and so whether it waits in the holding register. It waits
one cycle when it is popped in the other pseudo-rank's bank phase. When the
line's first sector waits there instead, the second is held back by that
cycle and then arrives in its own phase. The bank phase therefore delays
the second sector by one cycle at most.

The output register takes one word a cycle. With rx_clk_x at the core
frequency one word at most is written into the FIFO between two core_clk
edges, and the phase only moves the first synchronizer edge within the core
cycle after the FIFO write. When rx_clk_x runs slightly faster than
core_clk, or its phase wanders forward through a core_clk edge, two words
can be written within one core cycle. The core then sees both at once, and
the output register pops the second sector a cycle later than its own
crossing allows. With a bank-phase wait of the first sector on top, the
line takes 9 cycles, which is the worst case.

In time, the line is taken one rx_clk_x period, the wait from the FIFO
write to the first synchronizer edge (more than zero and at most one core
period) and 5 to 7 core periods after the capture edge. With rx_clk_x at
the core frequency the count is this time rounded up to whole core periods.
When rx_clk_x runs slower, its cycle is longer than a core cycle, and the
time can exceed the count by the difference of the two periods, which is
2.8 ps for the 0.31% slower lane of the latency run.

The testbench measures this count on every line that meets no other
traffic: fab_rdata_ready is high when the line first shows, and from 16
cycles before its first sector is captured until it is taken no other word
is captured on either lane and no other line leaves the west port. Every
such line above 9 cycles, the requirement, fails, and the latency run
reports the largest count as ``FIGURE read_latency_max_cycles``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Period (shift)
     - Sinks
   * - core_clk
     - input, south edge
     - 0.909 ns
     - 10 ns
     - all core logic, SRAMs, TX launch flops
   * - tx_clk_a, tx_clk_b
     - generated from core_clk, inverted, output on the east edge
     - 0.909 ns
     - 10 ns
     - none (forwarded)
   * - rx_clk_a, rx_clk_b
     - input, east edge, asynchronous
     - 0.909 ns
     - 10 ns
     - capture flops, FIFO write side
   * - cfg_clk
     - input, north edge, asynchronous
     - 5.0 ns
     - 10 ns
     - register port

Each lane's launch flops and its forwarded clock hang on one lane branch of
core_clk, rooted at the lane clock gate (u_lane_clock_gate) near the lane.
The forwarded clock is the branch clock inverted through a short chain of
cells (u_clock_forward) whose delay matches the flops' clock-to-output
path, so the data switch within 90 ps of the falling edge of tx_clk_x at
both corners. The window leaves about 10 ps of setup margin at 60 ps of
skew, so the lane branch is built far tighter than that.

Every tree is held to 60 ps of skew and 380 ps of insertion. The RX window
is counted at the pins, so hold at the slow corner bounds the rx_clk
insertion at the capture flops to about 258 ps less the data path. We plan
for 200 ps, with the FIFO write side inside the same 60 ps of skew.

Crossings
---------

- Timing parameters: cfg_clk to core_clk by a four-phase handshake. The
  parameters are held in the cfg domain while the request is high, and the
  core copies them when the synchronized request rises.
- PARAMS_VALID and the LANE_x_ON bits: static levels, synchronized into
  core_clk.
- Counter reads: a four-phase handshake from cfg_clk, answered by the core
  with the value held until the request falls.
- Crossing FIFO: Gray write pointer into core_clk, Gray read pointer into
  rx_clk_x, each through a two-stage sync_cell, 8 entries of 322 bits (the
  sector, its rank and the parity error flag).
- Lane and core reset indications: levels through sync_cell, and the flush
  acknowledge back into rx_clk_x.
- Status bits read in cfg_clk: levels through sync_cell.

Resets
------

Every domain has its own active-low reset (rst_core_n, rst_rx_a_n,
rst_rx_b_n, rst_cfg_n). Each is synchronized in its own domain by a
reset_sync for assertion and release. Registers outside the synchronizers
use synchronous reset, because ASAP7 has no scan flop with an asynchronous
one.

Each reset_sync gives two outputs: ``reset`` for the logic, and
``refuse``, which is asserted one edge before ``reset`` and released one
edge after it. ``refuse`` rises at the second clock edge after the pin
falls and ``reset`` at the third; on release ``reset`` falls at the third
edge after the pin rises and ``refuse`` at the fourth. In the core
``refuse`` clears fab_req_ready, which fab_wdata_ready equals, the command
register, tx_valid and the egress valid. These are registers, so the ports
are low from the third edge, at which the logic enters reset, and the last
transfer is at that edge. In the cfg domain ``refuse`` masks reg_ack
itself, which is therefore low from the second edge.

- The write-buffer reads and the TX stages (cycles 1 to 5 of the write
  path) are reset by a copy of the core reset delayed by seven cycles on
  assertion.
- The core's parameter copy is cleared by the core reset. The register file
  sees the core reset through a synchronizer and sends the parameters again
  once the core is out of reset and PARAMS_VALID is set.
- A cfg reset clears PARAMS_VALID, which reaches the core as a level, and
  the core stops granting and lowers fab_req_ready. The core copy itself is
  kept.
- The crossing FIFO is cleared while either of its domains is in reset. A
  lane reset is counted in rx_clk cycles and needs its clock running.

Minimum lengths, counted at the pin:

- rst_core_n, 64 core_clk cycles. The logic enters reset 2 cycles after the
  pin, the TX stages 7 cycles after that, and the lane sides of both FIFOs
  must see the reset through their synchronizers (3 rx_clk cycles) and hold
  their write pointers at 0 for 4 more. That is 16 cycles; we specify four
  times as much.
- rst_rx_x_n, 32 rx_clk_x cycles. The lane enters reset in 2 cycles, the
  core sees it in 3 more and acknowledges in 1, the acknowledge takes 3
  rx_clk cycles back, and the cleared write pointer must be seen by the core
  (3 core cycles) before the reset ends. That is 12 cycles; we specify about
  2.5 times as much. The write side is released after the reset. The lane
  leaves reset at the third edge after the pin rises, the core sees that at
  the second core_clk edge after it, ends the flush at the third and drops
  its clear at the fourth, which comes before the seventh rx_clk_x edge
  when both clocks run at one frequency. The clear takes two rx_clk_x edges
  back, so words captured from the eighth edge are written into the FIFO.
  The flush also lasts until every sector that the reset cut off is marked
  lost, one a core cycle from the third core_clk edge after the lane enters
  reset, so a reset shorter than that count releases the write side later
  by the difference.
- rst_cfg_n, 16 cfg_clk cycles (80 ns). The register file enters reset in 2
  cycles, and the core must see PARAMS_VALID fall (3 core cycles) and any
  handshake in flight end, which takes at most 4 cfg_clk cycles.

Floorplan
---------

At about 20,000 scan flops of 0.36 um2 and 65,000 other cells of about
0.08 um2, the cells need about 12,400 um2 at synthesis and the macros
4,700 um2. Hold buffers at the SRAM inputs, scan hold buffers, taps, the
clock trees and repeaters add 15 to 20%, and the 62% target is for the
placed design. The core is therefore about (12,400 x 1.2 + 4,700) / 0.62,
or 31,500 um2, about 150 um wide and 210 um tall. The run records replace
these figures with measured ones.

From west to east:

- West band: fabric input registers and the ingress mapper in the north
  part, read-data egress registers in the south part, matching the pins.
- Return-buffer columns: PR0 and PR1 banks, five SRAMs each stacked north to
  south, pins facing west toward the egress.
- Centre: scheduler A in the north half, scheduler B in the south half,
  register file at the north edge under the register port.
- Write-buffer columns: PR0 and PR1 banks, pins facing east toward the lanes.
- East band: lane A in the north half, lane B in the south half, launch and
  capture flops in a strip along the pins. The placer draws the RX capture
  flops west toward the crossing FIFOs that they feed, so the placement
  script moves each one beside the pin that it samples before
  legalization.

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that
are the block's supply pins. Signals stay on M1 to M7. Over the macro
columns M6 is the only horizontal signal layer, and the westmost column
carries about 1,700 crossing nets against about 1,345 tracks, so its ends
and the gaps between its SRAMs are kept clear for the rest.

Each SRAM is charged 1.5 mW on top of its Liberty power in the IR analysis.
That Liberty charges about 1.3 pJ for each clock edge, or 3 to 6 mW at the
workload, so every SRAM clock is gated by its enable, and the grid over the
return-buffer columns is sized for about 6 mW an SRAM.

Spare cells
~~~~~~~~~~~

Release 1.2 adds a field of spare cells to the routed 1.1 layout, so that
a later fix changes only the metal layers. Each spare is already placed,
powered, clocked and in a scan chain, and a change takes it by rewiring
its pins on M1 to M7.

Every group holds the same 14 cells, all at the ordinary threshold
voltage (RVT). The mix is that of the 1.1 ECO and of the planned ECO-4
fix, widened by the gates that the netlist uses most. Drive strengths are
those that the 1.1 ECO ended with, since an x1 inverter there failed slew
on a new load.

.. list-table::
   :header-rows: 1

   * - Cell
     - Name in the group
     - Area (um2)
     - Leakage at TT (nW)
   * - INVx2
     - inv
     - 0.058
     - 0.051
   * - BUFx4
     - buf
     - 0.102
     - 0.119
   * - NAND2x1
     - nand2
     - 0.087
     - 0.046
   * - NOR2x1
     - nor2
     - 0.087
     - 0.041
   * - AND2x2
     - and2
     - 0.087
     - 0.075
   * - AND3x1
     - and3
     - 0.087
     - 0.050
   * - OR2x2
     - or2
     - 0.087
     - 0.075
   * - AOI21x1
     - aoi21
     - 0.117
     - 0.064
   * - OAI21x1
     - oai21
     - 0.117
     - 0.070
   * - XOR2x2
     - xor2
     - 0.160
     - 0.120
   * - AO21x1
     - ao21
     - 0.087
     - 0.061
   * - SDFHx1
     - flop
     - 0.365
     - 0.135
   * - TIELOx1
     - tie_low
     - 0.044
     - 0.001
   * - TIEHIx1
     - tie_high
     - 0.044
     - 0.000
   * - group
     -
     - 1.531
     - 0.908

Areas are the LEF's, and the group's area is the sum before rounding.
Leakage is the mean over the Liberty states at TT, an estimate, because
each spare sits in its one tied state. Every cell is named
``spare_gNN_NAME`` with its group number, so one pattern (``spare_*``)
names the whole field. The tie-low cell drives every input of the group,
the flop's D included, over the net ``spare_gNN_low``, which carries 25
pins and has no capacitance limit in Liberty. The tie-high cell's output
is open and serves a change that needs a constant 1. Every other output is
open. Every spare and every tie net is dont_touch, so that repair leaves
them alone.

Each spare flop joins a core_clk chain between two of its flops and takes
the next flop's clock leaf and scan enable net. It takes the net that
drove the next flop's SI, hold buffers included, and its QN drives that SI
over ``spare_gNN_scan``. Both ends of the new link are then clocked from
the next flop's leaf, so the link has the hold of a link between
neighbours, and the old link's hold padding stays in front of the spare.
The link must meet these rules:

- Both flops hang on ordinary core_clk leaves, named after core_clk and
  driving no clock gate. Clock gates sit on early leaves so that their
  gated branches land with the other registers, and a flop there would be
  clocked early. The leaves behind a clock gate, the lane branches
  included, are named after the gate's output and are never taken.
- The leaf's flops keep at least 30 ps of setup on the paths that they
  launch and 10 ps of hold on those that they capture, on the start layout
  with the router's extraction. A spare's branch delays its leaf by a few
  ps, and these margins keep that delay from setting a worst path. 135 of
  the 137 ordinary leaves qualify.
- A leaf takes at most three spares, and a chain at most 12.
- Among the links left, the one whose next flop lies nearest the group's
  centre is taken.

The west band and the SRAM channels hold few flops on ordinary leaves, so
there the nearest link can lie 20 to 30 um from the group. A spare flop
that far from its link would load the leaf, and the previous flop's QN,
which is also a functional net, with a long branch. In a first layout with
every flop in its group, one such branch cost a command port path 44 ps
and a leaf 6 ps. So a flop whose link lies more than 8 um from the group's
centre stands beside the link's next flop. On the 1.1 layout 47 flops
stand in their groups and 30 beside their links, 8 to 40 um from their
groups.

The groups stand on a regular grid of 7 columns by 10 rows over the core,
at pitches of 21.75 um and 21.38 um, which puts every point of the open
core within 15.3 um of a grid point. A group may not stand:

- within 2.16 um (the floorplan's halo) of an SRAM, or within 5 um of its
  pin edge, where the hold buffers of its inputs stand;
- east of x = 149.5 um, the lane strips between the launch and capture
  flops and the pins (the westmost launch flop is at 150.7 um);
- over a tile that the 1.0 global route showed at 90% or more of its
  capacity, within 1 um across and 1 um up or down of its centre. The 1.1
  ECO rerouted only 127 nets, so that map still stands for the 1.1
  layout. The tiles at 90% or more all lie over the SRAM columns and in
  the gaps between their SRAMs;
- within 2 um of the core edge.

A grid point that breaks a rule moves to the nearest allowed point, within
12 um. Seven more groups stand beside the lane A and lane B clock gates,
the two lanes' command stages (u_sched_x.cmd_valid), the core and cfg
reset synchronizers and the register port's read-data flops, found by
name. A cell still more than 20 um from every group then gets a group of
its own. The planning script (flow/spare_plan.py) reads the routed 1.1
layout and the congestion map. On them it places 77 groups (70 on the
grid, none dropped, 7 beside those cells, none filled in), and the
farthest standard cell lies 18.3 um from a group's planned centre.
Legalization spreads each group's cells over about 2 um, and the project's
check of the field (checks/spare_field.py) measures the distance again on
the placed layout, against the limit of 20 um.

The stage (flow/eco_spares.tcl) runs on the routed 1.1 database in this
order. It removes the fill, creates and connects the groups at their
centres, sets every start cell FIRM, blocks the lane strips, legalizes the
spares into free sites, and restores the start cells' statuses. It then
routes every net that touches a new cell again. The clock leaves that gain
a spare lose their extracted wires until they are routed, and estimated
wires there shift the clock at the leaf's other sinks, so repair runs only
after this route, on the extracted wires, and only if slew, load, setup or
hold miss. Repair may not move or resize a start cell. The fill is put
back last.

The field's figures, planned on the 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With 77 groups
   * - cells
     - 96,921
     - 97,999 (1,078 spares)
   * - cell and macro area
     - 20,466 um2
     - 20,584 um2 (118 um2 of spares)
   * - utilization (core 152.28 x 213.84 um, 32,564 um2)
     - 62.85%
     - 63.21%
   * - spare area against the core
     -
     - 0.36% (at most 1%)
   * - spare area against the free area (12,098 um2)
     -
     - 0.97%
   * - farthest cell from a group
     -
     - 18.3 um planned, 20 um at most placed
   * - leakage at TT
     -
     - 70 nW (estimate)

The block's power is 112.8 mW at TT, so the leakage is lost in it. The 77
flops' clock pins add 0.32% to the 24,085 flops' clock pins, so the
dynamic power grows by less than that share.

The 17 core_clk chains hold 1,060 to 1,068 flops. Each takes at most 12
spares, so none grows past 1,080, and the shift time, which follows the
longest chain, grows by at most 1.1%. The stage writes the new chain
order, and the scan shift check traces the chains in the netlist. Each
spare adds an inversion, because SDFHx1 has only QN, and the check takes
every chain's polarity from the netlist.

A metal-only change takes a spare as follows. The inputs that it needs are
taken off ``spare_gNN_low`` and put on the change's nets, its output is
connected, and the changed nets are routed again on M2 to M7. A flop that
is taken keeps its clock, its scan enable and its place in the chain, and
only its D moves off the tie net, so neither the tree nor the chains change.
The placement and the base layers stay as they are. Every spare flop is a
core_clk register, so a change that needs a register in cfg_clk or in an
rx_clk domain cannot be made on the metal layers alone.

The ECO-4 fix (the command stage cleared by the core refuse) takes two
spares in the group beside each lane's command stage, group 72 for lane A
and group 73 for lane B, and adds no cell:

- the AND2 (``spare_gNN_and2``) goes in front of cmd_valid's D. The net
  that drives D now drives the AND2's A, and its Y drives D over a new net;
- the BUF (``spare_gNN_buf``) repeats the low-active core refuse and drives
  the AND2's B over a new net. The refuse is driven by eco_core_refuse_nor
  beside the core reset synchronizer and buffered toward the lanes in 1.1.
  Lane A's BUF takes it from the buffered branch 19 um away, and lane B's
  from eco_core_refuse_n itself, 44 um away.

That rewires ten nets: each lane's old D net, the AND2 and BUF output nets
and its tie net, and the two refuse nets, which gain a pin. The command
stage then reads 0 from the third edge of a core reset, because the
refuse rises at the second edge. The fix's own review must still check the
setup slack on cmd_valid's D, which gains a gate and a few um of wire,
the refuse branches' slew, and which commands granted just before a reset
it cuts.

Release 1.3 change
------------------

Release 1.3 clears the command stage with the core refuse, so cmd_x_valid
is 0 from the third edge of every core reset, power-up included. Before it,
the stage was cleared only by the delayed TX reset, and at power-up it was
unknown after edges 3 and 4 (ECO-4 in the design review). The change is
made on the routed 1.2 layout with spares, on the metal layers only. At
power-up this assumes that rst_cfg_n asserts before rst_core_n is
released, as the interface now requires (ECO4-2 in the design review).

Edges count rising core_clk edges from the first one that samples
rst_core_n low, as in the interface.

RTL
~~~

In each scheduler the command register takes a clear of its own:

.. code-block:: verilog

   if (tx_reset | core_refuse) cmd_valid <= 1'b0;
   else                        cmd_valid <= granted;

wb_read_valid and wb_release_valid keep the delayed TX reset alone, so
the write buffer still sees every grant made before the reset. The
scheduler gains the input core_refuse, which the top already has.

In the layout the clear is an AND2 in front of cmd_valid's D. Its A input
takes the net that drove D, which already holds ``granted & ~tx_reset``,
and its B input takes the low-active refuse, ``eco_core_refuse_n``, which
the NOR beside the core reset synchronizer drives and which is low while
``refuse`` is high. D is therefore 0 whenever the core refuses transfers.

Edges
~~~~~

``refuse`` rises after edge 2, so D is 0 before edge 3 and cmd_x_valid is
0 from edge 3. The core logic enters reset at edge 3, so grants stop at
edge 4, and the delayed TX reset holds the stage from edge 10. On release
``refuse`` falls at the fourth edge after rst_core_n rises, and the
scheduler grants nothing then, because the quiet time after a core reset
has begun.

Commands are named below by the edge that puts them, or would have put
them, on cmd_x. Commands up to edge 2 still leave. The grants that would
reach cmd_x at edges 3 and 4 are dropped, at most two a lane. Release 1.1
still put those two on cmd_x, with tx_x_valid already low from edge 3:

- a write among them had no data, and the PHY had to drop it (ECO-2 in the
  design review). It is now not commanded, and the write-buffer read that
  it starts reads a line that the core reset discards;
- a read among them had its return dropped, because the return buffer is
  reset at edge 4 and the quiet time covers every return in flight. It is
  now not commanded, and its request gets no response, as before.

While cmd_x_valid is 0, the other command fields still show the dropped
grant at edges 3 and 4, and are undefined.

cmd_valid also feeds the rank timers, the eligibility of the next slot
and the quiet-time counter inside the scheduler. Each register that reads
it is either held by ``reset``, which wins over a load from edge 4 on, or
loaded again every cycle while the reset lasts, so once the shortest core
reset has ended no state keeps a trace of a dropped command. Only the
ports differ from 1.2.

The interface's reset table follows: commands reach cmd_x the last at edge
2, and a write command at edge -2 or later has no data on tx_x, five at
most on each lane instead of seven. A line's two sectors are granted apart,
so a line written by a command at edge -3 and one at edge -2 is left half
new.

Spares and nets
~~~~~~~~~~~~~~~

The stage finds each lane's command stage by its register name and traces
it from the cmd_x_valid port, and takes the nearest group whose AND2 and
BUF are still free (all inputs on the tie net, output open). On the 1.2
layout that is group 72 for lane A and group 73 for lane B, each about
4 um from its flop.

The refuse is taken from the NOR's own net, eco_core_refuse_n, never from
the buffered branch that feeds the TX lanes' clears. The lane whose group
lies nearer the NOR, lane B, takes it there, 44 um from the nearest pin of
the net, and lane A's BUF repeats lane B's, 58 um further on. The NOR then
drives one new sink, and no path of the TX lanes changes. The first layout
of the stage (run metal-2) took lane A's refuse from the branch 19 um
away, and so slowed the branch's far pins to 277 ps of slew and cut 31 to
41 ps of setup from its other endpoints (ECO4-3 in the design review).

Each lane rewires its old D net, which moves its sink from the flop to
the AND2, the new AND2 output (``eco_cmd_x_valid_next``), the new BUF
output (``eco_cmd_x_refuse_n``) and the group's tie net, which loses three
inputs. With the NOR's net, which gains a sink, that is nine nets. No cell
is added, moved, resized or removed, the fill stays, and the flops keep
their clock, scan enable and chain place.

Every rewired net is routed again in full, and the detailed router also
moves the wires of neighbours where the new wires cause violations, clock
and port nets among them. The wires change on M2 to M7 and the vias on V1
to V6, and a via's M1 enclosure may change at a taken spare's pins, so
the masks of a change start at M1 (the run record keeps the per-layer
comparison of the two GDS).

Figures before the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Derived from the 1.2 layout with the router's extraction before the change
was laid out, and for the wiring above before its own layout (run
metal-3). Lengths are Manhattan distances between the cells, and the
expected figures take an RVT AND2x2 at about 35 ps at SS.

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
   * - lane A old D net, _128116_ to the AND2 (was 45.3 routed to the flop)
     - 46
   * - eco_cmd_a_valid_next
     - 4
   * - eco_cmd_a_refuse_n
     - 2
   * - lane B old D net, _128124_ to the AND2 (was 0.2)
     - 4
   * - eco_cmd_b_valid_next
     - 4
   * - eco_cmd_b_refuse_n, to its AND2 and to lane A's BUF
     - 61
   * - eco_core_refuse_n, new sink
     - +44 at most

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Expected in 1.3
   * - setup on u_sched_a.cmd_valid D at SS (ps)
     - 114.6
     - about 78
   * - setup on u_sched_b.cmd_valid D at SS (ps)
     - 79.9
     - about 43
   * - setup through the refuse to either D at SS (ps)
     - none
     - about 400
   * - hold on either D at FF (ps)
     - 94.3, 79.9
     - no less
   * - eco_core_refuse_n load and slew at SS
     - 27.7 fF, 165 ps
     - at most 36 fF, 215 ps
   * - the TX lanes' refuse branch
     - 25.7 fF, 148 ps
     - unchanged

The slew limit is 320 ps and the NOR's load limit 92 fF, so no branch
needs a buffer, and the BUFx4 drives 61 um with ease. The cmd_x_valid port
paths start at the flop's clock and do not change, so the 360 ps command
budget stands as in 1.2. Hold on the D paths can only grow, since the AND2
adds delay.

The sign-off configuration bounds nets_rerouted at 90: the nine rewired
nets and the neighbours that the router may move, at twice the rate seen
on the first layout (the configuration gives the derivation).

Scan and test
~~~~~~~~~~~~~

The AND2 lies in the functional D path of a scan flop, whose SI and SE do
not change. In capture, eco_core_refuse_n comes from the core reset
synchronizer's scan flops, so both AND2 inputs can be set and the output
is observed in cmd_valid. The tie net still drives the other spares of
the group (22 inputs), and its tie cell stays. Groups 72 and 73 keep 11
free spares each, and every other group its 13.

Size
----

Trial synthesis gave 66,103 cells at QUEUE_DEPTH 24 and 75,849 at 32
(runs trial-1 and trial-2 in the run table). Depth 32, the largest of the
accepted range, comes nearest to the planned 85,000 cells and is set in the
RTL. The throughput target needs 16 or more entries.

Utilization is the area of the logic cells and the macros over the core
area, measured on the routed layout, so taps, fill and decap count as free
area. The target is 62%, held to within 2 points by the floorplan check.
The floorplan sizes the core from the synthesized cell area, with flops
counted at their scan area, times a growth of 1.09 measured from synthesis
to the routed layout, plus the macros. The outline was fixed at RTL freeze
from 20,426 um2 of routed cells and macros, which bounds the die, ring
included, to 33,500 to 35,700 um2.

Test and sign-off names
-----------------------

- Scan: 24 chains, none crossing a clock domain, shared out by flop count
  and stitched by location. Clock-gate test enables are driven by scan_en.
  The shift mode times scan_en as an input with 5 ns of the 10 ns shift
  cycle outside the block, against each chain clock, and the layout repairs
  its hold.
- The workload run prints ``FIGURE read_lines_per_cycle``. The latency run
  prints ``FIGURE write_latency_cycles`` and ``FIGURE
  read_latency_max_cycles``.
- Utilization, skew, insertion delay, SLVT share and the lane windows are
  measured by the project's own scripts.
