Kirkwall-SIL interface
======================

Kirkwall-SIL connects the fabric of one memory channel (west edge) to the
PHY of its two DDR5 subchannels (east edge). The fabric sends 64-byte lines
with 128 bits of ECC. The block splits each line into two 320-bit sectors,
one for each pseudo-rank of the MRDIMM, sends them on the lane of the line's
subchannel and returns read lines with their tags. This note gives all that
is seen at the ports and registers. Cycle numbers count core_clk rising
edges unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 909 ps
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - fab_req_valid
     - in
     - 1
     - core_clk
     - a request is offered
   * - fab_req_ready
     - out
     - 1
     - core_clk
     - the block can take a request (registered)
   * - fab_req_write
     - in
     - 1
     - core_clk
     - 1 for a write, 0 for a read
   * - fab_req_addr
     - in
     - 48
     - core_clk
     - byte address of the line (bits 5:0 are ignored)
   * - fab_req_tag
     - in
     - 10
     - core_clk
     - tag, returned with read data
   * - fab_wdata_valid
     - in
     - 1
     - core_clk
     - write data is offered with a write request
   * - fab_wdata_ready
     - out
     - 1
     - core_clk
     - equal to fab_req_ready
   * - fab_wdata
     - in
     - 640
     - core_clk
     - data 511:0, ECC 639:512
   * - fab_rdata_valid
     - out
     - 1
     - core_clk
     - a read line is offered (registered)
   * - fab_rdata_ready
     - in
     - 1
     - core_clk
     - the fabric takes the line
   * - fab_rdata
     - out
     - 640
     - core_clk
     - data 511:0, ECC 639:512
   * - fab_rdata_tag
     - out
     - 10
     - core_clk
     - tag of the read
   * - fab_rdata_error
     - out
     - 1
     - core_clk
     - the line is lost or damaged, its data is undefined
   * - cfg_clk
     - in
     - 1
     -
     - register clock, 5 ns
   * - rst_cfg_n
     - in
     - 1
     - async
     - register reset, active low
   * - reg_req, reg_write
     - in
     - 1
     - cfg_clk
     - register request and direction
   * - reg_addr
     - in
     - 16
     - cfg_clk
     - byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - read data, valid while reg_ack is high
   * - cmd_x_valid
     - out
     - 1
     - core_clk
     - one access on subchannel x (x is a or b)
   * - cmd_x_write
     - out
     - 1
     - core_clk
     - 1 for a write
   * - cmd_x_rank
     - out
     - 1
     - core_clk
     - pseudo-rank
   * - cmd_x_bank
     - out
     - 5
     - core_clk
     - bank group (4:2) and bank (1:0)
   * - cmd_x_row
     - out
     - 18
     - core_clk
     - row
   * - cmd_x_column
     - out
     - 7
     - core_clk
     - column of the sector
   * - cmd_slot_phase
     - in
     - 1
     - core_clk
     - pseudo-rank of lane A's slot in this cycle, from the PHY
   * - tx_clk_x
     - out
     - 1
     - forwarded
     - inverted lane clock, 909 ps
   * - tx_x_data
     - out
     - 320
     - tx_clk_x
     - eight beats of 40 bits
   * - tx_x_parity
     - out
     - 8
     - tx_clk_x
     - even parity of each beat
   * - tx_x_valid, tx_x_rank
     - out
     - 1
     - tx_clk_x
     - the word carries a sector, and its pseudo-rank
   * - rx_clk_x
     - in
     - 1
     -
     - forwarded by the PHY with read data, 909 ps, any phase
   * - rst_rx_x_n
     - in
     - 1
     - async
     - lane reset, active low
   * - rx_x_data, rx_x_parity, rx_x_valid, rx_x_rank
     - in
     - 320, 8, 1, 1
     - rx_clk_x
     - read sector, in the lane word format
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 24
     - core_clk
     - scan chains

Address map
-----------

The line address is ``fab_req_addr[47:6]``. Bits 47:37 are ignored, so the
channel holds 128 GiB and higher addresses alias.

