// OIF list walk engine and the four list banks.
module oif_walk #(
  parameter int WALK_CONTEXTS = 16,
  localparam int CW = $clog2(WALK_CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // context load
  input  logic                     ctx_load,
  input  logic [CW-1:0]            ctx_load_id,
  input  logic [19:0]              ctx_handle,
  input  logic [15:0]              ctx_length,

  // walk commands
  input  logic                     walk_start,
  input  logic                     walk_drop,
  input  logic [CW-1:0]            walk_ctx,
  input  logic [9:0]               walk_head,
  input  logic                     oif_write,

  // row write and clear sweep
  input  logic [2:0]               wr_bank,
  input  logic [7:0]               wr_row,
  input  logic [127:0]             wr_data,
  input  logic                     sweep,
  input  logic [7:0]               sweep_row,

  output logic [WALK_CONTEXTS-1:0] ctx_free,

  // egress side
  output logic                     request_valid,
  output logic [127:0]             request_data,
  input  logic [2:0]               held_count
);

  localparam int COUNT_WIDTH = $clog2(WALK_CONTEXTS + 1);

  // Requests held in the egress plus reads in flight never exceed this,
  // which is the output register and four skid entries of rep_egress.
  // Five covers the three read stages, the output register and the cycle
  // that held_count lags a transfer, so one read a cycle keeps flowing.
  localparam int EGRESS_DEPTH = 5;

  // At most three walks have a read issued and their last node unseen,
  // because a first read issues only when no continuing read waits.
  localparam int CONTINUE_DEPTH = 3;

  // MID-STRIP STATION

  logic          load_valid;
  logic [CW-1:0] load_id;
  logic [19:0]   load_handle;
  logic [15:0]   load_length;

  always_ff @(posedge clk) begin
    load_valid <= ctx_load & ~rst;
    load_id <= ctx_load_id;
    load_handle <= ctx_handle;
    load_length <= ctx_length;
  end

  // WALK CONTEXTS

  logic [35:0] context_fields [WALK_CONTEXTS];  // {length, handle}

  for (genvar i = 0; i < WALK_CONTEXTS; i++) begin : g_context
    logic        context_clock;
    logic [35:0] fields;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (load_valid && load_id == CW'(i)),
      .test_enable (scan_en),
      .gclk        (context_clock)
    );

    always_ff @(posedge context_clock) begin
      fields <= {load_length, load_handle};
    end

    assign context_fields[i] = fields;
  end

  // WRITE DATA STATION

  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= sweep ? '0 : wr_data;
  end

  // READ PIPELINE REGISTERS

  logic          read_valid;     // address registers loaded
  logic [CW-1:0] read_context;
  logic          read_first;
  logic [1:0]    read_bank;

  logic          bank_valid;     // bank captured the address
  logic [CW-1:0] bank_context;
  logic          bank_first;
  logic [1:0]    bank_select;

  logic          node_valid;     // node register at the walk station
  logic [CW-1:0] node_context;
  logic          node_first;
  logic [100:0]  node_data;
  logic          node_next_valid;
  logic [9:0]    node_next;

  // FIRST-READ QUEUE

  logic [CW-1:0]          first_head;
  logic [CW-1:0]          first_tail;
  logic [COUNT_WIDTH-1:0] first_count;
  logic [CW+9:0]          first_entries [WALK_CONTEXTS];  // {context, list head}
  logic                   first_push;
  logic                   first_pop;

  for (genvar i = 0; i < WALK_CONTEXTS; i++) begin : g_first
    logic          entry_clock;
    logic [CW+9:0] entry;

    // The tail entry is free whenever walk_start arrives, so it is written
    // even when the read bypasses the queue.
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (walk_start && first_tail == CW'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {walk_ctx, walk_head};
    end

    assign first_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_head <= '0;
      first_tail <= '0;
      first_count <= '0;
    end else begin
      if (first_pop) begin
        first_head <= (first_head == CW'(WALK_CONTEXTS - 1)) ? '0 : first_head + 1'b1;
      end
      if (first_push) begin
        first_tail <= (first_tail == CW'(WALK_CONTEXTS - 1)) ? '0 : first_tail + 1'b1;
      end
      first_count <= first_count + COUNT_WIDTH'(first_push) - COUNT_WIDTH'(first_pop);
    end
  end

  // CONTINUING-READ QUEUE

  logic [1:0]    continue_head;
  logic [1:0]    continue_tail;
  logic [1:0]    continue_count;
  logic [CW+9:0] continue_entries [CONTINUE_DEPTH];  // {context, next node}
  logic          continue_push;
  logic          continue_pop;

  always_ff @(posedge clk) begin
    if (node_valid && node_next_valid) begin
      continue_entries[continue_tail] <= {node_context, node_next};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      continue_head <= '0;
      continue_tail <= '0;
      continue_count <= '0;
    end else begin
      if (continue_pop) begin
        continue_head <= (continue_head == 2'(CONTINUE_DEPTH - 1)) ? '0 : continue_head + 1'b1;
      end
      if (continue_push) begin
        continue_tail <= (continue_tail == 2'(CONTINUE_DEPTH - 1)) ? '0 : continue_tail + 1'b1;
      end
      continue_count <= continue_count + 2'(continue_push) - 2'(continue_pop);
    end
  end

  // ISSUE

  logic          room;
  logic          slot_open;
  logic          continue_ready;
  logic          continue_waiting;
  logic          first_waiting;
  logic          issue_continue;
  logic          issue_first;
  logic          issue;
  logic [CW+9:0] issue_entry;
  logic [CW-1:0] issue_context;
  logic [9:0]    issue_address;

  assign room = 4'(held_count) + 4'(read_valid) + 4'(bank_valid) + 4'(node_valid) < 4'(EGRESS_DEPTH);
  assign slot_open = room & ~oif_write;

  assign continue_ready = node_valid & node_next_valid;
  assign continue_waiting = continue_count != '0;
  assign first_waiting = first_count != '0;

  assign issue_continue = slot_open & (continue_waiting | continue_ready);
  assign issue_first = slot_open & ~continue_waiting & ~continue_ready & (first_waiting | walk_start);
  assign issue = issue_continue | issue_first;

  // oldest ready read
  always_comb begin
    if (continue_waiting) begin
      issue_entry = continue_entries[continue_head];
    end else if (continue_ready) begin
      issue_entry = {node_context, node_next};
    end else if (first_waiting) begin
      issue_entry = first_entries[first_head];
    end else begin
      issue_entry = {walk_ctx, walk_head};
    end
  end

  assign issue_context = issue_entry[CW+9:10];
  assign issue_address = issue_entry[9:0];

  assign continue_push = continue_ready & ~(issue_continue & ~continue_waiting);
  assign continue_pop = issue_continue & continue_waiting;
  assign first_push = walk_start & ~(issue_first & ~first_waiting);
  assign first_pop = issue_first & first_waiting;

  always_ff @(posedge clk) begin
    read_valid <= issue & ~rst;
    read_context <= issue_context;
    read_first <= issue_first;
    read_bank <= issue_address[9:8];
  end

  // OIF BANKS

  logic [7:0]   row_select;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_rdata [4];
  logic [26:0]  unused_rdata [4];  // node bits 127:101 are ignored

  assign row_select = sweep ? sweep_row : (oif_write ? wr_row : issue_address[7:0]);

  // address registers beside each bank
  for (genvar b = 0; b < 4; b++) begin : g_address
    logic write_here;
    logic read_here;

    assign write_here = oif_write && wr_bank == 3'(b);
    assign read_here = issue && issue_address[9:8] == 2'(b);

    always_ff @(posedge clk) begin
      bank_ce[b] <= (sweep | write_here | read_here) & ~rst;
      bank_we[b] <= (sweep | write_here) & ~rst;
      bank_addr[b] <= row_select;
    end

    assign unused_rdata[b] = bank_rdata[b][127:101];
  end

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  always_ff @(posedge clk) begin
    bank_valid <= read_valid & ~rst;
    bank_context <= read_context;
    bank_first <= read_first;
    bank_select <= read_bank;
  end

  // NODE REGISTER

  logic node_clock;

  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (bank_valid),
    .test_enable (scan_en),
    .gclk        (node_clock)
  );

  always_ff @(posedge clk) begin
    node_valid <= bank_valid & ~rst;
  end

  always_ff @(posedge node_clock) begin
    node_context <= bank_context;
    node_first <= bank_first;
    node_data <= bank_rdata[bank_select][100:0];
  end

  assign node_next_valid = node_data[90];
  assign node_next = node_data[100:91];

  // REQUEST

  logic [35:0] node_fields;

  assign node_fields = context_fields[node_context];

  assign request_valid = node_valid;
  assign request_data = {~node_next_valid, node_first, node_data[89:0], node_fields};

  // FREE PULSES

  logic [WALK_CONTEXTS-1:0] free_next;
  logic [WALK_CONTEXTS-1:0] free_pulse;  // walk station copy

  always_comb begin
    free_next = '0;
    if (node_valid && !node_next_valid) begin
      free_next[node_context] = 1'b1;
    end
    if (walk_drop) begin
      free_next[walk_ctx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    free_pulse <= rst ? '0 : free_next;
    ctx_free <= rst ? '0 : free_pulse;
  end

  // CHECKS

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(walk_start && walk_drop));
      assert (!(walk_drop && node_valid && !node_next_valid && node_context == walk_ctx));
      assert (!(first_push && first_count == COUNT_WIDTH'(WALK_CONTEXTS)));
      assert (!(continue_push && continue_count == 2'(CONTINUE_DEPTH)));
    end
  end

endmodule
