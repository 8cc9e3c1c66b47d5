Release 1.3 sign-off
====================

Releases 1.1 and 1.2 left one hazard of their own interface open: the
command stage was cleared only by the delayed TX reset, so cmd_x_valid was
unknown after edges 3 and 4 of a core reset at power-up (*Kirkwall-SIL
design review*, ECO-4). Release 1.3 clears the stage with the core refuse,
so cmd_x_valid is 0 from edge 3, and makes the change on the routed 1.2
layout with four of its spares, on the metal layers only. The plan is in
*Kirkwall-SIL specification*, Release 1.3 change, and its review in
*Kirkwall-SIL design review*, rows ECO4-1 to ECO4-7.

rtl/, tb/, the 1.1 patches and the 1.0, 1.1 and 1.2 layout scripts are
unchanged. eco/rtl_1_3.patch and eco/tb_1_3.patch apply on top of the 1.1
patches to a copy (build/metal/source), the stage flow/eco_cmd_clear.tcl
changes the routed 1.2 database, and the release has its own
configuration, signoff/kirkwall_metal.toml.

The stage
---------

``make metal-layout`` runs flow/eco_cmd_clear.tcl on
build/spares/layout/fill.odb. It finds each lane's command stage by its
register name and traces it back from the cmd_x_valid port, takes the
nearest group whose AND2 and BUF still have every input on the tie net
and their outputs open, and finds the refuse as the net of the NOR beside
the core reset synchronizer. It then only changes connections: the AND2
goes in front of D, lane B's BUF takes the refuse from the NOR's net and
lane A's BUF repeats lane B's. The nine rewired nets lose their wires and
are routed again on M2 to M7 with the fill in place. The stage stops if a
cell was added, moved, flipped, resized or removed, if a slew, load,
setup or hold figure misses, or if the router leaves a violation, since
repair may not add or resize a cell.

Five runs made the layout (metal-1 to metal-5 in runs/runs.rst):

- metal-1 stopped at its first rewiring, because the spares are dont_touch
  and the database refused to disconnect their pins. The stage now lifts
  the mark while it rewires a spare and sets it again.
- metal-2, the first layout, took lane A's refuse from the branch that
  buffers the refuse toward the TX lanes' clears, 19 um away, as the 1.2
  plan had named it. It rewired ten nets with no router violation and left
  setup at 26.0 ps and hold at 7.7 ps, as in 1.2 (router extraction).
  The early sign-off checks and the review then found two faults (ECO4-1,
  ECO4-3). The goals check read nets_rerouted 63 against the plan's bound
  of 50: the branch, 149 um long, was routed again in full, and the router
  moved 54 neighbours' wires to clear its first-pass violations. And the
  branch's far pins reached 277 ps of slew against 207 ps in 1.2 (the
  limit is 320 ps), which cost its other endpoints 31 to 41 ps of setup.
- metal-3 takes the refuse from the NOR's own net, which the router routes
  again anyway, and lets lane A's BUF repeat lane B's, so the TX lanes'
  branch keeps its 1.2 wires. Nine nets are rewired and the router moved
  nine neighbours. The plan's figures for this wiring, and the new bound of
  the goal, were written before metal-3's result was read.
- metal-4 took out a count of rerouted nets that the stage had made from
  each net's wire length and segment count, because it read 14 where the
  DEF shows 18 (it missed wires that moved but kept their length). The
  sign-off command counts them instead.
- metal-5 adds the slack through each rewired net to the log. metal-3,
  metal-4 and metal-5 wrote the same DEF (5d8a2f6d...), the layout of
  release 1.3.

Plan against layout
-------------------

The plan's figures were derived from the 1.2 layout before metal-3 (for
the metal-2 wiring, before metal-2), and the measured ones are from the
metal-5 stage log with the router's extraction, which the release run
rebuilt byte for byte. Lengths are routed lengths.

