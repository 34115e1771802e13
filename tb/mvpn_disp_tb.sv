// Self-checking top-level testbench of mvpn_disp, driven by the reference model's cases.
`timescale 1ns/1ps

module mvpn_disp_tb;

  // CODES AND LIMITS
  localparam int IMAGE_WORDS = 16384;
  localparam int MAX_INSTANCES = 4096;
  localparam int MAX_TRANSFERS = 8192;
  localparam logic [31:0] IMAGE_TAG = 32'h4D564450;

  localparam int PARAMS = 0;
  localparam int ROWS = 1;
  localparam int HEADERS = 2;
  localparam int OUTCOMES = 3;
  localparam int REQUESTS = 4;
  localparam int UPDATES = 5;
  localparam int SCRIPT = 6;

  localparam int FORWARD = 0;
  localparam int CONTEXT_MISS = 1;
  localparam int SG_MISS = 2;
  localparam int RPF_FAIL = 3;

  localparam int ROW_CMD = 4;
  localparam int STATUS = 5;
  localparam int DROP_CONTEXT = 8;
  localparam int DROP_SG = 9;
  localparam int DROP_RPF = 10;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int MGMT_RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int FIRST_REQUEST_LIMIT = 16;
  localparam int NODE_GAP_LIMIT = 4;
  localparam int LOCAL_ACK_EDGES = 2;
  localparam int MGMT_TREE_EDGES = 6;       // edges after mgmt_rst_n rises that the register port may spend in reset
  localparam int REQUEST_TIMEOUT = 400;     // management cycles
  localparam int LANDING_LIMIT = 12;        // core cycles from the ROW_CMD acknowledge to the write slot
  localparam int QUIET_CYCLES = 40;
  localparam int WALK_CONTEXTS = 24;
  localparam int OUTSTANDING_LIMIT = WALK_CONTEXTS + 8;   // finished lists may wait in the output buffer
  localparam int ACK_WATCH_CYCLES = 16;     // management cycles of quiet after a read, for a second reg_ack

  localparam int READY_MANUAL = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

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

  // RUN STATE
  longint core_cycle = 0;
  longint mgmt_cycle = 0;
  real    clk_origin = 0.0;
  real    mgmt_origin = 0.0;
  real    last_clk_edge = 0.0;
  real    last_mgmt_edge = 0.0;
  bit     clk_started = 1'b0;
  int     cleared_state = 0;
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 0.889;
  real   mgmt_period = 4.0;
  real   mgmt_phase = 1.237;
  bit    failed = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, time %0.3f ns, core cycle %0d)", reason, test_name,
               $realtime, core_cycle);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // CASE IMAGE
  logic [255:0] image [IMAGE_WORDS];
  int region_base [7];
  int region_count [7];
  int state_count = 0;

  function automatic int param(input int number);
    if (number >= region_count[PARAMS]) fail($sformatf("case file has no parameter %0d", number));
    return int'(image[region_base[PARAMS] + number][31:0]);
  endfunction

  function automatic logic [255:0] header_word(input int header);
    return image[region_base[HEADERS] + header];
  endfunction

  function automatic logic [31:0] outcome_word(input int header, input int state);
    return image[region_base[OUTCOMES] + header * state_count + state][31:0];
  endfunction

  function automatic int outcome_kind(input int header, input int state);
    return int'(outcome_word(header, state)[31:30]);
  endfunction

  function automatic int outcome_count(input int header, input int state);
    return int'(outcome_word(header, state)[29:16]);
  endfunction

  function automatic logic [127:0] expected_request(input int header, input int state, input int node);
    return image[region_base[REQUESTS] + int'(outcome_word(header, state)[15:0]) + node][127:0];
  endfunction

  function automatic logic [141:0] row_entry(input int region, input int number);
    return image[region_base[region] + number][141:0];
  endfunction

  function automatic logic [31:0] row_command(input logic [141:0] row);
    return {18'b0, row[141:140], 1'b0, row[138:136], row[135:128]};
  endfunction

  task automatic load_image();
    string path;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, image);
    if (image[1][31:0] !== IMAGE_TAG) begin
      fail($sformatf("case file %s missing or unreadable", path));
      return;
    end
    for (int region = 0; region < 7; region++) begin
      region_base[region] = int'(image[0][32 * region +: 16]);
      region_count[region] = int'(image[0][32 * region + 16 +: 16]);
    end
    state_count = int'(image[0][255:224]);
    if (state_count < 1 || state_count > 63) fail("case file has a bad state count");
  endtask

  function automatic longint unsigned state_bit(input int state);
    return 64'd1 << state;
  endfunction

  // SCOREBOARD
  // An instance is one accepted header. Its candidate states are the table states whose outcome
  // is still consistent with what was seen, so old-or-new cases resolve as requests arrive.
  int                instance_count = 0;
  int                instance_header [MAX_INSTANCES];
  longint unsigned   instance_states [MAX_INSTANCES];
  longint            instance_accept [MAX_INSTANCES];
  longint            instance_last [MAX_INSTANCES];
  int                instance_seen [MAX_INSTANCES];
  bit                instance_alive [MAX_INSTANCES];
  int                instance_first_latency [MAX_INSTANCES];   // -1 until the first request
  int                handle_owner [int];
  int                unstarted_floor = 0;
  int                epoch_first = 0;
  longint unsigned   accept_states = 64'd1;

  longint            transfer_cycle [MAX_TRANSFERS];
  int                transfer_instance [MAX_TRANSFERS];
  logic [127:0]      transfer_request [MAX_TRANSFERS];
  int                transfer_gap [MAX_TRANSFERS];             // 0 for a first request
  bit                transfer_ready [MAX_TRANSFERS];           // rep_ready high since the node before
  int                transfer_count = 0;

  bit                check_first_latency = 1'b0;
  int                max_first_latency = 0;
  int                max_node_gap = 0;
  bit                rotation_watch = 1'b0;
  int                rotation_phases = 0;
  int                rotation_bubbles = 0;
  int                all_ones_seen = 0;

  function automatic bit may_send(input int instance_number);
    if (!instance_alive[instance_number]) return 1'b0;
    for (int state = 0; state < state_count; state++)
      if (instance_states[instance_number][state]
          && outcome_kind(instance_header[instance_number], state) == FORWARD
          && outcome_count(instance_header[instance_number], state) > instance_seen[instance_number])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint unsigned drop_states(input int instance_number);
    longint unsigned states = 0;
    for (int state = 0; state < state_count; state++)
      if (outcome_kind(instance_header[instance_number], state) != FORWARD) states |= state_bit(state);
    return states;
  endfunction

  function automatic void accept_header(input int header);
    logic [19:0] handle;
    int number;
    handle = header_word(header)[83:64];
    if (handle_owner.exists(int'(handle)) && may_send(handle_owner[int'(handle)]))
      fail($sformatf("bench sent header %0d again while it was in flight", header));
    if (instance_count >= MAX_INSTANCES) begin
      fail("too many headers for the scoreboard");
      return;
    end
    number = instance_count;
    instance_header[number] = header;
    instance_states[number] = accept_states;
    instance_accept[number] = core_cycle;
    instance_last[number] = core_cycle;
    instance_seen[number] = 0;
    instance_alive[number] = 1'b1;
    instance_first_latency[number] = -1;
    handle_owner[int'(handle)] = number;
    instance_count = number + 1;
  endfunction

  function automatic void accept_request(input logic [127:0] request);
    int number;
    int node;
    int header;
    int latency;
    int gap;
    longint unsigned keep;
    if (!handle_owner.exists(int'(request[19:0]))) begin
      fail($sformatf("request %h that no header caused", request));
      return;
    end
    number = handle_owner[int'(request[19:0])];
    if (!instance_alive[number]) begin
      fail($sformatf("request %h of header %0d, which a core reset discarded", request,
                     instance_header[number]));
      return;
    end
    node = instance_seen[number];
    header = instance_header[number];

    // the all-ones handle marks a four-OIF node of all-ones fields, so every bit of the map is set
    if (request[19:0] == 20'hFFFFF) begin
      all_ones_seen++;
      if (request != {128{1'b1}}) fail($sformatf("all-ones request arrived as %h", request));
    end

    // contents
    keep = 0;
    for (int state = 0; state < state_count; state++)
      if (instance_states[number][state] && outcome_kind(header, state) == FORWARD
          && node < outcome_count(header, state) && expected_request(header, state, node) == request)
        keep |= state_bit(state);
    if (keep == 0) begin
      for (int state = 0; state < state_count; state++)
        if (instance_states[number][state]) begin
          if (outcome_kind(header, state) != FORWARD)
            fail($sformatf("request %h for header %0d, which should have been dropped (reason %0d)",
                           request, header, outcome_kind(header, state)));
          else if (node >= outcome_count(header, state))
            fail($sformatf("request %h for header %0d beyond its %0d-node list", request, header,
                           outcome_count(header, state)));
          else
            fail($sformatf("request %0d of header %0d is %h, expected %h", node, header, request,
                           expected_request(header, state, node)));
        end
      fail($sformatf("request %h for header %0d matches no table state", request, header));
      return;
    end
    instance_states[number] = keep;

    // first requests in accept order
    if (node == 0) begin
      for (int earlier = unstarted_floor; earlier < number; earlier++)
        if (instance_alive[earlier] && instance_seen[earlier] == 0) begin
          instance_states[earlier] &= drop_states(earlier);
          if (instance_states[earlier] == 0)
            fail($sformatf("first request of header %0d left before that of header %0d, accepted earlier",
                           header, instance_header[earlier]));
        end
      if (number + 1 > unstarted_floor) unstarted_floor = number + 1;
      latency = int'(core_cycle - instance_accept[number]);
      instance_first_latency[number] = latency;
      if (latency > max_first_latency) max_first_latency = latency;
      if (check_first_latency && latency > FIRST_REQUEST_LIMIT)
        fail($sformatf("first request of header %0d took %0d cycles", header, latency));
    end else begin
      gap = int'(core_cycle - instance_last[number]);
      if (last_ready_low < instance_last[number]) begin
        if (gap > max_node_gap) max_node_gap = gap;
        if (gap > NODE_GAP_LIMIT)
          fail($sformatf("gap of %0d cycles before request %0d of header %0d with rep_ready high",
                         gap, node, header));
      end
    end

    instance_seen[number] = node + 1;
    instance_last[number] = core_cycle;
    if (transfer_count < MAX_TRANSFERS) begin
      transfer_cycle[transfer_count] = core_cycle;
      transfer_instance[transfer_count] = number;
      transfer_request[transfer_count] = request;
      transfer_gap[transfer_count] = node == 0 ? 0 : gap;
      transfer_ready[transfer_count] = node > 0 && last_ready_low < instance_last[number];
    end
    transfer_count++;
  endfunction

  // Each walk of a steady long-list stream owns one cycle of three. A cycle without a
  // transfer there is an OIF row write, and the walk that loses its slot gives the phase.
  function automatic void watch_rotation();
    int last;
    int hit;
    int rank;
    if (transfer_count < 3 || transfer_count > MAX_TRANSFERS) return;
    last = transfer_count - 1;
    if (transfer_cycle[last] != core_cycle - 1 || transfer_cycle[last - 1] != core_cycle - 2
        || transfer_cycle[last - 2] != core_cycle - 3) return;
    hit = transfer_instance[last - 2];
    if (hit == transfer_instance[last] || hit == transfer_instance[last - 1]
        || transfer_instance[last] == transfer_instance[last - 1]) return;
    rank = int'(transfer_instance[last] < hit) + int'(transfer_instance[last - 1] < hit);
    rotation_phases |= 1 << rank;
    rotation_bubbles++;
  endfunction

  // CORE MONITOR
  longint last_ready_low = 0;
  longint release_cycle = 0;
  longint ready_after_reset = -1;
  longint core_ready_read_cycle = -1;
  bit     core_reset_between = 1'b0;
  bit     core_reset_done = 1'b0;
  bit     hold_valid = 1'b0;
  bit     previous_ready = 1'b0;
  logic [127:0] hold_data = '0;
  bit     hdr_transfer_seen = 1'b0;
  int     offered_header = -1;
  bit     offered_junk = 1'b0;
  longint last_accept_cycle = 0;

  always @(negedge rst_n) begin
    core_reset_between = 1'b1;
    for (int number = epoch_first; number < instance_count; number++) instance_alive[number] = 1'b0;
    epoch_first = instance_count;
    unstarted_floor = instance_count;
    ready_after_reset = -1;
    core_ready_read_cycle = -1;
  end

  always @(posedge rst_n) begin
    release_cycle = core_cycle;
    core_reset_done = 1'b1;
  end

  always @(posedge clk) begin
    core_cycle++;
    last_clk_edge = $realtime;
    if (core_cycle == 1) clk_origin = $realtime;
    if (!rst_n) begin
      if (hdr_valid && hdr_ready) fail("header transfer at an edge that samples rst_n low");
      if (rep_valid && rep_ready) fail("request transfer at an edge that samples rst_n low");
      if (hdr_ready || rep_valid) fail("hdr_ready or rep_valid high at an edge that samples rst_n low");
      hold_valid = 1'b0;
      previous_ready = 1'b0;
      last_ready_low = core_cycle;
    end else if (core_reset_done) begin
      if ($isunknown(hdr_ready) || $isunknown(rep_valid)) fail("hdr_ready or rep_valid unknown after reset");
      if (hdr_ready && previous_ready) fail("hdr_ready high in two cycles running");
      previous_ready = hdr_ready;

      // held request
      if (hold_valid && !core_reset_between && (!rep_valid || rep_data != hold_data))
        fail($sformatf("request %h withdrawn or changed before its transfer", hold_data));

      // sweep and core_ready
      if (hdr_ready && ready_after_reset < 0) begin
        ready_after_reset = core_cycle;
        if (core_cycle - release_cycle < longint'(SWEEP_CYCLES))
          fail($sformatf("hdr_ready rose %0d cycles after rst_n, inside the clear sweep",
                         core_cycle - release_cycle));
        if (core_ready_read_cycle >= 0 && core_cycle > core_ready_read_cycle + 4)
          fail("STATUS.core_ready read 1 before the clear sweep ended");
      end

      // rotation bubbles
      if (rotation_watch && rep_ready && !rep_valid) watch_rotation();

      // transfers
      if (hdr_valid && hdr_ready) begin
        if (offered_junk || offered_header < 0) fail("header accepted while hdr_ready was low at the falling edge");
        else accept_header(offered_header);
        hdr_transfer_seen = 1'b1;
        last_accept_cycle = core_cycle;
      end
      if (rep_valid && rep_ready) accept_request(rep_data);
      if (!rep_ready) last_ready_low = core_cycle;
      hold_valid = rep_valid && !rep_ready;
      hold_data = rep_data;
    end
    core_reset_between = 1'b0;
  end

  // CORE DRIVERS
  int  send_queue [$];                      // header numbers, or -n for n idle cycles
  bit  junk_offers = 1'b0;
  int  ready_mode = READY_MANUAL;
  int  ready_percent = 70;
  int  ready_run = 0;

  always @(negedge clk) begin
    if (hdr_transfer_seen) begin
      hdr_transfer_seen = 1'b0;
      if (send_queue.size() > 0) void'(send_queue.pop_front());
    end
    offered_junk = 1'b0;
    offered_header = -1;
    if (send_queue.size() > 0 && send_queue[0] < 0) begin
      send_queue[0] = send_queue[0] + 1;
      if (send_queue[0] == 0) void'(send_queue.pop_front());
      hdr_valid = 1'b0;
    end else if (send_queue.size() > 0) begin
      hdr_valid = 1'b1;
      hdr_data = header_word(send_queue[0]);
      offered_header = send_queue[0];
    end else begin
      hdr_valid = 1'b0;
    end

    // junk and withdrawn offers while hdr_ready is low, which only a clock edge can raise
    if (junk_offers && rst_n && !hdr_ready && random_below(3) == 0) begin
      hdr_valid = 1'(next_random() % 2);
      hdr_data = {next_random(), next_random(), next_random(), next_random(),
                  next_random(), next_random(), next_random(), next_random()};
      offered_junk = hdr_valid;
      offered_header = -1;
    end else if (junk_offers && offered_header >= 0 && random_below(8) == 0) begin
      hdr_valid = 1'b0;
      offered_header = -1;
    end

    case (ready_mode)
      READY_HIGH: rep_ready = 1'b1;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          rep_ready = random_below(100) < ready_percent;
          ready_run = 1 + random_below(rep_ready ? 24 : 12);
        end
        ready_run--;
      end
      default: ;
    endcase
  end

  // REGISTER MONITOR
  bit     request_open = 1'b0;
  bit     request_local = 1'b0;
  longint request_first_edge = -1;
  longint request_presented = 0;
  int     ack_count = 0;
  logic [31:0] ack_rdata = '0;
  longint ack_core_cycle = 0;
  longint ack_edges = 0;                    // from the first sampling edge
  int     mgmt_resets = 0;
  bit     mgmt_reset_done = 1'b0;
  bit     mgmt_released = 1'b0;
  longint tree_end = -100;
  bit     drop_request = 1'b0;
  bit     drop_on_reset = 1'b0;
  int     requests_presented = 0;

  always @(negedge mgmt_rst_n) begin
    mgmt_resets++;
    request_open = 1'b0;
    request_first_edge = -1;
  end

  always @(posedge mgmt_rst_n) begin
    mgmt_reset_done = 1'b1;
    mgmt_released = 1'b1;
    if (reg_req) begin
      request_open = 1'b1;
      request_first_edge = -1;
      request_presented = mgmt_cycle;
    end
  end

  always @(posedge mgmt_clk) begin
    mgmt_cycle++;
    last_mgmt_edge = $realtime;
    if (mgmt_cycle == 1) mgmt_origin = $realtime;
    if (!mgmt_rst_n) begin
      if (reg_ack) fail("reg_ack high at an edge that samples mgmt_rst_n low");
    end else if (mgmt_reset_done) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (mgmt_released) begin
        mgmt_released = 1'b0;
        tree_end = mgmt_cycle + longint'(MGMT_TREE_EDGES);
      end
      if (reg_ack) begin
        if (!request_open) fail("reg_ack without an open register request");
        else if (request_local && request_first_edge < 0)
          fail($sformatf("register 0x%03x acknowledged before its request was sampled", reg_addr));
        else if (request_local && request_first_edge >= tree_end
                 && mgmt_cycle - request_first_edge != longint'(LOCAL_ACK_EDGES))
          fail($sformatf("register 0x%03x acknowledged %0d edges after its request was first sampled",
                         reg_addr, mgmt_cycle - request_first_edge));
        else if (request_local && request_first_edge < tree_end
                 && (mgmt_cycle < request_first_edge + longint'(LOCAL_ACK_EDGES)
                     || mgmt_cycle > tree_end + longint'(LOCAL_ACK_EDGES)))
          fail($sformatf("register 0x%03x requested just after mgmt_rst_n acknowledged at edge %0d of the release",
                         reg_addr, mgmt_cycle - tree_end + longint'(MGMT_TREE_EDGES)));
        request_open = 1'b0;
        ack_count++;
        ack_rdata = reg_rdata;
        ack_core_cycle = core_cycle;
        ack_edges = mgmt_cycle - request_first_edge;
      end else if (request_open && reg_req && request_first_edge < 0) begin
        request_first_edge = mgmt_cycle;
      end
      if (request_open && mgmt_cycle - request_presented > longint'(REQUEST_TIMEOUT))
        fail($sformatf("register 0x%03x request not acknowledged in %0d cycles", reg_addr, REQUEST_TIMEOUT));
    end
  end

  always @(negedge mgmt_clk) begin
    if (drop_request) begin
      drop_request = 1'b0;
      reg_req = 1'b0;
    end
  end

  // REGISTER ACCESS
  logic [31:0] staging_value [4];
  bit          staging_known [4];
  logic [31:0] row_cmd_value = '0;
  bit          row_cmd_known = 1'b0;

  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked);
    int acks;
    int resets;
    bit held;
    acks = ack_count;
    resets = mgmt_resets;
    @(negedge mgmt_clk);
    held = reg_req && request_open && reg_write == write && reg_addr == address[9:0] && reg_wdata == data;
    drop_request = 1'b0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address[9:0];
    reg_wdata = data;
    request_local = !(address inside {DROP_CONTEXT, DROP_SG, DROP_RPF});
    if (mgmt_rst_n && !held) begin
      request_open = 1'b1;
      request_first_edge = -1;
      request_presented = mgmt_cycle;
    end
    requests_presented++;
    wait (ack_count != acks || mgmt_resets != resets || failed);
    acked = ack_count != acks;
    rdata = ack_rdata;
    if (acked) drop_request = 1'b1;
    else if (drop_on_reset) reg_req = 1'b0;
  endtask

  task automatic reg_write_word(input int address, input logic [31:0] data);
    logic [31:0] old;
    bit acked;
    reg_access(1'b1, address, data, old, acked);
    if (!acked) fail($sformatf("write of register 0x%03x cut by a management reset", address));
  endtask

  // A write acknowledge returns the value the register held before the write.
  task automatic reg_write_expect(input int address, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] old;
    bit acked;
    reg_access(1'b1, address, data, old, acked);
    if (!acked) fail($sformatf("write of register 0x%03x cut by a management reset", address));
    if (old != expected)
      fail($sformatf("write of register 0x%03x returned %h, expected the old value %h", address, old, expected));
  endtask

  task automatic reg_read_word(input int address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 0, data, acked);
    if (!acked) fail($sformatf("read of register 0x%03x cut by a management reset", address));
  endtask

  // One register access running beside the test, for requests that a reset will cut.
  bit          background_done = 1'b0;
  bit          background_acked = 1'b0;
  logic [31:0] background_value = '0;

  task automatic reg_access_background(input bit write, input int address, input logic [31:0] data);
    background_done = 1'b0;
    background_acked = 1'b0;
    fork
      begin
        logic [31:0] value;
        bit acked;
        reg_access(write, address, data, value, acked);
        background_value = value;
        background_acked = acked;
        background_done = 1'b1;
      end
    join_none
  endtask

  // Reads that keep reg_req high while a core reset falls.
  bit poller_run = 1'b0;
  bit poller_idle = 1'b1;

  task automatic start_poller();
    poller_run = 1'b1;
    poller_idle = 1'b0;
    fork
      begin
        logic [31:0] value;
        for (int turn = 0; poller_run && !failed; turn++) reg_read_word(turn % 2 == 1 ? STATUS : DROP_CONTEXT, value);
        poller_idle = 1'b1;
      end
    join_none
  endtask

  task automatic stop_poller();
    poller_run = 1'b0;
    wait (poller_idle || failed);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read_word(STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS.pending stayed 1");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read_word(STATUS, status);
      if (status[1]) begin
        if (ready_after_reset < 0 && core_ready_read_cycle < 0) core_ready_read_cycle = ack_core_cycle;
        return;
      end
    end
    fail("STATUS.core_ready stayed 0");
  endtask

  task automatic write_staging(input int word, input logic [31:0] value);
    if (staging_known[word]) reg_write_expect(word, value, staging_value[word]);
    else reg_write_word(word, value);
    staging_value[word] = value;
    staging_known[word] = 1'b1;
  endtask

  task automatic stage_row(input logic [141:0] row);
    int words;
    words = row[141:140] == 2'd0 ? 2 : 4;
    for (int word = 0; word < words; word++)
      if (!staging_known[word] || staging_value[word] != row[32 * word +: 32]) write_staging(word, row[32 * word +: 32]);
  endtask

  task automatic write_command(input logic [31:0] command);
    if (row_cmd_known) reg_write_expect(ROW_CMD, command, row_cmd_value);
    else reg_write_word(ROW_CMD, command);
    row_cmd_value = command;
    row_cmd_known = 1'b1;
  endtask

  task automatic load_row(input logic [141:0] row);
    stage_row(row);
    write_command(row_command(row));
    wait_idle();
  endtask

  task automatic load_rows();
    for (int number = 0; number < region_count[ROWS]; number++) load_row(row_entry(ROWS, number));
  endtask

  task automatic send_and_drain(input int first, input int count);
    send_range(first, count);
    wait_sent(count * 20 + 100);
    wait_quiet(1000);
  endtask

  // Reset cases keep their rows in table order. Reloading them table by table shows that the
  // sweep cleared every table, because the probes miss the context table, then the (S,G) table,
  // and then read cleared list nodes.
  localparam int RELOAD_PARAMS = 8;

  task automatic staged_reload();
    int contexts;
    int entries;
    int probes;
    int probe_count;
    contexts = param(RELOAD_PARAMS);
    entries = param(RELOAD_PARAMS + 1);
    probes = param(RELOAD_PARAMS + 2);
    probe_count = param(RELOAD_PARAMS + 3);
    accept_states = state_bit(1);
    send_and_drain(probes, probe_count);
    for (int number = 0; number < contexts; number++) load_row(row_entry(ROWS, number));
    accept_states = state_bit(2);
    send_and_drain(probes, probe_count);
    for (int number = contexts; number < contexts + entries; number++) load_row(row_entry(ROWS, number));
    accept_states = state_bit(3);
    send_and_drain(probes, probe_count);
    for (int number = contexts + entries; number < region_count[ROWS]; number++) load_row(row_entry(ROWS, number));
    accept_states = state_bit(0);
  endtask

  task automatic run_script();
    logic [109:0] entry;
    logic [31:0] value;
    bit acked;
    for (int word = 0; word < 4; word++) staging_known[word] = 1'b0;
    row_cmd_known = 1'b0;
    for (int number = 0; number < region_count[SCRIPT]; number++) begin
      entry = image[region_base[SCRIPT] + number][109:0];
      if (entry[77:76] == 2'd2) begin
        wait_idle();
        continue;
      end
      reg_access(entry[77:76] == 2'd0, int'(entry[73:64]), entry[109:78], value, acked);
      if (!acked) fail("register script cut by a management reset");
      if ((value & entry[63:32]) != entry[31:0])
        fail($sformatf("register 0x%03x access %0d of the script returned %h, expected %h under mask %h",
                       entry[73:64], number, value, entry[31:0], entry[63:32]));
    end
    for (int word = 0; word < 4; word++) staging_known[word] = 1'b0;
  endtask

  // TRAFFIC HELPERS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_range(input int first, input int count);
    for (int header = first; header < first + count; header++) send_queue.push_back(header);
  endtask

  task automatic wait_sent(input int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (send_queue.size() == 0) return;
      @(negedge clk);
    end
    fail($sformatf("%0d headers still waiting for hdr_ready", send_queue.size()));
  endtask

  task automatic wait_accepted(input int count, input int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (instance_count >= count) return;
      @(negedge clk);
    end
    fail("headers not accepted in time");
  endtask

  int done_floor = 0;

  function automatic bit traffic_busy();
    if (send_queue.size() > 0) return 1'b1;
    while (done_floor < instance_count && !may_send(done_floor)) done_floor++;
    for (int number = done_floor; number < instance_count; number++)
      if (may_send(number)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_quiet(input int limit);
    int quiet;
    quiet = 0;
    done_floor = epoch_first;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk);
      quiet = traffic_busy() ? 0 : quiet + 1;
      if (quiet >= QUIET_CYCLES) return;
    end
    for (int number = epoch_first; number < instance_count; number++)
      if (may_send(number))
        fail($sformatf("header %0d sent %0d requests and then stopped", instance_header[number],
                       instance_seen[number]));
    fail("traffic did not drain");
  endtask

  // Settle every instance of this reset epoch and give the counter range each reason allows.
  int drops_low [4];
  int drops_high [4];

  task automatic settle_instances();
    longint unsigned consistent;
    bit possible [4];
    int kinds;
    for (int reason = 0; reason < 4; reason++) begin
      drops_low[reason] = 0;
      drops_high[reason] = 0;
    end
    for (int number = epoch_first; number < instance_count; number++) begin
      if (!instance_alive[number]) continue;
      consistent = 0;
      for (int state = 0; state < state_count; state++)
        if (instance_states[number][state]) begin
          if (outcome_kind(instance_header[number], state) == FORWARD
              ? outcome_count(instance_header[number], state) == instance_seen[number]
              : instance_seen[number] == 0)
            consistent |= state_bit(state);
        end
      if (consistent == 0) begin
        fail($sformatf("header %0d ended after %0d requests, which no table state gives",
                       instance_header[number], instance_seen[number]));
        return;
      end
      instance_states[number] = consistent;
      kinds = 0;
      for (int reason = 0; reason < 4; reason++) possible[reason] = 1'b0;
      for (int state = 0; state < state_count; state++)
        if (consistent[state] && !possible[outcome_kind(instance_header[number], state)]) begin
          possible[outcome_kind(instance_header[number], state)] = 1'b1;
          kinds++;
        end
      for (int reason = 1; reason < 4; reason++) begin
        if (possible[reason]) drops_high[reason]++;
        if (possible[reason] && kinds == 1) drops_low[reason]++;
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int address [4];
    string names [4];
    address[1] = DROP_CONTEXT;
    address[2] = DROP_SG;
    address[3] = DROP_RPF;
    names[1] = "DROP_CONTEXT";
    names[2] = "DROP_SG";
    names[3] = "DROP_RPF";
    settle_instances();
    for (int reason = 1; reason < 4; reason++) begin
      reg_read_word(address[reason], value);
      if (int'(value) < drops_low[reason] || int'(value) > drops_high[reason])
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[reason], value, drops_low[reason],
                       drops_high[reason]));
    end
    $display("counters: context %0d to %0d, (S,G) %0d to %0d, RPF %0d to %0d", drops_low[1], drops_high[1],
             drops_low[2], drops_high[2], drops_low[3], drops_high[3]);
  endtask

  // RESETS
  // A reset falls clear of both clocks' rising edges and rises at the same offset inside its
  // own clock cycle, so it is low for an exact number of sampling edges.
  function automatic real edge_distance(input real at, input real origin, input real period);
    real phase;
    phase = at - origin - $floor((at - origin) / period) * period;
    return phase < period - phase ? phase : period - phase;
  endfunction

  task automatic delay_clear_of_edges(input real delay);
    real at;
    at = $realtime + delay;
    while (edge_distance(at, clk_origin, clk_period) < 0.02 || edge_distance(at, mgmt_origin, mgmt_period) < 0.02)
      at += 0.03;
    #(at - $realtime);
  endtask

  // Keep the header on offer through a reset, and the one just accepted until the driver drops it.
  function automatic void keep_offered_header();
    int keep;
    keep = hdr_transfer_seen ? 2 : 1;
    if (send_queue.size() > keep) send_queue = send_queue[0:keep - 1];
  endfunction

  task automatic core_reset_now();
    real offset;
    keep_offered_header();
    rst_n = 1'b0;
    accept_states = state_bit(cleared_state);
    offset = $realtime - last_clk_edge;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_now();
    real offset;
    mgmt_rst_n = 1'b0;
    offset = $realtime - last_mgmt_edge;
    repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    #(offset);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic core_reset_in_busy_cycle(input real fraction);
    for (int tries = 0; tries < 4000; tries++) begin
      @(posedge clk);
      #0.001;
      if (hdr_valid && hdr_ready && rep_valid && rep_ready && reg_req) begin
        #(fraction * clk_period - 0.001);
        core_reset_now();
        return;
      end
    end
    fail("no cycle with every core handshake high to drop rst_n in");
  endtask

  task automatic start_up();
    #0.1;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #($floor(clk_period * 500.0 + 0.5) / 1000.0 + 0.1);
        rst_n = 1'b1;
      end
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #(mgmt_period - mgmt_phase + 0.1);
        mgmt_rst_n = 1'b1;
      end
    join
    $asserton;
    wait_core_ready();
  endtask

  // STREAM ANALYSIS
  // A stream offered back to back is accepted every slot, except for the one slot a row write claims.
  task automatic find_write_slot(input int first, input int count, output int after);
    int slot_gaps;
    int interval;
    after = -1;
    slot_gaps = 0;
    for (int number = first + 1; number < first + count; number++) begin
      interval = int'(instance_accept[number] - instance_accept[number - 1]);
      if (interval == 4) begin
        slot_gaps++;
        after = number;
      end else if (interval != 2) begin
        fail($sformatf("headers %0d and %0d accepted %0d cycles apart in a back-to-back stream",
                       instance_header[number - 1], instance_header[number], interval));
      end
    end
    if (slot_gaps != 1) fail($sformatf("row write cost %0d slots of a line-rate stream, expected 1", slot_gaps));
  endtask

  function automatic void keep_states(input int first, input int last, input longint unsigned states,
                                      input string what);
    for (int number = first; number < last; number++) begin
      instance_states[number] &= states;
      if (instance_states[number] == 0)
        fail($sformatf("header %0d accepted %s the write slot saw the wrong row", instance_header[number], what));
    end
  endfunction

  // LATENCY FIGURES
  // The loaded list nodes, to tell which OIF bank sent a request.
  int           list_count = 0;
  logic [9:0]   list_address [1024];
  logic [90:0]  list_node [1024];
  int           list_entry [1024];          // number in the rows region

  task automatic index_list_rows();
    logic [141:0] row;
    list_count = 0;
    for (int number = 0; number < region_count[ROWS] && list_count < 1024; number++) begin
      row = row_entry(ROWS, number);
      if (row[141:140] == 2'd2 && row[138:136] < 3'd4) begin
        list_address[list_count] = {row[137:136], row[135:128]};
        list_node[list_count] = row[90:0];
        list_entry[list_count] = number;
        list_count++;
      end
    end
  endtask

  function automatic int request_bank(input logic [127:0] request);
    int bank;
    bank = -1;
    for (int number = 0; number < list_count; number++)
      if (list_node[number] == {~request[127], request[125:36]}) begin
        if (bank >= 0 && bank != int'(list_address[number][9:8])) return -1;
        bank = int'(list_address[number][9:8]);
      end
    return bank;
  endfunction

  int first_count;
  int first_min;
  int first_max;
  real first_mean;
  int gap_max;                              // rep_ready high since the node before
  int gap_any_max;
  int gap_bank_max [4];                     // -1 for a bank that sent no further node

  // Figures of the headers accepted from first on, whose requests are the transfers from base on.
  function automatic void latency_figures(input int first, input int base, input bit by_bank);
    int bank;
    int latency;
    longint total;
    first_count = 0;
    first_min = 0;
    first_max = 0;
    total = 0;
    for (int number = first; number < instance_count; number++) begin
      latency = instance_first_latency[number];
      if (latency < 0) continue;
      if (first_count == 0 || latency < first_min) first_min = latency;
      if (latency > first_max) first_max = latency;
      total += latency;
      first_count++;
    end
    if (first_count == 0) fail("no first request to measure");
    first_mean = real'(total) / real'(first_count > 0 ? first_count : 1);

    gap_max = 0;
    gap_any_max = 0;
    for (int number = 0; number < 4; number++) gap_bank_max[number] = -1;
    if (transfer_count > MAX_TRANSFERS) fail("too many requests for the latency figures");
    for (int transfer = base; transfer < transfer_count && transfer < MAX_TRANSFERS; transfer++) begin
      if (transfer_gap[transfer] == 0) continue;
      if (transfer_gap[transfer] > gap_any_max) gap_any_max = transfer_gap[transfer];
      if (!transfer_ready[transfer]) continue;
      if (transfer_gap[transfer] > gap_max) gap_max = transfer_gap[transfer];
      if (!by_bank) continue;
      bank = request_bank(transfer_request[transfer]);
      if (bank < 0) fail($sformatf("request %h is no single loaded list node", transfer_request[transfer]));
      else if (transfer_gap[transfer] > gap_bank_max[bank]) gap_bank_max[bank] = transfer_gap[transfer];
    end
  endfunction

  // TESTS
  task automatic test_workload();
    int count;
    int first;
    int base;
    int writes;
    int rewrite [4];
    real interval;
    count = param(0);
    load_rows();
    index_list_rows();
    ready_mode = READY_HIGH;
    check_first_latency = 1'b1;
    accept_states = state_bit(0);
    first = instance_count;
    base = transfer_count;
    send_range(0, count);
    wait_sent(count * 8);
    wait_quiet(2000);
    check_counters();
    if (all_ones_seen != 1) fail($sformatf("%0d all-ones requests, expected 1", all_ones_seen));
    interval = real'(instance_accept[first + count - 1] - instance_accept[first]) / real'(count - 1);
    $display("FIGURE header_interval_cycles %0.3f", interval);
    $display("FIGURE first_request_cycles %0d", max_first_latency);
    $display("FIGURE node_gap_cycles %0d", max_node_gap);

    // spread of the contention-free latencies
    latency_figures(first, base, 1'b1);
    if (first_max != max_first_latency || gap_max != max_node_gap)
      fail("latency figures disagree with the checks");
    $display("first requests of %0d headers: %0d to %0d cycles", first_count, first_min, first_max);
    $display("FIGURE first_request_min_cycles %0d", first_min);
    $display("FIGURE first_request_mean_cycles %0.3f", first_mean);
    for (int bank = 0; bank < 4; bank++) begin
      if (gap_bank_max[bank] < 0) fail($sformatf("no further list node read from OIF bank %0d", bank));
      $display("FIGURE node_gap_bank%0d_cycles %0d", bank, gap_bank_max[bank]);
    end

    // OIF row writes in the stream's slots
    // Each write puts back the row that is loaded, one bank after another, so the table never
    // changes and every outcome stays as it was.
    for (int bank = 0; bank < 4; bank++) rewrite[bank] = -1;
    for (int number = 0; number < list_count; number++)
      if (rewrite[list_address[number][9:8]] < 0) rewrite[list_address[number][9:8]] = list_entry[number];
    for (int bank = 0; bank < 4; bank++)
      if (rewrite[bank] < 0) fail($sformatf("no list node loaded in OIF bank %0d", bank));
    check_first_latency = 1'b0;
    first = instance_count;
    base = transfer_count;
    send_range(0, count);
    writes = 0;
    while (!failed && send_queue.size() > 16) begin
      load_row(row_entry(ROWS, rewrite[writes % 4]));
      writes++;
    end
    wait_sent(count * 8);
    wait_quiet(2000);
    latency_figures(first, base, 1'b0);
    $display("OIF row writes in the stream: %0d, first requests of %0d headers: %0d to %0d cycles", writes,
             first_count, first_min, first_max);
    if (writes < 4) fail($sformatf("only %0d OIF row writes landed in the stream", writes));
    $display("FIGURE first_request_row_writes_cycles %0d", first_max);
    $display("FIGURE node_gap_row_writes_cycles %0d", gap_max);

    // rep_ready low at random
    first = instance_count;
    base = transfer_count;
    ready_percent = 70;
    ready_mode = READY_RANDOM;
    send_range(0, count);
    wait_sent(count * 20);
    ready_mode = READY_HIGH;
    wait_quiet(2000);
    latency_figures(first, base, 1'b0);
    $display("rep_ready low at random: first requests of %0d headers %0d to %0d cycles, node gap up to %0d",
             first_count, first_min, first_max, gap_any_max);
    $display("FIGURE first_request_ready_low_cycles %0d", first_max);
    $display("FIGURE node_gap_ready_low_cycles %0d", gap_any_max);
    check_counters();
  endtask

  task automatic test_long_lists();
    int figure_count;
    int stream_count;
    int probe;
    int writes;
    int base;
    int first;
    int done;
    figure_count = param(0);
    stream_count = param(1);
    probe = param(2);
    writes = param(3);
    load_rows();
    ready_mode = READY_HIGH;
    accept_states = state_bit(0);

    // figure batch
    base = transfer_count;
    send_range(0, figure_count);
    wait_sent(figure_count * 40);
    wait_quiet(2000);
    if (transfer_count - base < 96) fail("long-list batch gave fewer than 96 requests");
    $display("FIGURE long_list_cycles_per_node %0.3f",
             real'(transfer_cycle[base + 95] - transfer_cycle[base + 31]) / 64.0);

    // OIF row writes against a steady stream, until each rotation phase has been hit
    accept_states = ~64'd0;
    first = instance_count;
    base = transfer_count;
    send_range(figure_count, stream_count);
    for (int cycle = 0; cycle < 4000 && transfer_count - base < 48; cycle++) @(negedge clk);
    rotation_watch = 1'b1;
    done = 0;
    while (!failed && done < writes && !(rotation_phases == 7 && done >= 3)) begin
      if (send_queue.size() < 24) begin
        fail("long-list stream ended before the row writes covered the walk rotation");
        return;
      end
      repeat (done % 3) @(negedge mgmt_clk);
      load_row(row_entry(UPDATES, done));
      done++;
    end
    cycles(12);
    rotation_watch = 1'b0;
    $display("OIF row writes: %0d, rotation phases hit %b, missing transfers %0d", done, rotation_phases[2:0],
             rotation_bubbles);
    if (rotation_phases != 7) fail("OIF row writes did not hit every phase of the walk rotation");
    wait_sent(stream_count * 16);
    wait_quiet(2000);
    latency_figures(first, base, 1'b0);
    $display("FIGURE long_list_node_gap_row_writes_cycles %0d", gap_max);

    // the probe reads the row that the last write left
    accept_states = state_bit(done);
    send_range(probe, 1);
    wait_sent(100);
    wait_quiet(500);
    check_counters();
  endtask

  task automatic test_drops();
    int count;
    run_script();
    load_rows();
    ready_mode = READY_HIGH;
    accept_states = state_bit(0);
    count = param(0);
    send_range(0, count / 2);
    for (int header = count / 2; header < count; header++) begin
      send_queue.push_back(-(1 + random_below(6)));
      send_queue.push_back(header);
    end
    wait_sent(count * 20);
    wait_quiet(2000);
    check_counters();
  endtask

  task automatic test_backpressure();
    int random_count;
    int stall_count;
    int accepted;
    random_count = param(0);
    stall_count = param(1);
    load_rows();
    accept_states = state_bit(0);
    junk_offers = 1'b1;
    ready_percent = 60;
    ready_mode = READY_RANDOM;
    for (int header = 0; header < random_count; header++) begin
      if (random_below(2) == 0) send_queue.push_back(-(1 + random_below(3)));
      send_queue.push_back(header);
    end
    wait_sent(random_count * 40);

    // every walk context busy
    ready_mode = READY_MANUAL;
    rep_ready = 1'b0;
    accepted = instance_count;
    send_range(random_count, stall_count);
    cycles(400);
    accepted = instance_count - accepted;
    $display("headers accepted with rep_ready low: %0d of %0d", accepted, stall_count);
    if (send_queue.size() == 0) fail("hdr_ready stayed high through 400 cycles of rep_ready low");
    if (core_cycle - last_accept_cycle < 150) fail("headers still accepted 250 cycles into a rep_ready stall");

    ready_mode = READY_RANDOM;
    wait_sent(stall_count * 60);
    ready_mode = READY_HIGH;
    wait_quiet(3000);
    check_counters();

    // walk-context limit, with forwarded headers alone and then between drops
    hold_walk_limit(random_count + stall_count, param(2), 1'b1);
    hold_walk_limit(random_count + stall_count + param(2), param(3), 1'b0);
    check_counters();
  endtask

  function automatic int outstanding_headers(input int first);
    int count;
    count = 0;
    for (int number = first; number < instance_count; number++)
      if (may_send(number)) count++;
    return count;
  endfunction

  function automatic void check_outstanding(input int first, inout int peak);
    int count;
    count = outstanding_headers(first);
    if (count > peak) peak = count;
    if (count > OUTSTANDING_LIMIT)
      fail($sformatf("%0d forwarded headers outstanding, more than %0d walk contexts and buffered lists allow",
                     count, OUTSTANDING_LIMIT));
  endfunction

  // Starts from an idle engine. The trickle frees one walk at a time, so a context freed
  // twice or too early lets in more headers than the limit or mixes two packets.
  task automatic hold_walk_limit(input int first, input int count, input bit forwarded_only);
    int base;
    int peak;
    int held;
    ready_mode = READY_MANUAL;
    rep_ready = 1'b0;
    base = instance_count;
    peak = 0;
    send_range(first, count);
    for (int cycle = 0; cycle < 300 && !failed; cycle++) begin
      @(negedge clk);
      check_outstanding(base, peak);
    end
    held = outstanding_headers(base);
    $display("rep_ready low: %0d forwarded headers outstanding of %0d accepted, %0d still offered", held,
             instance_count - base, send_queue.size());
    if (send_queue.size() == 0) fail("every header accepted through 300 cycles of rep_ready low");
    if (forwarded_only && held < WALK_CONTEXTS)
      fail($sformatf("only %0d headers accepted with %0d walk contexts free", held, WALK_CONTEXTS));

    // trickle
    for (int cycle = 0; cycle < 4000 && !failed && traffic_busy(); cycle++) begin
      rep_ready = cycle % 6 == 0;
      @(negedge clk);
      check_outstanding(base, peak);
    end
    $display("walk limit: peak of %0d forwarded headers outstanding", peak);
    ready_mode = READY_HIGH;
    wait_sent(count * 20);
    wait_quiet(2000);
  endtask

  task automatic row_write_in_stream(input int first, input int update, input int state, input bit oif);
    int stream_start;
    int window_first;
    int window_last;
    int after;
    longint ack_cycle;
    longint landing;
    stage_row(row_entry(UPDATES, update));
    stream_start = instance_count;
    accept_states = state_bit(state);
    send_range(first, param(0));
    wait_accepted(stream_start + 20, 400);
    if (oif) begin
      // a walk accepted shortly before the command may still read the node after the write
      accept_states = state_bit(state) | state_bit(state + 1);
      cycles(40);
    end
    window_first = instance_count;
    accept_states = state_bit(state) | state_bit(state + 1);
    write_command(row_command(row_entry(UPDATES, update)));
    ack_cycle = ack_core_cycle;
    wait_idle();
    accept_states = state_bit(state + 1);
    window_last = instance_count;
    wait_sent(param(0) * 8);
    wait_quiet(2000);

    find_write_slot(stream_start, param(0), after);
    if (after < 0) return;
    if (after < window_first || after > window_last)
      fail("row write slot outside the time its command was pending");
    landing = instance_accept[after - 1] + 2 - ack_cycle;
    $display("row write %0d took the slot starting %0d cycles after the ROW_CMD acknowledge", update, landing);
    if (landing > longint'(LANDING_LIMIT)) fail($sformatf("row write waited %0d cycles for a slot", landing));
    if (!oif) begin
      keep_states(window_first, after, state_bit(state), "before");
      keep_states(after, window_last, state_bit(state + 1), "after");
    end
  endtask

  task automatic test_row_writes();
    int stream;
    int busy_first;
    int busy_count;
    int later_count;
    int busy_instance;
    int later_instance;
    bit busy;
    logic [31:0] value;
    logic [141:0] row;
    stream = param(0);
    busy_first = param(1);
    busy_count = param(2);
    later_count = param(3);
    load_rows();
    ready_mode = READY_HIGH;

    // context, (S,G) and OIF rows rewritten under line-rate traffic
    row_write_in_stream(0, 0, 0, 1'b0);
    row_write_in_stream(stream, 1, 1, 1'b0);
    row_write_in_stream(2 * stream, 2, 2, 1'b1);
    check_counters();

    // walks_drained waits for the walks busy in the write slot, and only for them
    ready_mode = READY_MANUAL;
    rep_ready = 1'b0;
    accept_states = state_bit(3) | state_bit(4);
    busy_instance = instance_count;
    send_range(busy_first, busy_count);
    wait_sent(200);
    cycles(60);
    load_row(row_entry(UPDATES, 3));
    reg_read_word(STATUS, value);
    if (value[2]) fail("walks_drained set after a row write while walks busy in its slot were still busy");
    later_instance = instance_count;
    send_range(busy_first + busy_count, later_count);
    wait_sent(200);
    for (int cycle = 0; cycle < 4000; cycle++) begin
      busy = 1'b0;
      for (int number = busy_instance; number < later_instance; number++)
        if (may_send(number)) busy = 1'b1;
      if (!busy) break;
      rep_ready = cycle % 2 == 0;
      @(negedge clk);
    end
    rep_ready = 1'b0;
    for (int poll = 0; poll < 100 && !value[2]; poll++) reg_read_word(STATUS, value);
    if (!value[2]) fail("walks_drained still 0 after every walk busy in the write slot had finished");
    $display("walks_drained set with the later walks at %0d and %0d of 8 requests", instance_seen[later_instance],
             instance_seen[later_instance + 1]);
    if (!may_send(later_instance) && !may_send(later_instance + 1))
      fail("later walks finished before walks_drained could be checked against them");
    ready_mode = READY_HIGH;
    wait_quiet(2000);
    reg_read_word(STATUS, value);
    if (!value[2]) fail("walks_drained 0 with every walk idle");

    // writes while pending are ignored
    accept_states = state_bit(4);
    row = row_entry(UPDATES, 4);
    stage_row(row);
    write_command(row_command(row));
    reg_write_expect(ROW_CMD, param(6), row_command(row));
    reg_write_expect(0, ~row[31:0], row[31:0]);
    wait_idle();
    accept_states = state_bit(5);
    reg_read_word(ROW_CMD, value);
    if (value != row_command(row)) fail($sformatf("ROW_CMD written while pending: reads %h", value));
    reg_read_word(0, value);
    if (value != row[31:0]) fail($sformatf("ROW_DATA0 written while pending: reads %h", value));
    send_range(param(4), param(5));
    wait_sent(200);
    wait_quiet(1000);

    // a command for table 3 writes nothing and still takes its slot
    row_write_in_stream(param(7), 5, 5, 1'b0);
    check_counters();

    // upper (S,G) banks rewritten under line-rate traffic
    for (int update = 6; update < 9; update++) row_write_in_stream(param(update + 2), update, update, 1'b0);
    check_counters();
  endtask

  task automatic check_head_after_reset(input int head);
    if (head >= instance_count) fail("no header accepted after the reset");
    else if (instance_accept[head] != ready_after_reset)
      fail("header held through the reset not accepted at the first hdr_ready");
  endtask

  // Each reset round is a stream of headers and one spare header.
  task automatic test_core_reset();
    int rounds;
    int stream;
    int head;
    int presented;
    real fractions [7];
    logic [141:0] row;
    logic [31:0] value;
    rounds = param(0);
    stream = param(1);
    cleared_state = 1;
    fractions = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};
    load_rows();
    ready_mode = READY_HIGH;

    // mid-traffic resets at offsets across the cycle
    for (int round = 0; round < rounds - 1 && !failed; round++) begin
      accept_states = state_bit(0);
      send_range(round * (stream + 1), stream);
      wait_accepted(instance_count + 12, 400);
      start_poller();
      core_reset_in_busy_cycle(fractions[round % 7]);
      stop_poller();
      head = instance_count;
      wait_sent(600);
      check_head_after_reset(head);
      $display("rst_n fell at %0.2f of a cycle, hdr_ready rose %0d cycles after its release",
               fractions[round % 7], ready_after_reset - release_cycle);
      wait_core_ready();
      wait_quiet(500);
      if (round % 3 == 0) check_counters();
      staged_reload();
      if (round == 0) begin
        send_range(stream, 1);
        wait_sent(100);
        wait_quiet(500);
        check_counters();
      end
    end

    // a write pending at the reset is performed after the sweep, and writes made meanwhile are ignored.
    // rst_n falls just after the command is first sampled, before the core can have seen it.
    accept_states = state_bit(0);
    row = row_entry(UPDATES, 0);
    stage_row(row);
    presented = requests_presented;
    reg_access_background(1'b1, ROW_CMD, row_command(row));
    wait (requests_presented != presented);
    wait (request_first_edge >= 0 || failed);
    delay_clear_of_edges(0.3);
    fork
      core_reset_now();
    join_none
    wait (background_done || failed);
    if (!background_acked) fail("ROW_CMD write not acknowledged");
    if (row_cmd_known && background_value != row_cmd_value)
      fail($sformatf("ROW_CMD write returned %h, expected the old value %h", background_value, row_cmd_value));
    row_cmd_value = row_command(row);
    row_cmd_known = 1'b1;
    reg_write_expect(0, param(3), row[31:0]);
    reg_write_expect(ROW_CMD, param(4), row_command(row));
    reg_read_word(STATUS, value);
    if (!value[0]) fail("STATUS.pending 0 while the core is in reset with a write pending");
    reg_read_word(0, value);
    if (value != row[31:0]) fail($sformatf("ROW_DATA0 written while pending: reads %h", value));
    reg_read_word(ROW_CMD, value);
    if (value != row_command(row)) fail($sformatf("ROW_CMD written while pending: reads %h", value));
    wait_idle();
    wait_core_ready();
    accept_states = state_bit(param(5));
    send_range(param(2), 1);
    wait_sent(100);
    wait_quiet(500);
    check_counters();
  endtask

  task automatic test_mgmt_reset();
    int count;
    int presented;
    real offset;
    logic [31:0] value;
    logic [31:0] words [4];
    bit acked;
    count = param(0);
    cleared_state = 1;
    load_rows();
    accept_states = state_bit(0);
    ready_mode = READY_HIGH;
    send_range(0, count);

    // staging words and ROW_CMD hold their values through every management reset
    for (int word = 0; word < 4; word++) begin
      words[word] = next_random();
      write_staging(word, words[word]);
    end
    write_command(32'h0000_3123);
    wait_idle();

    // a counter read cut by a reset, with reg_req held high through it
    reg_access_background(1'b0, DROP_RPF, 0);
    repeat (3) @(posedge mgmt_clk);
    #(0.41 * mgmt_period);
    mgmt_reset_now();
    reg_access(1'b0, DROP_RPF, 0, value, acked);
    if (!acked) fail("counter read held across a management reset not acknowledged");

    // resets dropped at offsets across the cycle in which reg_ack is high
    for (int step = 0; step < 7 && !failed; step++) begin
      offset = (0.05 + 0.15 * step) * mgmt_period;
      presented = requests_presented;
      reg_access_background(1'b0, step % 2 == 0 ? STATUS : 2, 0);
      wait (requests_presented != presented);
      wait (request_first_edge >= 0);
      @(posedge mgmt_clk);
      #(offset);
      if (!reg_ack) fail("reg_ack low in the cycle before a local register is acknowledged");
      if (!(hdr_valid && rep_ready && reg_req)) fail("stream ended before the management resets");
      mgmt_reset_now();
      reg_access(1'b0, 2, 0, value, acked);
      if (!acked || value != words[2]) fail($sformatf("ROW_DATA2 reads %h after a management reset", value));
    end
    for (int word = 0; word < 4; word++) begin
      reg_read_word(word, value);
      if (value != words[word]) fail($sformatf("ROW_DATA%0d reads %h after management resets", word, value));
    end
    reg_read_word(ROW_CMD, value);
    if (value != 32'h0000_3123) fail($sformatf("ROW_CMD reads %h after management resets", value));

    wait_sent(count * 20);
    wait_quiet(2000);
    check_counters();

    send_and_drain(param(1), param(2));
    check_counters();
    counter_reads_after_reset();
    reads_after_release();
  endtask

  // Each counter holds its own value, so a read that returns the snapshot of the read before
  // the reset is told apart. The first steps reset an idle port. The others cut a counter read
  // at each edge of its crossing, and the next read is either presented after the release or
  // presented during the reset and held through its release.
  task automatic counter_reads_after_reset();
    int address [3];
    int expected [3];
    int span;
    int steps;
    int cut;
    int first;
    int second;
    int presented;
    logic [31:0] value;
    bit acked;
    bit hold;
    address = '{DROP_CONTEXT, DROP_SG, DROP_RPF};
    settle_instances();
    for (int counter = 0; counter < 3; counter++) begin
      if (drops_low[counter + 1] != drops_high[counter + 1]) fail("counter values not settled");
      expected[counter] = drops_low[counter + 1];
    end
    if (expected[0] == expected[1] || expected[1] == expected[2] || expected[0] == expected[2] || expected[0] == 0
        || expected[1] == 0 || expected[2] == 0)
      fail("counters need distinct non-zero values");
    reg_read_word(DROP_SG, value);
    span = int'(ack_edges);
    steps = 4 + 2 * span;
    $display("counter read acknowledged %0d edges after it was sampled, %0d management resets around reads",
             span, steps);

    for (int step = 0; step < steps && !failed; step++) begin
      first = step % 3;
      second = (step + 1) % 3;
      cut = (step - 4) / 2;
      hold = step % 2 == 1;
      if (step < 4) begin
        reg_read_word(address[first], value);
        @(posedge mgmt_clk);
        delay_clear_of_edges(0.3 * mgmt_period);
        mgmt_reset_now();
        repeat (step) @(negedge mgmt_clk);
      end else begin
        presented = requests_presented;
        drop_on_reset = !hold;
        reg_access_background(1'b0, address[first], 0);
        wait (requests_presented != presented);
        wait (request_first_edge >= 0 || failed);
        repeat (cut) @(posedge mgmt_clk);
        delay_clear_of_edges(0.3 * mgmt_period);
        fork
          mgmt_reset_now();
          begin
            wait (background_done || failed);
            if (background_acked) fail($sformatf("counter read acknowledged at edge %0d, after the reset fell", cut));
            #(mgmt_period);
            if (hold) reg_addr = address[second][9:0];
          end
        join
        drop_on_reset = 1'b0;
      end
      reg_access(1'b0, address[second], 0, value, acked);
      if (!acked) fail("counter read after a management reset not acknowledged");
      else if (value != expected[second])
        fail($sformatf("counter 0x%03x read after a management reset (step %0d) gave %0d, expected %0d",
                       address[second], step, value, expected[second]));
      repeat (ACK_WATCH_CYCLES) @(posedge mgmt_clk);
    end
  endtask

  // A read presented in the first cycle after mgmt_rst_n rises waits out the reset tree and
  // then takes its usual time, so the counter read must trail the local read by exactly the
  // edges that it trails it by without a reset.
  task automatic reads_after_release();
    int address [2];
    int usual [2];
    int released [2];
    logic [31:0] expected;
    logic [31:0] value;
    bit acked;
    address = '{STATUS, DROP_SG};
    for (int kind = 0; kind < 2 && !failed; kind++) begin
      wait_crossing_clear();
      reg_read_word(address[kind], value);
      usual[kind] = int'(ack_edges);
      if (kind == 1) expected = value;
    end
    for (int kind = 0; kind < 2 && !failed; kind++) begin
      wait_crossing_clear();
      delay_clear_of_edges(0.3 * mgmt_period);
      mgmt_reset_now();
      reg_access(1'b0, address[kind], 0, value, acked);
      if (!acked)
        fail($sformatf("read of register 0x%03x just after mgmt_rst_n rose not acknowledged", address[kind]));
      released[kind] = int'(ack_edges);
      repeat (ACK_WATCH_CYCLES) @(posedge mgmt_clk);
    end
    $display("reads after mgmt_rst_n rises: local %0d edges, counter %0d (without a reset %0d and %0d)",
             released[0], released[1], usual[0], usual[1]);
    if (value != expected)
      fail($sformatf("DROP_SG read just after mgmt_rst_n rose gave %0d, expected %0d", value, expected));
    if (released[1] - released[0] != usual[1] - usual[0])
      fail($sformatf("counter read after mgmt_rst_n rose trailed the local read by %0d edges, expected %0d",
                     released[1] - released[0], usual[1] - usual[0]));
  endtask

  // A crossing takes a fixed number of edges only while no core edge falls in the same time
  // step as a management edge, so wait until the next 40 management edges are clear of them.
  task automatic wait_crossing_clear();
    bit clear;
    for (int tries = 0; tries < 2000; tries++) begin
      @(posedge mgmt_clk);
      clear = 1'b1;
      for (int count = 0; count < 40; count++)
        if (edge_distance($realtime + count * mgmt_period, clk_origin, clk_period) < 0.02) clear = 1'b0;
      if (clear) return;
    end
    fail("no run of management edges clear of the core edges");
  endtask

  task automatic test_both_resets();
    int rounds;
    int stream;
    int head;
    logic [31:0] value;
    bit acked;
    rounds = param(0);
    stream = param(1);
    cleared_state = 1;
    load_rows();
    ready_mode = READY_HIGH;
    for (int round = 0; round < rounds && !failed; round++) begin
      accept_states = state_bit(0);
      send_range(round * (stream + 1), stream);
      wait_accepted(instance_count + 12, 400);
      reg_access_background(1'b0, DROP_RPF, 0);
      @(posedge mgmt_clk);
      delay_clear_of_edges(0.3 * mgmt_period);
      case (round)
        0: fork
          core_reset_now();
          mgmt_reset_now();
        join
        1: fork
          mgmt_reset_now();
          begin
            delay_clear_of_edges(2.3 * mgmt_period);
            core_reset_now();
          end
        join
        default: fork
          core_reset_now();
          begin
            delay_clear_of_edges(5.5 * clk_period);
            mgmt_reset_now();
          end
        join
      endcase
      head = instance_count;
      reg_access(1'b0, DROP_RPF, 0, value, acked);
      if (!acked || value != 0) fail($sformatf("DROP_RPF read after both resets gave %0d", value));
      wait_sent(600);
      check_head_after_reset(head);
      wait_core_ready();
      wait_quiet(500);
      check_counters();
      staged_reload();
      send_range(round * (stream + 1) + stream, 1);
      wait_sent(100);
      wait_quiet(500);
      check_counters();
    end
  endtask

  task automatic test_random_start();
    int count;
    logic [31:0] value;
    count = param(0);
    cleared_state = 1;
    reg_read_word(STATUS, value);
    if (value[0]) fail("STATUS.pending 1 after reset from a random start");
    ready_mode = READY_HIGH;
    staged_reload();
    ready_percent = 80;
    ready_mode = READY_RANDOM;
    send_range(0, count);
    wait_sent(count * 20);
    ready_mode = READY_HIGH;
    wait_quiet(1000);
    check_counters();
  endtask

  task automatic test_read_reset_steps();
    int headers;
    int span;
    int steps;
    int sent;
    longint start;
    logic [31:0] value;
    headers = param(0);
    cleared_state = 0;
    accept_states = state_bit(0);
    ready_mode = READY_HIGH;

    // length of an undisturbed counter read, in core cycles
    start = core_cycle;
    reg_read_word(DROP_CONTEXT, value);
    span = int'(ack_core_cycle - start);
    steps = span + span / 2 + 4;
    $display("counter read takes %0d core cycles, rst_n stepped over %0d", span, steps + 1);

    for (int step = 0; step <= steps && !failed; step++) begin
      sent = 1 + step % 4;
      for (int header = 0; header < sent; header++) send_queue.push_back((step + header) % headers);
      wait_sent(200);
      wait_quiet(200);
      reg_access_background(1'b0, DROP_CONTEXT, 0);
      @(negedge mgmt_clk);
      repeat (step) @(posedge clk);
      delay_clear_of_edges(0.3 * clk_period);
      core_reset_now();
      wait (background_done || failed);
      if (!background_acked) fail("counter read cut by rst_n lost");
      if (background_value != sent && background_value != 0)
        fail($sformatf("counter read cut by rst_n at step %0d returned %0d, expected %0d or 0", step,
                       background_value, sent));
      wait_core_ready();
      reg_read_word(DROP_CONTEXT, value);
      if (value != 0) fail($sformatf("DROP_CONTEXT reads %0d after a core reset", value));
    end
  endtask

  task automatic test_write_reset_steps();
    int header;
    int current;
    int next;
    int span;
    int written;
    longint start;
    logic [31:0] value;
    logic [141:0] row;
    header = param(0);
    cleared_state = 0;
    load_rows();
    ready_mode = READY_HIGH;

    // an undisturbed write gives the crossing length
    row = row_entry(UPDATES, 0);
    stage_row(row);
    start = core_cycle;
    write_command(row_command(row));
    wait_idle();
    span = int'(core_cycle - start);
    $display("row write crossing ends within %0d core cycles, mgmt_rst_n stepped over %0d", span, span + 9);
    accept_states = state_bit(1);
    send_range(header, 1);
    wait_sent(100);
    wait_quiet(300);
    current = 0;

    written = 0;
    drop_on_reset = 1'b1;
    for (int step = 0; step <= span + 8 && !failed; step++) begin
      next = (current + 1) % 3;
      row = row_entry(UPDATES, next);
      stage_row(row);
      reg_access_background(1'b1, ROW_CMD, row_command(row));
      @(negedge mgmt_clk);
      repeat (step) @(posedge clk);
      delay_clear_of_edges(0.3 * clk_period);
      mgmt_reset_now();
      wait (background_done || failed);
      if (background_acked && background_value != row_command(row))
        fail($sformatf("ROW_CMD write returned %h, expected the old value", background_value));
      wait_idle();
      if (step % 8 == 0) begin
        for (int word = 0; word < 4; word++) begin
          reg_read_word(word, value);
          if (value != row[32 * word +: 32])
            fail($sformatf("ROW_DATA%0d reads %h after a management reset", word, value));
        end
        reg_read_word(ROW_CMD, value);
        if (value != row_command(row)) fail($sformatf("ROW_CMD reads %h after a management reset", value));
      end
      accept_states = state_bit(current + 1) | state_bit(next + 1);
      send_range(header, 1);
      wait_sent(100);
      wait_quiet(300);
      settle_instances();
      if (instance_states[instance_count - 1] == state_bit(next + 1)) begin
        current = next;
        written++;
      end
    end
    drop_on_reset = 1'b0;
    $display("row writes cut by mgmt_rst_n: %0d performed, %0d not", written, span + 9 - written);
    check_counters();
  endtask

  // WATCHDOG
  real watchdog_ns = 100000.0;

  initial begin
    wait (clk_started);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // CLOCKS
  initial begin
    real high;
    wait (clk_started);
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clk_started);
    #(mgmt_phase);
    forever begin
      mgmt_clk = 1'b1;
      #(mgmt_period / 2.0);
      mgmt_clk = 1'b0;
      #(mgmt_period / 2.0);
    end
  end

  // MAIN
  initial begin
    int phase_ps;
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    if ($value$plusargs("period_ns=%f", clk_period) == 0) clk_period = 0.889;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 33 + 32'(test_name[index]);
    if (random_state == 0) random_state = 1;

    // odd management phase, different for every run
    phase_ps = 1001 + 2 * random_below(1400);
    void'($value$plusargs("mgmt_phase_ps=%d", phase_ps));
    mgmt_phase = phase_ps / 1000.0;
    for (int word = 0; word < 4; word++) begin
      staging_known[word] = 1'b0;
      staging_value[word] = '0;
    end
    if (test_name == "read_reset_steps" || test_name == "write_reset_steps") watchdog_ns = 150000.0;
    $display("test %s, seed %0d, clk %0.3f ns, mgmt_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
             mgmt_period, mgmt_phase);
    load_image();

    // The design's own assertions judge state that only a reset defines, so they wait for the first one.
    $assertoff;
    clk_started = 1'b1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "long_lists": test_long_lists();
      "drops": test_drops();
      "backpressure": test_backpressure();
      "row_writes": test_row_writes();
      "core_reset": test_core_reset();
      "mgmt_reset": test_mgmt_reset();
      "both_resets": test_both_resets();
      "random_start": test_random_start();
      "read_reset_steps": test_read_reset_steps();
      "write_reset_steps": test_write_reset_steps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    if (!failed) begin
      $display("requests %0d, headers %0d, core cycles %0d", transfer_count, instance_count, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
