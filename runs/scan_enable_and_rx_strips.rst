Scan enable timing and RX capture strips
========================================

The shift mode held scan_en at 1 by case analysis, as the functional mode
holds it at 0, so its tree to about 24,000 scan enables and to the clock
gates' test enables was never timed. A reading of the placed design by
unit also showed that the RX capture flops did not form strips along the
east edge as the floorplan plans.

Scan enable
-----------

We took the case analysis out of the shift constraints and gave scan_en
the scan ports' budget (5 ns of the 10 ns shift cycle, -min 0) against
each chain clock. Sign-off timing on the route-4 layout (run timing1)
then failed in the shift mode::

    FAIL  slack   30 of 36 items passed
      fail setup/shift/SS: -6.2507 ns (at least 0), scan_en to u_fifo_a.u_lane_reset_sync.first$_DFF_P_/SE; 787 of 74857 endpoints miss
      fail hold/shift/SS: -0.034224 ns (at least 0), scan_en to u_return_buffer.skid_sector_0[287]$_DFF_P_/SE; 118 of 74822 endpoints miss
      fail hold/shift/FF: -0.052282 ns (at least 0), scan_en to u_return_buffer.queued_line_b[0]$_DFF_P_/SE; 1032 of 74822 endpoints miss

- Setup: the crossing bounds (set_max_delay 909 -ignore_clock_latency)
  started at the other clock, which also matched scan_en through its input
  delay against that clock, so the enable was held to 909 ps into every
  synchronizer first stage and FIFO word. The bounds now start at the
  other clock's registers, which are the only real launch points of those
  crossings.
- Hold: the layout was repaired with scan_en free but without an input
  delay, so the enable's hold was never repaired. The layout stages now
  read a constraints file that adds the shift mode's hold budget of
  scan_en to the functional constraints.

A trial layout with these constraints (route-5) passed sign-off timing in
both modes at SS, TT and FF (run timing2). Synthesis read the changed
crossing bounds too, and gave 76,430 cells against 76,146.

RX capture strips
-----------------

Global placement drew the 330 capture flops of each lane 70 to 130 um west
of their pins, toward the crossing FIFOs that they feed. The placement
script now moves each capture flop beside the pin that it samples, before
the scan stitch and the repairs, and legalization settles the strip
(route-6). Lane windows on wires estimated from placement, the worst of
the late and early side, in ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - Path
     - SS route-5
     - SS route-6
     - FF route-5
     - FF route-6
   * - A
     - RX
     - 118.9
     - 130.1
     - 172.1
     - 171.2
   * - B
     - RX
     - 156.5
     - 147.8
     - 192.6
     - 183.3
   * - A
     - TX
     - 34.1
     - 47.4
     - 43.8
     - 49.5
   * - B
     - TX
     - 19.4
     - 44.7
     - 35.4
     - 49.8

Route-6 routed with no overflow and no router violation, and sign-off
timing on it (run timing3) passed in both modes at every corner: worst
setup 37.8 ps at SS (u_sched_a.eligible_q[14]), worst hold 6.2 ps at FF
(u_fifo_b.write_pointer[3] scan input). Its latest scan enable is reached
1,750 ps after the pin at SS, with 3,011 ps of slack (make scan-enable on
the timing3 extraction).

These lane figures rest on wires estimated from placement. On the
sign-off extraction of run signoff-5 the RX early side of route-6 is
61.5 ps (lane A) and 81.5 ps (lane B) at SS, lower than route-4's 111.2
and 109.1, while the late side rose to 267.7 and 256.8. With the capture
flops at the pins, the data arrive sooner against the same lane clock
tree. Every window is still met.

Hold at FF went from 8.2 ps (route-4, signoff-4) to 6.2 ps. The final
figures are those of the whole sign-off run in *Sign-off of the final
commit from a clean checkout*.
