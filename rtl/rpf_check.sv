// RPF check of the (S,G) result, walk start and drop events.
module rpf_check #(
  parameter int WALK_CONTEXTS = 16,
  localparam int CW = $clog2(WALK_CONTEXTS)
) (
  input  logic          clk,
  input  logic          rst,

  // context result
  input  logic          ctx_valid,
  input  logic          ctx_miss,
  input  logic [9:0]    ctx_root_pe,
  input  logic [CW-1:0] ctx_id,
  input  logic          oif_write_slot,

  // east end of the (S,G) chain
  input  logic          sg_hit,
  input  logic          sg_any_upstream,
  input  logic [9:0]    sg_list_head,
  input  logic [9:0]    sg_upstream_pe,

  // walk commands
  output logic          walk_start,
  output logic          walk_drop,
  output logic [CW-1:0] walk_ctx,
  output logic [9:0]    walk_head,
  output logic          oif_write,

  // drop events
  output logic          drop_sg,
  output logic          drop_rpf
);

  // CONTEXT FIELDS

  // These ride edges 5 to 7 while the stations look up (S,G).
  logic [2:0]    carry_valid;
  logic [2:0]    carry_write;
  logic [2:0]    carry_miss;
  logic [9:0]    carry_root_pe [3];
  logic [CW-1:0] carry_context [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= '0;
      carry_write <= '0;
    end else begin
      carry_valid <= {carry_valid[1:0], ctx_valid};
      carry_write <= {carry_write[1:0], oif_write_slot};
    end
  end

  always_ff @(posedge clk) begin
    carry_miss <= {carry_miss[1:0], ctx_miss};
    carry_root_pe[0] <= ctx_root_pe;
    carry_root_pe[1] <= carry_root_pe[0];
    carry_root_pe[2] <= carry_root_pe[1];
    carry_context[0] <= ctx_id;
    carry_context[1] <= carry_context[0];
    carry_context[2] <= carry_context[1];
  end

  // RESULT REGISTER

  logic          result_valid;
  logic          result_write;
  logic          result_miss;
  logic          result_hit;
  logic          result_any_upstream;
  logic [9:0]    result_root_pe;
  logic [9:0]    result_list_head;
  logic [9:0]    result_upstream_pe;
  logic [CW-1:0] result_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_write <= 1'b0;
    end else begin
      result_valid <= carry_valid[2];
      result_write <= carry_write[2];
    end
  end

  always_ff @(posedge clk) begin
    result_miss <= carry_miss[2];
    result_hit <= sg_hit;
    result_any_upstream <= sg_any_upstream;
    result_root_pe <= carry_root_pe[2];
    result_list_head <= sg_list_head;
    result_upstream_pe <= sg_upstream_pe;
    result_context <= carry_context[2];
  end

  // WALK COMMAND

  logic upstream_match;
  logic forward;

  assign upstream_match = result_any_upstream | (result_upstream_pe == result_root_pe);
  assign forward = ~result_miss & result_hit & upstream_match;

  assign walk_start = result_valid & forward;
  assign walk_drop = result_valid & ~forward;
  assign walk_ctx = result_context;
  assign walk_head = result_list_head;
  assign oif_write = result_write;

  // DROP EVENTS

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_sg <= 1'b0;
      drop_rpf <= 1'b0;
    end else begin
      drop_sg <= result_valid & ~result_miss & ~result_hit;
      drop_rpf <= result_valid & ~result_miss & result_hit & ~upstream_match;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(result_valid && result_write));
      assert (!(result_valid && result_miss && result_hit));
    end
  end

endmodule
