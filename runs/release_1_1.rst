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

Three release runs were started from clean checkouts with ``make signoff
SIGNOFF_FLAGS=--release`` (default six sign-off jobs):

- release-2 (commit 09fdd21, layout eco-4) was stopped after 52 minutes:
  electrical failed on the slew of the lane A bit at the new AND3 (320.3
  ps against 320 ps at SS), and the ECO stage now buffers the lane bits
  and checks slew and load on its routed wires.
- release-3 (commit 7c8b28c, layout eco-5) passed every own check ahead of
  the sign-off command and the 25 sign-off checks that had finished after
  70 minutes, but the project's clock report failed on the early leaf of
  the new flops (89.8 ps of core_clk skew), so it was stopped:

  ::

      PASS  lock, rebuilt (4 of 4), size, placement, structure, design, frozen (7 of 7), lvs
      PASS  parasitics, electrical (13 of 13), slack (36 of 36), corners (11 of 11), equiv, rtl
      PASS  grid, crossings (13 of 13), bench (18 of 18), coverage, macros, power, routing, ir
      PASS  gatesim (24 of 24), drc (3 of 3), mutants (2 of 2)
      N/A   antenna
      not finished: exceptions, clocks, constrained, sdc, goals, record

- release-4 (commit b20ea05, layout eco-6) had not finished when this
  record was written. Every own check ahead of the sign-off command had
  passed, and after 110 minutes 26 sign-off checks had passed (lock,
  rebuilt 4 of 4, size, placement, structure, design, grid, frozen 7 of 7,
  lvs, parasitics, electrical 13 of 13, slack 36 of 36, corners, crossings
  13 of 13, rtl, equiv, macros, bench 18 of 18, coverage, routing, gatesim
  24 of 24, power, ir at 1.63 % VDD and 1.48 % VSS, drc 3 of 3, mutants 2
  of 2; antenna not applicable). The exceptions audits were still running,
  and exceptions, clocks, constrained, sdc, goals, record and the own
  checks after the command had no result yet.

The layout of release 1.1 is eco-6. Its own checks on the extraction of
its hand-off views (run eco-check-6, OpenROAD's extraction of the final
DEF, which equals the sign-off command's apart from the date line):

::

    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion (core_clk 18.9 ps at SS)
    LANE PASS: every lane meets its window
    INSERTION PASS: 7 groups measured

The patched testbench fails on the 1.0 RTL (run tb-v10, every run, the
project simulator from four-state): in run resets ``tx_a_valid: expected 0
from edge 3 ... actual x``, ``tx_clk_a: expected a pulse at edge 951
(core reset pin fell after edge 948, still low) actual 0 rising edges``
and ``tx_b_valid: expected 0 from edge 1516, the tenth after reg_ack of
the CTRL write that cleared LANE_B_ON ... actual 1``. On the patched RTL
every run passes in the project simulator, and in release-3 the sign-off
bench passed 18 of 18 items and gatesim 24 of 24 (both netlists, four
starting states each).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (1.0, route-6)
     - 1.1 (eco-6)
   * - cells added, removed, moved, resized
     - not an ECO
     - 13, 0, 0, 0 (ECO stage; the sign-off command's frozen figures come with release-4)
   * - routed cells, cell area
     - 96,908, 15,782.1 um2
     - 96,921, 15,783.8 um2
   * - utilization, SLVT share
     - 62.8 %, 6.0 %
     - 62.8 %, 6.0 %
   * - flow setup and hold slack (router's extraction)
     - +24.6 ps, +7.7 ps
     - +24.6 ps, +7.7 ps
   * - sign-off setup and hold slack, worst mode and corner
     - +37.8 ps (func, SS), +6.2 ps (func and shift, FF)
     - pending release-4 (release-3, on eco-5: slack 36 of 36 passed)
   * - worst clock skew, insertion (make clock-report)
     - 22.2 ps (core_clk, FF), 95 to 229 ps
     - 22.2 ps (core_clk, FF; 18.9 ps at SS), 95 to 229 ps (eco-check-6)
   * - TX margins, worst, SS and FF
     - 42.3 ps, 47.5 ps
     - 42.3 ps, 47.5 ps
   * - RX margins, worst early side, SS and FF
     - 61.5 ps, 118.2 ps
     - 61.2 ps, 118.0 ps
   * - power at TT, IR drop
     - 112.8 mW, 1.63 % VDD and 1.48 % VSS
     - IR 1.63 % VDD and 1.48 % VSS (release-4, partial); power passed, figure pending

Not run
-------

- The 1.0 configuration was not run whole for 1.1. Every ``make signoff``
  rebuilds its layout (the 1.0 final DEF of release-4 equals that of this
  session's builds byte for byte), and its rebuilt check passed on
  views/1.0 against views rebuilt from that layout.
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
