Kirkwall-SIL integration notes
==============================

Kirkwall-SIL is one flat hardened block, one for each memory channel. These
notes are for the chip that places twelve of them and for the PHY and
fabric around each. Port timing and protocols are in *Kirkwall-SIL
interface*. The figures here are those of release 1.4 (the 1.3 layout with
the egress register's clear made on two more spares, commit 5e21cfe), from
its release run release-8: the sign-off command's report and the project's
checks that ``make signoff`` runs after it on the command's SPEF. Where a
figure is release 1.0's (run release-1) or release 1.3's (run release-7),
it is marked.

Views
-----

``make handoff`` writes every view of the release 1.4 layout (the second
metal-only change, on the 1.3 layout) into build/handoff. The abstract and
the timing models are also committed in views/. They are generated files, which
``make handoff`` rewrites and the sign-off command holds equal to the ones
just rebuilt. The netlists, constraints, SPEF and GDS stay in build/handoff
and are not committed.

views/1.0 to views/1.3 keep the abstracts and models of the earlier
releases, which their configurations hold equal to the views that ``make
signoff-1.0`` to ``make signoff-1.3`` rebuild from their layouts. The abstract is the same in every release. The models
differ a little in their table values and in the set and order of table
templates, so each release keeps its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - Committed in
     - Corner
     - Mode
   * - kirkwall.gds
     - merged layout
     - make handoff
     - no
     - all
     - all
   * - kirkwall.lef
     - abstract: pins, obstructions on M1 to M7, VDD and VSS on M8 and M9
     - make handoff
     - views/
     - all
     - all
   * - kirkwall.v, kirkwall_physical.v
     - netlist without and with taps, fill and decap
     - make handoff
     - no
     - all
     - all
   * - kirkwall_func.sdc, kirkwall_shift.sdc
     - standalone constraints, budgets as numbers against a register clock pin
     - make handoff
     - no
     - all
     - func, shift
   * - kirkwall_SS.lib, kirkwall_TT.lib, kirkwall_FF.lib
     - timing models written without driving cells
     - make handoff
     - views/
     - SS, TT, FF
     - func
   * - kirkwall_SS.spef, kirkwall_TT.spef, kirkwall_FF.spef
     - OpenROAD's extraction of the final DEF, equal to the sign-off run's
     - make handoff
     - no
     - SS, TT, FF
     - all

The timing models are compared with flat timing of the routed block by
``make model-check``. What the chip must add to them, and where they differ
from flat timing, is listed under *Timing models against flat timing* below.

Outline and pins
----------------

The outline is 156.6 by 218.16 um with its origin at the lower left corner.
The block's cells and macros lie in a core 2.16 um inside the outline on
every side. Signal pins sit on the outline, each 0.07 or 0.084 um deep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - Spacing on one layer (um)
   * - west
     - fabric: requests and write data on the north half, read data on the
       south half
     - M4, M6
     - 1,356
     - 0.26 to 0.32
   * - east
     - lane A and its command port on the north half, lane B and its
       command port on the south half, cmd_slot_phase at the middle
     - M4, M6
     - 1,393
     - 0.26 to 0.32
   * - north
     - register port, cfg_clk, rst_cfg_n, over the middle 30% of the edge
     - M5, M7
     - 85
     - 1.1
   * - south
     - core_clk, rst_core_n and scan_en at the middle, scan_in and scan_out
       of each chain side by side
     - M5, M7
     - 51
     - 5.8

No pin lies within 4 um of a corner. The bits of the two line ports are
ordered by the SRAM row that holds them, and the TX and RX bits of a lane
alternate, so the fabric and the PHY can meet their pins straight on.

Supply pins
-----------

VDD and VSS are pins only on the M8 and M9 straps, which cover the block
as a mesh. Beneath them the block's own grid (M1 and M2 rails, M5, M6 and
M7 straps, and the SRAM straps) lies under the M1 to M7 obstructions.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap centre (um)
     - Length
   * - VDD
     - M9
     - north to south
     - 7
     - 1.6
     - 21.6
     - x = 16.96
     - y = 2.15 to 216.01
   * - VSS
     - M9
     - north to south
     - 7
     - 1.6
     - 21.6
     - x = 6.16
     - y = 2.15 to 216.01
   * - VDD
     - M8
     - east to west
     - 10
     - 1.6
     - 21.6
     - y = 16.96
     - x = 2.16 to 154.44
   * - VSS
     - M8
     - east to west
     - 10
     - 1.6
     - 21.6
     - y = 6.16
     - x = 2.16 to 154.44

