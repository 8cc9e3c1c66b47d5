Kirkwall-SIL integration notes
==============================

Kirkwall-SIL is one flat hardened block, one for each memory channel. These
notes are for the chip that places twelve of them and for the PHY and
fabric around each. Port timing and protocols are in *Kirkwall-SIL
interface*.

Views
-----

``make handoff`` writes the views of the routed layout into build/handoff.
They are built from the layout of run signoff-5 and are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - Mode
   * - kirkwall.gds
     - merged layout
     - all
     - all
   * - kirkwall.lef
     - abstract: pins, obstructions on M1 to M7, VDD and VSS on M8 and M9
     - all
     - all
   * - kirkwall.v, kirkwall_physical.v
     - netlist without and with taps, fill and decap
     - all
     - all
   * - kirkwall_func.sdc, kirkwall_shift.sdc
     - standalone constraints, budgets as numbers against a register clock pin
     - all
     - func, shift
   * - kirkwall_SS.lib, kirkwall_TT.lib, kirkwall_FF.lib
     - timing models written without driving cells
     - SS, TT, FF
     - func
   * - kirkwall_SS.spef, kirkwall_TT.spef, kirkwall_FF.spef
     - the flow's own extraction
     - SS, TT, FF
     - all

The timing models leave out exceptions that name -through or -to points,
which are the TX multicycle pair and the crossing bounds, so their TX and
crossing arcs have not yet been compared with flat timing.

Placement and pins
------------------

- The fabric ports are on the west edge, the PHY ports on the east edge
  (lane A on the north half, lane B on the south half), the register port on
  the north edge, and core_clk, rst_core_n and the scan ports on the south
  edge. Signal pins are on M4 to M7.
- Supply pins are the M8 and M9 straps (VDD, VSS). The chip grid must feed
  them from above; the block's own static drop is measured with its straps
  fed as the sign-off configuration states, and the chip's own drop adds to
  it, so the 2% budget is shared between the levels.
- The block's routing stays on M1 to M7, so the chip may route over it on
  M8 and above only where its own straps leave room.

Clocks
------

- core_clk enters at the south edge. The block's tree is built for 60 ps of
  skew and at most 380 ps of insertion; the chip balances its own tree to
  the block's insertion as reported in the lane summary.
- rx_clk_a and rx_clk_b come from the PHY with the read data and may have
  any phase. tx_clk_a and tx_clk_b are forwarded by the block with the
  write data, inverted, so their rising edge is near the middle of each
  word.
- cfg_clk is asynchronous to all other clocks and is used only by the
  register port.

Scan
----

The block has 24 scan chains, each inside one clock domain: chains 0 to 16
on core_clk, 17 to 19 on rx_clk_a, 20 to 22 on rx_clk_b and 23 on cfg_clk.
scan_in and scan_out of each chain sit side by side on the south edge. In
the shift mode every clock pin runs at 100 MHz and the tester drives and
samples each chain on its own clock, with 5 ns of the cycle outside the
block on each side.

scan_en drives every scan flop and the test enable of every clock gate. It
is timed in the shift mode as an input with the same 5 ns budget against
each chain clock, so the tester may switch it up to 5 ns before the next
rising edge of the shift clocks, and that edge can be the capture edge. No
extra settle cycles are needed at 100 MHz. Its tree reaches the latest
enable 1.75 ns after the pin at SS (run signoff-5), so a tester that
captures at a shorter period must leave scan_en that long, plus the flop's
setup time, before the capture edge. Capture at the functional period is
not a mode of this block and is not timed.

Bring-up
--------

1. Hold all four resets for at least their minimum lengths with every clock
   running (interface note, Resets).
2. Program the timing registers for the fitted DRAM, then write CTRL with
   PARAMS_VALID and both LANE_x_ON bits set. fab_req_ready rises once the
   core has taken the parameters and the quiet time has passed.
3. Drive cmd_slot_phase from the data buffer's pseudo-rank alternation
   before the first request.

DDR5 limits that the slot model leaves out
------------------------------------------

The scheduler enforces only the intervals of its registers. These limits
of a real DDR5 part are left to the PHY or to the chip's controller:

- the four-activate window (tFAW) and the longer activate-to-activate
  spacing within a bank group (tRRD_L) and across bank groups (tRRD_S),
  which the reset defaults of T_SAME_BG and T_OTHER_BG do not meet;
- refresh (tREFI, tRFC) and same-bank refresh, which the block does not
  schedule; the controller must stop the subchannel's grants around each
  refresh by clearing its LANE_x_ON bit;
- write leveling, training and mode-register access;
- the data buffer's own timing between pseudo-ranks.

With real activate limits the reads fall below 0.9 lines per cycle (see
*Kirkwall-SIL design review*, DR-3). The defaults are chosen for the slot
model, and software must program the fitted part's values.

Reset behaviour seen by the chip
--------------------------------

- A core reset discards every accepted request that has not returned. The
  fabric must treat them as lost. Writes commanded before the reset still
  complete at the DRAM.
- A lane reset returns every read that lost a sector with fab_rdata_error
  set. Reads not yet granted are served afterwards.
- A cfg reset stops all grants until software writes CTRL with
  PARAMS_VALID set again.