.. list-table::
   :header-rows: 1

   * - Field
     - Address bits
   * - subchannel (0 is A, 1 is B)
     - 6
   * - bank group
     - 9:7
   * - bank
     - 11:10
   * - column
     - 18:12
   * - row
     - 36:19

Two requests are to the same line when bits 36:6 are equal.

Sectors and lane words
----------------------

Sector 0 holds data 255:0 and ECC 63:0 of the line, and goes to pseudo-rank
0. Sector 1 holds data 511:256 and ECC 127:64, and goes to pseudo-rank 1.
Both sectors use the same bank, row and column.

A sector travels as eight beats of 40 bits. Beat i of sector s carries data
bits 32i+31:32i of the sector's data half and ECC bits 8i+7:8i of the
sector's ECC half, as ``{ecc, data}``. Beat i is ``data[40i+39:40i]`` of the
lane word, and ``parity[i]`` is the XOR of its 40 bits, so every beat with
its parity bit has even parity. The valid and rank bits are not covered by
parity.

Fabric requests and write data
------------------------------

A request transfers in a cycle in which fab_req_valid and fab_req_ready are
both high. The fabric may lower fab_req_valid, or change the request, before
it transfers. A write request transfers only together with its data: the block
takes a write in a cycle in which fab_req_valid, fab_req_write,
fab_wdata_valid and fab_req_ready are all high, and in no other cycle. A
write request offered without fab_wdata_valid waits, and write data offered
without a write request is ignored. fab_wdata_ready always equals
fab_req_ready. The block therefore never owes data to an accepted request.

fab_req_ready is a register. It is low while the ingress holds two requests
that it cannot pass on (its subchannel queue is full, or for a write the
write buffer has no free line), while the core is in reset and for one cycle
after it, and while the timing parameters are not valid in the core. A
request held back this way blocks the requests behind it, whatever their
subchannel. The peak rate is one request each cycle.

Read data
---------

A read line transfers in a cycle in which fab_rdata_valid and
fab_rdata_ready are both high. fab_rdata_valid, fab_rdata, fab_rdata_tag and
fab_rdata_error stay unchanged while the line waits. Lines return in the
order in which they complete, not in request order. Each accepted read
returns exactly once, unless a core reset discards it. A read that returns
with fab_rdata_error high has undefined data. It is caused by a lane reset
that cut one of its sectors off, or by a beat parity error on one of its
sectors.

The fabric may reuse a tag as soon as its line has returned. Two reads in
flight with one tag are allowed; the block does not look at tags, so they
return in completion order and the fabric cannot tell them apart.

Commands and write data on the lanes
------------------------------------

Each granted sector gives one command on the subchannel's command port in
the cycle after its grant. The PHY turns it into an activate and a column
command with auto-precharge (closed page). The command port has no
back-pressure. cmd_x_rank is the pseudo-rank of the slot.

The data of a write command that is on cmd_x in cycle c is at the tx_x pins
in cycle c + 5, which is exactly six cycles after the grant. In every other
cycle tx_x_valid is low and tx_x_data, tx_x_parity and tx_x_rank are
undefined. Every lane output switches within 90 ps of the falling edge of
tx_clk_x at the pins, so the rising edge of tx_clk_x sits in the middle of
the word.

The slot phase follows cmd_slot_phase. The PHY drives it as the pseudo-rank
of lane A's slot in each cycle, and it must alternate every cycle. Lane B's
slot in the same cycle belongs to the other pseudo-rank. While the phase
alternates, a command on cmd_a in cycle c has cmd_a_rank equal to
cmd_slot_phase in cycle c, and one on cmd_b has the inverse. In the cycle
in which cmd_slot_phase first fails to alternate and in the next,
cmd_x_rank keeps the old alternation. The cycle after them carries no
command, and from then on cmd_a_rank equals cmd_slot_phase and cmd_b_rank
its inverse. A phase that the PHY changes after a reset of its own is
followed in this way, and the first grant after a core reset is already
in phase.

Read data on the lanes
----------------------

