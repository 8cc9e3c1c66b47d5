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

Pictures
--------

The pictures in runs/images are of route-6, which the sign-off run of the
final commit rebuilt unchanged. They are made by ``make unit_picture``,
``make final_picture`` and ``make congestion_picture``.

- placement.png: the placed design, every register coloured by its unit
  and the logic between registers by the unit of its nearest registers,
  with the 20 SRAMs outlined. The fabric ports are on the west edge, the
  PHY lanes on the east edge with the TX and RX strips along them.
- routed.png: the routed layout with the supply nets, M8, M9 and fill
  hidden. The M7 and M6 signal wiring covers most of the block.
- congestion.png: gcell usage of a global route of route-6's global-route
  database in OpenROAD with the flow's layer settings (1.078 m of
  wire and no overflow, against 1.094 m and no overflow in the flow's own
  global route), in 10% steps. Gcells over the SRAMs are drawn grey,
  apart from the scale: the macros block M1 to M4 there, so those gcells
  read 90 to 100% of a small capacity, which is not routing demand. Outside
  the SRAMs, 0.5% of the gcells are at 90% or more, in the gaps between the
  SRAMs of each column.
