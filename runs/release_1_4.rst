Release 1.4 sign-off
====================

In release 1.3 a read line waiting at the west port across a core reset
stayed valid after edges 1, 2 and 3, and if the fabric raised
fab_rdata_ready in the cycle after edge 3 the line transferred at edge 4,
when the return buffer had been in reset for a cycle. A line loaded into
the egress register at edge 3 with fab_rdata_ready high left the same way.
The egress register's valid was cleared by core_reset alone, which acts at
edge 4, while fab_req_ready, the command stage and tx_valid take
core_refuse and are low from edge 3.

We looked for the same fault at every port register that a reset must
close by edge 3. fab_req_ready (and fab_wdata_ready, which equals it),
cmd_x_valid and tx_x_valid are cleared by core_refuse, reg_ack is masked
by the cfg refuse directly, and the rx ports take no handshake, so the
egress valid was the only one. Release 1.4 clears it with
``core_reset | core_refuse`` and makes the change on the routed 1.3 layout
with two spares, on the metal layers only.

rtl/, tb/, the earlier patches and the 1.0 to 1.3 layout scripts are
unchanged. eco/rtl_1_4.patch and eco/tb_1_4.patch apply on top of the 1.3
patches to a copy (build/egress/source), flow/eco_egress_clear.tcl changes
the routed 1.3 database, and the release has its own configuration,
signoff/kirkwall_egress.toml, with the same limits.

The stage
---------

``make egress-layout`` runs flow/eco_egress_clear.tcl on
build/metal/layout/fill.odb. It finds the egress register by its register
name and traces it back from the fab_rdata_valid port, takes the nearest
free AND2 to the register and the nearest free BUF to the refuse NOR
beside the core reset synchronizer, and only changes connections: the AND2
goes in front of D with the old D net on A, and the BUF repeats the NOR's
low-active refuse onto the AND2's B input. The NOR stands about 110 um
from the register, so the BUF beside it drives the long wire and the NOR's
own net gains a 3 um stub. The six rewired nets lose their wires and are
routed again on M2 to M7 with the fill in place. The stage stops if a cell
was added, moved, flipped, resized or removed, if a slew, load, setup or
hold figure misses, or if the router leaves a violation.

Two runs made the layout (egress-1 and egress-2 in runs/runs.rst). Both
took the AND2 of group 35 (19.0 um from the register) and the BUF of group
74 (3.3 um from the NOR), rewired six nets with no router violation and
left setup at 26.0 ps and hold at 7.7 ps, as in 1.3 (router extraction).
egress-2 adds to the log the slack of every endpoint that the refuse
reaches, before and after the change.

.. list-table::
   :header-rows: 1

   * - Rewired net
     - 1.3 (um)
     - 1.4 (um)
     - Setup at SS, hold at FF through it (ps)
   * - _045836_, the egress register's old D net, now on the AND2's A
     - 104.2
     - 106.9
     - 107.6, 58.6
   * - eco_core_refuse_n, the refuse NOR's net, gains the BUF
     - 144.4
     - 147.0
     - 253.4, 133.9
   * - eco_rdata_refuse_n, the BUF to the AND2's B (new)
     - none
     - 115.7
     - 403.3, 133.9
   * - eco_rdata_valid_next, the AND2 to the register's D (new)
     - none
     - 18.7
     - 107.6, 82.8
   * - spare_g35_low and spare_g74_low, the groups' tie nets
     - 7.5, 20.4
     - 7.4, 20.0
     - not timed

Lengths are the routed lengths in the DEFs, slack is from the stage log
with the router's extraction. The egress register's D went from 165.3 to
107.6 ps of setup (the AND2 adds 75 ps behind the 105 ps slew of the long
D net) and from 50.3 to 82.8 ps of hold. The six other endpoints of the
refuse lose 2.2 to 2.6 ps each; the worst of them, lane B's clock-gate
enable, keeps 253.4 ps. The egress valid's output path keeps 244.6 ps of
setup at SS and 52.9 ps of hold at FF.

The masks: ``make egress-gds-diff`` finds the 1.4 GDS different from the
1.3 GDS on M2 to M7 and V1 to V6, with ten VIA12 cells that carry M1
enclosures, and in no cell below the top, so the change needs new masks
from M1 up, 13 in all, as 1.3 did.

The bench
---------

The bench change was written apart from the RTL change, from the rule that
the interface states. Every run checks that fab_rdata_valid is 0, and not
unknown, from edge 3 of every core reset, power-up included, to the fourth
edge after the pin rises. The reset_core run adds a line that waits at the
west port across a core reset with fab_rdata_ready low to edge 3 and high
after it, and lines loaded at edges 2 and 3 with fab_rdata_ready high: the
first must never be taken and is discarded, the one of edge 2 leaves at
edge 3, and the one of edge 3 never leaves. Where RTL_START_STATE is
defined the run also starts the egress valid at 1. The read-latency bound
became the requirement, 9 cycles, because the specification now derives 9
as the design's worst case; the bench's runs still measure 8.

.. list-table::
   :header-rows: 1

   * - Sources or netlist
     - Runs
     - Result
   * - 1.3 RTL with the 1.4 bench
     - 12
     - 12 fail (every run at edge 3 of the power-up reset, fab_rdata_valid x with fab_rdata_ready 1; reset_core also at its resets, and the directed case alone: "tag 333 waiting when the core reset pin fell ... taken at edge 4 of the reset, expected discarded")
   * - 1.4 RTL
     - 12
     - 12 pass, and 12 from the start state
   * - routed 1.3 netlist with the 1.4 bench (four states)
     - 11 (one mixed seed)
     - 11 fail, at power-up edge 3 and in reset_core at edge 4
   * - routed 1.4 netlist (four states)
     - 11 (one mixed seed)
     - 10 pass; resets fails with fab_req_ready unknown from edge 190, the open review row ECO4-2, as on the 1.3 netlist
   * - 1.4 RTL, the bench's latency bound set to 7 in a scratch copy
     - 12
     - latency and five more runs fail ("read latency 8 cycles, bound 7"), so the bound is live