.. list-table::
   :header-rows: 1

   * - Rewired net
     - Planned length (um)
     - Routed (um)
     - Setup at SS, hold at FF through it (ps)
   * - _076344_, lane A's old D net (45.3 um in 1.2)
     - 46
     - 47.8
     - 74.7, 108.3
   * - eco_cmd_a_valid_next, AND2 to lane A's D
     - 4
     - 4.8
     - 74.7, 108.3
   * - eco_cmd_a_refuse_n, lane A's BUF to its AND2
     - 2
     - 1.9
     - 358.0, 157.8
   * - _076352_, lane B's old D net (0.2 um in 1.2)
     - 4
     - 4.2
     - 43.0, 95.8
   * - eco_cmd_b_valid_next, AND2 to lane B's D
     - 4
     - 4.4
     - 43.0, 95.8
   * - eco_cmd_b_refuse_n, lane B's BUF to its AND2 and lane A's BUF
     - 61
     - 62.1
     - 358.0, 136.2
   * - eco_core_refuse_n, the NOR's net (135.3 um in 1.2)
     - up to 44 more
     - 144.4 (9.2 more)
     - 256.0, 136.2
   * - spare_g72_low, spare_g73_low, tie nets (22 inputs left each)
     - not planned
     - 7.1, 5.7
     - constant

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (spares layout)
     - Planned for 1.3
     - metal-5
   * - setup on u_sched_a.cmd_valid D at SS
     - 114.6 ps
     - about 78 ps
     - 74.7 ps
   * - setup on u_sched_b.cmd_valid D at SS
     - 79.9 ps
     - about 43 ps
     - 43.0 ps
   * - setup through the refuse to lane A's and lane B's D
     - none
     - about 400 ps
     - 358.0, 420.0 ps
   * - hold on lane A's and lane B's D at FF
     - 94.3, 79.9 ps
     - no less
     - 108.3, 95.8 ps
   * - eco_core_refuse_n load, slew at the NOR (rise)
     - 27.7 fF, 164.8 ps
     - at most 36 fF, 215 ps
     - 28.6 fF, 171.4 ps
   * - the TX lanes' refuse branch, slew at its far pins
     - 207.0 ps
     - unchanged
     - 207.1 ps
   * - cmd_a_valid and cmd_b_valid ports, setup at SS, hold at FF
     - 247.5 and 176.8 ps, 85.0 and 102.5 ps
     - unchanged
     - 247.4 and 177.2 ps, 85.0 and 102.3 ps
   * - worst setup and hold of the block (router extraction)
     - 26.0, 7.7 ps
     - unchanged
     - 26.0, 7.7 ps
   * - nets rerouted (sign-off count)
     - none
     - at most 90
     - 18

Setup through the refuse fell short of the plan by about 40 ps on lane A,
because lane B's BUF sees the NOR net's 190 ps of slew at its far end and
takes 143 ps; 358 ps remain. The other endpoints of the NOR's net lost
about 7 ps each (the lane B clock gate's enable 263.4 to 256.0 ps, tx_b_valid
374.4 to 367.3 ps, tx_a_valid 407.5 to 400.4 ps): the net gained a sink and
9.2 um of wire, so the NOR switches 6.6 ps slower and the branch buffer
sees 15 ps more slew. These and the two D paths are the only paths whose
margins fell, and each stays above 40 ps.

Configuration
-------------

signoff/kirkwall_metal.toml includes the locked limits unchanged. Its
files.synth is the patched 1.3 RTL synthesized again (build/metal/synth),
and its [frozen] table starts at the routed 1.2 DEF and keeps base_layers,
placement, clock_tree, ports, pins, pin_order and outline, with no
exception. Logic is not kept, because the change is one of function; the
equivalence checks judge it. The goals hold cells_added, cells_removed,
cells_moved and cells_resized at 0.

One goal was wrong. The plan bounded nets_rerouted at 50, ten rewired nets
and four neighbours each, as in releases 1.1 and 1.2, and the early goals
check on metal-2 read 63. The router's neighbours follow the length of the
rerouted wire, not the count of nets, and metal-2 routed the 149 um branch
toward the TX lanes again in full. The bound was derived again before
metal-3 from the new wiring's rerouted length (about 280 um) at twice the
rate seen on metal-2 (one neighbour for each 7.3 um), so at most 90, and
the configuration gives the derivation. It was not fitted to a measured
figure: metal-3 then read 18.

