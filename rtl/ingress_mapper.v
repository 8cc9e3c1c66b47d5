// Request acceptance, address decode and enqueue of fabric requests and write data.
module ingress_mapper (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         core_refuse,
  input  wire         scan_en,
  input  wire         params_valid,
  input  wire         fab_req_valid,
  input  wire         fab_req_write,
  input  wire [47:0]  fab_req_addr,
  input  wire [9:0]   fab_req_tag,
  input  wire         fab_wdata_valid,
  input  wire [639:0] fab_wdata,
  output reg          fab_req_ready,
  input  wire         queue_ready_a,
  input  wire         queue_ready_b,
  output wire         enq_valid_a,
  output wire         enq_valid_b,
  output wire         enq_write,
  output wire [4:0]   enq_bank,
  output wire [17:0]  enq_row,
  output wire [6:0]   enq_column,
  output wire [9:0]   enq_tag,
  output wire [5:0]   enq_wb_line,
  input  wire         wb_free,
  input  wire [5:0]   wb_free_line,
  output wire         wb_write_valid,
  output wire [639:0] wb_write_data
);

  // Only line address bits 36:6 are kept, since bits 47:37 alias and 5:0
  // address bytes within the line.
  localparam WIDTH = 1 + 31 + 10 + 640;

  wire [WIDTH-1:0] incoming;

  assign incoming = {fab_req_write, fab_req_addr[36:6], fab_req_tag, fab_wdata};

  // SKID REGISTERS
  reg              head_valid;
  reg              skid_valid;
  reg  [WIDTH-1:0] head;
  reg  [WIDTH-1:0] skid;
  wire             accept;
  wire             head_write;
  wire [30:0]      head_line_address;
  wire             head_subchannel;
  wire             head_room;
  wire             head_pass;
  wire             head_open;
  wire             head_load;
  wire             skid_load;
  wire             skid_valid_next;
  wire             head_clk;
  wire             skid_clk;

  assign accept = fab_req_valid & fab_req_ready & (~fab_req_write | fab_wdata_valid);

  assign head_write = head[WIDTH-1];
  assign head_line_address = head[WIDTH-2:650];
  assign head_subchannel = head_line_address[0];
  assign head_room = head_subchannel ? queue_ready_b : queue_ready_a;
  assign head_pass = head_valid & head_room & (~head_write | wb_free);
  assign head_open = ~head_valid | head_pass;
  assign head_load = head_open & (skid_valid | accept);
  assign skid_load = accept & (skid_valid | ~head_open);
  assign skid_valid_next = head_open ? (skid_valid & accept) : (skid_valid | accept);

  always @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= ~head_open | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready falls as soon as the skid register fills, which leaves room for
  // the one request that the fabric may still send against it.
  always @(posedge core_clk) begin
    if (core_refuse) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= ~skid_valid_next & params_valid;
    end
  end

  clock_gate u_head_clock_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_skid_clock_gate (
    .clk       (core_clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always @(posedge skid_clk) begin
    skid <= incoming;
  end

  // ENQUEUE
  assign enq_valid_a = head_pass & ~head_subchannel;
  assign enq_valid_b = head_pass & head_subchannel;
  assign enq_write = head_write;
  assign enq_bank = {head_line_address[3:1], head_line_address[5:4]};
  assign enq_column = head_line_address[12:6];
  assign enq_row = head_line_address[30:13];
  assign enq_tag = head[649:640];
  assign enq_wb_line = wb_free_line;

  assign wb_write_valid = head_pass & head_write;
  assign wb_write_data = head[639:0];

endmodule
