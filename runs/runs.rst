Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5%
derates, 27 ps setup and 8 ps hold uncertainty, in ns. Before the clock
tree the clocks are ideal. Area is the placed cell area without fill, taps
and macros. Commits are those of the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - f88c12c
     - placement
     - 64,317 synthesized, 71,286 placed
     - -0.154
     - -31.1
     - -0.003
     - not routed
     - not routed
     - 12,644
     - *Trial synthesis and first placement*
   * - trial-2
     - 4358d24
     - synthesis
     - 75,849 synthesized
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 16,830 with macros
     - *Trial synthesis and first placement*
   * - route-1
     - 4358d24
     - GDS, sign-off timing, layout and decks
     - 75,849 synthesized, 103,976 placed
     - +0.030
     - 0.0
     - -0.001
     - 0
     - 0 router, drc passed
     - 15,707
     - *First routed layout and first sign-off run*
   * - route-2
     - c2cb089
     - GDS
     - 75,998 synthesized, 98,422 placed
     - +0.029
     - 0.0
     - -0.001
     - 0
     - 0 router, not run by sign-off
     - 15,182
     - *First routed layout and first sign-off run*
   * - route-3
     - e801f5a
     - GDS, whole sign-off run signoff-2
     - 76,146 synthesized, 97,351 routed
     - +0.032
     - 0.0
     - +0.009
     - 0
     - 0 router, drc passed
     - 15,883
     - *Second sign-off run and the supply grid*
   * - route-4
     - bc12534
     - GDS, sign-off power and IR
     - 76,146 synthesized, 96,323 routed
     - +0.025
     - 0.0
     - +0.006
     - 0
     - 0 router
     - 15,744
     - *Second sign-off run and the supply grid*
   * - signoff-3
     - 491d13f
     - GDS from a clean checkout, whole sign-off run
     - 76,146 synthesized, 96,323 routed
     - +0.037 (sign-off)
     - 0.0
     - +0.008 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,744
     - *Sign-off from a clean checkout*
   * - signoff-4
     - 023f7f4
     - whole sign-off run, SIGNOFF PASS
     - 76,146 synthesized, 96,323 routed
     - +0.037 (sign-off)
     - 0.0
     - +0.008 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,744
     - *Sign-off from a clean checkout*
   * - timing1
     - bfd27ae, shift constraints with scan_en free
     - sign-off timing on the route-4 layout
     - 76,146 synthesized, 96,323 routed
     - -6.251 (shift, scan_en)
     - -4240 (shift)
     - -0.052 (shift, scan_en)
     - 0
     - not run
     - 15,744
     - *Scan enable timing and RX capture strips*
   * - route-5
     - b044285
     - GDS, sign-off timing (run timing2)
     - 76,430 synthesized, 95,792 routed
     - +0.019 (flow)
     - 0.0
     - +0.006 (flow)
     - 0
     - 0 router
     - 15,674
     - *Scan enable timing and RX capture strips*
   * - route-6
     - 8e54704
     - GDS, sign-off timing (run timing3)
     - 76,430 synthesized, 96,908 routed
     - +0.025 (flow), +0.038 (sign-off)
     - 0.0
     - +0.008 (flow), +0.006 (sign-off)
     - 0
     - 0 router, routing check passed
     - 15,782
     - *Scan enable timing and RX capture strips*
   * - signoff-5
     - 4cdeb07
     - GDS from a clean checkout, whole sign-off run, SIGNOFF PASS
     - 76,410 synthesized, 96,908 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,782
     - *Sign-off of the final commit from a clean checkout*
   * - release-1
     - 7580d43
     - release 1.0: GDS and hand-off views from a clean checkout, whole sign-off run with --release, SIGNOFF PASS
     - 76,410 synthesized, 96,908 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,782
     - *Release 1.0 sign-off*
   * - record-1
     - 7580d43
     - GDS from a clean checkout, whole sign-off run with --record, SIGNOFF PASS; wrote runs/signoff.csv unchanged
     - 76,410 synthesized, 96,908 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,782
     - *Release 1.0 sign-off*
   * - tb-v10
     - 20b2ef1
     - the 1.1 testbench on the 1.0 RTL in the simulator (four-state): every run fails, as it must; run resets: tx_a_valid unknown at edge 3, tx_clk_x stopped in a core reset, tx_b_valid high at the tenth edge after LANE_B_ON cleared
     - RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - *Release 1.1 sign-off*
   * - eco-1
     - 53004c4
     - ECO on route-6: the repair re-estimated every wire, resized or moved start cells, and padded every narrow hold end (1,707 hold buffers); stopped
     - 96,908 start, 1,721 added, 37 moved
     - +0.025 (router)
     - 0.0
     - +0.010 (router)
     - not measured
     - 0 router
     - not kept
     - *Release 1.1 sign-off*
   * - eco-2
     - 53004c4
     - start cells held by dont_touch and the extracted wires kept: 0 moved, but hold repair still padded every end below 10 ps (1,696 buffers); stopped
     - 1,707 added
     - +0.025 (router)
     - 0.0
     - +0.010 (router)
     - not measured
     - 0 router
     - not kept
     - *Release 1.1 sign-off*
   * - eco-3
     - 53004c4
     - hold repaired only where it misses: 15 cells added, 0 moved or resized, 28 nets rewired; the sign-off netlist read stopped on a cell and a net of one name, so the cells were renamed (eco-4, same figures, the layout of eco-check-2, eco-check-3 and release-2)
     - 96,908 start, 96,923 routed
     - +0.025 (router)
     - 0.0
     - +0.007 (router)
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - eco-check-2
     - 53004c4
     - the final ECO layout, sign-off --only frozen, structure, crossings, equiv, rtl (passed) and the lane summary on its extraction; stopped during the exceptions audit, which the release run repeats
     - 96,923 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - eco-check-3
     - e3a84d2
     - the same layout, sign-off --only lock, design, bench, gatesim (24 of 24), coverage, mutants, size, placement, macros, grid, drc, lvs: all passed
     - 96,923 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - drc passed
     - 15,784
     - *Release 1.1 sign-off*
   * - release-2
     - 09fdd21
     - clean checkout, make signoff with --release on eco-4; stopped after 52 minutes because electrical had failed: slew 320.3 ps at eco_a_tx_valid_clear_and/B against 320 ps (SS, both modes); every other finished check passed (slack 36 of 36, frozen, equiv, rtl, crossings, structure, corners, parasitics, grid)
     - 96,923 routed
     - not reached
     - not reached
     - not reached
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - ci-3
     - 3607f82
     - .ci/run in a fresh clone with the function checks, early check and 1.0 flow side by side: passed in 21.6 minutes (ci-2, one after the other and beside release-2, 36.6 minutes)
     - 96,923 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - ci-4
     - 7c8b28c
     - .ci/run in a fresh clone of the eco-5 commit, beside the flow stages of release-3: passed in 18.5 minutes
     - 96,925 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - eco-5
     - 7c8b28c
     - a buffer for each lane bit's new loads and a second repair round on the extracted wires, which the stage must leave clean: 17 cells added, 0 moved, resized or removed, 30 nets rewired, no slew or load violation on the router's extraction
     - 96,925 routed
     - +0.025 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - release-3
     - 7c8b28c
     - clean checkout, make signoff with --release on eco-5: every own check before the sign-off command passed, and the 25 sign-off checks that finished in 70 minutes (electrical 13 of 13, slack 36 of 36, frozen, equiv, rtl, crossings, bench, gatesim 24 of 24, coverage, mutants, power, ir, drc, lvs, routing, grid among them); exceptions, clocks, constrained, sdc, goals and record had not finished; stopped because the project's clock report failed: core_clk skew 89.8 ps at SS, the new flop u_tx_b.lane_on_delayed on the lane clock gate's early leaf (138.7 ps)
     - 96,925 routed
     - not reached
     - not reached
     - not reached
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - eco-6
     - b20ea05
     - the new flops on ordinary core_clk leaves: 13 cells added, 0 moved, resized or removed, 26 nets rewired, core_clk skew 18.9 ps on the hand-off extraction
     - 96,921 routed
     - +0.025 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - eco-check-6
     - b20ea05
     - the own post-sign-off checks on eco-6 with OpenROAD's extraction of its hand-off views: clock report (core_clk 18.9 ps at SS, 22.2 ps at FF), lane summary (TX 42.3 ps SS, 47.5 ps FF), port insertion, scan enable, path classes: all passed
     - 96,921 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - ci-5
     - b20ea05
     - .ci/run in a fresh clone, beside release-4: passed in 19.9 minutes
     - 96,921 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - release-4
     - b20ea05
     - clean checkout, make signoff with --release on eco-6: every own check ahead of the sign-off command and 26 sign-off checks passed (slack 36 of 36, electrical, frozen, equiv, rtl, gatesim, mutants, drc, lvs, power, ir among them); ended with its session while still in the exceptions audits, with no SIGNOFF line and no own check after the command
     - 96,921 routed
     - passed (figure pending)
     - 0.0
     - passed (figure pending)
     - not measured
     - 0 router, drc passed
     - 15,784
     - *Release 1.1 sign-off*
   * - tb-eco4
     - 071d41a
     - the testbench patch with the cmd_x_valid check (0, not unknown, from edge 5 of each core reset to the fourth edge after its rise) on the patched RTL in the simulator (four-state): 12 of 12 runs passed in 39 s; on a copy that drives the command stage unknown under the delayed TX reset all 12 fail at edge 11; a copy whose command stage holds instead of clearing passes all 12 in four states and from two random starts (listed in the design review, ECO-4)
     - RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - *Release 1.1 sign-off*
   * - release-5
     - 071d41a
     - clean checkout, make signoff with --release on eco-6 (six sign-off jobs, 185 minutes): SIGNOFF PASS, 31 passed (frozen 7 of 7, goals 12 of 12, record 19 of 19, slack 36 of 36, electrical 13 of 13), and every own check passed; the release run of 1.1
     - 76,313 synthesized, 96,921 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,784
     - *Release 1.1 sign-off*
   * - ci-6
     - bf0bdd7
     - .ci/run in a fresh clone, beside release-5 and the 1.0 configuration's run: passed in 15.1 minutes
     - 96,921 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - rerun-1.0
     - 071d41a
     - clean checkout, make signoff-1.0 with --release (the 1.0 configuration on the rebuilt 1.0 layout, six sign-off jobs, 192 minutes, beside release-5's audits): SIGNOFF PASS, 30 passed, record 19 of 19 with every figure equal to release-1's, and every own check passed
     - 76,410 synthesized, 96,908 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,782
     - *Release 1.1 sign-off*
   * - ci-7
     - 728df3f
     - .ci/run in a fresh clone of the commit that records release 1.1's sign-off, on an idle machine: passed in 16.8 minutes
     - 96,921 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,784
     - *Release 1.1 sign-off*
   * - spares-1
     - draft of 00145ae
     - spare field on the 1.1 layout with repair before the route: the estimated wires of the clock leaves that gained a spare shifted their sinks, so repair added 117 buffers for misses that were not there and moved one start cell by one site; one chain took 15 spares
     - 98,116 routed
     - +0.025 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-2
     - draft of 00145ae
     - route before repair, at most 12 spares a chain: 12 spares on one clock leaf with long branches, 27 slew violations on spare scan enables, hold 2.5 ps on that leaf after a repair of 9 cells
     - 98,008 routed
     - +0.006 (router)
     - 0.0
     - +0.003 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-3
     - draft of 00145ae
     - one spare a leaf and a scan enable net, lane strips blocked during legalization: no repair, but a far spare slowed a scheduler leaf by 6 ps
     - 97,999 routed
     - +0.013 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-4
     - draft of 00145ae
     - only leaves with 50 ps of setup and 12 ps of hold on their flops: links 77 um longer at the median; a spare SI branch on the QN of cmd_column[1] cost its port path 44 ps (-2.9 ps before the repair of one buffer)
     - 98,000 routed
     - +0.012 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-5
     - draft of 00145ae
     - the scan enable limit dropped: the same port path, setup 11.4 ps
     - 98,000 routed
     - +0.011 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-6
     - draft of 00145ae
     - a flop more than 5 um from its link stands beside the link's next flop: 59 of 77 flops away from their groups, timing as in 1.1
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-7
     - draft of 00145ae
     - three spares a leaf, leaf margins 30 ps of setup and 10 ps of hold: 38 flops away from their groups
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-8
     - draft of 00145ae
     - a reach of 8 um: 30 flops away from their groups; the sign-off command could not read the netlist (net and cell both named spare_gNN_tie_low)
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - not measured
     - *Release 1.2 sign-off*
   * - spares-9
     - draft of 00145ae
     - tie net renamed: sign-off equiv and crossings passed, frozen logic failed on the 65 registers after a spare in its chain, structure failed on an [[allow]] entry that matched nothing, cells_added read 1,001; the own scan shift check failed on a spare between the core reset synchronizer's stages
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.2 sign-off*
   * - spares-10
     - 00145ae
     - synchronizer links left out: every own check passed, and the sign-off command's structure, frozen, crossings, equiv, electrical and slack checks passed with --only; the layout of release 1.2
     - 97,999 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.2 sign-off*
   * - ci-8
     - ea5372a
     - .ci/run in a fresh clone, beside release-6's flow build (CI now builds 1.0, 1.1 and 1.2 and checks 1.2): passed in 21.5 minutes
     - 97,999 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.2 sign-off*
   * - release-6
     - ea5372a
     - clean checkout, make signoff with --release on spares-10 (six sign-off jobs, 205 minutes): SIGNOFF PASS, 31 passed (frozen 7 of 7, goals 12 of 12, record 19 of 19, slack 36 of 36, electrical 13 of 13), and every own check passed; 1.0, 1.1 and 1.2 final DEFs rebuilt byte for byte; the release run of 1.2
     - 76,313 synthesized, 97,999 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,901.7
     - *Release 1.2 sign-off*
   * - rerun-1.1
     - ea5372a
     - clean checkout, make signoff-1.1 with --release and two sign-off jobs beside release-6 (345 minutes): SIGNOFF PASS, 31 passed, record 19 of 19 with every figure equal to release-5's, and every own check passed
     - 76,313 synthesized, 96,921 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - not measured
     - not judged
     - 15,784
     - *Release 1.2 sign-off*
   * - ci-9
     - ad9e782
     - .ci/run in a fresh clone of the commit that records release 1.2's sign-off, beside rerun-1.1: passed in 18.9 minutes
     - 97,999 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.2 sign-off*
   * - metal-1
     - draft of 8f11df5
     - the 1.3 stage stopped at its first rewiring: the spares are dont_touch, and the database refuses to disconnect their pins (ODB-0370)
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - not routed
     - 15,901.7
     - *Release 1.3 sign-off*
   * - metal-2
     - draft of 8f11df5
     - first 1.3 layout, lane A's refuse from the TX lanes' branch: 0 cells added, moved or resized, ten nets rewired, 0 router violations; the early frozen check passed and the goals check failed on nets_rerouted 63 (at most 50), and the review found 277 ps of slew on the branch's far pins (ECO4-1, ECO4-3)
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.3 sign-off*
   * - metal-3
     - draft of 8f11df5
     - refuse from the NOR's own net, lane A's BUF repeating lane B's: nine nets rewired, 0 router violations, setup on the command stages' D 74.7 and 43.0 ps, 358.0 and 420.0 ps through the refuse; early frozen 7 of 7, nets_rerouted 18 (at most 90), structure 7 of 7, crossings 13 of 13, equiv 6 of 6
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.3 sign-off*
   * - metal-5
     - 8f11df5
     - the committed stage (metal-4 took out the stage's own count of rerouted nets, which missed wires that kept their length, and metal-5 reports the slack through each rewired net): the same DEF as metal-3 (5d8a2f6d...); the layout of release 1.3
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.3 sign-off*
   * - ci-10
     - 8f11df5
     - .ci/run in a fresh clone, beside release-7's flow build (CI now builds 1.0, 1.1, 1.2 and 1.3 and checks 1.3, with the bench a second time from the ECO-4 start state): passed in 23.0 minutes, coverage 100% of lines and branches, mutants 100% and 100%
     - 97,999 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.3 sign-off*
   * - release-7
     - 8f11df5
     - clean checkout, make signoff with --release on metal-5 (six sign-off jobs, 207 minutes): SIGNOFF PASS, 31 passed (frozen 7 of 7 with base layers kept, goals 11 of 11 with nets_rerouted 18, record 19 of 19, slack 36 of 36, electrical 13 of 13), and every own check passed; 1.0, 1.1, 1.2 and 1.3 final DEFs rebuilt byte for byte; the release run of 1.3
     - 76,259 synthesized, 97,999 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,901.7
     - *Release 1.3 sign-off*
   * - ci-11
     - d91d0d8
     - .ci/run in a fresh clone of the commit that records release 1.3's sign-off, alone on the machine: passed in 18.7 minutes
     - 97,999 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.3 sign-off*
   * - egress-1
     - draft of 5e21cfe
     - first 1.4 layout: the AND2 of group 35 in front of the egress register's D, the BUF of group 74 repeating the refuse NOR; 0 cells added, moved, resized or removed, six nets rewired, 0 router violations, egress D setup 107.6 ps; early frozen 7 of 7, nets_rerouted 12 (at most 122), structure 7 of 7, crossings 13 of 13, equiv 6 of 6
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.4 sign-off*
   * - egress-2
     - 5e21cfe
     - the committed stage, which adds the slack of every endpoint of the refuse before and after (largest loss 2.6 ps): the same wiring and figures as egress-1; slack 36 of 36 (setup 38.266 ps, hold 6.189 ps), electrical 13 of 13, rebuilt 4 of 4; the layout of release 1.4
     - 97,999 routed
     - +0.026 (router)
     - 0.0
     - +0.008 (router)
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.4 sign-off*
   * - ci-12
     - 5e21cfe
     - .ci/run in a fresh clone, beside release-8's flow build (CI now builds 1.0 to 1.4 and checks 1.4): passed in 14.9 minutes, bench 18 of 18, coverage 100% of lines and branches, mutants 100% and 100%
     - 97,999 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.4 sign-off*
   * - release-8
     - 5e21cfe
     - clean checkout, make signoff with --release on egress-2 (six sign-off jobs, 108 minutes, beside ci-12 for its first 15): SIGNOFF PASS, 31 passed (frozen 7 of 7 with base layers kept, goals 11 of 11 with nets_rerouted 12, record 19 of 19, slack 36 of 36, electrical 13 of 13), and every own check passed; 1.0, 1.1, 1.2 and 1.3 final DEFs rebuilt byte for byte and the 1.4 DEF equal to egress-2's (cd5e23ae...); the release run of 1.4
     - 76,230 synthesized, 97,999 routed
     - +0.038 (sign-off)
     - 0.0
     - +0.006 (sign-off)
     - 0
     - 0 router, drc passed
     - 15,901.7
     - *Release 1.4 sign-off*
   * - ci-13
     - 1bf0992
     - .ci/run in a fresh clone of the commit that records release 1.4's sign-off, alone on the machine: passed in 13.9 minutes
     - 97,999 routed
     - not judged
     - not judged
     - not judged
     - not measured
     - 0 router
     - 15,901.7
     - *Release 1.4 sign-off*

Pictures
--------

The pictures placement.png, routed.png and congestion.png in runs/images
are of route-6, the 1.0 layout, which release-6 rebuilt unchanged. They are
made by ``make unit_picture``, ``make final_picture`` and ``make
congestion_picture``. eco_cells.png shows the cells that the release 1.1
ECO added (``make eco-cell-picture``), and spare_field.png is described
below.

- placement.png: the placed design, every register coloured by its unit
  and the logic between registers by the unit of its nearest registers,
  with the 20 SRAMs outlined. The fabric ports are on the west edge, the
  PHY lanes on the east edge with the TX and RX strips along them.
- routed.png: the routed layout with the supply nets, M8, M9 and fill
  hidden. The M7 and M6 signal wiring covers most of the block.
- spare_field.png: the 77 spare groups of release 1.2 (``make
  spare-field-picture``, layout spares-10 as release-6 rebuilt it) over the
  cells of the 1.1 layout, each group a red ring at the centre of its
  gates, and in blue the 30 spare flops that stand beside their chain
  links, away from their groups.
- metal_nets.png: the wires of the nine nets that release 1.3 rewired and
  the four spares that it took (``make metal-nets-picture``, layout
  metal-5 as release-7 rebuilt it), over the cells of the 1.2 layout. The
  core refuse (blue) runs 145 um from the reset synchronizer in the west
  half past lane B's group (upper ring) to its old sinks at the east edge,
  and lane A's BUF (lower ring) repeats lane B's over a new net (red). Lane
  A's old D net (green) comes 48 um from the west. The branch that feeds
  the TX lanes' clears keeps its 1.2 wires and is not drawn.
- egress_nets.png: the wires of the six nets that release 1.4 rewired
  (``make egress-nets-picture``, layout egress-2), over the cells of the
  1.3 layout, with the six spares that 1.3 and 1.4 take ringed. The
  refuse NOR's net (blue) keeps its 1.3 route from the reset synchronizer
  to the east lanes and gains a stub to group 74's BUF (upper left ring),
  whose new net (red) runs 116 um west and south to group 35's AND2 (left
  ring) and on to the egress register's D at the west edge. The
  register's old D net (green) comes 107 um up the west side, and the
  short green wires at the two rings are the groups' tie nets.
- congestion.png: gcell usage of a global route of route-6's global-route
  database in OpenROAD with the flow's layer settings (1.078 m of
  wire and no overflow, against 1.094 m and no overflow in the flow's own
  global route), in 10% steps. Gcells over the SRAMs are drawn grey,
  apart from the scale: the macros block M1 to M4 there, so those gcells
  read 90 to 100% of a small capacity, which is not routing demand. Outside
  the SRAMs, 0.5% of the gcells are at 90% or more, in the gaps between the
  SRAMs of each column.
