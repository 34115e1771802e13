// Drop counters and the core side of the counter read.
module drop_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // drop events
  input  logic        drop_context,
  input  logic        drop_sg,
  input  logic        drop_rpf,

  // counter read crossing
  input  logic        cnt_req,
  input  logic [1:0]  cnt_sel,
  output logic        cnt_ack,
  output logic [31:0] snapshot
);

  // EVENT REGISTERS

  // No reset is needed here because the sources are cleared by the same
  // reset edge and the counters stay in reset for many cycles after it.
  logic context_event;
  logic sg_event;
  logic rpf_event;

  always_ff @(posedge clk) begin
    context_event <= drop_context;
    sg_event <= drop_sg;
    rpf_event <= drop_rpf;
  end

  // COUNTERS

  logic [31:0] context_count;
  logic [31:0] sg_count;
  logic [31:0] rpf_count;

  always_ff @(posedge clk)
    if (rst) begin
      context_count <= 32'd0;
      sg_count <= 32'd0;
      rpf_count <= 32'd0;
    end
    else begin
      context_count <= context_count + {31'd0, context_event};
      sg_count <= sg_count + {31'd0, sg_event};
      rpf_count <= rpf_count + {31'd0, rpf_event};
    end

  // REQUEST SYNCHRONIZER

  logic request;

  sync_2ff u_cnt_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cnt_req),
    .q   (request)
  );

  // SNAPSHOT

  // cnt_ack follows the synchronized request one edge late, so request high
  // with cnt_ack low marks the rising edge that loads the snapshot.
  logic take;
  logic snapshot_clock;

  assign take = request & ~cnt_ack;

  always_ff @(posedge clk)
    if (rst)
      cnt_ack <= 1'b0;
    else
      cnt_ack <= request;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take & ~rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock)
    snapshot <= cnt_sel[1] ? rpf_count : (cnt_sel[0] ? sg_count : context_count);

endmodule