The sign-off command on the 1.4 sources gave bench 18 of 18, coverage 100%
of lines (630) and branches (337), and mutants 30 of 30 and 20 of 20 (two
proved equivalent).

Sign-off
--------

Early checks on egress-2, each with its own output folder: frozen 7 of 7,
goals with nets_rerouted 12 (at most 122) and 0 cells added, removed,
moved or resized, structure 7 of 7, crossings 13 of 13, equiv 6 of 6, and
slack 36 of 36, electrical 13 of 13 and rebuilt 4 of 4, with setup
38.266 ps and hold 6.189 ps.

The release run release-8 cloned commit 5e21cfe into a clean checkout with
an empty build folder linked under /var/cache and ran ``make signoff
SIGNOFF_FLAGS=--release`` with six sign-off jobs, from 01:46 to 03:35 (108
minutes), beside CI run ci-12 for its first 15 minutes. It rebuilt the
1.0, 1.1, 1.2 and 1.3 final DEFs byte for byte (3e46cf87..., 2a3f5e2f...,
8890e074..., 5d8a2f6d...) and the 1.4 DEF equal to egress-2's
(cd5e23ae...), and every step passed (exit 0). From its log::

    PASS  frozen       7 of 7 items passed, 337 s
    PASS  slack        36 of 36 items passed, 715 s
    PASS  electrical   13 of 13 items passed, 707 s
    PASS  ir           2 of 2 items passed (VDD 1.632 %, 11.4 mV; VSS 1.4846 %, 10.4 mV; at most 2 %)
    PASS  gatesim      24 of 24 items passed, 2152 s
    PASS  mutants      2 of 2 items passed, 2413 s
    PASS  exceptions   3 of 3 items passed, 4617 s
    PASS  goals        11 of 11 items passed (nets_rerouted 12, at most 122; cells added, removed, moved, resized 0)
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=76230 die_area_um2=34164 core_area_um2=32564 cell_area_um2=15902
    SIGNOFF PASS kirkwall: 31 passed; not applicable: antenna, levels, faults

and from the project's checks that ran before and after the command::

    BENCH SIM PASS (12 of 12 runs on the 1.4 RTL from the power-up start state)
    XCHECK PASS: no control output is unknown after the resets (synthesized and routed 1.4 netlists)
    SPARE FIELD PASS (taken spares: 6 listed, 6 found; 995 left free)
    SCAN PASS 24 chains, 24162 flops, 1124 shift cycles
    EQUIV PASS: build/egress/layout/fill.odb
    CLOCK PASS (core_clk skew 19.9 ps at SS, 22.3 ps at FF)
    LANE PASS (TX 42.3 ps at SS, 47.5 ps at FF; RX early side 61.4 ps at SS)
    INSERTION PASS: 7 groups measured
    PATHS PASS (hold 10.4 ps on the fabric inputs and 10.8 ps on the register file at FF)
    SCAN ENABLE PASS (latest enable 1749 ps after the input, slack 3012 ps)
    MODEL CHECK PASS at SS and at FF: every difference above 5 ps is explained

.. list-table::
   :header-rows: 1

   * - Figure
     - release-7 (1.3)
     - release-8 (1.4)
   * - setup at SS
     - 38.268 ps
     - 38.266 ps
   * - hold at FF
     - 6.190 ps
     - 6.189 ps
   * - power at TT on the workload
     - 112.906 mW
     - 112.907 mW
   * - IR drop, VDD and VSS
     - 1.632%, 1.485%
     - 1.632%, 1.485%
   * - nets rerouted against the layout before
     - 18
     - 12
   * - synthesized cells (sign-off count)
     - 76,259
     - 76,230
   * - fabric port registers' clock arrival at SS, min and mean
     - 213.0, 218.6 ps
     - 212.9, 218.7 ps

Every other figure that the 1.3 record and the integration notes give
from release-7's clock, lane, port insertion, scan-enable and model-check
reports is the same in release-8 to the 0.1 ps that they print, and so is
the register file's hold of 10.8 ps at FF, the one path-class figure that
they give. The setup and hold figures moved by 2 and 1 fs, and the fabric
registers' arrival by 0.1 ps, which we take to be coupling of the rerouted
wires near the west edge. We did not trace it wire by wire. The
synthesized count differs from 1.3's because the patched RTL is
synthesized again, and the layout keeps the 1.3 cells.

The 1.3 configuration was not run whole again beside release-8. Release-8
rebuilt the 1.3 layout byte for byte, and release-7's result stands for it.

Unchecked and weak
------------------

- The 9-cycle read latency is derived, not exercised: of 85 isolated lines
  in the bench's runs 84 took 8 cycles and one 7, and no run writes two rx
  words into the FIFO within one core cycle. With the bound at the
  requirement, a change that adds one cycle to the return path would still
  pass the bench.
- The sign-off bench starts from two-state zeros without RTL_START_STATE,
  so power-up edge 3 passes there trivially. The project's own runs in four
  states and from the start state test it.
- No drawn mutant touches the new core_refuse term. The mend is shown by
  the 1.3 against 1.4 runs above.
- A reset pin that falls inside the synchronizer's setup window moves every
  count by one edge. The bench does not exercise it.
- The edge-3 load in the directed case is predicted from an earlier read on
  the same lane; a wrong prediction fails the run's set-up. On 1.4 that
  line never shows, so the case is seen to act only on 1.3.
