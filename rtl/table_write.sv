// Core side of the row write and the table clear sweep.
module table_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // row write crossing
  input  logic         cmd_req,
  input  logic [127:0] row_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  row_cmd,      // bit 11 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cmd_ack,

  // write slot
  output logic         wr_claim,
  input  logic         wr_slot,
  output logic [1:0]   wr_table,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,

  // clear sweep
  output logic         sweep,
  output logic [7:0]   sweep_row,
  output logic         core_ready
);

  // CLEAR SWEEP

  // The sweep is held high through reset and runs rows 0 to 255 from the
  // first edge after release, so core_ready rises 256 cycles after release.
  always_ff @(posedge clk)
    if (rst) begin
      sweep_row <= 8'd0;
      core_ready <= 1'b0;
    end
    else begin
      sweep_row <= sweep_row + {7'd0, sweep};
      core_ready <= core_ready | (sweep_row == 8'd255);
    end

  assign sweep = ~core_ready;

  // REQUEST SYNCHRONIZER

  logic request;

  sync_2ff u_cmd_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cmd_req),
    .q   (request)
  );

  // COMMAND COPY

  logic       claim;
  logic [3:0] countdown;
  logic       idle;
  logic       copy;
  logic       copy_clock;

  assign idle = ~claim & (countdown == 4'd0) & ~cmd_ack;
  assign copy = request & idle;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    wr_table <= row_cmd[13:12];
    wr_bank <= row_cmd[10:8];
    wr_row <= row_cmd[7:0];
    wr_data <= row_data;
  end

  // SLOT CLAIM

  // The request falls before cmd_ack only under a management reset. The
  // claim is then withdrawn and the row is not written.
  always_ff @(posedge clk)
    if (rst)
      claim <= 1'b0;
    else if (copy)
      claim <= 1'b1;
    else if (wr_slot | ~request)
      claim <= 1'b0;

  assign wr_claim = claim & core_ready;

  // ACKNOWLEDGE

  // The OIF bank takes the row at e10, so cmd_ack is registered at e12.
  always_ff @(posedge clk)
    if (rst)
      countdown <= 4'd0;
    else if (wr_slot)
      countdown <= 4'd11;
    else if (countdown != 4'd0)
      countdown <= countdown - 4'd1;

  always_ff @(posedge clk)
    if (rst)
      cmd_ack <= 1'b0;
    else
      cmd_ack <= request & (cmd_ack | (countdown == 4'd1));

endmodule
