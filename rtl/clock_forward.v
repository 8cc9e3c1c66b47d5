// Inverting cell chain from the lane clock to the forwarded clock pin.
module clock_forward (
  input  wire clk,
  output wire forwarded_clk
);

  wire inverted;
  wire buffered;

  // The chain matches a launch flop's clock-to-output and its port buffer,
  // which puts the data edges near the falling edge of the forwarded clock.
  INVx2_ASAP7_75t_R u_invert (
    .A (clk),
    .Y (inverted)
  );

  BUFx2_ASAP7_75t_R u_delay (
    .A (inverted),
    .Y (buffered)
  );

  BUFx4_ASAP7_75t_R u_drive (
    .A (buffered),
    .Y (forwarded_clk)
  );

endmodule
