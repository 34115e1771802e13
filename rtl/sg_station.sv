// One (S,G) station: a pair of banks, their tag compare and a link of the priority chain.
module sg_station (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // index and tag
  input  logic        sg_lookup,
  input  logic [1:0]  sg_write_bank,
  input  logic [7:0]  sg_index,
  input  logic [97:0] sg_row,
  input  logic        sweep,
  input  logic [7:0]  sweep_row,

  // priority chain
  input  logic        west_hit,
  input  logic        west_any_upstream,
  input  logic [9:0]  west_list_head,
  input  logic [9:0]  west_upstream_pe,
  output logic        east_hit,
  output logic        east_any_upstream,
  output logic [9:0]  east_list_head,
  output logic [9:0]  east_upstream_pe
);

  // STATION REGISTERS

  logic        station_clock;
  logic        station_load;
  logic [7:0]  index;
  logic [97:0] row;            // tag of a lookup, data of a write
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;

  assign station_load = sg_lookup | (|sg_write_bank) | sweep;

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (station_load | rst),
    .test_enable (scan_en),
    .gclk        (station_clock)
  );

  always_ff @(posedge station_clock) begin
    if (rst) begin
      index <= '0;
      row <= '0;
    end else begin
      index <= sweep ? sweep_row : sg_index;
      row <= sweep ? '0 : sg_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= {2{sweep | sg_lookup}} | sg_write_bank;
      bank_we <= {2{sweep}} | sg_write_bank;
    end
  end

  // BANKS

  logic [127:0] bank_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] bank_rdata [2];  // bits 127:98 ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // Row bits 127:98 are written as zero because nothing reads them.
  assign bank_wdata = {30'b0, row};

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (index),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (index),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // TAG COMPARE

  logic       bank_read;        // banks hold read data
  logic [1:0] bank_hit;
  logic [1:0] any_upstream;
  logic [9:0] list_head [2];
  logic [9:0] upstream_pe [2];

  // Bank 0 stands for the pair, because a lookup reads both banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= bank_ce[0] & ~bank_we[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_hit[b] <= bank_read & bank_rdata[b][0] & (bank_rdata[b][76:1] == row[76:1]);
      upstream_pe[b] <= bank_rdata[b][86:77];
      list_head[b] <= bank_rdata[b][96:87];
      any_upstream[b] <= bank_rdata[b][97];
    end
  end

  // PRIORITY CHAIN

  always_comb begin
    if (west_hit) begin
      east_any_upstream = west_any_upstream;
      east_list_head = west_list_head;
      east_upstream_pe = west_upstream_pe;
    end else if (bank_hit[0]) begin
      east_any_upstream = any_upstream[0];
      east_list_head = list_head[0];
      east_upstream_pe = upstream_pe[0];
    end else begin
      east_any_upstream = any_upstream[1];
      east_list_head = list_head[1];
      east_upstream_pe = upstream_pe[1];
    end
  end

  assign east_hit = west_hit | (|bank_hit);

endmodule
