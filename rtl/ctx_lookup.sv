// Four-way context lookup and the (S,G) index and tag for the stations.
module ctx_lookup #(
  parameter int WALK_CONTEXTS = 16,
  localparam int CW = $clog2(WALK_CONTEXTS)
) (
  input  logic          clk,
  input  logic          rst,

  // header stage
  input  logic          lookup_start,
  input  logic [7:0]    ctx_index,
  input  logic [40:0]   ctx_key,
  input  logic [31:0]   sg_source,
  input  logic [31:0]   sg_group,
  input  logic [7:0]    sg_partial,
  input  logic [CW-1:0] ctx_load_id,

  // row write and clear sweep
  input  logic          wr_slot,
  input  logic [1:0]    wr_table,
  input  logic [2:0]    wr_bank,
  input  logic [7:0]    wr_row,
  input  logic [97:0]   wr_data,
  input  logic          sweep,
  input  logic [7:0]    sweep_row,

  // (S,G) stations
  output logic          sg_lookup,
  output logic [7:0]    sg_write_bank,
  output logic [7:0]    sg_index,
  output logic [97:0]   sg_row,

  // context result
  output logic          ctx_valid,
  output logic          ctx_miss,
  output logic [9:0]    ctx_root_pe,
  output logic [CW-1:0] ctx_id,
  output logic          oif_write_slot,
  output logic          drop_context
);

  // BANK ADDRESS REGISTERS

  logic        context_write;
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] write_data;     // group write station, drives all four banks

  assign context_write = wr_slot && wr_table == 2'd0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= sweep | lookup_start | (context_write && wr_bank == 3'(b));
        bank_we[b] <= sweep | (context_write && wr_bank == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= sweep ? sweep_row : (wr_slot ? wr_row : ctx_index);
    write_data <= sweep ? '0 : wr_data[63:0];
  end

  // BANKS

  logic [63:0] bank_rdata [4];

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // SLOT PIPELINE

  logic          bank_read;      // banks hold read data
  logic          lookup_e3;
  logic          write_e1;
  logic          write_e2;
  logic          write_e3;
  logic [31:0]   carry_source;
  logic [31:0]   carry_group;
  logic [7:0]    carry_partial;
  logic [CW-1:0] carry_context;

  // Bank 0 stands for all four, because a header reads every bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 1'b0;
      lookup_e3 <= 1'b0;
      write_e1 <= 1'b0;
      write_e2 <= 1'b0;
      write_e3 <= 1'b0;
    end else begin
      bank_read <= bank_ce[0] & ~bank_we[0];
      lookup_e3 <= bank_read;
      write_e1 <= wr_slot;
      write_e2 <= write_e1;
      write_e3 <= write_e2;
    end
  end

  // Headers are at least two cycles apart and the header stage holds these
  // for two cycles. One stage therefore covers edges 2 to 4.
  always_ff @(posedge clk) begin
    carry_source <= sg_source;
    carry_group <= sg_group;
    carry_partial <= sg_partial;
    carry_context <= ctx_load_id;
  end

  // TAG COMPARE

  logic [3:0]  way_hit;
  logic [11:0] way_vrf [4];
  logic [9:0]  way_root_pe [4];

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] <= bank_read & bank_rdata[w][0] & (bank_rdata[w][41:1] == ctx_key);
      way_vrf[w] <= bank_rdata[w][53:42];
      way_root_pe[w] <= bank_rdata[w][63:54];
    end
  end

  // WAY SELECT

  logic        any_hit;
  logic [11:0] hit_vrf;
  logic [9:0]  hit_root_pe;
  logic [7:0]  vrf_fold;

  assign any_hit = |way_hit;

  // lowest hitting way
  always_comb begin
    hit_vrf = way_vrf[3];
    hit_root_pe = way_root_pe[3];
    for (int w = 2; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_vrf = way_vrf[w];
        hit_root_pe = way_root_pe[w];
      end
    end
  end

  assign vrf_fold = hit_vrf[7:0] ^ {4'b0, hit_vrf[11:8]};

  // INDEX AND TAG

  // A row write to the (S,G) table rides the tag bus in its own slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      sg_lookup <= 1'b0;
      sg_write_bank <= '0;
      ctx_valid <= 1'b0;
      oif_write_slot <= 1'b0;
      drop_context <= 1'b0;
    end else begin
      sg_lookup <= lookup_e3 & any_hit;
      for (int b = 0; b < 8; b++) begin
        sg_write_bank[b] <= write_e3 && wr_table == 2'd1 && wr_bank == 3'(b);
      end
      ctx_valid <= lookup_e3;
      oif_write_slot <= write_e3 && wr_table == 2'd2 && !wr_bank[2];
      drop_context <= lookup_e3 & ~any_hit;
    end
  end

  always_ff @(posedge clk) begin
    sg_index <= write_e3 ? wr_row : carry_partial ^ vrf_fold;
    sg_row[97:77] <= wr_data[97:77];
    sg_row[76:1] <= write_e3 ? wr_data[76:1] : {carry_group, carry_source, hit_vrf};
    sg_row[0] <= wr_data[0];
    ctx_miss <= ~any_hit;
    ctx_root_pe <= hit_root_pe;
    ctx_id <= carry_context;
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_start && wr_slot));
      assert (!(sweep && (lookup_start || wr_slot)));
    end
  end

endmodule
