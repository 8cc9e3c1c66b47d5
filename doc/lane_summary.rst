Kirkwall-SIL lane summary
=========================

Each subchannel has one TX lane (330 launch flops and the forwarded clock
tx_clk_x, north half of the east edge for lane A, south half for lane B)
and one RX lane (330 capture flops on rx_clk_x). The windows are those of
the interface note:

- TX: every lane output switches within 90 ps of the falling edge of
  tx_clk_x, counted at the pins.
- RX: read data are valid from 260 ps before to 260 ps after each rising
  edge of rx_clk_x at the pins, so the capture flops see a setup budget of
  649 ps and a hold budget of 260 ps from the clock pin.

A margin is the slack of the worst pin or capture flop against that window,
with the 5% derates and the uncertainty of the constraints. The late side
is the setup check, the early side the hold check.

Worst margins
-------------

Layout of run route-6, rebuilt from a clean checkout of commit 4cdeb07 by
``make signoff`` (run signoff-5), with the wires that the sign-off command
extracted in that run, timed by ``make lane-summary``. SS is 0.63 V and
100 C, FF is 0.77 V and 0 C.

.. list-table::
   :header-rows: 1

   * - Lane
     - Path
     - Late side, SS (ps)
     - Early side, SS (ps)
     - Late side, FF (ps)
     - Early side, FF (ps)
     - Worst pins or flops (SS)
   * - A
     - TX
     - 50.2
     - 45.9
     - 47.7
     - 70.3
     - tx_a_data[162], tx_a_data[302]
   * - A
     - RX
     - 267.7
     - 61.5
     - 284.0
     - 118.2
     - captured_valid, captured_data[311]
   * - B
     - TX
     - 49.7
     - 42.3
     - 47.5
     - 68.3
     - tx_b_data[132], tx_b_data[260]
   * - B
     - RX
     - 256.8
     - 81.5
     - 261.7
     - 149.5
     - captured_valid, captured_data[11]

Every lane meets its window at both corners. The tightest figures are the
TX lanes, 42.3 to 50.2 ps at SS, set by the spread of the launch flops'
clock-to-output and port buffers against the forwarding chain. The RX
capture flops sit beside their pins, so the read data reach them early
against the lane's clock tree, and the early side (hold) is the tighter
side of the RX window, 61.5 ps at SS on lane A.

Lane clocks
-----------

Insertion and skew from ``make clock-report`` on the same extraction,
without derates. The TX branches are measured at their 330 launch flops,
the RX trees at all of their registers, the FIFO write side included.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - lane A branch of core_clk
     - 218.0 to 220.9
     - 2.9
     - 142.4 to 146.8
     - 4.4
   * - lane B branch of core_clk
     - 217.2 to 223.9
     - 6.8
     - 141.4 to 147.0
     - 5.7
   * - rx_clk_a
     - 190.3 to 205.6
     - 15.3
     - 124.0 to 140.4
     - 16.4
   * - rx_clk_b
     - 164.5 to 175.3
     - 10.8
     - 95.2 to 112.2
     - 17.0

The limits are 60 ps of skew and 380 ps of insertion on every tree. The
sign-off command's own timing in the same run agrees: output setup passes
by 49.7 ps at SS (tx_b_data[132]), and output hold, worst over every
output, by 44.3 ps at FF (scan_out[22]). The SRAMs have a typical view
only, which does not enter these lane paths.
