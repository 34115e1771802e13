// Thin wrapper that holds the mvpn_disp timing model as its only instance.
module model_wrapper (clk, rst_n, mgmt_clk, mgmt_rst_n, hdr_valid, hdr_data, hdr_ready, rep_valid, rep_data,
  rep_ready, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input mgmt_clk;
  input mgmt_rst_n;
  input hdr_valid;
  input [255:0] hdr_data;
  output hdr_ready;
  output rep_valid;
  output [127:0] rep_data;
  input rep_ready;
  input reg_req;
  input reg_write;
  input [9:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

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

endmodule
