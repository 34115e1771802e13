// MVPN egress disposition engine.
module mvpn_disp #(
  parameter int WALK_CONTEXTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // header link
  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,

  // replication link
  output logic         rep_valid,
  output logic [127:0] rep_data,
  input  logic         rep_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int CW = $clog2(WALK_CONTEXTS);

  // CORE RESET TREE

  logic       core_rst_sync_n;
  logic       core_rst_root;
  logic [3:0] core_rst_q1;      // one per quarter of the strip, west to east

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  assign core_rst_root = ~core_rst_sync_n;

  always_ff @(posedge clk) begin
    core_rst_q1 <= {4{core_rst_root}};
  end

  // leaves, one per unit
  logic hdr_ingress_rst;
  logic ctx_lookup_rst;
  logic table_write_rst;
  logic drop_counters_rst;
  logic sg_station0_rst;
  logic sg_station1_rst;
  logic sg_station2_rst;
  logic sg_station3_rst;
  logic rpf_check_rst;
  logic oif_walk_rst;
  logic rep_egress_rst;

  always_ff @(posedge clk) begin
    hdr_ingress_rst <= core_rst_q1[0];
    ctx_lookup_rst <= core_rst_q1[0];
    table_write_rst <= core_rst_q1[0];
    drop_counters_rst <= core_rst_q1[0];
    sg_station0_rst <= core_rst_q1[1];
    sg_station1_rst <= core_rst_q1[1];
    sg_station2_rst <= core_rst_q1[1];
    sg_station3_rst <= core_rst_q1[2];
    rpf_check_rst <= core_rst_q1[2];
    oif_walk_rst <= core_rst_q1[3];
    rep_egress_rst <= core_rst_q1[3];
  end

  // MANAGEMENT RESET TREE

  logic mgmt_rst_sync_n;
  logic mgmt_rst_root;
  logic mgmt_rst_q1;
  logic mgmt_regs_rst;

  reset_sync u_mgmt_rst_sync (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .rst_n_out (mgmt_rst_sync_n)
  );

  assign mgmt_rst_root = ~mgmt_rst_sync_n;

  always_ff @(posedge mgmt_clk) begin
    mgmt_rst_q1 <= mgmt_rst_root;
    mgmt_regs_rst <= mgmt_rst_q1;
  end

  // PORT GATES

  // These fall with their reset pin, ahead of the registered tree, and hold
  // hdr_ready, rep_valid and reg_ack low from that moment.
  logic hdr_gate_n;
  logic rep_gate_n;
  logic reg_gate_n;

  reset_sync u_hdr_port_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (hdr_gate_n)
  );

  reset_sync u_rep_port_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rep_gate_n)
  );

  reset_sync u_reg_port_rst (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .rst_n_out (reg_gate_n)
  );

  // SCAN

  // The chains are stitched in layout.
  assign scan_out = '0;

  // INTERNAL SIGNALS

  // row write crossing and write slot
  logic         cmd_req;
  logic [127:0] row_data;
  logic [13:0]  row_cmd;
  logic         cmd_ack;
  logic         wr_claim;
  logic         wr_slot;
  logic [1:0]   wr_table;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [127:0] wr_data;
  logic         sweep;
  logic [7:0]   sweep_row;
  logic         core_ready;
  logic         walks_drained;

  // counter read crossing
  logic         cnt_req;
  logic [1:0]   cnt_sel;
  logic         cnt_ack;
  logic [31:0]  snapshot;

  // header stage
  logic         lookup_start;
  logic [7:0]   ctx_index;
  logic [40:0]  ctx_key;
  logic [31:0]  sg_source;
  logic [31:0]  sg_group;
  logic [7:0]   sg_partial;

  // walk contexts
  logic                     ctx_load;
  logic [CW-1:0]            ctx_load_id;
  logic [19:0]              ctx_handle;
  logic [15:0]              ctx_length;
  logic [WALK_CONTEXTS-1:0] ctx_free;

  // (S,G) index and tag
  logic         sg_lookup;
  logic [7:0]   sg_write_bank;
  logic [7:0]   sg_index;
  logic [97:0]  sg_row;

  // context result
  logic          ctx_valid;
  logic          ctx_miss;
  logic [9:0]    ctx_root_pe;
  logic [CW-1:0] ctx_id;
  logic          oif_write_slot;

  // priority chain, link 0 west of station 0
  logic [4:0] chain_hit;
  logic [4:0] chain_any_upstream;
  logic [9:0] chain_list_head [5];
  logic [9:0] chain_upstream_pe [5];

  // walk commands
  logic          walk_start;
  logic          walk_drop;
  logic [CW-1:0] walk_ctx;
  logic [9:0]    walk_head;
  logic          oif_write;

  // drop events
  logic drop_context;
  logic drop_sg;
  logic drop_rpf;

  // egress
  logic         request_valid;
  logic [127:0] request_data;
  logic [2:0]   held_count;

  // MANAGEMENT

  mgmt_regs u_mgmt_regs (
    .mgmt_clk      (mgmt_clk),
    .rst           (mgmt_regs_rst),
    .scan_en       (scan_en),
    .port_gate_n   (reg_gate_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cmd_req       (cmd_req),
    .row_data      (row_data),
    .row_cmd       (row_cmd),
    .cmd_ack       (cmd_ack),
    .cnt_req       (cnt_req),
    .cnt_sel       (cnt_sel),
    .cnt_ack       (cnt_ack),
    .snapshot      (snapshot),
    .core_ready    (core_ready),
    .walks_drained (walks_drained)
  );

  table_write u_table_write (
    .clk        (clk),
    .rst        (table_write_rst),
    .scan_en    (scan_en),
    .cmd_req    (cmd_req),
    .row_data   (row_data),
    .row_cmd    (row_cmd),
    .cmd_ack    (cmd_ack),
    .wr_claim   (wr_claim),
    .wr_slot    (wr_slot),
    .wr_table   (wr_table),
    .wr_bank    (wr_bank),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .sweep      (sweep),
    .sweep_row  (sweep_row),
    .core_ready (core_ready)
  );

  drop_counters u_drop_counters (
    .clk          (clk),
    .rst          (drop_counters_rst),
    .scan_en      (scan_en),
    .drop_context (drop_context),
    .drop_sg      (drop_sg),
    .drop_rpf     (drop_rpf),
    .cnt_req      (cnt_req),
    .cnt_sel      (cnt_sel),
    .cnt_ack      (cnt_ack),
    .snapshot     (snapshot)
  );

  // LOOKUP

  hdr_ingress #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_hdr_ingress (
    .clk           (clk),
    .rst           (hdr_ingress_rst),
    .port_gate_n   (hdr_gate_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .core_ready    (core_ready),
    .wr_claim      (wr_claim),
    .wr_slot       (wr_slot),
    .lookup_start  (lookup_start),
    .ctx_index     (ctx_index),
    .ctx_key       (ctx_key),
    .sg_source     (sg_source),
    .sg_group      (sg_group),
    .sg_partial    (sg_partial),
    .ctx_load      (ctx_load),
    .ctx_load_id   (ctx_load_id),
    .ctx_handle    (ctx_handle),
    .ctx_length    (ctx_length),
    .ctx_free      (ctx_free),
    .walks_drained (walks_drained)
  );

  ctx_lookup #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_ctx_lookup (
    .clk            (clk),
    .rst            (ctx_lookup_rst),
    .lookup_start   (lookup_start),
    .ctx_index      (ctx_index),
    .ctx_key        (ctx_key),
    .sg_source      (sg_source),
    .sg_group       (sg_group),
    .sg_partial     (sg_partial),
    .ctx_load_id    (ctx_load_id),
    .wr_slot        (wr_slot),
    .wr_table       (wr_table),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .wr_data        (wr_data[97:0]),
    .sweep          (sweep),
    .sweep_row      (sweep_row),
    .sg_lookup      (sg_lookup),
    .sg_write_bank  (sg_write_bank),
    .sg_index       (sg_index),
    .sg_row         (sg_row),
    .ctx_valid      (ctx_valid),
    .ctx_miss       (ctx_miss),
    .ctx_root_pe    (ctx_root_pe),
    .ctx_id         (ctx_id),
    .oif_write_slot (oif_write_slot),
    .drop_context   (drop_context)
  );

  // (S,G) STATIONS

  assign chain_hit[0] = 1'b0;
  assign chain_any_upstream[0] = 1'b0;
  assign chain_list_head[0] = '0;
  assign chain_upstream_pe[0] = '0;

  sg_station u_sg_station0 (
    .clk               (clk),
    .rst               (sg_station0_rst),
    .scan_en           (scan_en),
    .sg_lookup         (sg_lookup),
    .sg_write_bank     (sg_write_bank[1:0]),
    .sg_index          (sg_index),
    .sg_row            (sg_row),
    .sweep             (sweep),
    .sweep_row         (sweep_row),
    .west_hit          (chain_hit[0]),
    .west_any_upstream (chain_any_upstream[0]),
    .west_list_head    (chain_list_head[0]),
    .west_upstream_pe  (chain_upstream_pe[0]),
    .east_hit          (chain_hit[1]),
    .east_any_upstream (chain_any_upstream[1]),
    .east_list_head    (chain_list_head[1]),
    .east_upstream_pe  (chain_upstream_pe[1])
  );

  sg_station u_sg_station1 (
    .clk               (clk),
    .rst               (sg_station1_rst),
    .scan_en           (scan_en),
    .sg_lookup         (sg_lookup),
    .sg_write_bank     (sg_write_bank[3:2]),
    .sg_index          (sg_index),
    .sg_row            (sg_row),
    .sweep             (sweep),
    .sweep_row         (sweep_row),
    .west_hit          (chain_hit[1]),
    .west_any_upstream (chain_any_upstream[1]),
    .west_list_head    (chain_list_head[1]),
    .west_upstream_pe  (chain_upstream_pe[1]),
    .east_hit          (chain_hit[2]),
    .east_any_upstream (chain_any_upstream[2]),
    .east_list_head    (chain_list_head[2]),
    .east_upstream_pe  (chain_upstream_pe[2])
  );

  sg_station u_sg_station2 (
    .clk               (clk),
    .rst               (sg_station2_rst),
    .scan_en           (scan_en),
    .sg_lookup         (sg_lookup),
    .sg_write_bank     (sg_write_bank[5:4]),
    .sg_index          (sg_index),
    .sg_row            (sg_row),
    .sweep             (sweep),
    .sweep_row         (sweep_row),
    .west_hit          (chain_hit[2]),
    .west_any_upstream (chain_any_upstream[2]),
    .west_list_head    (chain_list_head[2]),
    .west_upstream_pe  (chain_upstream_pe[2]),
    .east_hit          (chain_hit[3]),
    .east_any_upstream (chain_any_upstream[3]),
    .east_list_head    (chain_list_head[3]),
    .east_upstream_pe  (chain_upstream_pe[3])
  );

  sg_station u_sg_station3 (
    .clk               (clk),
    .rst               (sg_station3_rst),
    .scan_en           (scan_en),
    .sg_lookup         (sg_lookup),
    .sg_write_bank     (sg_write_bank[7:6]),
    .sg_index          (sg_index),
    .sg_row            (sg_row),
    .sweep             (sweep),
    .sweep_row         (sweep_row),
    .west_hit          (chain_hit[3]),
    .west_any_upstream (chain_any_upstream[3]),
    .west_list_head    (chain_list_head[3]),
    .west_upstream_pe  (chain_upstream_pe[3]),
    .east_hit          (chain_hit[4]),
    .east_any_upstream (chain_any_upstream[4]),
    .east_list_head    (chain_list_head[4]),
    .east_upstream_pe  (chain_upstream_pe[4])
  );

  rpf_check #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_rpf_check (
    .clk             (clk),
    .rst             (rpf_check_rst),
    .ctx_valid       (ctx_valid),
    .ctx_miss        (ctx_miss),
    .ctx_root_pe     (ctx_root_pe),
    .ctx_id          (ctx_id),
    .oif_write_slot  (oif_write_slot),
    .sg_hit          (chain_hit[4]),
    .sg_any_upstream (chain_any_upstream[4]),
    .sg_list_head    (chain_list_head[4]),
    .sg_upstream_pe  (chain_upstream_pe[4]),
    .walk_start      (walk_start),
    .walk_drop       (walk_drop),
    .walk_ctx        (walk_ctx),
    .walk_head       (walk_head),
    .oif_write       (oif_write),
    .drop_sg         (drop_sg),
    .drop_rpf        (drop_rpf)
  );

  // WALK

  oif_walk #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_oif_walk (
    .clk           (clk),
    .rst           (oif_walk_rst),
    .scan_en       (scan_en),
    .ctx_load      (ctx_load),
    .ctx_load_id   (ctx_load_id),
    .ctx_handle    (ctx_handle),
    .ctx_length    (ctx_length),
    .walk_start    (walk_start),
    .walk_drop     (walk_drop),
    .walk_ctx      (walk_ctx),
    .walk_head     (walk_head),
    .oif_write     (oif_write),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .sweep         (sweep),
    .sweep_row     (sweep_row),
    .ctx_free      (ctx_free),
    .request_valid (request_valid),
    .request_data  (request_data),
    .held_count    (held_count)
  );

  rep_egress u_rep_egress (
    .clk           (clk),
    .rst           (rep_egress_rst),
    .scan_en       (scan_en),
    .port_gate_n   (rep_gate_n),
    .request_valid (request_valid),
    .request_data  (request_data),
    .held_count    (held_count),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .rep_ready     (rep_ready)
  );

endmodule
