// Oldest of the requesting queue entries.
module age_select #(
  parameter DEPTH = 24
) (
  input  wire [DEPTH-1:0]       request,
  input  wire [DEPTH*DEPTH-1:0] older,  // bit j*DEPTH+i: entry j is older than entry i
  output wire [DEPTH-1:0]       grant
);

  genvar i;
  genvar j;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire [DEPTH-1:0] beaten;

      for (j = 0; j < DEPTH; j = j + 1) begin : g_rival
        assign beaten[j] = request[j] & older[j*DEPTH+i];
      end

      assign grant[i] = request[i] & ~|beaten;
    end
  endgenerate

endmodule
