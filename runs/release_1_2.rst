Release 1.2 sign-off
====================

Release 1.1 had to change the base layers, because release 1.0 has no
spare cells, and so would every later fix. Release 1.2 adds a field of
spare cells to the routed 1.1 layout, with no change of function, so that
the next fix (clearing the command stage from core_refuse, *Kirkwall-SIL
design review*, ECO-4) can be made on the metal layers alone. The field's
rules and planned figures are in *Kirkwall-SIL specification*, Spare
cells, and its review in *Kirkwall-SIL design review*, rows SP-1 to SP-9.

rtl/, tb/, eco/rtl.patch, eco/tb.patch, the 1.0 flow scripts and
flow/eco_lane_valid.tcl are unchanged, so make still rebuilds the 1.0 and
1.1 layouts byte for byte. The field is the stage flow/eco_spares.tcl on
the routed 1.1 database, with the group plan of flow/spare_plan.py, and
it has its own configuration, signoff/kirkwall_spares.toml.

Plan against layout
-------------------

The plan's figures come from flow/spare_plan.py on the 1.1 layout, the
measured ones from the project's spare field check on the 1.2 layout that
the release run rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - groups
     - 77 (70 on the grid, 7 beside named cells, none filled in)
     - 77
   * - spare cells
     - 1,078 (14 a group)
     - 1,078
   * - spare area
     - 117.9 um2, 0.36% of the core, 0.97% of the free area
     - 117.88 um2, 0.36%, 0.97%
   * - utilization without and with the spares
     - 62.85%, 63.21%
     - 62.85%, 63.21%
   * - farthest standard cell from a group
     - 18.3 um (planned centres)
     - 19.38 um (placed groups), 99th percentile 15.9 um
   * - leakage at TT
     - 70 nW (mean over states, estimate)
     - not separable: total power 112.91 mW against 112.77 mW in 1.1, leakage 2.7099 mW against 2.7097 mW (0.13 uW more)
   * - longest core_clk chain
     - at most 1,080
     - 1,076 (chain 5, 8 spares)
   * - spare flops in their groups
     - not planned before the first layouts
     - 47, and 30 beside their chain links (8 to 40 um away)

The stage
---------

``make spare-layout`` runs flow/eco_spares.tcl on build/eco/layout/fill.odb.
It removes the fill, creates each group's 14 cells at its planned centre
with every input on the group's tie net, joins each spare flop to a chain
link, holds every start cell FIRM and blocks the lane strips while the
spares are legalized, and puts the start statuses back. Every net that
touches a new cell is routed again, and repair would run only if the
extracted wires showed a slew, load, setup or hold miss. None did: the
first route left no slew or load violation, setup at 26.0 ps and hold at
7.7 ps on the router's extraction (24.6 and 7.7 ps on the 1.1 layout), so
the stage added only the 1,078 spares, moved and resized nothing, and
rewired 328 nets with no router violation. Fill went back in last.

The spare layout took ten runs (spares-1 to spares-10 in runs/runs.rst),
each judged on the stage's own timing and the checks that it reached:

- spares-1 repaired before routing, as the 1.1 stage does. The clock
  leaves that gain a spare lose their extracted wires until they are routed
  again, and the estimates shifted the clock at their other sinks, so
  repair added 117 buffers for misses that were not there and moved one
  start cell by one site. One chain took 15 spares. Repair now runs only
  after the route, and a chain takes at most 12 spares.
- spares-2 then showed the cost of the nearest-link rule: the west band
  and the SRAM channels hold few flops on ordinary core_clk leaves, so 12
  spares hung on one leaf (clknet_leaf_103) with long branches, which
  slowed that leaf by 10 ps (hold 2.5 ps on its sinks) and broke slew on a
  scan enable net.
- spares-3 to spares-5 allowed one spare a leaf and took only leaves whose
  flops keep setup and hold margin. The nearest free leaf then lay far
  away: a spare's 9 fF branch slowed leaf 104 by 6 ps (setup 12.8 ps on a
  scheduler path), and a spare's SI branch on the QN of u_sched_b's
  cmd_column[1], which also drives the port, cost that path 44 ps.