Early checks
------------

Each ran with ``signoff run signoff/kirkwall_metal.toml --only ...`` and an
--out of its own, before the release run:

::

    metal-2:  PASS  frozen       7 of 7 items passed
              FAIL  goals        fail nets_rerouted: 63 (at most 50)
    metal-3:  PASS  frozen       7 of 7 items passed (nets_rerouted 18, at most 90)
              PASS  structure    7 of 7 items passed
              PASS  crossings    13 of 13 items passed
              PASS  equiv        6 of 6 items passed

The goals check of those runs also reported the bench and die figures as
not measured, since --only left their checks out.

Sign-off run
------------

One release run was made: release-7, a clean clone of commit 8f11df5 with
an empty build folder linked under /var/cache, ``make signoff
SIGNOFF_FLAGS=--release`` with six sign-off jobs (the default), started at
12:48 with exit 0 at 16:15 (207 minutes). It rebuilt the 1.0
final DEF (3e46cf87...), the 1.1 final DEF (2a3f5e2f...) and the 1.2 final
DEF (8890e074...) byte for byte, as release-6 had, and the 1.3 final DEF
(5d8a2f6d...) equal to metal-5. The sign-off command ran from about 13:09
to 15:43 and ended with exit 0 (report.json gives ``"release": true``); its
exceptions, clocks, constrained and sdc results came 9,251 s after its
start, the rest by 3,548 s. CI run ci-10 shared the machine with its flow
build.

::

    PASS  lock, rebuilt (4 of 4), size, structure (7 of 7), design (14 of 14), equiv (6 of 6), grid, lvs (7 of 7)
    PASS  frozen       7 of 7 items passed (base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes)
    PASS  placement, macros, coverage (100% lines, 100% branches), parasitics, corners (11 of 11), crossings (13 of 13), rtl
    PASS  electrical   13 of 13 items passed (worst slew 232.8 ps at SS against 320; worst load 9.3 fF against 23.0)
    PASS  slack        36 of 36 items passed (setup 38.3 ps func SS; hold 6.2 ps func and shift FF)
    PASS  bench        18 of 18 items passed
    PASS  power        6 of 6 items passed (112.9 mW on the run test=workload, mode func, corner TT)
    PASS  routing (5 of 5), drc (3 of 3)
    PASS  ir           2 of 2 items passed (VDD 1.632 %, 11.4 mV; VSS 1.4846 %, 10.4 mV; at most 2 %)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (100 %, control 100 %)
    PASS  exceptions, clocks (28 of 28), constrained (19 of 19), sdc (23 of 23)
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    N/A   antenna, levels, faults
    SIGNOFF PASS kirkwall: 31 passed; not applicable: antenna, levels, faults

The frozen figures against the goals:

=================  =====  ==========
Figure             Value  Goal
=================  =====  ==========
cells_added        0      at most 0
cells_removed      0      at most 0
cells_moved        0      at most 0
cells_resized      0      at most 0
nets_rerouted      18     at most 90
=================  =====  ==========

nets_rerouted is 18: the four new nets, the five rewired ones that existed
in 1.2, and nine neighbours whose wires the router moved. The record check
passed against runs/signoff.csv, so no --record run was made.

The masks that the change touches, from ``make metal-gds-diff`` on the
GDS of the 1.2 and 1.3 layouts: no cell below the top differs, the top
cell's own shapes differ on M2 to M7, and 264 via instances differ (VIA12
to VIA67), whose cells carry M1 to M7 and V1 to V6. The change therefore
needs 13 masks, M1 to M7 and V1 to V6, where the M1 shapes are the
enclosures of the new VIA12 cuts at the spares' and the flops' pins.