The DRAM returns the sectors of the read commands of each subchannel in
command order, on rx_x, captured on the rising edge of rx_clk_x, with data
valid from 260 ps before to 260 ps after that edge at the pins. A word with
rx_x_valid high carries one sector. The block expects it at a fixed read
latency (the register READ_LATENCY, in core cycles from the command) but
does not count cycles: each valid word is matched to the oldest read sector
still outstanding on that lane. A word whose rx_x_rank differs from that
sector's pseudo-rank, or whose beats fail their parity, completes the sector
with an error. A valid word that arrives while no read sector is outstanding
on the lane is dropped and counted in DROP_COUNT_X.

A line reaches the west port at most 9 cycles after its second sector is at
the rx pins, when the west port is free. A line that meets other lines at
the west port waits in the ready queue, which delays it by at most one
cycle, plus one for each line that leaves the port before it.

rx_clk_x may stop while no read sector is outstanding on its lane, from the
second cycle after its last valid word, but must run during every reset of
the lane or the core and for 16 of its cycles after it ends.

Ordering and shared resources
-----------------------------

- Two accesses to one line address and one pseudo-rank are commanded in
  arrival order, so a read returns the data of the last write to that line
  accepted before it, sector by sector. A write followed by a read of the
  same line returns the new data.
- Accesses to different lines, or to the two pseudo-ranks of one line, may
  be commanded in any order. A read that follows a write of another line
  may be commanded first.
- The sectors of one line may be commanded in either order and in different
  cycles.
- A reused tag is not compared with the tags in flight. The order in which
  two reads with one tag return is free.
- The return buffer has two banks, one for each pseudo-rank. In each cycle
  one lane writes one bank and the other lane the other bank. Which lane a
  sector waits for is decided inside the block and is not visible except
  as at most one cycle of the 9-cycle budget.
- The last free return-buffer line goes to exactly one read. The two
  subchannels hold one line each in reserve, so they never take the same
  line. A read whose first sector cannot get a line waits in its queue and
  blocks nothing behind it.
- A full write buffer holds back write requests at the ingress, and with
  them every request behind them.
- A write is never starved by reads, nor a read by writes: once an entry
  of a subchannel that is held only by the read-to-write or write-to-read
  turnaround has been queued for AGE_LIMIT cycles, the subchannel takes the
  oldest such entry and grants nothing of the other direction until both
  sectors of that entry have been granted. One grant of the other direction
  may still follow in the cycle after the condition arises. The stop ends
  early if an older request to the same line is still waiting.

Registers
---------

Registers are 32 bits wide at byte addresses, in the cfg_clk domain. Bits
not listed read 0 and ignore writes. An address not listed reads 0 and
ignores writes. Timing values count core cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x4B570001
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0x00000006
     - bit 0 PARAMS_VALID, bit 1 LANE_A_ON, bit 2 LANE_B_ON
   * - 0x0008
     - STATUS
     - RO
     - 0x00000000
     - bit 0 the core has taken the parameters of the last CTRL write with PARAMS_VALID set, clear while PARAMS_VALID is clear and during a core reset; bit 1 core in reset; bit 2 lane A in reset; bit 3 lane B in reset
   * - 0x0010
     - T_SAME_BANK_RD
     - RW
     - 53
     - same bank, after a read (7:0)
   * - 0x0014
     - T_SAME_BANK_WR
     - RW
     - 88
     - same bank, after a write (7:0)
   * - 0x0018
     - T_SAME_BG
     - RW
     - 2
     - other bank of the same bank group (7:0)
   * - 0x001C
     - T_OTHER_BG
     - RW
     - 2
     - bank of another bank group (7:0)
   * - 0x0020
     - T_RTW
     - RW
     - 8
     - read to write, same pseudo-rank (7:0)
   * - 0x0024
     - T_WTR
     - RW
     - 16
     - write to read, same pseudo-rank (7:0)
   * - 0x0028
     - READ_LATENCY
     - RW
     - 40
     - read command to data at the rx pins (7:0)
   * - 0x002C
     - AGE_LIMIT
     - RW
     - 32
     - age at which the turnaround yields (7:0)
   * - 0x0030
     - DROP_COUNT_A
     - RO
     - 0
     - rx words dropped on lane A (15:0, saturating)
   * - 0x0034
     - DROP_COUNT_B
     - RO
     - 0
     - the same on lane B
   * - 0x0038
     - PARITY_COUNT_A
     - RO
     - 0
     - rx sectors with a beat parity error on lane A (15:0, saturating)
   * - 0x003C
     - PARITY_COUNT_B
     - RO
     - 0
     - the same on lane B

