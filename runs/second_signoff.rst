Second sign-off run and the supply grid
=======================================

Run route-3 took the RTL with the corrected yield rule (commit edd13bc)
through the flow with port buffers, the core sized for 62 % and the ECO
stage (commit e801f5a). The whole sign-off command then ran on it in both
modes at SS, TT and FF with its own extraction (run signoff-2, 68 minutes
at six jobs). A trial of the supply grid on the same design followed (run
route-4, commit bc12534), judged by the sign-off power and IR checks alone.

What signoff-2 gave
-------------------

::

    PASS  placement, size, structure, grid, design, lvs, rtl, equiv, macros
    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 100 % (625 of 625), branches 100 % (335 of 335)
    PASS  mutants      all 29 of 30 caught (2 others proved equivalent); control 19 of 20
    PASS  routing, power (113.7 mW on test=workload at TT), parasitics, electrical
    PASS  slack        36 of 36 items passed
                       setup/func/SS  0.043903 ns, u_sched_a.reserve_empty to u_return_buffer.u_free_list.line[0]
                       output_setup/func/SS 0.040475 ns, u_tx_a.tx_data[31] to tx_a_data[31]
                       hold/func/FF   0.009225 ns, u_tx_b.tx_data[238] to u_tx_b.tx_data[239]/SI
    PASS  corners, drc, clocks, constrained, sdc, exceptions, goals
    FAIL  gatesim      0 of 22 items passed
                       synth/test=workload: fails from seed1, seed2: MISMATCH 0.909 ns cycle 1
                       run workload port fab_rdata_tag: tag 792 returned with no read outstanding
    FAIL  ir           drop/VDD 2.4949 % (at most 2), 17.5 mV at clkbuf_0__025483_ (42.228, 108.27)
                       drop/VSS 2.3039 % (at most 2), 16.1 mV at u_return_buffer.u_pr0_sram4.u_macro (35.284, 44.16)
    FAIL  crossings    other/rst_core_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL kirkwall (not signed off): 25 passed; failed: gatesim, crossings, ir

Port buffers, the hold miss of the first run and every shift-mode item
now pass. The exceptions check still notes that the TX multicycle pair
needs the project's own argument, which now stands beside it in the
functional constraints (the bench's TX lane check).

Causes and fixes
----------------

- gatesim: every run fails in its first cycle from a random start. The
  bench reads fab_rdata_valid before the core reset has reached the egress
  register, which the interface note allows to hold any value until the
  second edge after rst_core_n falls. This is a bench fault, and the bench
  must not judge the return port before then.
- crossings: the shift-mode entry for the reset pins matched nothing,
  because the search skips a mode that only shifts the chains. The entry
  was removed.
- ir: the drop came from the M1 and M2 rails between M5 straps 5.4 um
  apart and from the M6 runs to M7 straps 21.6 um apart. Route-4 halves
  both pitches. The sign-off IR check on route-4 reads 1.65 % on VDD and
  1.48 % on VSS (power 113.1 mW), and global routing still has no overflow.

Route-4 also repairs setup after global placement. The placed worst slack
at SS went from -144 ps (route-3) to -21 ps, on the TX pins, whose
forwarded clock is only built with the tree. Register paths meet by 23 ps
at that stage.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - placed WNS at SS (ideal clocks)
     - -144 ps
     - -21 ps
   * - routed setup at SS, flow extraction
     - +31.6 ps
     - +25.4 ps
   * - routed hold at FF, flow extraction
     - +9.4 ps
     - +6.3 ps
   * - static IR drop VDD, VSS (sign-off)
     - 2.49 %, 2.30 %
     - 1.65 %, 1.48 %
   * - utilization
     - 63.9 %
     - 63.4 %