The own checks of release-7, all passed. Before the command: the bench on
the patched RTL from the power-up state of review row ECO-4 (12 of 12), the
four-state check on the patched netlist and on the routed 1.3 netlist
(with scan_out left out, and failing without rst_core_n), the spare field
check with the four taken spares (997 left free), SLVT 5.9 %, scan shift
(24 chains, 24,162 flops, 1,124 shift cycles), latency and workload on the
final netlist in the simulator, the flow gate, the floorplan check
(utilization 63.2 %), the equivalence proof of the 1.3 netlist with the
patched RTL and the standalone SDC self-test. After it, on the command's
SPEF:

::

    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion (core_clk 19.9 ps at SS, 22.3 ps at FF)
    LANE PASS: every lane meets its window (TX 42.3 ps at SS, 47.5 ps at FF; RX early 61.4 ps at SS)
    INSERTION PASS: 7 groups measured (at SS and at FF)
    port insertion check fails on fabric core_clk fabric_* rx_a core_clk rx_a_*, as it must
    PATHS PASS: every class has a constrained setup path
    PATHS PASS: every class has a constrained hold path (register file 10.8 ps at FF)
    SCAN ENABLE PASS (latest enable 1749 ps after the input, slack 3012 ps)
    MODEL CHECK PASS at SS: every difference above 5 ps is explained (TX -32.7 ps, reg_wdata[0] hold -18.2 ps, reg_addr[5] setup -6.0 ps)
    MODEL CHECK PASS at FF: every difference above 5 ps is explained (TX -19.9 ps, reg_wdata[0] hold -8.5 ps)
    model check fails on a model with shift-setup fab_wdata_valid, as it must (and four more)

Bench runs
----------

The bench patch checks cmd_x_valid at 0 from edge 3 of each core reset to
the fourth edge after its rise in every run. The sign-off command allows
twelve runs and a bench that keeps to the ports, so the power-up state of
review row ECO-4 (the delayed TX reset chain at 1 and both command stages
holding 1 before the first edge) is set in run reset_core only where the
RTL build defines RTL_START_STATE, which make signoff and CI do in a
second run of the bench on the patched RTL. Named runs in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - bench2_patched, bench2_patched_start
     - patched RTL, without and with the start state
     - 12 of 12 passed each (38 s, 39 s)
   * - bench2_hold
     - patched RTL with a command stage that holds its value under its clear, with the start state
     - 12 of 12 failed: reset_core at edge 3 with cmd_a_valid and cmd_b_valid 1, the others at edge 3 with x
   * - bench2_no_refuse
     - the 1.1 RTL (no core_refuse term) with the new bench and the start state
     - 12 of 12 failed: reset_core at edge 1660 with 1 (a mid-traffic reset), the others at edge 3 with x
   * - bench_netlist_1_2
     - routed 1.2 netlist, runs resets, reset_core and workload
     - 3 of 3 failed the edge-3 check with x at edge 3
   * - bench_netlist_1_3
     - routed 1.3 netlist, every run (mixed with both seeds)
     - 11 of 12 passed; resets failed with fab_req_ready unknown from edge 190 (review row ECO4-2, not caused by 1.3)

The copy whose stage holds its value now fails every run, so the listed
miss of release 1.1 (that copy passing the bench) is closed. In the
sign-off run, the bench passed 12 of 12 runs on the RTL, gatesim passed
every run on both netlists from three random starts and from all ones,
coverage was 100 % of lines and branches and the mutants 100 % and 100 %,
as in CI run ci-10.

Before and after
----------------