An interval is counted from the grant of one sector to the earliest grant of
the next sector in the same pseudo-rank that it binds. A value below 2 acts
as 2. T_SAME_BANK_RD and T_SAME_BANK_WR apply to the same bank, T_SAME_BG to
the other banks of its bank group, and T_OTHER_BG to all other banks. T_RTW
runs from a read to the next write and T_WTR from a write to the next read,
in the same pseudo-rank of the same subchannel. An interval that runs when
the core takes a new parameter set ends no earlier than the smaller of its
old and new values. READ_LATENCY must stay between 2 and 59, because at 0.9
lines per cycle a read holds its return-buffer line for READ_LATENCY plus up
to 12 cycles and the buffer has 64 lines.

Writing CTRL with PARAMS_VALID set sends every timing register to the core,
which takes them in one step and then sets STATUS bit 0. Until then the core
grants nothing and holds fab_req_ready low. After a CTRL write with
PARAMS_VALID clear, grants stop and fab_req_ready is low within 8 cfg_clk
cycles of reg_ack. Timing registers written while
PARAMS_VALID is set reach the core only when CTRL is written again with
PARAMS_VALID set. A lane whose LANE_x_ON bit is clear grants nothing, and
its lane clock stops one core_clk cycle after the bit is seen clear in the
core. In that last cycle tx_x_valid goes low, so it is low while the lane is
off, and tx_clk_x then stops high with tx_x_data, tx_x_parity and tx_x_rank
holding undefined values. A write whose data is due after the bit has
crossed into the core is not sent, so software clears a lane bit only when
its subchannel has no writes in flight. A write is in flight from its
acceptance until its data has left on tx_x. Once software has stopped
sending writes to the subchannel and a read of the line of each of them has
returned, none is in flight. From the tenth core_clk edge after reg_ack of
the CTRL write that clears the bit, tx_x_valid is low until the bit is set
again. cmd_x_valid is 0 from the eleventh core_clk edge after reg_ack of
the CTRL write that clears the bit, and tx_clk_x is stopped high from the
twelfth. After a CTRL write that sets it, tx_clk_x runs from the twelfth
core_clk edge after reg_ack.

The counters live in the core. A read of 0x0030 to 0x003C waits for the
value to cross from the core, so its acknowledge comes within 10 cfg_clk
cycles of the request, and it reads 0 while the core is in reset. A write
of CTRL is acknowledged once any parameter transfer in flight has ended.

The core takes the parameter set of the last CTRL write with PARAMS_VALID
set, also when it sends them again after a core reset; timing registers
written since then reach the core only with the next such write.

The register handshake has four phases: the requester raises reg_req with
reg_write, reg_addr and reg_wdata stable; the block raises reg_ack, with
reg_rdata valid for a read; the requester lowers reg_req; the block lowers
reg_ack. A new request waits for reg_ack to be low.

Resets
------

Each reset input is asynchronous and active low. The block synchronizes the
assertion and the release of each in its own clock, and the logic behind a
reset is in reset from the third edge of its clock after the pin falls
until the third edge after the pin rises. Every clock must run during a
reset. Lengths are counted at the pin.

Edges below are rising core_clk edges counted from the first edge that
samples the fall of rst_core_n as low (edge 1). A fall inside that edge's
setup window may be sampled one edge later, and every count then moves by
one.

fab_req_ready, fab_wdata_ready, cmd_x_valid, tx_x_valid and fab_rdata_valid
are low from edge 3, the edge at which the core logic enters reset, so the
last transfer is at edge 3, and a read line not taken by then is discarded.
They stay low at least until the fourth edge after rst_core_n rises. At
power-up the outputs are undefined until the reset has acted, and these five
hold their low values from edge 3 in the same way, whatever the block held.
While cmd_x_valid is 0 the other command fields are undefined, and while
fab_rdata_valid is 0 so are the lines that go with it.

