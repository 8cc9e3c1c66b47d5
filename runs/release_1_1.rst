Release 1.1 sign-off
====================

Release 1.1 defines tx_x_valid from reset. In release 1.0 the TX launch
flops sit behind a lane clock gate whose enable is CTRL's lane bit alone,
so tx_x_valid and tx_clk_x were undefined until the eleventh core_clk edge
of a core reset, or later if the cfg reset came late, and a PHY out of
reset could take an undefined valid as write data (*Kirkwall-SIL design
review*, ECO-1). In 1.1 the lane clock gate also passes the clock while
core_refuse is high and for one edge after the lane bit clears, and the
tx_valid launch flop is cleared in both cases. tx_x_valid is low from the
third edge of a core reset whatever CTRL holds, and low while a lane is
off (*Kirkwall-SIL interface*, Resets and Registers). The price is the
data of the write commands that reach cmd_x from two edges before the
reset, which 1.0 still sent (ECO-2).

The change was made as a functional ECO on the routed 1.0 database, which
make still rebuilds byte for byte: rtl/, tb/ and the 1.0 flow scripts are
unchanged, and the RTL and testbench changes are the patches in eco/.

The circuit
-----------

Per lane, the RTL patch adds one register and widens two conditions in
the launch strip:

- lane_on_delayed, the lane bit one core_clk cycle late, next to the lane
  clock gate;
- the gate's enable becomes lane_on | lane_on_delayed | core_refuse, so the
  clock passes through the core reset's refuse window (from the third edge
  after rst_core_n falls to the fourth after it rises) and for one edge
  after the lane bit clears;
- the tx_valid launch flop is cleared by tx_reset, core_refuse or a clear
  lane bit.

tx_x_valid is then 0 from the third edge whatever the lane bit holds, also
when it is unknown before any cfg reset, and the last edge that the gate
passes after the bit clears loads a 0. Nothing is added between the launch
flops and the pins, no pin is added to a launch flop's output net, and the
lane clock branch keeps its cells and loads: the changes sit on the clock
gate's enable, a data input timed by the gating check, and on the
tx_valid flop's D input. An output gate in the lane path would have added
its delay and its spread to every one of the 330 outputs, against 42 ps of
margin.

The ECO stage
-------------

``make eco-layout`` runs flow/eco_lane_valid.tcl on the routed 1.0
database (build/flow/fill.odb), which ``make`` rebuilds byte for byte from
the 1.0 sources. The stage finds every object by name:

- beside the core reset synchronizer, a NAND2 and a NOR2 build the
  low-active refuse term, because the start netlist has merged
  request, reset_stage and release_stage into other logic;
- per lane, beside the lane clock gate, a buffer that takes the lane bit's
  new loads off its driver (an INVx1 sized for the clock gate alone), the
  scan flop lane_on_delayed (its register name as synthesis gives it), a
  NAND2 and an OR2 for the enable; beside tx_valid, an AND3 for the clear;
- each new flop joins the core_clk scan link that passes closest to it
  (chain 15, 18.9 and 56.4 um longer), and the chain order file follows;
- fill is removed, every start cell is held FIRM while the new cells are
  legalized into the nearest free sites (one flop moved 8.3 um), and the
  start statuses are put back;
- each new flop takes the core_clk leaf of the nearest register clocked
  straight from core_clk, not the early leaf that feeds the lane clock
  gate;
- repair may not touch a start cell (dont_touch): repair_design added one
  buffer on the refuse net, and hold repair, limited to the ends that miss
  the 3 ps margin, found none;
- the 26 nets with a new, moved or resized cell lose their wires, the
  incremental global route and the detailed router route them again (0
  violations after six passes, no antenna violation), and fill is put
  back;
- slew and load are checked again on the extracted wires, a second repair
  round runs if any is over its limit, and the stage fails if one is left
  (none was left after the first route).