- spares-6 put a flop whose link lies more than the reach from its group
  beside the link's next flop, and timing returned to the 1.1 figures.
  spares-7 and spares-8 allowed three spares a leaf with margins of 30 ps
  of setup and 10 ps of hold and a reach of 8 um, which kept 47 flops in
  their groups with the same timing.
- spares-8 and spares-9 met the sign-off command early, with --only and
  their own folders. The tie net had the tie cell's name, which the
  command's netlist reader refuses (structure, crossings and frozen could
  not run); it is now spare_gNN_low. Then equiv and crossings passed,
  structure failed only on the planned [[allow]] entry, which matched
  nothing, frozen logic failed on 65 registers whose SI now comes from a
  spare, and cells_added read 1,001 (see below). With the configuration
  changed, structure, frozen and equiv passed on the same layout. The project's scan shift
  check failed on spares-9: one spare had joined the link between the core
  reset synchronizer's two stages, which must shift as one unit.
- spares-10 keeps synchronizer links out of the choice. Every own check
  passed on it, and the command's structure, frozen, crossings, equiv,
  electrical and slack checks passed (setup 38.3 ps func SS, hold 6.2 ps
  FF). It is the layout of release 1.2.

Configuration
-------------

[frozen] starts at the routed 1.1 DEF and keeps ports, pins, pin_order,
outline, placement and clock_tree, with an exception for spare_* (the
spare flops are new clock sinks). Logic is not kept: the check counts the
flop after each spare, whose SI now comes from the spare, as a changed
start register, and the spare prefix cannot name those 65 registers. The
equivalence checks judge the function instead.

The goals were derived from the plan's figures alone (groups, cells, new
scan links, rewired nets). The configuration was written after the stage's
first layouts, spares-1 to spares-8, but before the command first measured
a layout, and no goal was fitted to a measured figure. One was wrong. cells_added was set to 1,078 to 1,232, but the command counts a cell
by its connections, and each group's tie-high cell has none until a change
takes it, so the figure reads 13 a group. The goal is now 1,001 to 1,155,
the same rule on 13 cells a group. The structure check reports no constant
output on the field, because the gates' outputs are open and each flop's
QN drives a scan input, so the planned [[allow]] entry for the spares'
constant outputs would match nothing and fail, and none stands.

Sign-off run
------------

One release run was made: release-6, a clean clone of commit ea5372a with
an empty build folder linked under /var/cache, ``make signoff
SIGNOFF_FLAGS=--release`` with six sign-off jobs (the default), 05:05 to
08:30 (205 minutes), exit 0. It rebuilt the 1.0 final DEF (3e46cf87...) and
the 1.1 final DEF (2a3f5e2f...) byte for byte, as release-5 had, and the
1.2 final DEF (8890e074...) equal to spares-10. The sign-off command ran
from about 05:24 to 07:48 and ended with exit 0 (report.json gives
``"release": true``); its exceptions, clocks, constrained and sdc results
came 8,627 s after its start, the rest by 3,714 s. A CI run (ci-8) shared
the machine with its flow build, and the 1.1 configuration's run (below)
with its sign-off.

::

    PASS  lock, rebuilt (4 of 4), placement, size, structure (7 of 7), design (14 of 14), equiv (6 of 6), lvs (7 of 7), grid
    PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, placement, clock_tree: 0 changes; 77 excepted)
    PASS  rtl, coverage (100% lines, 100% branches), crossings (13 of 13), parasitics, corners (11 of 11), macros
    PASS  electrical   13 of 13 items passed (worst slew 232.8 ps at SS against 320; worst load 9.6 fF against 23.0)
    PASS  slack        36 of 36 items passed (setup 38.3 ps func SS; hold 6.2 ps func and shift FF)
    PASS  bench        18 of 18 items passed
    PASS  routing, drc (3 of 3)
    PASS  power        6 of 6 items passed (112.9 mW on the run test=workload, mode func, corner TT)
    PASS  ir           2 of 2 items passed (VDD 1.632 %, 11.4 mV; VSS 1.4846 %, 10.4 mV; at most 2 %)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (100 %, control 100 %)
    PASS  exceptions, clocks (28 of 28), constrained (19 of 19), sdc (23 of 23)
    PASS  goals        12 of 12 items passed
    PASS  record       19 of 19 items passed
    N/A   antenna, levels, faults
    SIGNOFF PASS kirkwall: 31 passed; not applicable: antenna, levels, faults

