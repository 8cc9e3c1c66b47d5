Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
491d13f, with an empty build folder (run signoff-3, 87 minutes in all). It
rebuilt the layout to GDS, which came out identical to route-4 (same DEF
and figures, the flow runs at a fixed eight threads), ran the four-state,
SLVT and scan shift checks, the whole sign-off command in both modes at SS,
TT and FF, and the clock and lane reports on the command's extraction. The
clone has no locked limits beside it, so the lock check was not applicable
there; it passes in the working tree.

What the run gave
-----------------

::

    XCHECK PASS: no control output is unknown after the resets
    SLVT PASS: 6.6% of the cells are SLVT, at most 25%
    SCAN PASS 24 chains, 24083 flops, 1118 shift cycles
    PASS  size, placement, structure, grid, design, lvs, equiv, macros, crossings
    PASS  parasitics, electrical, corners, coverage, rtl, bench, power, routing
    PASS  slack        36 of 36 items passed
                       setup/func/SS  0.037328 ns, u_sched_b.g_entry[20].age[0] to u_sched_b.eligible_q[26]
                       output_setup/func/SS 0.038667 ns, u_tx_b.tx_data[163] to tx_b_data[163]
                       hold/func/FF   0.008161 ns, u_ingress.skid[110] to u_ingress.head[99]/SI
    PASS  ir           drop/VDD 1.6521 % (at most 2), drop/VSS 1.4781 %
    PASS  power        113.4 mW on the run test=workload, mode func, corner TT
    PASS  drc          ran 258 rules
    PASS  mutants, clocks, constrained, sdc, exceptions, goals
    OPEN  gatesim      0 of 22 items passed (listed: the bench read the return port before reset)
    SIGNOFF OPEN kirkwall (not signed off): 26 passed; open: gatesim
    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion
    LANE PASS: every lane meets its window

The sign-off figures were recorded in runs/signoff.csv by this run.

Gate-level simulation
---------------------

The bench of commit 491d13f still read fab_rdata_valid in the first cycles
from a random start, which the listed row explains. The bench fix
(commit 1a00244) judges no output before the core reset has acted. The
sign-off command's function groups were then run on that commit with the
same netlists (``--only lock,design,bench,coverage,mutants,gatesim``):

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     lines 100 % (625 of 625), branches 100 % (335 of 335)
    PASS  bench        17 of 17 items passed
    PASS  gatesim      22 of 22 items passed (each run from seed1, seed2, seed3 and ones)
    PASS  mutants      all 29 of 30 caught (2 others proved equivalent); control 19 of 20

The whole sign-off run has not been repeated on commit 1a00244, so no
single run has yet given SIGNOFF PASS.

Mutant survivors
----------------

- rtl/scheduler.v:578, the age-order bit between entries 19 and 20 of
  scheduler B, stuck at 1 where it feeds the aged pick. Catching it needs
  entry 20 older than entry 19 with both aged and held only by a turnaround
  in the same cycle; no test reaches that state yet.
- rtl/return_buffer.v:64, the core reset of the bit that alternates the
  free return line between the two schedulers. After a core reset both
  reserves refill within two cycles, long before the quiet time ends, so
  which scheduler holds which line never shows at a port. No test is known
  that can see it. This reasoning was wrong: the bit also decides the first
  tie between the schedulers' refills after the quiet time, which shows on
  cmd_x. Both survivors now have tests (*Sign-off of the final commit from
  a clean checkout*).

Signed-off run
--------------

``make signoff`` then ran on commit 023f7f4 in the working tree, with the
fixed bench and the same layout (run signoff-4, 88 minutes). The flow was
up to date, so the layout is that of route-4 and signoff-3. The record
check compared the run's figures with runs/signoff.csv of signoff-3.

::

    XCHECK PASS: no control output is unknown after the resets
    SLVT PASS: 6.6% of the cells are SLVT, at most 25%
    SCAN PASS 24 chains, 24083 flops, 1118 shift cycles
    PASS  lock         2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: setup_slack_ns=0.037328 hold_slack_ns=0.008161 power_mw=113.39 cell_area_um2=15744
    SIGNOFF PASS kirkwall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion
    LANE PASS: every lane meets its window

The clock and lane figures equal those of signoff-3. The equivalence proof
of the final netlist after the ECO and fill (fill.odb) passed on the same
build, outside that run; make signoff runs it from commit c74e672 on.
