// Register port and row staging on the management clock.
module mgmt_regs (
  input  logic         mgmt_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_gate_n,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // row write crossing
  output logic         cmd_req,
  output logic [127:0] row_data,
  output logic [13:0]  row_cmd,
  input  logic         cmd_ack,

  // counter read crossing
  output logic         cnt_req,
  output logic [1:0]   cnt_sel,
  input  logic         cnt_ack,
  input  logic [31:0]  snapshot,

  // core status
  input  logic         core_ready,
  input  logic         walks_drained
);

  // INPUT REGISTERS

  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        ack;

  // The request sampled at the acknowledge edge is the one just served,
  // so it is masked here and the next request is taken one edge later.
  always_ff @(posedge mgmt_clk)
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= reg_req & ~ack;

  always_ff @(posedge mgmt_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // RETURN SYNCHRONIZERS

  logic cmd_ack_sync;
  logic cnt_ack_sync;
  logic core_ready_sync;
  logic walks_drained_sync;

  sync_2ff u_cmd_ack_sync (
    .clk (mgmt_clk),
    .rst (rst),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  sync_2ff u_cnt_ack_sync (
    .clk (mgmt_clk),
    .rst (rst),
    .d   (cnt_ack),
    .q   (cnt_ack_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk (mgmt_clk),
    .rst (rst),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  sync_2ff u_walks_drained_sync (
    .clk (mgmt_clk),
    .rst (rst),
    .d   (walks_drained),
    .q   (walks_drained_sync)
  );

  // ADDRESS DECODE

  logic [3:0] data_select;
  logic       command_select;
  logic       status_select;
  logic       counter_read;

  always_comb
    for (int k = 0; k < 4; k++)
      data_select[k] = request_address == 10'(k);

  assign command_select = request_address == 10'h004;
  assign status_select = request_address == 10'h005;
  assign counter_read = ~request_write & (request_address[9:2] == 8'h02) & (request_address[1:0] != 2'b11);

  // REQUEST CONTROL

  logic       pending;
  logic       local_start;
  logic       counter_start;
  logic       counter_done;
  logic [3:0] data_write;
  logic       command_write;

  assign pending = cmd_req | cmd_ack_sync;

  assign local_start = request_valid & ~ack & ~counter_read;

  // A new counter read waits until the previous acknowledge has been seen low.
  assign counter_start = request_valid & ~ack & counter_read & ~cnt_req & ~cnt_ack_sync;
  assign counter_done = cnt_req & cnt_ack_sync;

  assign data_write = {4{local_start & request_write & ~pending}} & data_select;
  assign command_write = local_start & request_write & command_select & ~pending;

  always_ff @(posedge mgmt_clk)
    if (rst)
      ack <= 1'b0;
    else
      ack <= local_start | counter_done;

  // ROW STAGING

  // The staging words and the command keep their values through a management
  // reset because the core may still be copying them.
  for (genvar k = 0; k < 4; k++) begin : staging_word
    logic        word_clock;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (mgmt_clk),
      .enable      (data_write[k] & ~rst),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock)
      word <= request_data;

    assign row_data[32*k +: 32] = word;
  end

  logic        command_clock;
  logic [31:0] command;

  clock_gate u_command_gate (
    .clk         (mgmt_clk),
    .enable      (command_write & ~rst),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock)
    command <= request_data;

  assign row_cmd = command[13:0];

  // ROW WRITE HANDSHAKE

  always_ff @(posedge mgmt_clk)
    if (rst)
      cmd_req <= 1'b0;
    else if (command_write)
      cmd_req <= 1'b1;
    else if (cmd_ack_sync)
      cmd_req <= 1'b0;

  // COUNTER READ HANDSHAKE

  always_ff @(posedge mgmt_clk)
    if (rst)
      cnt_req <= 1'b0;
    else if (counter_start)
      cnt_req <= 1'b1;
    else if (cnt_ack_sync)
      cnt_req <= 1'b0;

  always_ff @(posedge mgmt_clk)
    if (counter_start)
      cnt_sel <= request_address[1:0];

  // READ DATA

  logic [31:0] local_data;
  logic [31:0] read_data;

  always_comb begin
    local_data = '0;
    for (int k = 0; k < 4; k++)
      if (data_select[k])
        local_data = row_data[32*k +: 32];
    if (command_select)
      local_data = command;
    if (status_select)
      local_data = {29'b0, walks_drained_sync, core_ready_sync, pending};
  end

  // The snapshot is taken only at the edge that completes a counter read.
  always_ff @(posedge mgmt_clk)
    read_data <= counter_done ? snapshot : local_data;

  // PORT OUTPUTS

  assign reg_ack = ack & port_gate_n;
  assign reg_rdata = read_data & {32{reg_ack}};

endmodule
