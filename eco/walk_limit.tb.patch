diff -ruN a/tb/mvpn_disp_tb.sv b/tb/mvpn_disp_tb.sv
--- a/tb/mvpn_disp_tb.sv	2026-12-26 00:39:43.011211725 +0000
+++ b/tb/mvpn_disp_tb.sv	2026-12-26 01:19:24.574757724 +0000
@@ -27,6 +27,7 @@
   localparam int DROP_CONTEXT = 8;
   localparam int DROP_SG = 9;
   localparam int DROP_RPF = 10;
+  localparam int WALK_CUT = 11;
 
   localparam int CORE_RESET_CYCLES = 16;
   localparam int MGMT_RESET_CYCLES = 8;
@@ -41,6 +42,7 @@
   localparam int WALK_CONTEXTS = 24;
   localparam int OUTSTANDING_LIMIT = WALK_CONTEXTS + 8;   // finished lists may wait in the output buffer
   localparam int ACK_WATCH_CYCLES = 16;     // management cycles of quiet after a read, for a second reg_ack
+  localparam int WALK_LIMIT = 1024;         // requests of one walk at most, the nodes of the OIF table
 
   localparam int READY_MANUAL = 0;
   localparam int READY_HIGH = 1;
@@ -216,8 +218,32 @@
   int                rotation_bubbles = 0;
   int                all_ones_seen = 0;
 
+  // WALK MODEL
+  // The walks of test=walk_loops follow the bench's own copy of the OIF table, because a loop has
+  // no request list that a case file could hold.
+  bit                walk_model = 1'b0;
+  int                header_kind [int];
+  logic [9:0]        header_head [int];
+  logic [100:0]      oif_row [1024];
+  int                open_address = -1;        // row last rewritten under a walk
+  logic [100:0]      open_old = '0;
+  bit                open_old_allowed = 1'b0;  // until the write is closed, a walk may still read the old row
+  logic [9:0]        walk_address [MAX_INSTANCES];
+  logic [9:0]        walk_last_node [MAX_INSTANCES];
+  bit                walk_ended [MAX_INSTANCES];
+  bit                walk_was_cut [MAX_INSTANCES];
+  bit                walk_saw_new [MAX_INSTANCES];
+  int                walk_old_reads [MAX_INSTANCES];
+  int                walk_new_reads [MAX_INSTANCES];
+  longint            walk_end_cycle [MAX_INSTANCES];
+  int                walk_cuts = 0;
+  int                gap_low = 0;
+  int                gap_high = 0;
+
   function automatic bit may_send(input int instance_number);
     if (!instance_alive[instance_number]) return 1'b0;