The first attempts (runs eco-1 and eco-2 in runs/runs.rst) let repair
re-estimate every wire and pad every narrow hold end, and added about
1,700 buffers; they were stopped. The next layout (eco-4) passed every
check of the sign-off command that had finished when its first release
run (release-2) was stopped, but electrical failed there: the lane A bit,
still driven by the INVx1 that 1.0 had sized for the clock gate alone,
reached the new AND3 with 320.3 ps of slew at SS against 320 ps. The ECO's
own report had shown it (336 ps on the router's heavier extraction) and
nothing read it. The lane bit buffer and the checked second round came
from that (eco-5). Its release run (release-3) passed every sign-off check
that had finished, but the project's clock report failed: the new flops
hung on the early core_clk leaf of the lane clock gates, so
u_tx_b.lane_on_delayed saw the clock at 138.7 ps against a mean of
218.5 ps, 89.8 ps of skew on core_clk against 60. The flops moved to
ordinary leaves (eco-6, the layout of release 1.1, 18.9 ps of skew).

Layers and cells
----------------

The ECO added 13 cells to the 96,908 of the 1.0 layout: the twelve of the
plan and one repair buffer. No start cell moved, changed master or went
away. Because 1.0 has no spare cells, the new cells took free sites, so
the base layers changed: 71 fill cells around them were removed and 12
narrower ones put back (301,773 fill cells before, 301,714 after). The
wiring of 127 nets differs from 1.0 in the DEF (13 new, 114 whose wires
were rerouted or moved by the router) on M2 to M7 and the vias between
them. The M8 and M9 supply straps, the pins
and the outline are unchanged, and the special nets are identical.

A metal-only version would have needed spare cells placed in release 1.0:
a small group beside each lane clock gate and beside the core reset
synchronizer (BUF, NAND2, NOR2, OR2, AND3 and a scan flop, inputs tied, the
gates kept by dont_touch, the flop already on a core_clk leaf and in a
scan chain so that the tree and the chains need no change). The ECO would
then rewire those spares on M1 to M7 only, the frozen table would add
base_layers, and cells_added would be 0.

Sign-off runs
-------------

Four release runs were started from clean checkouts with ``make signoff
SIGNOFF_FLAGS=--release`` and six sign-off jobs (the default):

- release-2 (commit 09fdd21, layout eco-4) was stopped after 52 minutes:
  electrical failed on the slew of the lane A bit at the new AND3 (320.3
  ps against 320 ps at SS), and the ECO stage now buffers the lane bits
  and checks slew and load on its routed wires.
- release-3 (commit 7c8b28c, layout eco-5) passed every own check ahead of
  the sign-off command and the 25 sign-off checks that had finished after
  70 minutes, but the project's clock report failed on the early leaf of
  the new flops (89.8 ps of core_clk skew), so it was stopped.
- release-4 (commit b20ea05, layout eco-6) passed every own check ahead of
  the command and 26 sign-off checks, and ended with its session while the
  exceptions check's audits were still running. It gave no SIGNOFF line
  and no own check after the command ran.
- release-5 (commit 071d41a, layout eco-6, which the ECO stage rebuilt
  byte for byte: the same final DEF as this layout's earlier builds, and
  the 1.0 final DEF as release-1's) ended with SIGNOFF PASS and exit 0
  after 185 minutes, 22:44 to 01:49, from an empty build folder. It is the
  release run of 1.1. The commit differs from b20ea05 by the testbench
  patch's cmd_x_valid check (*Kirkwall-SIL design review*, ECO-4), so the
  bench, gatesim, coverage and mutant checks ran with it. The exceptions
  check's two single-thread audits took most of the time: the command's
  exceptions, clocks, constrained and sdc results came 8,396 s after its
  start, the rest by 3,080 s. The 1.0 configuration's run (below) and a
  CI run shared the machine with it for its last two hours.

The sign-off command in release-5 (report.json gives ``"release": true``):

::

    PASS  lock, rebuilt (4 of 4), placement, size, structure, design (14 of 14), equiv, lvs (7 of 7), grid
    PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, placement, clock_tree: 0 changes)
    PASS  rtl, coverage (627 of 627 lines, 335 of 335 branches), crossings (13 of 13), parasitics, corners
    PASS  electrical   13 of 13 items passed (worst slew 232.8 ps at SS against 320; worst load 9.6 fF against 23.0)
    PASS  slack        36 of 36 items passed (setup 37.8 ps func SS; hold 6.2 ps func and shift FF)
    PASS  bench        18 of 18 items passed
    PASS  macros, routing
    PASS  power        6 of 6 items passed (112.8 mW on the run test=workload, mode func, corner TT)
    PASS  ir           2 of 2 items passed (VDD 1.6316 %, 11.4 mV; VSS 1.4844 %, 10.4 mV; at most 2 %)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed (30 of 30, control 20 of 20)
    PASS  exceptions (3 of 3), clocks (28 of 28), constrained (19 of 19), sdc (23 of 23)
    PASS  goals        12 of 12 items passed
    PASS  record       19 of 19 items passed
    N/A   antenna, levels, faults
    SIGNOFF PASS kirkwall: 31 passed; not applicable: antenna, levels, faults

The ECO's frozen figures against the goals of the ECO configuration, as
the goals check gave them:

=================  =====  ===========
Figure             Value  Goal
=================  =====  ===========
cells_added        13     12 to 26
cells_removed      0      at most 0
cells_moved        0      at most 0
cells_resized      0      at most 0
nets_rerouted      127    at most 150
=================  =====  ===========

The record check passed against runs/signoff.csv, the record of release
1.0, so no --record run was made: setup slack 37.805 against 37.807 ps,
hold 6.177 against 6.178 ps, power 112.77 against 112.75 mW, wire length
885,970 against 885,331 um, synthesized cells 76,313 against 76,410, timed
endpoints 127,991 against 127,981, every one within its 2 % bound.

The own checks of release-5, all passed: before the command, the
four-state check on the patched netlist, SLVT 6.0 %, scan shift (24
chains, 24,085 flops, 1,116 shift cycles), latency and workload on the
final netlist in the simulator, the flow gate, the floorplan check, the
equivalence proof of the ECO netlist with the patched RTL and the
standalone SDC self-test; after it, on the command's SPEF:

::

    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion (core_clk 18.9 ps at SS, 22.2 ps at FF)
    LANE PASS: every lane meets its window (TX 42.3 ps at SS, 47.5 ps at FF)
    INSERTION PASS: 7 groups measured (at SS and at FF)
    port insertion check fails on fabric core_clk fabric_* rx_a core_clk rx_a_*, as it must
    PATHS PASS: every class has a constrained setup path
    PATHS PASS: every class has a constrained hold path
    SCAN ENABLE PASS (latest enable 1750 ps after the input, slack 3013 ps)
    MODEL CHECK PASS at SS: every difference above 5 ps is explained
    MODEL CHECK PASS at FF: every difference above 5 ps is explained
    model check fails on a model with shift-setup fab_wdata_valid, as it must (and four more)

The patched testbench fails on the 1.0 RTL (run tb-v10, every run, the
project simulator from four-state): in run resets ``tx_a_valid: expected 0
from edge 3 ... actual x``, ``tx_clk_a: expected a pulse at edge 951
(core reset pin fell after edge 948, still low) actual 0 rising edges``
and ``tx_b_valid: expected 0 from edge 1516, the tenth after reg_ack of
the CTRL write that cleared LANE_B_ON ... actual 1``. Its cmd_x_valid
check fails at edge 11 of every run on an RTL copy whose command stage is
driven unknown under the delayed TX reset (run tb-eco4).

Before and after
----------------

The 1.0 column is release-1 where it gave the figure, and the 1.0
configuration's run of this release (below) for the figures by mode and
corner; the 1.1 column is release-5. Power and IR drop rest on the SRAM's
typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release-1; by mode and corner rerun-1.0)
     - 1.1 (release-5)
   * - cells added, removed, moved, resized; nets rerouted
     - not an ECO
     - 13, 0, 0, 0; 127 (frozen figures of the sign-off command)
   * - synthesized cells, routed cells, cell area
     - 76,410, 96,908, 15,782.1 um2
     - 76,313, 96,921, 15,783.8 um2
   * - utilization, SLVT share
     - 62.8 %, 6.0 %
     - 62.8 %, 6.0 %
   * - setup slack, func at SS, TT, FF
     - 37.8, 48.3, 47.5 ps
     - 37.8, 48.3, 47.5 ps
   * - hold slack, func at SS, TT, FF
     - 13.0, 10.5, 6.2 ps
     - 13.0, 10.5, 6.2 ps
   * - setup slack, shift at SS, TT, FF
     - 528.2, 656.7, 725.6 ps
     - 528.2, 656.7, 725.6 ps
   * - hold slack, shift at SS, TT, FF
     - 13.0, 10.5, 6.2 ps
     - 13.0, 10.5, 6.2 ps
   * - worst clock skew, insertion (make clock-report)
     - 22.2 ps (core_clk, FF), 95 to 229 ps
     - 22.2 ps (core_clk, FF; 18.9 ps at SS), 95 to 229 ps
   * - TX margins, worst, SS and FF
     - 42.3 ps, 47.5 ps
     - 42.3 ps, 47.5 ps
   * - RX margins, worst early side, SS and FF
     - 61.5 ps, 118.2 ps
     - 61.2 ps, 118.0 ps
   * - power at TT, IR drop (estimates)
     - 112.75 mW, 1.63 % VDD and 1.48 % VSS
     - 112.77 mW, 1.63 % VDD and 1.48 % VSS
   * - coverage, mutants
     - 100 % lines and branches; 30 of 30, control 20 of 20
     - 100 % lines (627 of 627) and branches (335 of 335); 30 of 30, control 20 of 20
   * - DRC, LVS
     - passed
     - passed

