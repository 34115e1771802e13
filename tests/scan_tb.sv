// Scan shift testbench of the mvpn_disp netlist, which flushes every chain with one clock running at a time.
`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;             // shift mode, both clocks
  localparam int CHAINS = 8;
  localparam int MANAGEMENT_CHAIN = 7;
  localparam int EXTRA_BITS = 64;            // compared beyond the fill of each chain
  localparam int MAX_CYCLES = 8192;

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
  logic         rep_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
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

  // CHAIN LIST
  int length [CHAINS];
  bit invert [CHAINS];
  int compared = 0;
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
    end
  endfunction

  function automatic bit in_domain(input int chain, input bit management);
    return (chain == MANAGEMENT_CHAIN) == management;
  endfunction

  // SHIFT
  // After rising edge n the last flop of a chain of length L holds the bit driven before edge n - L + 1,
  // inverted once for every QN output and inverter on the way.
  task automatic shift_domain(input bit management);
    int longest;
    bit pattern [CHAINS][MAX_CYCLES];
    bit expected;
    string clock_name;
    clock_name = management ? "mgmt_clk" : "clk";
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (in_domain(chain, management) && length[chain] > longest) longest = length[chain];
    if (longest + EXTRA_BITS > MAX_CYCLES)
      fail($sformatf("a chain of %0d flops is longer than the bench allows", longest));

    for (int cycle = 0; cycle < longest + EXTRA_BITS && !failed; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_domain(chain, management)) begin
          pattern[chain][cycle] = 1'($urandom);
          scan_in[chain] = pattern[chain][cycle];
        end
      end

      #(PERIOD / 2.0);
      if (management) mgmt_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 2.0);
      if (management) mgmt_clk = 1'b0;
      else clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_domain(chain, management) && cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          if (scan_out[chain] !== expected)
            fail($sformatf("chain %0d: scan_out is %b after %0d %s edges, expected %b", chain, scan_out[chain],
                           cycle + 1, clock_name, expected));
          compared++;
        end
      end
    end
  endtask

  // MAIN
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        fail($sformatf("no length for chain %0d", chain));
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        fail($sformatf("no inversion for chain %0d", chain));
      invert[chain] = value[0];
    end

    #(PERIOD);
    if (!failed) shift_domain(1'b0);
    if (!failed) shift_domain(1'b1);
    if (!failed) begin
      $display("compared %0d bits", compared);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