VDD and VSS straps alternate every 10.8 um on both layers. The straps end
inside the outline, so the chip's grid cannot join them at the edges and
must reach them from above, on M9 and M8 as the straps run. Over a copy
of the block the chip may place supply metal on M9 only on top of the
block's M9 straps of the same net (same x and width), and on M8 only on top
of its M8 straps, because any other supply shape on these layers would
cross a strap of the other net.

The static IR drop limit of the specification is 2% on each rail for the
chip and the block together, since their drops add. Sign-off feeds each net
at the block pins on their highest layer, because the sign-off
configuration names no power sources. In release-7 it held each of the
seven M9 straps of each net at the ideal supply (0.70 V at TT) over its
whole length, at 112.8 mW on the workload, and release-8 gave the same
drops. The block's share and what is left for the chip are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, release-7 and release-8
     - Worst point in the block
     - Left for the chip's grid
   * - VDD
     - 1.63% (11.4 mV)
     - u_return_buffer.u_pr0_sram1
     - 0.37% (2.6 mV)
   * - VSS
     - 1.48% (10.4 mV)
     - u_return_buffer.u_pr0_sram4
     - 0.52% (3.6 mV)

The chip's share is counted from its supply to each M9 strap, and must
hold at every point along every strap, because the block's figure takes
each strap as an equipotential. One copy draws about 161 mA at TT (112.8 mW
at 0.70 V), and twelve copies about 1.9 A. These figures rest on the SRAM's
typical-only model plus 1.5 mW for each SRAM, so they are estimates.

Placing the twelve copies
-------------------------

Each placement must keep the following.

- The abstract obstructs M1 to M7 over the whole outline, pins included.
  The chip must place and route nothing on M1 to M7 over the block, and it
  reaches each pin from outside the outline on the pin's own layer: M4 and
  M6 on the west and east edges, M5 and M7 on the north and south edges.
- The block needs no halo for its own sake. Its cells stay 2.16 um inside
  the outline, so chip cells and rows may abut it. Where the chip's wires
  do not meet the pins straight on, it needs a channel beside the edge in
  which each turning bit takes one M5 or M7 track (0.048 or 0.064 um). All
  1,356 fabric bits turning would need a channel of about 76 um on the
  west edge, and the 703 bits of its north half about 39 um. Another
  block's obstructions must stay out of that channel.
