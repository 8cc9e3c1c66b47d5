Sign-off of the final commit from a clean checkout
==================================================

We cloned commit 4cdeb07 into an empty folder beside nothing of the
earlier builds and ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` (run signoff-5, 103 minutes, exit status 0). It rebuilt
synthesis and every layout stage to GDS (route-6, whose final DEF equals
the one of the earlier build byte for byte), ran the four-state, SLVT,
scan shift and equivalence checks, the bench's latency and workload runs
on the final netlist in the simulator, the whole sign-off command in both
modes at SS, TT and FF, and then the clock, lane, path-class and scan
enable reports on the sign-off extraction.

Two earlier attempts were stopped. The first (commit aa995fb) was stopped
once the CI run of f3e90c1 showed the scan shift check failing on a clock
inverter that it did not follow (fixed in f6e713f). The second (commit
031a82f) failed crossings in the shift mode, which the search now covers
because scan_en is free there (fixed in 4cdeb07, see below).

Sign-off command
----------------

::

    PASS  lock, size, placement, design, structure, grid, equiv, crossings (13 of 13), lvs, rtl, macros
    PASS  coverage     lines 100 %, branches 100 %
    PASS  bench        18 of 18 items passed
    PASS  parasitics, electrical, corners
    PASS  slack        36 of 36 items passed
    PASS  power        112.75 mW at TT on test=workload
    PASS  ir           1.63 % on VDD, 1.48 % on VSS
    PASS  routing, gatesim (24 of 24), drc (0 violations)
    PASS  mutants      all 30 of 30 caught, control 20 of 20
    PASS  exceptions, clocks (28 of 28), constrained, sdc
    PASS  goals        6 of 6 items passed (die_area_um2 34,164, bounds 33,500 to 35,700)
    N/A   levels, faults, frozen, antenna, rebuilt
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kirkwall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The exceptions check notes, as before, that the TX multicycle pair needs
the project's own argument, which is the bench's TX lane check named
beside it in the functional constraints. The record check is not
applicable because this run wrote the figures that later runs are
compared with.

Main figures (sign-off figures of signoff-5):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (route-4)
     - signoff-5 (route-6)
   * - setup slack, worst mode and corner
     - 37.3 ps
     - 37.8 ps (func, SS)
   * - hold slack, worst mode and corner
     - 8.2 ps
     - 6.2 ps (func and shift, FF)
   * - shift-mode setup slack at SS
     - 0.53 ns, scan_en not timed
     - 0.53 ns, scan_en timed
   * - power at TT
     - 113.4 mW
     - 112.8 mW
   * - IR drop, VDD and VSS
     - 1.65 % and 1.48 %
     - 1.63 % and 1.48 %
   * - synthesized cells, routed cells
     - 76,146 and 96,323
     - 76,410 and 96,908
   * - die area
     - 34,164 um2
     - 34,164 um2
   * - utilization, logic cells and macros over the core
     - 62.7 %
     - 62.8 %
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - clock skew (sign-off), SLVT share
     - 28.0 ps, 6.6 %
     - 22.0 ps, 6.0 %

The sign-off command's own utilisation_pct figure (63.5 %) also counts
the taps. The project's definition, which the floorplan check applies,
is the sign-off figures cell_area_um2 plus macro_area_um2 over
core_area_um2.

Own checks in the same run
--------------------------

::

    XCHECK PASS: no control output is unknown after the resets
    SLVT PASS: 6.0% of the cells are SLVT, at most 25%
    SCAN PASS 24 chains, 24083 flops, 1116 shift cycles
    BENCH SIM PASS test=latency (2 s, exit 0) write_latency_cycles 6 read_latency_max_cycles 8
    BENCH SIM PASS test=workload (3 s, exit 0) read_lines_per_cycle 1.000
    EQUIV PASS: build/flow/fill.odb
    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion
    LANE PASS: every lane meets its window
    PATHS PASS: every class has a constrained setup path
    PATHS PASS: every class has a constrained hold path
    SCAN ENABLE PASS

Read latency
------------

The sign-off bench (one simulator) and the bench in the project's
simulator, on the RTL and on the final netlist, all give 8 cycles in the
latency run, and every uncontended line of every run is held to 8 by the
bench. The earlier difference (8 against 9) came from the two simulators
drawing different random streams, and from a count that rounded elapsed
time up; both are described in the commit that fixed them and the count
is derived in the specification (*Read latency*).

Scan enable
-----------

The latest scan enable (u_register_file.u_lane_a_reset_sync.first, on
cfg_clk) is reached 1,750 ps after the scan_en pin at SS, with 3,011 ps of
slack against the 5 ns budget in the 10 ns shift cycle. Hold of the
enable is repaired in the layout and passes at FF in the shift mode.

Worst paths by class
--------------------

``make path-classes`` on the sign-off extraction. Logic counts the
combinational cells on the data path, buffers and inverters apart. Scan
stitches are left out of every class.

Setup at SS (functional mode):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Logic
     - Buf/inv
     - Start, end
   * - scheduler pick and timer loop
     - 37.8
     - 13
     - 3
     - u_sched_a.u_rank_1_timers.g_bank[8].count[0] to u_sched_a.eligible_q[14]
   * - write-buffer SRAM to TX strip
     - 108.8
     - 5
     - 4
     - u_write_buffer.lane_sector_a[288] to u_tx_a.formatted_parity[4]
   * - RX FIFO to return buffer
     - 139.5
     - 4
     - 7
     - u_fifo_b.u_lane_reset_sync.second to an SRAM write clock gate enable
   * - return buffer to the fabric port
     - 282.7
     - 0
     - 2
     - u_return_buffer.fab_rdata_valid to fab_rdata_valid
   * - fabric inputs
     - 52.7
     - 5
     - 3
     - fab_req_write to u_ingress.fab_req_ready
   * - register file
     - 85.6
     - 8
     - 6
     - u_register_file.u_lane_b_on_sync.second to u_sched_b.eligible_q[30]

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Logic
     - Buf/inv
     - Start, end
   * - scheduler pick and timer loop
     - 29.5
     - 1
     - 0
     - u_sched_b.reserve_line_q[4] to u_sched_b.grant_line_q[4]
   * - write-buffer SRAM to TX strip
     - 18.5
     - 0
     - 1
     - u_write_buffer.lane_sector_b[73] to u_tx_b.formatted_data[89]
   * - RX FIFO to return buffer
     - 13.8
     - 0
     - 1
     - u_fifo_b.fifo_word[287] to u_return_buffer.u_lane_b.hold_sector[287]
   * - return buffer to the fabric port
     - 51.8
     - 0
     - 2
     - u_return_buffer.egress_sector_1[277] to fab_rdata[597]
   * - fabric inputs
     - 10.9
     - 1
     - 1
     - fab_wdata[76] to u_ingress.head[76]
   * - register file
     - 10.8
     - 1
     - 1
     - reg_addr[2] to u_register_file.count_select[0]

The worst hold path of the whole design (6.2 ps at FF) is a scan stitch,
scan_in[22] to u_fifo_b.write_pointer[3].

Mutant survivors
----------------

Both survivors of signoff-4 are now caught, by the age_order run
(rtl/scheduler.v:578) and by the repeated core resets at the end of the
reset_core run (rtl/return_buffer.v:64). The earlier reasoning that the
return-line turn bit could not be seen at a port was wrong.

What changed the figures
------------------------

- Hold at FF fell from 8.2 ps to 6.2 ps. The worst path is a scan stitch
  from scan_in[22], so the functional hold margin is not the one that
  binds.
- The RX strips traded the lanes' early side for the late side. On the
  sign-off extraction the RX early side is 61.5 ps (lane A) and 81.5 ps
  (lane B) at SS, against 111.2 and 109.1 on route-4, and the late side
  267.7 and 256.8, against 171.0 and 193.3. The capture flops now sit at
  the pins, so the data arrive sooner against the same clock tree. The
  estimates on placement wires in *Scan enable timing and RX capture
  strips* did not show this. The TX late side rose from 38.7 to 49.7 ps
  (lane B) at SS.

Not run or not judged
---------------------

- No run with ``--release`` was made, and no release tag was set.
- Power and IR drop rest on the SRAM's typical-only model plus 1.5 mW each,
  so they are estimates.
- The TX lanes are undefined at power-up until CTRL's lane bit has
  crossed, as the interface note now states; the bench judges them from
  then on.
