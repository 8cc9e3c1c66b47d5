Kirkwall-SIL design review
==========================

The plan was reviewed against the requirements before design work, by
reading concrete cases through it. A second reading of the plan added the
cases R2-1 to R2-6. Each row gives the failing case, its severity, the fix
in the specification and the test or run that covers it. Bench runs are
named by their plusargs. A run that needs a routed layout is named by its
stage, and its result is entered once that run exists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lanes whose crossings differ by one cycle write one return-buffer bank in the same cycle, and a sector is lost.
     - high
     - Bank phase at the FIFO outputs (lane A writes bank m mod 2, lane B the other) with a one-cycle holding register, inside the 9-cycle budget.
     - bench runs with odd and even rx_clk phase offsets and a drifting phase; read latency figure
   * - DR-2
     - Read sectors still in flight at a lane or core reset are matched to new reads, and a partly granted read writes a line it no longer owns.
     - high
     - Quiet time after a lane or core reset; words with nothing outstanding are dropped and counted; a lane reset cancels partly granted reads and returns them with an error.
     - bench lane-reset and core-reset runs in mid read stream, then a read in the first cycle allowed
   * - DR-3
     - With DDR5 activate limits as defaults, reads top out at 0.5 lines per cycle.
     - high
     - Defaults set in the slot model (bank-group intervals of 2 cycles) and derived in the specification; the left-out DDR5 limits are in the integration notes.
     - bench workload run at the reset defaults; same-bank stream that shows the bank timing acting
   * - DR-4
     - Both schedulers take the last free return-buffer line in one cycle.
     - medium
     - One reserved line for each scheduler, refilled from one free list that serves one scheduler a cycle; first sectors wait for a full reserve; the read-latency ceiling of 59 is stated.
     - bench back-pressure run that fills the return buffer from both subchannels
   * - DR-5
     - Requests are scheduled with reset-default timing before the programmed values are reloaded after a core reset.
     - medium
     - The core's parameter copy and its valid flag are cleared by the core reset, and fab_req_ready stays low until the reload has completed.
     - bench core-reset run with a long programmed same-bank interval
   * - DR-6
     - A core reset at a clock edge loses a transfer, and commanded writes lose their data.
     - medium
     - Synchronized assertion and release; fab_req_ready, fab_wdata_ready, cmd_x_valid, tx_x_valid and fab_rdata_valid low from edge 3, at which the logic enters reset, so the last transfer is at edge 3; the command and TX stages leave reset seven cycles later.
     - bench reset runs at every phase of a fabric transfer, with writes in flight
   * - DR-7
     - One same-bank interval and one turnaround cannot serve both reads and writes.
     - medium
     - Separate read and write values for the same-bank interval and for the turnaround, loaded by the grant's direction.
     - bench mixed run with a write then a read of one line at minimum spacing
   * - DR-8
     - A core sized at 62% of the synthesized area lands near 70% once placed.
     - medium
     - The core is sized from the expected placed area and derived again after the first placement.
     - floorplan check on the placed database; area column of the run table (route-4: 60.8 % placed, 63.4 % routed)
   * - DR-9
     - An RX tree at the 380 ps bound fails the RX window on hold at the slow corner.
     - medium
     - Plan for 200 ps of insertion at the capture flops at the slow corner, FIFO write side inside the lane's skew.
     - sign-off setup and hold on the RX ports at both corners after clock tree synthesis; lane summary (route-3: RX insertion 188 to 218 ps at SS, worst RX margin 118.7 ps)
   * - DR-10
     - The SRAMs draw three to four times the planned current in the power run.
     - medium
     - 1.5 mW for each SRAM on top of Liberty in the IR analysis; every SRAM clock gated by its enable; grid over the return-buffer columns sized for about 6 mW an SRAM.
     - sign-off power and IR on each rail after routing (route-3: 2.49 % and 2.30 %, over the limit; route-4 with denser M5 and M7 straps: 1.65 % and 1.48 %)
   * - R2-1
     - A steady read stream reloads the read-to-write turnaround every cycle, so a queued write, and any read of its line behind it, waits forever.
     - high
     - Yield rule: once an entry held only by a turnaround reaches AGE_LIMIT, the oldest such entry is served, and the subchannel grants nothing of the other direction until both of its sectors are granted.
     - bench run test=timing, in both directions (a write behind reads and a read behind writes, both sectors within the bound)
   * - R2-2
     - After a core reset, write data left waiting is paired with the wrong write request.
     - high
     - A write request transfers only in the same cycle as its data, so no accepted request is owed data.
     - bench core-reset run with write data offered across the reset
   * - R2-3
     - A core reset clears the bank timers, so a bank is accessed again inside an interval that began before the reset.
     - medium
     - After a core reset, no grant of either direction until the largest programmed interval, turnaround or read latency plus 16 has passed.
     - bench core-reset run with a long write interval, checked by the DRAM model across the reset
   * - R2-4
     - The slot phase has no reference shared with the PHY and can flip after a core reset.
     - medium
     - The PHY drives cmd_slot_phase; the slot phase follows it in every cycle.
     - bench run that changes the phase across a core reset
   * - R2-5
     - A cfg reset alone switches live traffic to default timings too short for the DRAM.
     - medium
     - The core keeps its copy of the parameters; a cfg reset clears PARAMS_VALID, which stops grants and holds fab_req_ready low until software sets it again.
     - bench cfg-reset run with non-default timings
   * - R2-6
     - A lane reset lets the crossing FIFO deliver an old sector as good read data, because the pointer and the reset indication cross through separate synchronizers.
     - high
     - The core stops pops and marks outstanding sectors lost before it acknowledges, the lane clears its write pointer only after the acknowledge, and the core resumes only once the reset has ended and the pointers agree.
     - bench lane-reset run with the FIFO empty and a read waiting for its second sector