The 1.2 column is release-6 and the 1.3 column release-7. Power and IR
drop rest on the SRAM's typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (release-6)
     - 1.3 (release-7)
   * - cells added, removed, moved, resized; nets rerouted
     - 1,001, 0, 0, 0; 593 (against 1.1)
     - 0, 0, 0, 0; 18 (against 1.2)
   * - synthesized cells, placed cells, cell area
     - 76,313, 97,999, 15,901.7 um2
     - 76,259, 97,999, 15,901.7 um2
   * - setup slack, func at SS, TT, FF
     - 38.291, 48.291, 47.465 ps
     - 38.268, 48.291, 47.465 ps
   * - hold slack, func at SS, TT, FF
     - 12.645, 10.641, 6.190 ps
     - 12.645, 10.641, 6.190 ps
   * - worst slew and load at SS
     - 232.8 ps, 9.33 fF
     - 232.8 ps, 9.33 fF
   * - core_clk skew at SS, FF (own clock report)
     - 19.9, 22.4 ps
     - 19.9, 22.3 ps
   * - TX margin, worst at SS, FF
     - 42.3, 47.5 ps
     - 42.3, 47.5 ps
   * - RX margin, lane A late and early at SS
     - 267.2, 61.6 ps
     - 267.4, 61.4 ps
   * - power at TT, leakage
     - 112.906 mW, 2.710 mW
     - 112.906 mW, 2.710 mW
   * - IR drop VDD, VSS
     - 1.632 %, 1.485 %
     - 1.632 %, 1.485 %
   * - wire length, vias
     - 887,677 um, 1,071,941
     - 887,763 um, 1,072,005

Two figures fell, and each was traced:

- Setup at SS, 38.291 to 38.268 ps, on the same path in both releases
  (u_sched_a.u_rank_1_timers.g_bank[8].count[0] to u_sched_a.eligible_q[14]).
  A flat run of OpenSTA on the command's SPEF of each release gives the
  same slacks and the same data arrival (1,028.835 ps); the capture clock
  arrives 0.022 ps earlier, through clkbuf_4_19__f_core_clk, which gains
  coupling from the rerouted wires in the scheduler's area.
- The RX early side of lane A, 61.6 to 61.4 ps at SS and 118.4 to 118.3 ps
  at FF, while its late side rose by 0.2 ps. The mean rx_clk_a arrival rose
  0.17 ps at SS in the command's figures, so the capture clock is later
  against the data. The rerouted core refuse reaches the east edge in lane
  A's half, and is the nearest changed wire; we did not trace the coupling
  wire by wire.

On the changed paths, with the router's extraction: setup on the two
command stages' D fell from 114.6 and 79.9 ps to 74.7 and 43.0 ps (the
AND2 and, on lane A, 2.5 um more of the old D net), and the other
endpoints of the NOR's net lost about 7 ps each (above). Hold on both D
pins rose. The command port budget of 360 ps is met on both lanes at SS
and FF: cmd_a_valid and cmd_b_valid keep 247.4 and 177.2 ps of setup at SS
and 85.0 and 102.3 ps of hold at FF with the router's extraction, and
the slack check's output items passed at every corner.

What failed or went unchecked
-----------------------------

- Power-up with rst_cfg_n asserted only after rst_core_n is released
  leaves CTRL unknown when the core reset ends (review row ECO4-2, in
  every release). The bench run resets fails on the routed 1.3 netlist in
  the four-state simulator (fab_req_ready unknown from edge 190; the 1.2
  netlist does the same), and passes on the RTL and in the command's
  two-state gatesim. It stays in as a listed miss. The interface now
  requires rst_cfg_n to assert first, and a fix needs a cfg_clk register.
- The power-up state of review row ECO-4 is set inside the RTL, so only
  the project's own RTL runs take it. The sign-off bench keeps to the
  ports, and the netlists start from the simulator's state.
- The goal of nets_rerouted was wrong in the plan (50) and was derived
  again, as above.
- The plan's figures for setup through the refuse were 40 ps high on lane
  A (358 ps against about 400), and metal-2's wiring broke the plan's
  slew figure on the TX lanes' branch; the wiring was changed.
- The 1.2 configuration was not run whole again beside release-7: with
  two sign-off jobs it takes about 345 minutes (rerun-1.1), which the
  session could not hold. Release-7 rebuilt the 1.2 layout byte for byte.
- The change's masks were read from the GDS by the project's comparison;
  the sign-off command's frozen base_layers item judges cells and fill.
- Only R0 is laid out.
