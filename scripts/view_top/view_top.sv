// Register stage around mvpn_disp on its header and replication links.
module view_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // parser side of the header link
  input  logic         parser_valid,
  input  logic [255:0] parser_data,
  output logic         parser_ready,

  // fabric side of the replication link
  output logic         fabric_valid,
  output logic [127:0] fabric_data,
  input  logic         fabric_ready
);

  logic         hdr_valid;
  logic [255:0] hdr_data;
  logic         hdr_ready;
  logic         rep_valid;
  logic [127:0] rep_data;
  logic         rep_ready;

  // HEADER LINK REGISTERS

  always_ff @(posedge clk) begin
    hdr_valid    <= parser_valid;
    hdr_data     <= parser_data;
    parser_ready <= hdr_ready;
  end

  // REPLICATION LINK REGISTERS

  always_ff @(posedge clk) begin
    fabric_valid <= rep_valid;
    fabric_data  <= rep_data;
    rep_ready    <= fabric_ready;
  end

  // BLOCK
  // The register port and scan are tied off, because only the two links are timed here.

  mvpn_disp u_disp (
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
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

endmodule
