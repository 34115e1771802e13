// Four-state start-up testbench of mvpn_disp, in which every flop and memory starts unknown.
`timescale 1ns/1ps

module fourstate_tb;

  // LIMITS
  localparam real CLK_PERIOD = 0.889;
  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_PHASE = 1.237;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int MGMT_RESET_CYCLES = 8;
  localparam int SWEEP_EDGES = 272;          // 256-row sweep behind a reset tree of at most 16 edges
  localparam int ACK_TIMEOUT = 400;          // management cycles
  localparam int POLL_LIMIT = 200;

  // REGISTERS
  localparam int ROW_CMD = 4;
  localparam int STATUS = 5;
  localparam int DROP_CONTEXT = 8;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         mgmt_clk = 1'b0;
  logic         mgmt_rst_n = 1'b1;
  logic         hdr_valid = 1'b0;
  logic [255:0] hdr_data = '0;
  logic         hdr_ready;
  logic         rep_valid;
  logic [127:0] rep_data;
  logic         rep_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mvpn_disp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_ready  (hdr_ready),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_ready  (rep_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns", reason, $realtime);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(MGMT_PHASE);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD / 2.0);
    end
  end

  // OUTPUT MONITORS
  bit     core_released = 1'b0;
  bit     mgmt_released = 1'b0;
  bit     sweep_done = 1'b0;
  bit     old_value_unknown = 1'b0;
  longint core_edges = 0;
  longint samples = 0;
  int     requests = 0;
  logic [127:0] last_request = '0;

  always @(posedge clk) begin
    if (core_released) begin
      core_edges++;
      if (core_edges == SWEEP_EDGES) sweep_done = 1'b1;
    end
  end

  // Both edges are sampled, because a gate-level output can settle on either.
  always @(clk) begin
    if (core_released) begin
      samples++;
      if ($isunknown(rep_valid)) fail($sformatf("rep_valid is %b after reset", rep_valid));
      if (rep_valid === 1'b1 && $isunknown(rep_data))
        fail($sformatf("rep_data is %h with rep_valid high", rep_data));
    end
    if (sweep_done) begin
      if ($isunknown(hdr_ready)) fail($sformatf("hdr_ready is %b after the clear sweep", hdr_ready));
    end
  end

  always @(mgmt_clk) begin
    if (mgmt_released) begin
      samples++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b after reset", reg_ack));
      if (reg_ack === 1'b1 && !old_value_unknown && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
    end
  end

  // Handshakes are read at the falling edge, where a gate-level output has settled for the next rising edge.
  always @(negedge clk) begin
    if (core_released && rep_valid === 1'b1 && rep_ready) begin
      requests++;
      last_request = rep_data;
    end
  end

  // RESETS
  // Both resets fall between clock edges and stay low for exactly their minimum number of edges.
  task automatic apply_resets();
    #(2.0 * CLK_PERIOD + 0.2);
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 2.0 + 0.1);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #(MGMT_PERIOD / 2.0 + 0.1);
        mgmt_rst_n = 1'b1;
        mgmt_released = 1'b1;
      end
    join
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input int address, input logic [31:0] data, input bit old_unknown,
                            output logic [31:0] rdata);
    int waited;
    @(negedge mgmt_clk);
    old_value_unknown = old_unknown;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address[9:0];
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > ACK_TIMEOUT) fail($sformatf("register 0x%03x not acknowledged", address));
    end while (reg_ack !== 1'b1 && !failed);
    rdata = reg_rdata;
    reg_req = 1'b0;
  endtask

  // The staging words and ROW_CMD have no reset, so the first write to each returns an unknown old value.
  bit written [5];

  task automatic reg_write_word(input int address, input logic [31:0] data);
    logic [31:0] old;
    reg_access(1'b1, address, data, address <= ROW_CMD && !written[address], old);
    if (address <= ROW_CMD) written[address] = 1'b1;
  endtask

  task automatic reg_read_word(input int address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, 1'b0, data);
  endtask

  task automatic wait_status(input int bit_number, input bit level, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_read_word(STATUS, status);
      if (status[bit_number] === level) return;
    end
    fail($sformatf("STATUS.%s never read %0d", what, level));
  endtask

  task automatic load_row(input logic [1:0] table_number, input logic [2:0] bank, input logic [7:0] row,
                          input logic [127:0] data);
    for (int word = 0; word < 4; word++) reg_write_word(word, data[32 * word +: 32]);
    reg_write_word(ROW_CMD, {18'd0, table_number, 1'b0, bank, row});
    wait_status(0, 1'b0, "pending");
  endtask

  // TABLE ENTRIES
  function automatic logic [7:0] fold(input logic [79:0] key);
    logic [7:0] index;
    index = '0;
    for (int slice = 0; slice < 10; slice++) index ^= key[8 * slice +: 8];
    return index;
  endfunction

  localparam logic [19:0] TUNNEL_LABEL = 20'h1_2345;
  localparam logic [19:0] MISS_LABEL = 20'h5_4321;
  localparam logic [11:0] VRF = 12'h0A5;
  localparam logic [9:0]  ROOT_PE = 10'h13C;
  localparam logic [31:0] SOURCE = 32'h0A01_0203;
  localparam logic [31:0] GROUP = 32'hE800_0107;
  localparam logic [9:0]  LIST_HEAD = 10'h2C7;
  localparam logic [19:0] HANDLE = 20'hB_EEF1;
  localparam logic [15:0] LENGTH = 16'd1500;
  localparam logic [89:0] OIFS = {22'h0, 22'h0, 22'h2A_5A5A, 22'h15_1234, 2'd1};

  function automatic logic [255:0] header(input logic [19:0] label);
    logic [255:0] word;
    word = '0;
    word[31:12] = label;
    word[8] = 1'b1;
    word[83:64] = HANDLE;
    word[115:84] = SOURCE;
    word[147:116] = GROUP;
    word[163:148] = LENGTH;
    return word;
  endfunction

  task automatic send_header(input logic [255:0] word);
    int waited;
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = word;
    waited = 0;
    while (hdr_ready !== 1'b1 && !failed) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) fail("header not accepted");
    end
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  // MAIN
  initial begin
    logic [127:0] context_row;
    logic [127:0] sg_row;
    logic [127:0] node_row;
    logic [127:0] expected;
    logic [31:0]  value;

    apply_resets();
    wait_status(1, 1'b1, "core_ready");
    wait (sweep_done);

    // one forwarding entry in each table
    context_row = '0;
    context_row[0] = 1'b1;
    context_row[21:2] = TUNNEL_LABEL;
    context_row[53:42] = VRF;
    context_row[63:54] = ROOT_PE;
    load_row(2'd0, 3'd0, fold({39'd0, 1'b0, 20'd0, TUNNEL_LABEL}), context_row);

    sg_row = '0;
    sg_row[0] = 1'b1;
    sg_row[12:1] = VRF;
    sg_row[44:13] = SOURCE;
    sg_row[76:45] = GROUP;
    sg_row[86:77] = ROOT_PE;
    sg_row[96:87] = LIST_HEAD;
    load_row(2'd1, 3'd0, fold({4'd0, GROUP, SOURCE, VRF}), sg_row);

    node_row = '0;
    node_row[89:0] = OIFS;
    load_row(2'd2, {1'b0, LIST_HEAD[9:8]}, LIST_HEAD[7:0], node_row);

    reg_read_word(ROW_CMD, value);
    if (value !== {18'd0, 2'd2, 1'b0, 1'b0, LIST_HEAD[9:8], LIST_HEAD[7:0]})
      fail($sformatf("ROW_CMD reads %h", value));

    // one forwarded header and one context miss
    send_header(header(TUNNEL_LABEL));
    send_header(header(MISS_LABEL));
    repeat (100) @(posedge clk);
    expected = {1'b1, 1'b1, OIFS, LENGTH, HANDLE};
    if (requests != 1) fail($sformatf("%0d requests, expected 1", requests));
    if (last_request !== expected) fail($sformatf("request %h, expected %h", last_request, expected));

    reg_read_word(DROP_CONTEXT, value);
    if (value !== 32'd1) fail($sformatf("DROP_CONTEXT reads %h, expected 1", value));

    repeat (20) @(posedge mgmt_clk);
    if (!failed) begin
      $display("outputs sampled %0d times after reset", samples);
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100000.0);
    fail("watchdog expired");
  end

endmodule
