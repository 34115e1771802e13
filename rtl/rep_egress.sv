// Output register and skid buffer of the replication link.
module rep_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_gate_n,

  // requests from the walk station
  input  logic         request_valid,
  input  logic [127:0] request_data,
  output logic [2:0]   held_count,

  // replication link
  output logic         rep_valid,
  output logic [127:0] rep_data,
  input  logic         rep_ready
);

  localparam int SKID_DEPTH = 4;

  logic         out_valid;
  logic [127:0] out_data;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [2:0]   skid_count;
  logic [127:0] skid_entries [SKID_DEPTH];

  // SKID ENTRIES

  // The tail entry is free whenever a request arrives, because the walk
  // issues only against room for every read in flight. Writing it on every
  // request keeps rep_ready off these enables.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic         entry_clock;
    logic [127:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (request_valid && skid_tail == 2'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= request_data;
    end

    assign skid_entries[i] = entry;
  end

  // OUTPUT STAGE

  logic         advance;
  logic         skid_empty;
  logic         take_skid;
  logic         take_request;
  logic         push;
  logic         load;
  logic [127:0] next_data;

  assign advance = ~out_valid | rep_ready;
  assign skid_empty = skid_count == '0;
  assign take_skid = advance & ~skid_empty;
  assign take_request = advance & skid_empty & request_valid;
  assign push = request_valid & ~take_request;
  assign load = take_skid | take_request;
  assign next_data = skid_empty ? request_data : skid_entries[skid_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (advance) begin
        out_valid <= load;
      end
      if (take_skid) begin
        skid_head <= skid_head + 1'b1;
      end
      if (push) begin
        skid_tail <= skid_tail + 1'b1;
      end
      skid_count <= skid_count + 3'(push) - 3'(take_skid);
    end
  end

  // The output word loads through its own select, not a clock gate: a gate's
  // enable is set up against the gate's clock, which arrives ahead of the
  // registers it feeds, and rep_ready leaves too little of the period for
  // that. rep_ready lands on registers only (specification, section on port
  // budgets).
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= next_data;
    end
  end

  assign held_count = 3'(out_valid) + skid_count;

  // Gate with the port reset, which falls with the reset pin ahead of the
  // registered reset tree. The stage state ignores the gate until rst.
  assign rep_valid = out_valid & port_gate_n;
  assign rep_data = out_data;

  // CHECKS

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && skid_count == 3'(SKID_DEPTH)));
    end
  end

endmodule