Release 1.1 change
------------------

The plan of the release 1.1 change (tx_x_valid defined from reset, as a
functional ECO) was read against the specification before the RTL patch,
by working cases edge by edge through the plan and small simulations of the
patched RTL and of a gate-level copy of the launch strip. Edges count
rising core_clk edges after rst_core_n falls. Where a row changes an
earlier one, the earlier row stands for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - At power-up with rst_cfg_n asserted after rst_core_n rises, the lane clock gate's enable (the synchronized LANE_x_ON bit) is unknown, so the launch flops never see a clean edge. A gate-level run of release 1.0 shows tx_x_valid unknown until the lane bit is known (edge 121 in that run, 54 edges after the reset ended), and in silicon it may hold a 1 that a PHY out of reset takes as write data.
     - high
     - The lane clock gate also passes the clock while core_refuse is high, and tx_valid is cleared by core_refuse, so it is 0 from edge 3 whatever CTRL holds.
     - bench run resets (tx_x_valid checks at power-up with the cfg reset late, and with the lane bits clear), on the RTL and on both netlists from four starting states; the release 1.0 RTL fails it
   * - ECO-2
     - tx_x_valid low from edge 3 cuts the data of the write commands already on cmd_x, from the second edge before the fall, and grants still leave until edge 4, so up to seven write commands a lane reach the PHY without data, against DR-6.
     - medium
     - No circuit keeps that data and still defines tx_x_valid from edge 3 at power-up, because nothing defined from edge 3 can carry state from before the reset. The interface now says which write commands around a core reset carry no data, and that the PHY drops a write whose data slot has tx_x_valid low.
     - bench runs reset_core and registers, whose DRAM model expects no data for those commands
   * - ECO-3
     - The release 1.0 bench expects the data of every commanded write after a core reset, so runs reset_core and registers fail on the patched RTL (for example, tx_b_valid expected 1 for the write commanded in cycle 816).
     - medium
     - The testbench patch changes those expectations to the new interface text, and the RTL patch corrects the comment on the delayed TX reset.
     - every bench run on the patched RTL and both netlists
   * - ECO-4
     - cmd_x_valid is unknown after edges 3 and 4 at power-up and defined from edge 5, although the interface gives edge 3, because the command stage is cleared by the delayed TX reset and its input by the core reset at edge 4.
     - medium
     - Not changed in release 1.1, which changes no other port, and whose cells stay beside the lanes. The interface gave edge 5 for cmd_x_valid. Release 1.3 clears the command stage with core_refuse as a metal-only change (rows ECO4-1 to ECO4-7), and the interface gives edge 3.
     - the release 1.3 bench, which checks edge 3 in every run; the copy whose stage holds its value now fails every run (release 1.3 run record); in releases 1.1 and 1.2 covered by the bench's cmd_x_valid check in every run (0, not unknown, from edge 5 of each core reset to the fourth edge after its rise, power-up with rst_cfg_n late included), passing on the patched RTL in the simulator (run tb-eco4); an RTL copy that drives the command stage unknown under the delayed TX reset fails it at edge 11 in all 12 runs. A copy whose command stage holds its value under that reset, instead of clearing, passes every run in four states and from two random starts (a listed miss): the stage is already 0 from edge 5 when the delayed reset asserts at edge 10, and it differs only from a power-up state in which the delayed reset chain starts high while the stage holds a 1
   * - ECO-5
     - A plain flop for the delayed lane bit cannot be loaded by scan, so in capture the lane clock gate's enable is untestable.
     - low
     - The delayed lane bit is a scan flop, stitched into the nearest core_clk chain link.
     - make scan-shift on the ECO netlist
   * - ECO-6
     - A fall of rst_core_n inside the synchronizer's setup window at edge 1 can resolve one edge late, so "from edge 3" becomes edge 4.
     - low
     - The interface counts edges from the first edge that samples the fall, as for every other port.
     - none in simulation, it is a statement of the interface
   * - ECO-7
     - After a core reset that ends before rst_cfg_n has ever asserted, the lane clock gate's enable is unknown again, so tx_clk_x may run or stop.
     - low
     - The interface states tx_clk_x as undefined after such a reset until the cfg reset's lane bits have crossed, while tx_x_valid stays 0 because its clear still holds the launch flop's input at 0.
     - bench run resets, with the cfg reset after the core reset

