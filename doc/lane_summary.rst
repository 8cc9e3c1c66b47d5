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

Layout of run route-4, rebuilt from a clean checkout of commit 491d13f by
``make signoff`` (run signoff-3), with the wires that the sign-off command
extracted in that run, timed by ``make lane-summary``. SS is 0.63 V and 100 C, FF is 0.77 V and 0 C.

.. list-table::
   :header-rows: 1

   * - Lane
     - Path
     - Late side, SS (ps)
     - Early side, SS (ps)
     - Late side, FF (ps)
     - Early side, FF (ps)
     - Worst pins (SS)
   * - A
     - TX
     - 40.1
     - 48.3
     - 43.8
     - 70.6
     - tx_a_data[30], tx_a_valid
   * - A
     - RX
     - 171.0
     - 111.2
     - 235.5
     - 148.7
     - captured_data[6], captured_data[148]
   * - B
     - TX
     - 38.7
     - 48.0
     - 43.4
     - 72.4
     - tx_b_data[163], tx_b_data[45]
   * - B
     - RX
     - 193.3
     - 109.1
     - 231.2
     - 162.9
     - captured_parity[0], captured_data[94]

Every lane meets its window at both corners. The tightest figure is the
late side of the TX lanes, 38.7 to 40.1 ps at SS, which is set by the spread
of the launch flops' clock-to-output and port buffers against the
forwarding chain.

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
     - 231.8 to 236.5
     - 4.7
     - 150.7 to 156.8
     - 6.1
   * - lane B branch of core_clk
     - 228.1 to 231.7
     - 3.6
     - 147.9 to 152.6
     - 4.7
   * - rx_clk_a
     - 199.2 to 212.1
     - 12.9
     - 127.2 to 142.1
     - 15.0
   * - rx_clk_b
     - 184.9 to 198.8
     - 14.0
     - 105.2 to 127.9
     - 22.7

The limits are 60 ps of skew and 380 ps of insertion on every tree. The
sign-off command's own timing in the same run agrees: output setup passes
by 38.7 ps at SS (tx_b_data[163]), and output hold, worst over every
output, by 51.3 ps at FF. The
SRAMs have a typical view only, which does not enter these lane paths.
