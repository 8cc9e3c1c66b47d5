// Reset synchronizer giving a logic reset and a wider refuse window around it.
module reset_sync (
  input  wire clk,
  input  wire reset_n,  // raw pin, asynchronous
  output wire reset,
  output wire refuse
);

  wire synced_n;
  wire request;
  reg  reset_stage;
  reg  release_stage;

  sync_cell u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (synced_n)
  );

  assign request = ~synced_n;

  // The logic reset trails the synchronized request by one edge on both
  // assertion and release, and refuse covers one edge more on each side.
  always @(posedge clk) begin
    reset_stage <= request;
    release_stage <= reset_stage;
  end

  assign reset = reset_stage;
  assign refuse = request | reset_stage | release_stage;

endmodule