The frozen figures against the goals of the spare configuration:

=================  =====  ================
Figure             Value  Goal
=================  =====  ================
cells_added        1,001  1,001 to 1,155
cells_removed      0      at most 0
cells_moved        0      at most 0
cells_resized      0      at most 0
nets_rerouted      593    at most 3,465
=================  =====  ================

cells_added counts 13 cells a group, as above. nets_rerouted is 593 in the
command's count, against 328 touched nets in the stage's: the difference is
the neighbours whose wires the detailed router moved.

The record check passed against runs/signoff.csv, so no --record run was
made: setup 38.291 against 37.807 ps, hold 6.190 against 6.178 ps, power
112.91 against 112.75 mW, cell area 15,902 against 15,782 um2, wire length
887,677 against 885,331 um, timed endpoints 128,222 against 127,981, each
within its 2 % bound.

The own checks of release-6, all passed. Before the command: the
four-state check on the patched netlist and on the routed 1.2 netlist
(with scan_out left out, and failing without rst_core_n), the spare field
check, SLVT 5.9 %, scan shift (24 chains, 24,162 flops, 1,124 shift
cycles), latency and workload on the final netlist in the simulator, the
flow gate, the floorplan check (utilization 63.2 %), the equivalence proof
of the 1.2 netlist with the patched RTL and the standalone SDC self-test.
After it, on the command's SPEF:

::

    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion (core_clk 19.9 ps at SS, 22.4 ps at FF)
    LANE PASS: every lane meets its window (TX 42.3 ps at SS, 47.5 ps at FF)
    INSERTION PASS: 7 groups measured (at SS and at FF)
    port insertion check fails on fabric core_clk fabric_* rx_a core_clk rx_a_*, as it must
    PATHS PASS: every class has a constrained setup path
    PATHS PASS: every class has a constrained hold path
    SCAN ENABLE PASS (latest enable 1749 ps after the input, slack 3013 ps)
    MODEL CHECK PASS at SS: every difference above 5 ps is explained (TX -32.7 ps, reg_wdata[0] hold -18.2 ps, reg_addr[5] setup -6.0 ps)
    MODEL CHECK PASS at FF: every difference above 5 ps is explained (TX -19.9 ps, reg_wdata[0] hold -8.5 ps)
    model check fails on a model with shift-setup fab_wdata_valid, as it must (and four more)

Before and after
----------------

The 1.1 column is release-5 and the 1.2 column release-6. Power and IR
drop rest on the SRAM's typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release-5)
     - 1.2 (release-6)
   * - cells added, removed, moved, resized; nets rerouted
     - 13, 0, 0, 0; 127 (against 1.0)
     - 1,001, 0, 0, 0; 593 (against 1.1)
   * - placed cells, cell area
     - 96,921, 15,783.8 um2
     - 97,999, 15,901.7 um2
   * - utilization (own check), SLVT share
     - 62.8 %, 6.0 %
     - 63.2 %, 5.9 %
   * - setup slack, func at SS, TT, FF
     - 37.8, 48.3, 47.5 ps
     - 38.3, 48.3, 47.5 ps
   * - hold slack, func at SS, TT, FF
     - 13.0, 10.5, 6.2 ps
     - 12.6, 10.6, 6.2 ps
   * - core_clk skew at SS, FF (own clock report)
     - 18.9, 22.2 ps
     - 19.9, 22.4 ps
   * - TX margin, worst at SS, FF
     - 42.3, 47.5 ps
     - 42.3, 47.5 ps
   * - RX margin, lane A late and early at SS
     - 267.6, 61.2 ps
     - 267.2, 61.6 ps
   * - power at TT, leakage
     - 112.77 mW, 2.710 mW
     - 112.91 mW, 2.710 mW
   * - IR drop VDD, VSS
     - 1.632 %, 1.484 %
     - 1.632 %, 1.485 %
   * - scan flops, longest core_clk chain, shift cycles
     - 24,085, 1,068, 1,116
     - 24,162, 1,076, 1,124
   * - wire length
     - 885,970 um
     - 887,677 um