Points raised and not worked to a failing case:

- The valid and rank bits of a lane word are outside the beat parity. The
  rank bit is checked against the expected pseudo-rank, and an unexpected
  valid word is dropped and counted.
- A lane clock that stops while its reset or the core reset is asserted.
  The interface note requires every clock to run during a reset.
- M6 over the westmost macro column carries more crossing nets than it has
  tracks, so some route round the column ends. The floorplan keeps the ends
  and the gaps between SRAMs clear; the congestion map of the first global
  route decides.

Release 1.2 spare field
-----------------------

The plan of the spare field (*Spare cells* in the specification) was read
against the requirements and the specification only, by working cases
through it. Rows SP-1, SP-3, SP-6 and SP-8 were also met in the first
layouts of the stage, as the release 1.2 run record says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The plan gave no order of steps. The routed layout has fill in its free sites, so spares legalized without removing it, or with start cells left PLACED, push start cells aside, and repair can resize a hold buffer in front of a joined link.
     - high
     - The specification now gives the stage's order: fill removed, start cells FIRM while the spares are legalized, statuses restored, route, repair only on the extracted wires with start cells dont_touch, fill back.
     - frozen placement and the goals cells_moved, cells_resized and cells_removed at 0 in the sign-off run
   * - SP-2
     - The plan gave no sign-off configuration. Spare outputs are constant, the spare flops are registers that the RTL lacks, the refill changes the fill, and the leaves gain sinks.
     - high
     - signoff/kirkwall_spares.toml keeps ports, pins, pin order, outline, placement and clock tree with an exception for spare_*, and derives the goals from the plan. The structure check reports no constant output on the field (open outputs), so no [[allow]] entry stands. Logic cannot be kept, because the flop after each spare takes SI from it (65 registers on the first layout), and the configuration says so.
     - sign-off checks frozen, structure, equiv, rtl and goals; the clock report after the run
   * - SP-3
     - A spare flop could take a leaf behind a clock gate, the lane branches included, and stop when the gate is off.
     - medium
     - None needed: only leaves named after core_clk that drive no clock gate are taken, and the leaves behind a gate are named after its output. The first layouts showed a second hazard, a far spare loading its leaf and a functional QN, which the leaf slack rule, the three-a-leaf share and the placement of far flops beside their links now bound.
     - the spare field check (every spare flop's CLK on an ordinary core_clk leaf); setup and hold in the sign-off run against release 1.1
   * - SP-4
     - Every spare flop is a core_clk register, so a fix that needs a register in cfg_clk or an rx_clk domain cannot be made on the metal layers.
     - medium
     - Not changed: the field's flops are core_clk ones, as the plan asks. The specification says that such a fix needs a placement ECO.
     - open
   * - SP-5
     - The ECO-4 net count was wrong, and the plan did not say where the low-active refuse comes from or how far it runs.
     - low
     - The specification now names groups 72 and 73, the refuse nets that each lane's BUF takes (19 um and 44 um away) and the ten rewired nets.
     - the ECO-4 fix's own review and run, not part of release 1.2
   * - SP-6
     - The chain bound of 1,080 did not follow from the placement rule, and each spare adds an inversion to its chain.
     - low
     - The stage gives each chain at most 12 spares and writes the new chain order, and the scan shift check traces every chain's polarity in the netlist.
     - the spare field check (chain lengths against 1.1); make scan-shift on the 1.2 netlist
   * - SP-7
     - The congestion rule reads the 1.0 global route, not the 1.1 layout, and does not cover the new routes.
     - low
     - Not changed: the 1.1 ECO rerouted 127 nets, so the 1.0 map still stands for it, and every congested tile lies over the SRAM columns. The new routes are judged by the router's DRC count and the sign-off routing and drc checks.
     - the stage's router violations (0); sign-off routing and drc
   * - SP-8
     - The distance of 18.3 um is planned on group centres, and legalization in a dense area can spread a group far enough to pass 20 um.
     - low
     - The spare field check measures the distance on the placed layout and fails above 20 um.
     - the spare field check (19.4 um on the first layout that passed)
   * - SP-9
     - The group's leakage rows sum to 0.908 nW, not 1.04 nW, and leakage is the mean over states, not the tied state.
     - low
     - The totals are corrected (70 nW for the field) and marked as an estimate.
     - none needed

Release 1.3 change
------------------

The plan of the release 1.3 change (*Kirkwall-SIL specification*, Release
1.3 change) was read against the requirements, the specification and the
interface by working edges through it, with short simulator runs of the
patched RTL and of the routed 1.2 and 1.3 netlists, static timing of both
routed layouts with the router's extraction, and a comparison of the nets
in both layouts' DEF. The layout read was the stage's first (run metal-2),
which took lane A's refuse from the TX lanes' branch. Edges count rising
core_clk edges from the first that samples rst_core_n low (edge 1), and
R1 is the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO4-1
     - The plan bounded nets_rerouted at 50, ten rewired nets and four neighbours each. On metal-2 the wiring of 64 nets differs from the 1.2 layout in the DEF: 4 new nets, 6 rewired ones and 54 neighbours that the detailed router moved while it cleared its first-pass violations, among them two core_clk nets and two command port nets. The early goals check of the sign-off command read 63 and failed. The stage's own figure counted only the nets that it rewired.
     - high
     - The refuse is now taken from the NOR's own net, and lane A's BUF repeats lane B's, so the TX lanes' branch (170 um) is no longer routed again (ECO4-3). The bound is derived again from the rerouted wire length at twice the rate seen on metal-2 (90, with the derivation in the sign-off configuration), and the plan says that neighbours move, clock and port nets among them. The stage reports the nets that it rewired and leaves the count of rerouted nets to the sign-off command.
     - the goals check of the 1.3 sign-off run; the router moved 9 neighbours on metal-3 (DEF comparison)
   * - ECO4-2
     - Power-up with rst_cfg_n asserted only after rst_core_n rises. Once the core reset ends, the register file sends its parameters to the core if CTRL.PARAMS_VALID reads 1, and that flop has not been reset. A four-state run of the routed 1.3 netlist from an unknown start shows fab_req_ready unknown from edge 190, 24 edges after R1, and the 1.2 netlist does the same. The core could then take unknown parameters and command with unknown bank timing until the cfg reset acts. The RTL run passes because the register file's conditions take the unknown as false. Not caused by 1.3.
     - medium
     - The interface (Resets) requires rst_cfg_n to assert before rst_core_n is released at power-up, and says that otherwise fab_req_ready and cmd_x are undefined until the cfg reset has acted. The integration notes repeat it. A circuit fix needs a cfg_clk register, which the spare field lacks (SP-4).
     - none in the bench, whose power-up runs assert rst_cfg_n late and run the RTL; open
   * - ECO4-3
     - The plan's figures disagreed with metal-2. Setup through the refuse to lane A's D was 294.2 ps, not over 350, because lane A's BUF hung on the TX lanes' branch behind load_slew30066 and saw 193 ps of slew. That branch's far pins reached 277 ps of slew against 207 ps in 1.2 (the limit is 320 ps), and its other endpoints lost 31 to 41 ps of setup (the lane B clock gate enable 263.4 to 222.4 ps, tx_b_valid 374.4 to 334.1 ps, tx_a_valid 407.5 to 376.8 ps).
     - low
     - The change no longer touches the branch. The plan gives the figures for the new wiring, derived before its layout, and the run record sets each against the layout.
     - the stage's log on metal-3 (358.0 and 420.0 ps through the refuse); the sign-off slack and electrical checks
   * - ECO4-4
     - The texts named the dropped commands by different edges: the plan by 3 and 4, the bench comments by 2 and 3, the RTL comment as those of the two edges before the core logic enters reset (1 and 2). The interface said that commands granted before the logic enters reset still reach cmd_x, although the grant registered at edge 3, picked before it, is dropped. The integration notes placed the writes without data from two edges before the fall, which reads as four commands, not five. While cmd_x_valid is 0 at edges 3 and 4 the other command fields still show the dropped grant, and the interface did not say that they are undefined.
     - low
     - Every text names a command by the edge that puts it, or would have put it, on cmd_x: commands up to edge 2 leave, those of edges 3 and 4 are dropped, and writes at edges -2 to 2, five at most a lane, carry no data. The interface says that the command fields are undefined while cmd_x_valid is 0.
     - bench runs power_up, reset_core and resets
   * - ECO4-5
     - A line's sectors are granted in different cycles. With sector 0 commanded at edge -3, its data leaves at edge 2, while sector 1, commanded at edges -2 to 2 or dropped at 3 or 4, is never written, so the DRAM line holds one new and one old sector. The integration notes said that the lines of those writes keep their old data. This dates from release 1.1.
     - low
     - The interface and the integration notes say that each sector of a line being written across a core reset may be old or new, so software writes again every line that it wrote just before a core reset.
     - bench runs power_up and reset_core, whose memory model takes back each cut sector on its own
   * - ECO4-6
     - The power_up run's start-state block is compiled only where RTL_START_STATE is defined, and no bench run defined it. Its stand-in, a run from all ones, starts with the reset synchronizer's stages at 1, so refuse is high from time 0 and the stage is cleared at edge 1, and a stage at 1 with refuse low until edge 2 never happens in a two-state run.
     - low
     - The start state is set in run reset_core, and the run list stays at the twelve runs that the sign-off command allows. The sign-off bench keeps to the ports, as the command requires, so its build leaves the block out. make signoff and CI run the bench on the patched RTL a second time with RTL_START_STATE defined, and there the copy whose stage holds its value fails reset_core at edge 3 with 1.
     - bench runs on the patched RTL with RTL_START_STATE (make signoff and CI); the named runs of the release 1.3 run record
   * - ECO4-7
     - The plan said that the change is made on the metal layers and routes on M2 to M7. The changed nets also differ in VIA12 cuts, whose cell holds M1 enclosures, so a mask order for M2 to M7 alone would leave the spares' inputs open.
     - low
     - The plan says that the masks start at M1, and the run record keeps the per-layer comparison of the 1.2 and 1.3 GDS (make metal-gds-diff): M1 to M7 and V1 to V6 differ, and no cell below the top does.
     - make metal-gds-diff on the release run's GDS

Points raised and not worked to a failing case:

- In every power-up run the reviewer made, cmd_x_valid was unknown after
  edges 1 and 2 and 0 from edge 3: the RTL in four states from an unknown
  start, from zeros, from ones, from two random starts and with the
  delayed TX reset chain and both stages set, and the routed 1.3 netlist
  from an unknown start and from ones. The routed 1.2 netlist shows
  cmd_x_valid unknown after edges 3 and 4, which is what the change removes.
- Through three core resets of the power_up run, the 1.2 and 1.3
  schedulers agree after edge 4 in every traced register (grants, command
  fields, write-buffer and read-grant valids, the quiet-time window and
  flag, the rank and turnaround timers), so a dropped command leaves no
  trace.
- The first command after a release came at R123 or later in the power_up
  and resets runs, and at R158 or later in reset_core, so no grant is lost
  or doubled at release.
- No scan input, scan enable or clock connection is among the changed
  connections, so the chains do not change, and both AND2 inputs can be
  set in capture.
- No timing exception names the refuse nets or the reset synchronizer's
  outputs, so the new paths are timed as single-cycle paths.
- The cmd_x_valid port paths keep 247.5 and 176.8 ps of setup and 85.0 and
  102.5 ps of hold on metal-2 with the router's extraction.
- Each group's tie cell still drives 22 inputs (13.7 to 18.6 fF), and the
  tie cell has no load limit.
