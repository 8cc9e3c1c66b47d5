Trial synthesis and first placement
===================================

The first synthesis of the whole RTL set the sizing parameter, and the
first placement showed the one path that the RTL had to lose before any
layout work.

Size
----

Synthesis at the slow corner (LVT, RVT and SLVT, registers kept by name
and polarity) gave these counts:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Registers
     - Area with macros (um2)
     - Run
   * - 24
     - 64,317
     - 21,468
     - 15,186
     - trial-1 (before the egress skid)
   * - 24
     - 66,103
     - 22,115
     - 15,488
     - with the egress skid
   * - 32
     - 75,849
     - 23,955
     - 16,830
     - trial-2

One scheduler grows from 12,945 cells at depth 24 to 17,489 at depth 32.
Depth 32 comes nearest to the 85,000-cell plan within the accepted range
of 8 to 32, and is above the 16 that the throughput target needs, so the
RTL is set to 32. The design stays about 9,000 cells under the plan; we
neither pad it nor cut function to meet the estimate.

Placement at depth 24
---------------------

The core was sized from the synthesized area, (12,165 um2 at scan-flop
area x 1.2 + 4,682 um2 of macros) / 0.62 = 31,095 um2, and built at
149.04 x 209.52 um. After the scan swap and placement the design held
71,286 cells at 56.2% utilization (cells 12,644, taps 215, macros 4,682
over 31,227 um2). The clock trees and hold buffers are still to come.

The placed slow-corner timing with ideal clocks::

    worst slack max -153.5
    worst slack min -2.9
    tns max -31138.0

All 420 failing core_clk endpoints started at fab_rdata_ready. The input
arrives 410 ps into the cycle and passed about 12 levels of logic into the
return buffer's issue decision, the SRAM read addresses and their clock
gate enables. The 660 failing tx_clk endpoints are against a forwarded
clock that has no tree yet, and mean nothing before clock tree synthesis.

Fix
---

The return buffer now issues a line only while its one-line skid behind
the egress register is empty, which is a registered condition, and a read
that finds both full waits in the SRAM outputs. fab_rdata_ready reaches
only the egress and skid load enables. In synthesis its longest path fell
from about 808 ps to 246 ps after the input budget, for 647 more flops
(2.1% more area). The placement of that RTL is the next run.

Not checked here: clock trees, routing, hold after repair, and timing with
extracted parasitics.