Three figures fell, by less than 0.5 ps each, and each was traced:

- Hold at SS, 13.0 to 12.6 ps, on scan_in[22] into u_fifo_b.write_pointer[3]
  in both releases. The command counts that input's budget from a register
  of its chain clock, and that register's clock on the rx_clk_b branch of
  the FIFO B entries arrives 0.4 ps earlier in 1.2, through the coupling of
  wires that the router moved beside that branch. No spare is on rx_clk_b.
- The RX late side of lane A, 267.6 to 267.2 ps at SS (and 0.1 to 0.3 ps on
  the other late sides): the capture clock of captured_valid arrives 0.34
  ps earlier, because a rerouted wire adds 0.02 fF of coupling to the
  rx_clk_a trunk.
- Setup at TT and FF, by 0.002 and 0.003 ps, below the precision of the
  extraction.

The worst figures of every check rose or held: setup 37.805 to 38.291 ps
and hold 6.177 to 6.190 ps. The spares add 0.14 mW at TT (0.12 %), almost
all in the flops' clock pins (clock power 7.451 to 7.481 mW, sequential
17.373 to 17.476 mW), within the 0.32 % share that the plan gave.

Release 1.1 configuration
-------------------------

The 1.1 configuration was run whole beside release-6 as run rerun-1.1: a
second clean clone of ea5372a with its own empty build folder, ``make
signoff-1.1 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2``, 05:28 to 11:13 (345
minutes), exit 0, with two sign-off jobs so that both runs stay inside the
machine's 48 GB (peak 34.3 GB used, with a CI run beside them early on) and
with oom_score_adj 1000, so that a shortage would end it and not the
release run. It rebuilt the 1.1 layout byte for byte (2a3f5e2f...) and
ended with ``SIGNOFF PASS kirkwall: 31 passed; not applicable: antenna,
levels, faults``: rebuilt 4 of 4 against views/1.1, frozen 7 of 7, goals 12
of 12, record 19 of 19, and every figure of its report equal to
release-5's (setup 37.805 ps, hold 6.177 ps, power 112.77 mW, cells_added
13, nets_rerouted 127). Every own check before and after the command
passed. The two audits of the exceptions check took most of its time,
since with two jobs they ran one after the other. The sign-off landed with
commit 7f52fa3 before this run had ended, and this paragraph was added
after it.

What failed or went unchecked
-----------------------------

- The frozen table cannot keep logic, because the flop after each spare
  takes SI from it. The equivalence checks, with scan_en held at 0, judge
  the function instead. The scan path itself is judged by the project's
  scan shift check.
- The cells_added goal was set from the plan at 1,078 to 1,232 and was
  wrong: the command does not count the unconnected tie-high cells. It is
  now 1,001 to 1,155, and this record says so.
- The planned [[allow]] entry for the spares' constant outputs matched
  nothing, because the structure check reports no constant output on an
  open one, so none stands.
- 30 of the 77 spare flops stand beside their chain links, 8 to 40 um from
  their groups, so a change that needs a flop in the west band or an SRAM
  channel routes farther than one that needs a gate.
- No spare flop is on cfg_clk or an rx_clk (review row SP-4), so a fix that
  needs a register there is not metal-only.
- The field is checked by the project's own check (groups, area, distance,
  keep-outs, ties, clocks, chains). The sign-off command does not judge it,
  and no metal-only change has been made with it yet: the ECO-4 fix is
  release 1.3's.
- Leakage of the tied state was not read from Liberty. The plan's figure is
  the mean over states, and the sign-off power does not separate the
  field's leakage (the total leakage rose by 0.13 uW).
- The congestion rule reads the 1.0 global route (review row SP-7).
