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

Layout of run route-3 (commit e801f5a), wires extracted by the sign-off
command in run signoff-2, timed by ``make lane-summary`` with that
extraction. SS is 0.63 V and 100 C, FF is 0.77 V and 0 C.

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
     - 40.5
     - 50.6
     - 42.2
     - 73.5
     - tx_a_data[31], tx_a_data[77]
   * - A
     - RX
     - 198.5
     - 118.7
     - 253.0
     - 151.0
     - captured_data[83], captured_data[235]
   * - B
     - TX
     - 42.1
     - 48.2
     - 44.8
     - 70.7
     - tx_b_data[77], tx_b_data[307]
   * - B
     - RX
     - 234.8
     - 119.1
     - 258.5
     - 159.1
     - captured_data[111], captured_data[204]

Every lane meets its window at both corners. The tightest figure is the
late side of the TX lanes, about 40 ps at SS, which is set by the spread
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
     - 226.1 to 237.8
     - 11.7
     - 154.5 to 164.8
     - 10.2
   * - lane B branch of core_clk
     - 220.0 to 224.0
     - 4.0
     - 145.1 to 149.4
     - 4.3
   * - rx_clk_a
     - 201.7 to 217.9
     - 16.2
     - 128.5 to 148.2
     - 19.7
   * - rx_clk_b
     - 188.4 to 199.0
     - 10.6
     - 113.7 to 130.6
     - 16.8

The limits are 60 ps of skew and 380 ps of insertion on every tree. The
SRAMs have a typical view only, which does not enter these lane paths.
