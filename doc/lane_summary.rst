Kirkwall-SIL lane summary
=========================

Each DDR5 subchannel has one TX lane and one RX lane on the east edge of
the block, lane A on the north half and lane B on the south half. A TX lane
launches its word from 330 flops on its own branch of core_clk and forwards
that branch, inverted, as tx_clk_x. An RX lane captures its word in 330 flops
on rx_clk_x. The windows are those of *Kirkwall-SIL interface*:

- TX: every lane output switches within 90 ps of the falling edge of
  tx_clk_x, counted at the pins.
- RX: read data are valid from 260 ps before to 260 ps after each rising
  edge of rx_clk_x at the pins, so the capture flops see a setup budget of
  649 ps and a hold budget of 260 ps from the clock pin.

A margin is the slack of the worst pin or capture flop against its window,
with the 5% derates and the uncertainty of the constraints. The late side
is the setup check and the early side the hold check.

Worst margins
-------------

Release 1.4, the 1.3 layout with the egress register's clear made on two
more spares (commit 5e21cfe), timed by ``make lane-summary`` on the SPEF of
the sign-off command in the release run release-8. SS is 0.63 V and
100 C, FF is 0.77 V and 0 C. Margins are in ps, and the worst pins or flops are those at SS.

====  ====  ========  =========  ========  =========  ==================================
Lane  Path  Late, SS  Early, SS  Late, FF  Early, FF  Worst at SS (late, early)
====  ====  ========  =========  ========  =========  ==================================
A     TX    50.2      45.9       47.7      70.3       tx_a_data[162], tx_a_data[302]
A     RX    267.4     61.4       283.8     118.3      captured_valid, captured_data[311]
B     TX    49.7      42.3       47.5      68.4       tx_b_data[132], tx_b_data[260]
B     RX    256.7     81.5       261.6     149.5      captured_valid, captured_data[11]
====  ====  ========  =========  ========  =========  ==================================

Every lane meets its window at both corners. The TX lanes are the tightest,
42.3 to 50.2 ps at SS, set by the spread of the launch flops'
clock-to-output and port buffers against the forwarding cells. The RX
capture flops sit beside their pins, so read data reach them early against
the lane clock tree, and the early side (hold) binds, 61.4 ps at SS on
lane A.

Release 1.3 (run release-7) had the same margins at both corners. None of
the nets that the 1.4 change rewires lies on a lane's window path. Release 1.2 (run release-6) had
the same TX margins and lane B figures, and lane A's RX early side was
0.2 ps higher at SS (61.6 ps), before the 1.3 change rerouted the core
refuse through lane A's half. Release 1.1 (run release-5) had the same TX
margins as well; its RX late sides were up to 0.4 ps higher, through
0.02 fF of coupling that the spare field's rerouted wires add to the
rx_clk_a trunk.

The SRAMs have a typical view only, which does not enter these lane paths.

Lane clocks
-----------

Every lane tree meets the specification's 60 ps of skew and 380 ps of
insertion in release-8 (``make clock-report``). On the same extraction,
``make port-insertion`` finds a spread of 2.9 ps (lane A) and 6.6 ps
(lane B) across the launch flops at SS, and 9.2 ps and 10.8 ps across the
capture flops. The clock arrival at these flops is given with the port
registers in *Kirkwall-SIL integration notes*, Clock insertion at the port
registers.