+    if (walk_model)
+      return header_kind[instance_header[instance_number]] == FORWARD && !walk_ended[instance_number];
     for (int state = 0; state < state_count; state++)
       if (instance_states[instance_number][state]
           && outcome_kind(instance_header[instance_number], state) == FORWARD
@@ -251,6 +277,11 @@
     instance_seen[number] = 0;
     instance_alive[number] = 1'b1;
     instance_first_latency[number] = -1;
+    walk_ended[number] = 1'b0;
+    walk_was_cut[number] = 1'b0;
+    walk_saw_new[number] = 1'b0;
+    walk_old_reads[number] = 0;
+    walk_new_reads[number] = 0;
     handle_owner[int'(handle)] = number;
     instance_count = number + 1;
   endfunction
@@ -262,6 +293,10 @@
     int latency;
     int gap;
     longint unsigned keep;
+    if (walk_model) begin
+      walk_request(request);
+      return;
+    end
     if (!handle_owner.exists(int'(request[19:0]))) begin
       fail($sformatf("request %h that no header caused", request));
       return;
@@ -342,6 +377,96 @@
     transfer_count++;
   endfunction
 
+  // A request is the node that its walk has reached, or the row that a write has just replaced
+  // while the walk has not yet read the new one. Its last bit follows that node's next_valid
+  // and the walk limit.
+  function automatic void walk_request(input logic [127:0] request);
+    int number;
+    int header;
+    int seen;
+    int gap;
+    bit last;
+    logic [9:0] address;
+    logic [100:0] row;
+    logic [127:0] expected;
+    if (!handle_owner.exists(int'(request[19:0]))) begin
+      fail($sformatf("request %h that no header caused", request));
+      return;
+    end
+    number = handle_owner[int'(request[19:0])];
+    header = instance_header[number];
+    seen = instance_seen[number];
+    if (!instance_alive[number]) begin
+      fail($sformatf("request %h of header %0d, which a core reset discarded", request, header));
+      return;
+    end
+    if (header_kind[header] != FORWARD) begin
+      fail($sformatf("request %h for header %0d, which should have been dropped (reason %0d)", request, header,
+                     header_kind[header]));
+      return;
+    end
+    if (walk_ended[number]) begin
+      fail($sformatf("request %h for header %0d after its last request", request, header));
+      return;
+    end
+
+    // node and version
+    address = seen == 0 ? header_head[header] : walk_address[number];
+    row = oif_row[address];
+    if (int'(address) == open_address) begin
+      if (open_old_allowed && !walk_saw_new[number] && request[125:36] == open_old[89:0]) begin
+        row = open_old;
+        walk_old_reads[number]++;
+      end else if (request[125:36] == row[89:0]) begin
+        walk_saw_new[number] = 1'b1;
+        walk_new_reads[number]++;
+      end
+    end
+    last = !row[90] || seen + 1 == WALK_LIMIT;
+    expected = {last, seen == 0, row[89:0], header_word(header)[163:148], header_word(header)[83:64]};
+    if (request[126:0] != expected[126:0]) begin
+      fail($sformatf("request number %0d of header %0d is %h, expected %h from node 0x%03x", seen + 1, header,
+                     request, expected, address));
+      return;
+    end
+    if (request[127] != last) begin
+      fail($sformatf("request number %0d of header %0d has last = %0d, expected %0d (node 0x%03x, next_valid %0d)",
+                     seen + 1, header, request[127], last, address, row[90]));
+      return;
+    end
+
+    // order and gaps
+    if (seen == 0) begin
+      for (int earlier = unstarted_floor; earlier < number; earlier++)
+        if (may_send(earlier) && instance_seen[earlier] == 0)
+          fail($sformatf("first request of header %0d left before that of header %0d, accepted earlier", header,
+                         instance_header[earlier]));
+      if (number + 1 > unstarted_floor) unstarted_floor = number + 1;
+      instance_first_latency[number] = int'(core_cycle - instance_accept[number]);
+      if (check_first_latency && instance_first_latency[number] > FIRST_REQUEST_LIMIT)
+        fail($sformatf("first request of header %0d took %0d cycles", header, instance_first_latency[number]));
+    end else if (last_ready_low < instance_last[number]) begin
+      gap = int'(core_cycle - instance_last[number]);
+      if (gap < gap_low) gap_low = gap;
+      if (gap > gap_high) gap_high = gap;
+      if (gap > NODE_GAP_LIMIT)
+        fail($sformatf("gap of %0d cycles before request number %0d of header %0d with rep_ready high", gap,
+                       seen + 1, header));
+    end
+
+    if (last && row[90]) begin
+      walk_was_cut[number] = 1'b1;
+      walk_cuts++;
+    end
+    if (last) walk_end_cycle[number] = core_cycle;
+    walk_ended[number] = last;
+    walk_address[number] = row[100:91];
+    walk_last_node[number] = address;
+    instance_seen[number] = seen + 1;
+    instance_last[number] = core_cycle;
+    transfer_count++;
+  endfunction
+
   // Each walk of a steady long-list stream owns one cycle of three. A cycle without a
   // transfer there is an OIF row write, and the walk that loses its slot gives the phase.
   function automatic void watch_rotation();
@@ -587,7 +712,7 @@
     reg_write = write;
     reg_addr = address[9:0];
     reg_wdata = data;
-    request_local = !(address inside {DROP_CONTEXT, DROP_SG, DROP_RPF});
+    request_local = !(address inside {DROP_CONTEXT, DROP_SG, DROP_RPF, WALK_CUT});
     if (mgmt_rst_n && !held) begin
       request_open = 1'b1;
       request_first_edge = -1;
@@ -1882,12 +2007,401 @@
     check_counters();
   endtask
 
+  // WALK LOOP TABLES
+  localparam logic [19:0] LOOP_LABEL = 20'h3C5A7;
+  localparam logic [11:0] LOOP_VRF = 12'h6B1;
+  localparam logic [9:0]  LOOP_ROOT = 10'h2D4;
+  localparam logic [31:0] LOOP_SOURCE = 32'h0A11_2233;
+  localparam logic [31:0] LOOP_GROUP = 32'hE840_0000;     // the low byte is the flow number
+  localparam int          LOOP_HEADERS = 256;             // image word of header 0
+
+  int           flow_kind [64];
+  logic [9:0]   flow_head [64];
+  logic [9:0]   loop_node [16][16];
+  int           spare_node = 0;
+  int           loop_headers = 0;
+  logic [141:0] loop_rows [$];
+
+  function automatic logic [7:0] fold(input logic [127:0] key);
+    logic [7:0] index;
+    index = '0;
+    for (int slice = 0; slice < 16; slice++) index ^= key[8 * slice +: 8];
+    return index;
+  endfunction
+
+  function automatic logic [89:0] node_oifs(input int list, input logic [9:0] address);
+    logic [89:0] oifs;
+    oifs[1:0] = 2'(list);
+    oifs[23:2] = {6'(list), 16'hA000 | 16'(list)};
+    oifs[45:24] = {6'(list + 1), 16'h5000 ^ 16'(list << 4)};
+    oifs[67:46] = {6'h2A, 16'(list * 3 + 1)};
+    oifs[89:68] = {address[5:0] ^ 6'(list), 6'(list), address};
+    return oifs;
+  endfunction
+
+  function automatic void queue_context();
+    logic [7:0] index;
+    index = fold({87'b0, 1'b0, 20'b0, LOOP_LABEL});
+    loop_rows.push_back({2'd0, 1'b0, 3'd1, index, 64'b0, LOOP_ROOT, LOOP_VRF, 20'b0, LOOP_LABEL, 1'b0, 1'b1});
+  endfunction
+
+  // Odd flows pass RPF on the root PE and even flows on any_upstream. An (S,G) miss loads no row.
+  function automatic void queue_flow(input int flow, input int kind, input logic [9:0] head);
+    logic [31:0] group;
+    logic [9:0] upstream;
+    bit any_upstream;
+    flow_kind[flow] = kind;
+    flow_head[flow] = head;
+    group = LOOP_GROUP | 32'(flow);
+    upstream = kind == RPF_FAIL ? LOOP_ROOT ^ 10'h001 : flow % 2 == 1 ? LOOP_ROOT : 10'h3FF;
+    any_upstream = kind != RPF_FAIL && flow % 2 == 0;
+    if (kind != SG_MISS)
+      loop_rows.push_back({2'd1, 1'b0, 3'(flow % 8), fold({52'b0, group, LOOP_SOURCE, LOOP_VRF}),
+                           30'b0, any_upstream, head, upstream, group, LOOP_SOURCE, LOOP_VRF, 1'b1});
+  endfunction
+
+  // A live write may meet a walk that reads the row around it, so the old row stays allowed
+  // until the bench closes the write.
+  function automatic void queue_node(input logic [9:0] address, input logic [100:0] row, input bit live);
+    if (live) begin
+      open_address = int'(address);
+      open_old = oif_row[address];
+      open_old_allowed = 1'b1;
+    end
+    oif_row[address] = row;
+    loop_rows.push_back({2'd2, 1'b0, 1'b0, address[9:8], address[7:0], 27'b0, row});
+  endfunction
+
+  // The last node points back at node loop_to, or ends the list when loop_to is -1.
+  function automatic void queue_list(input int list, input int count, input int loop_to);
+    logic [9:0] next;
+    bit last;
+    for (int position = 0; position < count; position++) begin
+      loop_node[list][position] = {2'(spare_node), 8'(8'h20 + spare_node / 4)};
+      spare_node++;
+    end
+    for (int position = 0; position < count; position++) begin
+      last = position == count - 1;
+      next = !last ? loop_node[list][position + 1] : loop_to >= 0 ? loop_node[list][loop_to] : 10'd0;
+      queue_node(loop_node[list][position], {next, !last || loop_to >= 0, node_oifs(list, loop_node[list][position])},
+                 1'b0);
+    end
+  endfunction
+
+  task automatic load_loop_rows();
+    while (loop_rows.size() > 0 && !failed) begin
+      load_row(loop_rows[0]);
+      void'(loop_rows.pop_front());
+    end
+  endtask
+
+  // A header on the flow, with a handle of its own. A context miss uses another tunnel label.
+  function automatic int loop_header(input int flow, input bit miss_context = 1'b0);
+    logic [255:0] word;
+    int number;
+    number = loop_headers;
+    loop_headers++;
+    word = '0;
+    word[31:12] = miss_context ? LOOP_LABEL ^ 20'h00001 : LOOP_LABEL;
+    word[8] = 1'b1;
+    word[7:0] = 8'd64;
+    word[83:64] = 20'h40000 + 20'(number);
+    word[115:84] = LOOP_SOURCE;
+    word[147:116] = LOOP_GROUP | 32'(flow);
+    word[163:148] = 16'(64 + 7 * number);
+    image[LOOP_HEADERS + number] = word;
+    header_kind[number] = miss_context ? CONTEXT_MISS : flow_kind[flow];
+    header_head[number] = flow_head[flow];
+    return number;
+  endfunction
+
+  // WALK LOOP CHECKS
+  task automatic wait_requests(input int number, input int count, input int limit);
+    for (int cycle = 0; cycle < limit; cycle++) begin
+      if (number < instance_count && instance_seen[number] >= count) return;
+      @(negedge clk);
+    end
+    fail($sformatf("walk of header %0d did not reach %0d requests in %0d cycles", number, count, limit));
+  endtask
+
+  function automatic void expect_walk(input int number, input int requests, input bit cut, input string what);
+    if (number >= instance_count) fail($sformatf("%s: header not accepted", what));
+    else if (!walk_ended[number] || instance_seen[number] != requests)
+      fail($sformatf("%s: walk of header %0d gave %0d requests, expected %0d", what, instance_header[number],
+                     instance_seen[number], requests));
+    else if (walk_was_cut[number] != cut)
+      fail($sformatf("%s: walk of header %0d %s at the limit", what, instance_header[number],
+                     cut ? "not cut" : "cut"));
+  endfunction
+
+  task automatic wait_drained(input string what);
+    logic [31:0] value;
+    for (int poll = 0; poll < 100; poll++) begin
+      reg_read_word(STATUS, value);
+      if (value[2]) return;
+    end
+    fail($sformatf("%s: walks_drained still 0 after the walk ended", what));
+  endtask
+
+  // Counters with no walk in flight, every outcome settled
+  task automatic check_walk_counters();
+    logic [31:0] value;
+    int expected [4];
+    int address [4];
+    string names [4];
+    address = '{WALK_CUT, DROP_CONTEXT, DROP_SG, DROP_RPF};
+    names = '{"WALK_CUT", "DROP_CONTEXT", "DROP_SG", "DROP_RPF"};
+    if (traffic_busy()) fail("counters read with walks in flight");
+    expected = '{walk_cuts, 0, 0, 0};
+    for (int number = epoch_first; number < instance_count; number++)
+      if (instance_alive[number] && header_kind[instance_header[number]] != FORWARD)
+        expected[header_kind[instance_header[number]]]++;
+    for (int counter = 0; counter < 4; counter++) begin
+      reg_read_word(address[counter], value);
+      if (counter == 0 && ack_edges <= longint'(LOCAL_ACK_EDGES))
+        fail($sformatf("WALK_CUT acknowledged %0d edges after it was sampled, as a local register", ack_edges));
+      else if (value != expected[counter])
+        fail($sformatf("%s reads %0d, expected %0d", names[counter], value, expected[counter]));
+    end
+    $display("counters: cut walks %0d, context %0d, (S,G) %0d, RPF %0d", expected[0], expected[1], expected[2],
+             expected[3]);
+  endtask
+
+  // With rep_ready low every free walk context takes a header. The offer is larger than the
+  // contexts and the finished lists that the output buffer can hold.
+  task automatic hold_contexts(input int flow, input string what);
+    int base;
+    int held;
+    ready_mode = READY_MANUAL;
+    rep_ready = 1'b0;
+    base = instance_count;
+    for (int count = 0; count < OUTSTANDING_LIMIT + 2; count++) send_queue.push_back(loop_header(flow));
+    cycles(300);
+    held = instance_count - base;
+    $display("%s: %0d headers accepted with rep_ready low", what, held);
+    if (held < WALK_CONTEXTS)
+      fail($sformatf("%s: %0d headers accepted with rep_ready low, fewer than the %0d walk contexts", what, held,
+                     WALK_CONTEXTS));
+    if (send_queue.size() == 0) fail($sformatf("%s: every header accepted with rep_ready low", what));
+    ready_mode = READY_HIGH;
+    wait_sent(1000);
+    wait_quiet(2000);
+  endtask
+
+  // WALK LOOPS
+  task automatic test_walk_loops();
+    int number;
+    int first_cut;
+    int loop_flows [13];
+    string what;
+    logic [9:0] address;
+    logic [100:0] row;
+    logic [31:0] value;
+    walk_model = 1'b1;
+    state_count = 1;
+    region_base[HEADERS] = LOOP_HEADERS;
+    ready_mode = READY_HIGH;
+
+    // tables
+    queue_context();
+    queue_list(0, 1, 0);
+    queue_list(1, 5, 0);
+    queue_list(2, 10, 3);
+    queue_list(3, 4, 0);
+    queue_list(4, 6, 0);
+    queue_list(5, 2, -1);
+    queue_list(6, 1, -1);
+    queue_list(7, 2, 0);
+    queue_list(8, 3, 1);
+    queue_list(9, 9, 1);
+    for (int list = 0; list < 10; list++) queue_flow(list, FORWARD, loop_node[list][0]);
+    queue_flow(10, FORWARD, loop_node[1][3]);
+    queue_flow(11, FORWARD, loop_node[2][5]);
+    queue_flow(12, FORWARD, loop_node[2][9]);
+    queue_flow(13, FORWARD, loop_node[3][2]);
+    queue_flow(14, FORWARD, loop_node[8][2]);
+    queue_flow(15, FORWARD, loop_node[9][4]);
+    queue_flow(16, RPF_FAIL, loop_node[6][0]);
+    queue_flow(17, SG_MISS, loop_node[6][0]);
+    queue_flow(20, FORWARD, 10'd0);
+    queue_flow(21, FORWARD, 10'd1);
+    queue_flow(22, FORWARD, 10'd1022);
+    queue_flow(23, FORWARD, 10'd512);
+    load_loop_rows();
+
+    // A row write under a loop: an unrelated row under a loop of one node, a node of a loop of four
+    // kept looping with other OIFs, and a node of a loop of six given next_valid = 0.
+    for (int part = 0; part < 3 && !failed; part++) begin
+      what = part == 0 ? "loop of one node" : part == 1 ? "row write keeping the loop" : "row write clearing next_valid";
+      number = instance_count;
+      send_queue.push_back(loop_header(part == 0 ? 0 : part + 2));
+      wait_requests(number, 100, 1000);
+      address = part == 0 ? 10'h3F0 : part == 1 ? loop_node[3][2] : loop_node[4][3];
+      row = oif_row[address];
+      if (part == 0) row = {10'd0, 1'b0, node_oifs(30, address)};
+      else row = {row[100:91], part == 1, node_oifs(part + 22, address)};
+      queue_node(address, row, part > 0);
+      load_loop_rows();
+      reg_read_word(STATUS, value);
+      if (part < 2 && !may_send(number)) fail($sformatf("%s: walk ended before walks_drained was read", what));
+      if (may_send(number) && value[2])
+        fail($sformatf("%s: walks_drained read 1 after a row write while its walk still ran", what));
+      cycles(16);
+      open_old_allowed = 1'b0;
+      wait_quiet(5000);
+      if (part > 0)
+        $display("%s: %0d requests, %0d reads of the old node and %0d of the new", what, instance_seen[number],
+                 walk_old_reads[number], walk_new_reads[number]);
+      if (part < 2) expect_walk(number, WALK_LIMIT, 1'b1, what);
+      else expect_walk(number, instance_seen[number], 1'b0, what);
+      if (part == 1 && (walk_old_reads[number] == 0 || walk_new_reads[number] == 0))
+        fail($sformatf("%s: the walk did not read both the old and the new node", what));
+      if (part == 2 && (instance_seen[number] >= WALK_LIMIT || walk_last_node[number] != address
+                        || walk_new_reads[number] != 1))
+        fail($sformatf("%s: the walk did not end at its first read of the new node", what));
+      wait_drained(what);
+      check_walk_counters();
+    end
+
+    // loop back to the head, among drops and short lists
+    number = instance_count;
+    send_queue.push_back(loop_header(1));
+    send_queue.push_back(loop_header(5, 1'b1));
+    send_queue.push_back(loop_header(5));
+    send_queue.push_back(loop_header(17));
+    send_queue.push_back(loop_header(16));
+    send_queue.push_back(loop_header(6));
+    send_queue.push_back(loop_header(16));
+    wait_sent(200);
+    wait_quiet(5000);
+    expect_walk(number, WALK_LIMIT, 1'b1, "loop back to the head");
+    if (walk_last_node[number] != loop_node[1][(WALK_LIMIT - 1) % 5])
+      fail($sformatf("loop back to the head: request 1,024 came from node 0x%03x", walk_last_node[number]));
+    expect_walk(number + 2, 2, 1'b0, "list of two nodes");
+    expect_walk(number + 5, 1, 1'b0, "list of one node");
+    reg_write_word(WALK_CUT, 32'hFFFF_FFFF);
+
+    // three nodes into a loop of seven, with rep_ready low for stretches and at random
+    ready_mode = READY_MANUAL;
+    rep_ready = 1'b1;
+    number = instance_count;
+    send_queue.push_back(loop_header(2));
+    wait_requests(number, 1, 200);
+    for (int round = 0; round < 100 && may_send(number); round++) begin
+      rep_ready = 1'b0;
+      cycles(100 + random_below(200));
+      if (round == 1) begin
+        send_queue.push_back(loop_header(5));
+        send_queue.push_back(loop_header(6));
+      end
+      for (int cycle = 0; cycle < 300; cycle++) begin
+        rep_ready = random_below(2) == 0;
+        @(negedge clk);
+      end
+      rep_ready = 1'b1;
+      cycles(random_below(60));
+    end
+    ready_mode = READY_HIGH;
+    wait_quiet(5000);
+    expect_walk(number, WALK_LIMIT, 1'b1, "loop with rep_ready low");
+    expect_walk(number + 1, 2, 1'b0, "list of two nodes with rep_ready low");
+    expect_walk(number + 2, 1, 1'b0, "list of one node with rep_ready low");
+
+    // Loops in every walk context, with two short lists behind them. The loops are offered 96 cycles
+    // apart, so that no walk reads in step with the one before it and a count that follows another
+    // context's reads cuts at the wrong request. All 24 are held before the first cut.
+    loop_flows = '{0, 1, 2, 3, 7, 8, 9, 10, 11, 12, 13, 14, 15};
+    number = instance_count;
+    for (int count = 0; count < WALK_CONTEXTS; count++) begin
+      if (count > 0) send_queue.push_back(-95);
+      send_queue.push_back(loop_header(loop_flows[count % 13]));
+    end
+    send_queue.push_back(loop_header(5));
+    send_queue.push_back(loop_header(6));
+    wait_accepted(number + WALK_CONTEXTS + 1, 8000);
+    cycles(10);
+    for (int count = 1; count < WALK_CONTEXTS; count++)
+      if (instance_accept[number + count] - instance_accept[number + count - 1] > 98)
+        fail($sformatf("loops in every context: header %0d accepted %0d cycles after the one before", count,
+                       instance_accept[number + count] - instance_accept[number + count - 1]));
+    first_cut = -1;
+    for (int count = 0; count < WALK_CONTEXTS; count++)
+      if (walk_ended[number + count]
+          && (first_cut < 0 || walk_end_cycle[number + count] < walk_end_cycle[number + first_cut]))
+        first_cut = count;
+    if (first_cut < 0) fail("loops in every context: a header accepted while every context held a loop");
+    else if (instance_accept[number + WALK_CONTEXTS - 1] >= walk_end_cycle[number + first_cut])
+      fail("loops in every context: a loop accepted after the first cut");
+    else begin
+      $display("loops in every context: header %0d accepted %0d cycles after the first cut", WALK_CONTEXTS,
+               instance_accept[number + WALK_CONTEXTS] - walk_end_cycle[number + first_cut]);
+      if (instance_accept[number + WALK_CONTEXTS] < walk_end_cycle[number + first_cut] - 8
+          || instance_accept[number + WALK_CONTEXTS] > walk_end_cycle[number + first_cut] + 64)
+        fail("loops in every context: the next header was not accepted at the first cut");
+    end
+    wait_quiet(40000);
+    for (int count = 0; count < WALK_CONTEXTS; count++)
+      expect_walk(number + count, WALK_LIMIT, 1'b1, "loops in every context");
+    expect_walk(number + WALK_CONTEXTS, 2, 1'b0, "list of two nodes after the loops");
+    expect_walk(number + WALK_CONTEXTS + 1, 1, 1'b0, "list of one node after the loops");
+    check_walk_counters();
+    hold_contexts(5, "after the cuts");
+
+    // One list through every node of the table, then 1,023 of its nodes, and every context again
+    // with one of them taken after the 1,023. Then the list is closed into a loop and entered at four
+    // places, which takes the count of cut walks to 32.
+    for (int position = 0; position < WALK_LIMIT; position++)
+      queue_node(10'(position), {10'(position + 1), position != WALK_LIMIT - 1, node_oifs(20, 10'(position))}, 1'b0);
+    for (int part = 0; part < 2 && !failed; part++) begin
+      load_loop_rows();
+      number = instance_count;
+      check_first_latency = part == 0;
+      gap_low = WALK_LIMIT;
+      gap_high = 0;
+      send_queue.push_back(loop_header(20));
+      for (int flow = 21; flow < 24 && part == 1; flow++) send_queue.push_back(loop_header(flow));
+      wait_quiet(8000);
+      check_first_latency = 1'b0;
+      if (part == 0) begin
+        $display("list of 1,024 nodes: first request after %0d cycles, last after %0d, gaps of %0d to %0d cycles",
+                 instance_first_latency[number], walk_end_cycle[number] - instance_accept[number], gap_low, gap_high);
+        expect_walk(number, WALK_LIMIT, 1'b0, "list of 1,024 nodes");
+        if (walk_last_node[number] != 10'd1023) fail("list of 1,024 nodes: last request not from its last node");
+        if (gap_low != 3 || gap_high != 3)
+          fail("list of 1,024 nodes: a node did not follow the one before by 3 cycles");
+        send_queue.push_back(loop_header(21));
+        wait_quiet(8000);
+        expect_walk(number + 1, WALK_LIMIT - 1, 1'b0, "list of 1,023 nodes");
+        hold_contexts(22, "after 1,023 nodes");
+        queue_node(10'd1023, {10'd0, 1'b1, node_oifs(20, 10'd1023)}, 1'b0);
+      end else begin
+        expect_walk(number, WALK_LIMIT, 1'b1, "loop of 1,024 nodes from node 0");
+        expect_walk(number + 1, WALK_LIMIT, 1'b1, "loop of 1,024 nodes from node 1");
+        expect_walk(number + 2, WALK_LIMIT, 1'b1, "loop of 1,024 nodes from node 1022");
+        expect_walk(number + 3, WALK_LIMIT, 1'b1, "loop of 1,024 nodes from node 512");
+        if (walk_last_node[number] != 10'd1023 || walk_last_node[number + 1] != 10'd0
+            || walk_last_node[number + 2] != 10'd1021 || walk_last_node[number + 3] != 10'd511)
+          fail("loop of 1,024 nodes: a walk was cut at the wrong node");
+      end
+      check_walk_counters();
+    end
+  endtask
+
   // WATCHDOG
   real watchdog_ns = 100000.0;
+  real watchdog_end = 0.0;
+
+  function automatic real test_budget(input string name);
+    if (name == "read_reset_steps" || name == "write_reset_steps") return 150000.0;
+    if (name == "walk_loops") return 400000.0;
+    return 100000.0;
+  endfunction
 
+  // A second test sets its own end, which may come before the first test's.
   initial begin
     wait (clk_started);
-    #(watchdog_ns);
+    watchdog_end = $realtime + watchdog_ns;
+    while ($realtime < watchdog_end) #(1000.0);
     fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
   end
 
@@ -1916,14 +2430,66 @@
   end
 
   // MAIN
+  function automatic void seed_random();
+    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
+    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 33 + 32'(test_name[index]);
+    if (random_state == 0) random_state = 1;
+  endfunction
+
+  task automatic run_test();
+    case (test_name)
+      "workload": test_workload();
+      "long_lists": test_long_lists();
+      "drops": test_drops();
+      "backpressure": test_backpressure();
+      "row_writes": test_row_writes();
+      "core_reset": test_core_reset();
+      "mgmt_reset": test_mgmt_reset();
+      "both_resets": test_both_resets();
+      "random_start": test_random_start();
+      "read_reset_steps": test_read_reset_steps();
+      "write_reset_steps": test_write_reset_steps();
+      "walk_loops": test_walk_loops();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
+  // A second test in the same run starts from both resets and its own random draws, as in a run of its own.
+  task automatic restart(input string name);
+    cycles(20);
+    walk_model = 1'b0;
+    junk_offers = 1'b0;
+    check_first_latency = 1'b0;
+    ready_mode = READY_MANUAL;
+    rep_ready = 1'b0;
+    send_queue.delete();
+    test_name = name;
+    $display("test %s after a reset of both domains", name);
+    seed_random();
+    void'(next_random());                   // the draw of the management phase
+    image[1] = '0;                          // a missing case file must not pass on the first test's tag
+    load_image();
+    for (int word = 0; word < 4; word++) staging_known[word] = 1'b0;
+    row_cmd_known = 1'b0;
+    cleared_state = 0;
+    watchdog_ns = test_budget(name);
+    watchdog_end = $realtime + watchdog_ns;
+    delay_clear_of_edges(0.3 * clk_period);
+    fork
+      core_reset_now();
+      mgmt_reset_now();
+    join
+    wait_core_ready();
+  endtask
+
   initial begin
     int phase_ps;
+    string then_name;
     if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
+    if ($value$plusargs("then=%s", then_name) == 0) then_name = "";
     if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
     if ($value$plusargs("period_ns=%f", clk_period) == 0) clk_period = 0.889;
-    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
-    for (int index = 0; index < test_name.len(); index++) random_state = random_state * 33 + 32'(test_name[index]);
-    if (random_state == 0) random_state = 1;
+    seed_random();
 
     // odd management phase, different for every run
     phase_ps = 1001 + 2 * random_below(1400);
@@ -1933,29 +2499,21 @@
       staging_known[word] = 1'b0;
       staging_value[word] = '0;
     end
-    if (test_name == "read_reset_steps" || test_name == "write_reset_steps") watchdog_ns = 150000.0;
+    watchdog_ns = test_budget(test_name);
     $display("test %s, seed %0d, clk %0.3f ns, mgmt_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
              mgmt_period, mgmt_phase);
-    load_image();
+    if (test_name != "walk_loops") load_image();
 
     // The design's own assertions judge state that only a reset defines, so they wait for the first one.
     $assertoff;
     clk_started = 1'b1;
     start_up();
-    case (test_name)
-      "workload": test_workload();
-      "long_lists": test_long_lists();
-      "drops": test_drops();
-      "backpressure": test_backpressure();
-      "row_writes": test_row_writes();
-      "core_reset": test_core_reset();
-      "mgmt_reset": test_mgmt_reset();
-      "both_resets": test_both_resets();
-      "random_start": test_random_start();
-      "read_reset_steps": test_read_reset_steps();
-      "write_reset_steps": test_write_reset_steps();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    forever begin
+      run_test();
+      if (then_name == "" || failed) break;
+      restart(then_name);
+      then_name = "";
+    end
     cycles(20);
     if (!failed) begin
       $display("requests %0d, headers %0d, core cycles %0d", transfer_count, instance_count, core_cycle);