The worst paths are the same in both: setup at SS from
u_sched_a.u_rank_1_timers.g_bank[8].count[0] to u_sched_a.eligible_q[14],
hold at FF from scan_in[22] to the scan input of
u_fifo_b.write_pointer[3], and the TX pins' output setup 49.7 ps at SS on
tx_b_data[132]. The ECO moved no worst setup or hold slack of a mode and
corner by more than 0.01 ps; its nets lie beside the lane clock gates and
the core reset synchronizer, away from those paths. Other items of the
slack check moved by up to 1.8 ps (setup from fab_req_write to a clock
gate at TT and FF, and output setup and hold in the shift mode), all with
more margin than the worst.

The 1.0 configuration
---------------------

The 1.0 configuration was run whole in run rerun-1.0: ``make
signoff-1.0 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` from another clean
clone of 071d41a with its own empty build folder. It rebuilt the 1.0
final DEF byte for byte (the hash of release-1's), and ended with
``SIGNOFF PASS kirkwall: 30 passed; not applicable: frozen, antenna,
levels, faults`` and every own check passing (four-state, SLVT, scan
shift 24 chains and 24,083 flops, netlist bench, flow gate, floorplan,
equivalence, clock report, lane summary, port insertion, path classes,
scan enable, model check at SS and FF, and the self-tests), exit 0 after
192 minutes (23:49 to 03:02). Its rebuilt check passed 4 of 4 on
views/1.0, and its record check 19 of 19 with every figure equal to
release-1's (setup 37.807 ps, hold 6.178 ps, power 112.75 mW, 76,410
synthesized cells), so release 1.0 still passes at this commit.

It shared the machine with release-5. A whole sign-off of this design used
up to 25 GB of the 48 GB in release-5's first hour, while its checks ran
six at a time, so rerun-1.0 started only when release-5 had its two
single-thread audits left (14.6 GB in use then). Both ran with six
sign-off jobs; the 1.0 run had an out-of-memory score of 1000, so that a
shortage would have ended it and not the release run. Together they used
at most 34.3 GB, and the load stayed under 10 on the 15 cores.

Not run
-------

- No metal-only version was made.
- The shift mode has no timing model, and TT is not compared in the model
  check.

Placement of scheduler A
------------------------

In the placement picture scheduler A's cells lie on both sides of the
west SRAM columns. In the placed DEF of 1.0 the 64 bank timers
(u_rank_0_timers and u_rank_1_timers, 688 cells, mean x 15 um) fill the
strip west of those columns, and the queue entries (1,792 cells, mean x
85 um) lie between the west and east columns. We read it as the placer
filling the area between the columns with the entries and their
neighbours first, and putting the timers, which reach the entries through
only a few ready bits a bank, in the nearest free area across the
columns, so the pick-and-timer loop crosses the west columns and carries
the worst setup path (eligible_q[14], 37.8 ps in release-1). This was not
changed in 1.1.
