// Header input register, lookup slots and walk context allocation.
module hdr_ingress #(
  parameter int WALK_CONTEXTS = 16,
  localparam int CW = $clog2(WALK_CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_gate_n,

  // header link
  input  logic                     hdr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             hdr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     hdr_ready,

  // row write slots
  input  logic                     core_ready,
  input  logic                     wr_claim,
  output logic                     wr_slot,

  // context lookup
  output logic                     lookup_start,
  output logic [7:0]               ctx_index,
  output logic [40:0]              ctx_key,        // row order {ua_label, tunnel_label, aggregate}
  output logic [31:0]              sg_source,
  output logic [31:0]              sg_group,
  output logic [7:0]               sg_partial,

  // walk contexts
  output logic                     ctx_load,
  output logic [CW-1:0]            ctx_load_id,
  output logic [19:0]              ctx_handle,
  output logic [15:0]              ctx_length,
  input  logic [WALK_CONTEXTS-1:0] ctx_free,
  output logic                     walks_drained
);

  // SLOT CONTROL

  logic                     slot_phase;     // high in the cycle ahead of a slot edge
  logic                     ready;
  logic                     claim;
  logic                     write_slot;
  logic                     claim_next;
  logic                     accept;
  logic [CW-1:0]            lowest_free;
  logic [CW-1:0]            next_context;
  logic [WALK_CONTEXTS-1:0] busy;
  logic [WALK_CONTEXTS-1:0] drain_mask;

  // The port reset falls with rst_n, ahead of the registered reset tree.
  assign hdr_ready = ready & port_gate_n;
  assign accept = hdr_valid & hdr_ready;

  // wr_claim is still high while its own slot pulse is out, because
  // table_write drops it only after seeing wr_slot.
  assign claim_next = wr_claim & ~write_slot;

  // lowest free context
  always_comb begin
    lowest_free = '0;
    for (int i = WALK_CONTEXTS - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        lowest_free = CW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= 1'b0;
      ready <= 1'b0;
      claim <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
      ready <= ~slot_phase & core_ready & ~&busy & ~claim_next;
      claim <= ~slot_phase & claim_next;
      write_slot <= claim;
    end
  end

  // The context picked a cycle ahead is still free at the slot edge, because
  // frees only add to the free set.
  always_ff @(posedge clk) begin
    next_context <= lowest_free;
  end

  assign wr_slot = write_slot;

  // WALK CONTEXT MAP

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      drain_mask <= '0;
      walks_drained <= 1'b1;
    end else begin
      for (int i = 0; i < WALK_CONTEXTS; i++) begin
        busy[i] <= (busy[i] & ~ctx_free[i]) | (accept && next_context == CW'(i));
      end
      drain_mask <= (claim ? busy : drain_mask) & ~ctx_free;
      walks_drained <= ~|drain_mask;
    end
  end

  // HEADER REGISTER

  logic          header_valid;
  logic [19:0]   tunnel_label;
  logic          bottom_of_stack;
  logic [19:0]   second_label;
  logic [19:0]   handle;
  logic [31:0]   source;
  logic [31:0]   group;
  logic [15:0]   length;
  logic [CW-1:0] header_context;

  // The header register loads through its own select, not a clock gate:
  // accept follows hdr_valid, and a gate's enable is set up against the
  // gate's clock, which arrives ahead of the registers it feeds (see
  // rep_egress).
  always_ff @(posedge clk) begin
    if (rst) begin
      tunnel_label <= '0;
      bottom_of_stack <= 1'b0;
      second_label <= '0;
      handle <= '0;
      source <= '0;
      group <= '0;
      length <= '0;
      header_context <= '0;
    end else if (accept) begin
      tunnel_label <= hdr_data[31:12];
      bottom_of_stack <= hdr_data[8];
      second_label <= hdr_data[63:44];
      handle <= hdr_data[83:64];
      source <= hdr_data[115:84];
      group <= hdr_data[147:116];
      length <= hdr_data[163:148];
      header_context <= next_context;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= accept;
    end
  end

  assign lookup_start = header_valid;

  // KEY AND HASHES

  logic        aggregate;
  logic [19:0] upstream_label;
  logic [47:0] context_key;     // {aggregate, ua_label, tunnel_label}, padded
  logic [79:0] sg_key;          // {group, source, vrf}, padded, vrf zero
  logic [7:0]  partial;

  assign aggregate = ~bottom_of_stack;
  assign upstream_label = aggregate ? second_label : '0;
  assign context_key = {7'b0, aggregate, upstream_label, tunnel_label};
  assign sg_key = {4'b0, group, source, 12'b0};

  // context index
  always_comb begin
    ctx_index = '0;
    for (int k = 0; k < 6; k++) begin
      ctx_index ^= context_key[8*k +: 8];
    end
  end

  // partial (S,G) index
  always_comb begin
    partial = '0;
    for (int k = 0; k < 10; k++) begin
      partial ^= sg_key[8*k +: 8];
    end
  end

  // LOOKUP AND WALK LAUNCH

  always_ff @(posedge clk) begin
    ctx_key <= {upstream_label, tunnel_label, aggregate};
    sg_source <= source;
    sg_group <= group;
    sg_partial <= partial;
    ctx_load_id <= header_context;
    ctx_handle <= handle;
    ctx_length <= length;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_load <= 1'b0;
    end else begin
      ctx_load <= header_valid;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!accept || slot_phase);
      assert (!(accept && busy[next_context]));
      assert ((ctx_free & ~busy) == '0);
    end
  end

endmodule