- The chip may route over the block on M8 and above only, in the room that
  the straps leave. A wire beside a 1.6 um strap must keep 1.0 um from it
  (the wide-metal spacing of ASAP7's M8 and M9 over a parallel run), so
  each 9.2 um gap between straps leaves 7.2 um, about 90 tracks at the
  0.08 um pitch.
- The block's extraction had nothing above M7 but its own straps. Wires
  that the chip routes over it add coupling that the release-8 margins do
  not include, so the chip's own timing must use its own extraction.
- Hold inside the block is met by 6.2 ps at FF on a scan stitch and by
  10.8 ps on the worst register-file path (release-8, *Release 1.4
  sign-off*; the same in release-7, release-6, release-5 and release-1). The slews at
  the pins and the wires over
  the block differ in the chip, so a flat run of the chip should confirm
  hold inside each copy.
- Only the R0 orientation was laid out and signed off. The flow places
  pins, macros and grid in one outline at the origin, and the abstract
  states no SYMMETRY. A mirrored copy moves its pins to the opposite edge
  and shifts its straps against the 21.6 um pitch (under MY the first VDD
  strap on M9 is centred 10.04 um from the west edge instead of 16.96 um),
  so the chip must offset the copy or its grid to match, and the copy
  rests on the chip's own DRC, LVS and timing.

Clocks
------

- core_clk enters at the south edge. The block's trees are built for 60 ps
  of skew and at most 380 ps of insertion, and the chip balances its own
  tree to the arrival at the block's port registers given below.
- rx_clk_a and rx_clk_b come from the PHY with the read data and may have
  any phase. tx_clk_a and tx_clk_b are forwarded by the block with the
  write data, inverted, so their rising edge is near the middle of each
  word.
- cfg_clk is asynchronous to all other clocks and is used only by the
  register port.

Clock insertion at the port registers
-------------------------------------

The table gives the clock arrival at the clock pins of the registers that
paths from a port group's inputs end at, or that paths to its outputs start
from. Clocks are propagated from their clock port through the block's tree,
with the wires that the sign-off command extracted in release-8 and without derates (rising edge,
late arrival). ``make port-insertion`` writes these figures, and ``make
signoff`` runs it after the sign-off command. It fails when a group finds
no register or a clock pin has no extracted wire.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - SS min (ps)
     - SS mean (ps)
     - SS max (ps)
     - FF min (ps)
     - FF mean (ps)
     - FF max (ps)
   * - fabric (fab_*)
     - core_clk
     - 2,022
     - 212.9
     - 218.7
     - 226.7
     - 131.9
     - 141.2
     - 149.0
   * - command (cmd_*, cmd_slot_phase)
     - core_clk
     - 67
     - 213.8
     - 219.7
     - 228.4
     - 140.2
     - 144.2
     - 151.7
   * - register (reg_*)
     - cfg_clk
     - 108
     - 104.5
     - 107.3
     - 108.6
     - 64.7
     - 67.7
     - 69.0
   * - lane A TX launch
     - core_clk, lane A branch
     - 330
     - 218.8
     - 220.5
     - 221.7
     - 143.1
     - 145.6
     - 147.5
   * - lane B TX launch
     - core_clk, lane B branch
     - 330
     - 217.6
     - 220.9
     - 224.2
     - 141.6
     - 144.6
     - 147.2
   * - lane A RX capture
     - rx_clk_a
     - 330
     - 190.1
     - 194.2
     - 199.3
     - 127.9
     - 130.0
     - 132.3
   * - lane B RX capture
     - rx_clk_b
     - 330
     - 164.4
     - 169.7
     - 175.2
     - 95.1
     - 99.6
     - 102.2

The chip balances its core_clk tree so that its registers facing the
fabric and the command port see the clock about when these do, 218.7 ps
after the block's core_clk pin at SS and 141.2 ps at FF. Any difference
uses up part of the port budgets of *Kirkwall-SIL interface*. The lane
windows are counted at the pins against the lane clocks, so the PHY needs
none of the lane rows. They show where the lane branches and the RX trees
sit against the clock pins.

Lane timing at the pins
-----------------------

Worst margin of each lane against its window in release-8, from ``make
lane-summary`` (see *Kirkwall-SIL lane summary*). The late side is the
setup check and the early side the hold check, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Lane
     - Path
     - Late, SS (ps)
     - Early, SS (ps)
     - Late, FF (ps)
     - Early, FF (ps)
   * - A
     - TX
     - 50.2
     - 45.9
     - 47.7
     - 70.3
   * - A
     - RX
     - 267.4
     - 61.4
     - 283.8
     - 118.3
   * - B
     - TX
     - 49.7
     - 42.3
     - 47.5
     - 68.4
   * - B
     - RX
     - 256.7
     - 81.5
     - 261.6
     - 149.5

Scan
----

The block has 24 scan chains, each inside one clock domain: chains 0 to 16
on core_clk, 17 to 19 on rx_clk_a, 20 to 22 on rx_clk_b and 23 on cfg_clk.
scan_in and scan_out of each chain sit side by side on the south edge. In
the shift mode every clock pin runs at 100 MHz and the tester drives and
samples each chain on its own clock, with 5 ns of the cycle outside the
block on each side.

scan_en drives every scan flop and the test enable of every clock gate. It
is timed in the shift mode as an input with the same 5 ns budget against
each chain clock, so the tester may switch it up to 5 ns before the next
rising edge of the shift clocks, and that edge can be the capture edge. No
extra settle cycles are needed at 100 MHz. Its tree reaches the latest
enable 1.75 ns after the pin at SS (release-8, as in release-1), so a tester that
captures at a shorter period must leave scan_en that long, plus the flop's
setup time, before the capture edge. Capture at the functional period is
not a mode of this block and is not timed.

Spare cells
-----------

Release 1.2 carries 77 groups of spare cells in the base layers, so that a
later fix to the block can be made on the metal layers alone and the chip
keeps its masks below M1. Each group holds INVx2, BUFx4, NAND2x1, NOR2x1,
AND2x2, AND3x1, OR2x2, AOI21x1, OAI21x1, XOR2x2, AO21x1, one SDFHx1 scan
flop and a tie-low and a tie-high cell, all RVT, named ``spare_gNN_NAME``.
They stand on a grid of 7 by 10 points over the core, clear of the SRAMs
and of the lane strips along the east edge, and beside the two lane clock
gates, the two command stages, the core and cfg reset synchronizers and
the register port. No standard cell lies more than 20 um from a group
(*Kirkwall-SIL specification*, Spare cells, gives the rules and figures).

Every spare input sits on its group's tie-low net and every gate output is
open. Each spare flop is clocked from an ordinary core_clk leaf, has its D
on the tie net and is a bit of a core_clk scan chain, so the chain lengths
at the scan ports include the spares (1,060 to 1,079 flops on core_clk).
The tester's patterns must count them: a spare flop shifts like any other
bit and captures 0. Where the nearest chain link was far from its group,
the flop stands beside that link, up to 40 um from its group.

A metal-only change takes a spare by moving the inputs that it needs off
the tie net onto the change's nets, connecting its output and routing the
changed nets on M2 to M7. A spare flop that is taken keeps its clock, scan
enable and chain position, so neither the clock tree nor the scan chains
change. No spare flop is on cfg_clk or an rx_clk, so a fix that needs a
register in those domains needs new placement.

Release 1.3 was the first such change (the command stage cleared by the
core refuse). It takes the AND2 and the BUF of groups 72 and 73, adds,
moves and resizes no cell, and leaves the fill and the power grid as they
were. What it cost:

- Masks. The 1.3 GDS differs from the 1.2 GDS on M2 to M7 and on V1 to
  V6, and the changed VIA12 cells carry M1 enclosures at the spares' pins,
  so the change needs new masks from M1 up, 13 in all. No cell below the
  top differs (make metal-gds-diff).
- Wiring. Nine nets are rewired, and the router moved the wires of nine
  neighbours, so 18 nets differ in all. The longest rewired net is the
  core refuse, 145 um from the reset synchronizer to the lanes.
- Spares. Groups 72 and 73 keep 11 free spares each, their INV, NAND2,
  NOR2, AND3, OR2, AOI21, OAI21, XOR2, AO21, flop and tie-high.

Release 1.4 is the second (the read-data egress register cleared by the
core refuse). It takes the AND2 of group 35 beside the register and the
BUF of group 74 beside the refuse NOR, and again adds, moves and resizes
no cell. What it cost:

- Masks. M2 to M7 and V1 to V6, with M1 enclosures in the changed VIA12
  cells, so again new masks from M1 up, 13 in all, and no cell below the
  top differs (make egress-gds-diff).
- Wiring. Six nets are rewired and the sign-off command counts 12 nets
  rerouted against the 1.3 layout. The longest new wire is the repeated
  refuse, 116 um from group 74 to group 35.
- Spares. Groups 35 and 74 keep 12 free spares each, and every group not
  named here keeps its 13. The field holds 995 free spares.

Bring-up
--------

1. Hold all four resets for at least their minimum lengths with every clock
   running and scan_en low (*Kirkwall-SIL interface*, Resets).
2. Program the timing registers for the fitted DRAM, then write CTRL with
   PARAMS_VALID and both LANE_x_ON bits set. fab_req_ready rises once the
   core has taken the parameters, and the first grant follows the quiet
   time.
3. Drive cmd_slot_phase from the data buffer's pseudo-rank alternation
   before the first request.

DDR5 limits that the slot model leaves out
------------------------------------------

The scheduler enforces only the intervals of its registers. These limits
of a real DDR5 part are left to the PHY or to the chip's controller:

- the four-activate window (tFAW) and the longer activate-to-activate
  spacing within a bank group (tRRD_L) and across bank groups (tRRD_S),
  which the reset defaults of T_SAME_BG and T_OTHER_BG do not meet;
- refresh (tREFI, tRFC) and same-bank refresh, which the block does not
  schedule; the controller must stop the subchannel's grants around each
  refresh by clearing its LANE_x_ON bit;
- write leveling, training and mode-register access;
- the data buffer's own timing between pseudo-ranks.

With real activate limits the reads fall below 0.9 lines per cycle (see
*Kirkwall-SIL design review*, DR-3). The defaults are chosen for the slot
model, and software must program the fitted part's values.

Reset behaviour seen by the chip
--------------------------------

- A core reset discards every accepted request that has not returned. The
  fabric must treat them as lost. Write commands that reach cmd_x from the
  third edge before the core reset pin is sampled low (edge -2) to the
  second edge after it have no data on tx_x (tx_x_valid stays low in their
  slots), at most five a lane from release 1.3 and seven before. The PHY
  must drop a write whose data slot shows tx_x_valid low. A line's two
  sectors are commanded apart, so a line written across the reset may be
  left with one sector new and one old, and software must write again
  every line that it wrote just before a core reset. Release 1.0 still sent
  that data.
- At power-up rst_cfg_n must assert before rst_core_n is released, or no
  request may be offered until the cfg reset has ended. Otherwise the core
  may take unknown parameters from CTRL, and fab_req_ready and cmd_x are
  undefined until the cfg reset acts.
- fab_req_ready, fab_wdata_ready, cmd_x_valid, tx_x_valid and
  fab_rdata_valid are low from the third core_clk edge of a core reset,
  also at power-up before any cfg reset, so a PHY that leaves reset first
  sees no command or write data, and a read line that the fabric has not
  taken by that edge is discarded. Earlier releases differ: up to 1.3
  fab_rdata_valid stayed high until edge 4, so a line could leave one edge
  after the return buffer entered reset, and 1.1 and 1.2 defined cmd_x_valid
  only from the fifth edge at power-up.
- Clearing a LANE_x_ON bit stops that lane's clock one cycle later with
  tx_x_valid low. Writes in flight on the lane are not sent, so the chip
  clears a lane bit only when the subchannel has no writes in flight.
  How software can tell is given in *Kirkwall-SIL interface*, Registers.
- A lane reset returns every read that lost a sector with fab_rdata_error
  set. Reads not yet granted are served afterwards.
- A cfg reset stops all grants until software writes CTRL with
  PARAMS_VALID set again.

Timing models against flat timing
---------------------------------

``make model-check`` times each Liberty model (SS and FF) and the routed
netlist with the views' SPEF under one set of comparison constraints,
and compares the worst slack of every port of the fabric, command, register
and lane groups: setup and hold for an input, clock to output (max and min)
for an output, tx_clk_a and tx_clk_b included. The constraints are derived
from kirkwall_func.sdc with the same clocks, uncertainty, loads and port
budgets, but the budgets count from the clock ports, because the model
cannot name the register clock pin that the standalone file uses. Both
sides keep the TX multicycle pair and the reset bounds, and neither has a
driving cell. The check fails on any difference above 5 ps that the table
below does not explain, on a row that matches nothing, and on a port that
either side leaves untimed, unless neither side times it and a row says
why.

What the chip must apply with the models:

- The derates. The setup and hold arcs of the models already hold the 5%
  OCV derate, and the clock-to-output arcs (tx_clk_a and tx_clk_b too) do
  not. The chip applies 5% to the block's cell delays only
  (``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05``). The
  outputs then agree with flat timing within 1 ps. Without it they read 11
  to 31 ps optimistic at SS and 6 to 17 ps at FF.
- The TX multicycle pair. The model writer leaves out exceptions that name
  -through or -to points. The pair is a check at the TX pins, not an arc,
  so the models are not changed by it, but the chip must apply it again to
  the block's tx_a and tx_b pins, so that each word is checked against the
  falling edge of tx_clk_x that comes from the same core_clk edge
  (*Kirkwall-SIL interface*, Commands and write data on the lanes).
  Without it, setup compares each word with the next falling edge and
  passes any offset.
- The TX window from flat timing. The model reads the window 15 to 33 ps
  tighter than flat timing (table below), so the lane summary's figures
  stand for the lanes.
- Nothing for the crossing bounds. They run between registers inside the
  block, and no port path passes through them.
- The reset bounds name only -from points, so the writer keeps them, as
  setup arcs against each reset's clock. Those arcs net out the clock
  insertion at the first synchronizer stage, so a chip that bounds the
  reset pins with ``-ignore_clock_latency`` reads 79 to 184 ps more slack
  at SS than flat timing (rst_core_n: 863 ps against 679 ps). The reset
  pins are not in the compared groups.

The SPEF views are OpenROAD's extraction of the final DEF with the
platform's rules and via resistances, and on route-6 they equal the SPEF
that the sign-off command extracted apart from the date line. The router's
own extraction of the same layout gives 8% more wire capacitance (165.8
against 153.4 pF), and models written from it differed from flat timing on
the sign-off wires by -21 to +17 ps at SS, the optimistic side being the
hold of the fabric write data. The views are therefore written from
OpenROAD's extraction, and ``make signoff`` runs the check against the
sign-off run's own SPEF.

The differences below are the slack of the model less the flat slack, from
the views of the route-6 layout (release-1) written from OpenROAD's
extraction, so a negative figure is a pessimistic model. The 1.2 views
were checked against these rows in release-6 and every difference above
5 ps was among them: at SS the TX lanes -32.7 ps, reg_wdata[0] hold
-18.2 ps and reg_addr[5] setup -6.0 ps; at FF the TX lanes -19.9 ps and
reg_wdata[0] hold -8.5 ps.
The slacks themselves are not sign-off figures, because the budgets count
from the clock ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Corner
     - Difference (ps)
     - Reason
   * - ``tx_a_*`` ``tx_b_*``
     - max, min
     - SS
     - -33 to -23
     - The model holds the lane words and the forwarded clock as separate
       arcs from core_clk, so the chip cannot remove the pessimism of their
       common clock path up to the lane clock branch. Flat timing removes
       24 to 32 ps of it.
   * - ``tx_a_*`` ``tx_b_*``
     - max, min
     - FF
     - -20 to -15
     - As at SS.
   * - ``reg_wdata[0]``
     - hold
     - SS, FF
     - -19 to -8
     - The model writer takes the early delay of the AO332x1 gate in front
       of the same-bank interval register 15 ps shorter than flat timing
       does at SS.
   * - ``reg_req`` ``reg_write`` ``reg_addr[15:4]`` ``reg_wdata[3]``
     - setup
     - SS
     - -7 to -5
     - The model writer takes the late delay of the AO332x1 gates of the
       read-data select about 6 ps longer than flat timing does.
   * - ``fab_req_addr[47:37]`` ``fab_req_addr[5:0]`` ``reg_addr[1:0]``
       ``reg_wdata[31:8]``
     - untimed
     - SS, FF
     - none
     - The interface ignores these bits (no writable register is wider
       than 8 bits), so they reach no register and neither side times
       them.