At power-up rst_cfg_n must assert before rst_core_n is released. After a
core reset that ends before the cfg reset has ever asserted, CTRL is still
unknown, so the core may take an unknown parameter set, and fab_req_ready
and cmd_x are undefined until the cfg reset has acted.

tx_x_valid is held low in this way whatever CTRL holds and whenever
rst_cfg_n asserts, and it stays low until the first write data after the
reset is due.
The lane clock gate passes core_clk while the core refuses transfers, from
edge 3 until the fourth edge after rst_core_n rises, and the launch flop of
tx_x_valid is cleared in that window, so tx_clk_x runs there whatever
LANE_x_ON holds. tx_clk_x is undefined before edge 3. After a core reset
that ends before rst_cfg_n has ever asserted, the lane bits are unknown, so
tx_clk_x may run or stop until the cfg reset's lane bits have crossed,
while tx_x_valid stays low. tx_x_data, tx_x_parity and tx_x_rank are
undefined while tx_x_valid is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What a reset of this domain alone does
   * - rst_core_n
     - 64 core_clk cycles
     - discards every queued request and every line in the write and return buffers; accepted requests that have not returned get no response; commands leave on cmd_x up to edge 2, and the grants that would have left at edges 3 and 4 are dropped, with no response to their requests; tx_x_valid is low from edge 3, so a write command that edge -2 or a later edge puts on cmd_x (edge 0 being the last edge before the fall) has no data on tx_x, at most five a lane, and the PHY must not write that burst; each sector of a line is commanded on its own, so a line being written when the reset falls may be left with one sector new and one old (a read command granted just before the reset may still appear, and its data is dropped); clears the crossing FIFOs and DROP and PARITY counters; clears the core's copy of the parameters, which the register file sends again unasked
   * - rst_rx_a_n, rst_rx_b_n
     - 32 rx_clk_x cycles
     - clears the lane's capture stage and crossing FIFO; every read of that subchannel with a sector outstanding on the lane, or with one sector granted and the other still queued, returns with fab_rdata_error; reads not yet granted stay queued
   * - rst_cfg_n
     - 16 cfg_clk cycles
     - restores every register to its reset value; the core keeps its copy of the parameters, but grants stop and fab_req_ready is low within 8 cfg_clk cycles of the fall of rst_cfg_n, until CTRL is written with PARAMS_VALID set

After every reset of the core or of a lane, the scheduler of the subchannel
concerned grants nothing for a quiet time. The scheduler of a lane in reset grants
nothing, and the quiet time after a lane reset lasts until READ_LATENCY
plus 16 cycles have passed since the last read command on that
subchannel. After a core reset it is the largest of T_SAME_BANK_RD,
T_SAME_BANK_WR, T_RTW, T_WTR and READ_LATENCY, plus 16, counted from the
moment the core has taken the parameters, so that no bank is accessed
inside an interval that began before the reset, and every read return
still in flight arrives while nothing is outstanding and is dropped.

A core reset leaves no trace of the state before it. The same requests,
made at the same times relative to the end of the reset, give the same
commands on cmd_x whatever traffic came before it and whatever the reset's
length beyond its minimum.

reg_ack is low from the second cfg_clk edge after rst_cfg_n falls until the
fourth edge after it rises, so the last register access ends at the second
edge. A register request may be made in the first cfg_clk cycle after a
reset ends. The words on rx_x are ignored from the first rx_clk_x edge that
samples rst_rx_x_n low. After a lane reset the rx port takes words, and
counts stray ones, again from the eighth rx_clk_x edge after rst_rx_x_n
rises. The core marks the read sectors that the reset cut off as lost, one
a cycle, and the port opens about one edge later for each of them beyond
the length of the reset in rx_clk_x cycles.

Scan
----

In the shift mode scan_en is 1, every clock pin runs at 100 MHz, and the 24
chains shift from scan_in to scan_out on the rising edge of the clock of
their domain. Each chain lies in one clock domain. The lane clock gates and
every other clock gate pass the clock while scan_en is 1. In functional mode
scan_en must be 0.
