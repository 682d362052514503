diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=ordering",
       "+test=backpressure +seed=1 +seeds=2",
       "+test=hints",
-      "+test=ref_enable"
+      "+test=ref_enable+write_hold"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -8,39 +8,54 @@ BENCH_PERIOD_NS ?= 1
 
 # a run is a test name, with :N for a seed, or :N:COUNT for COUNT seeds from N in turn
 BENCH_RUNS := workload load_bank_major load_pred_major reset_core reset_axi result_stall \
-              config_stream directed ordering backpressure:1:2 hints ref_enable
+              config_stream directed ordering backpressure:1:2 hints ref_enable+write_hold
+
+# the design with one pipe, in a build of its own, named one_pipe/RUN in the table
+BENCH_ONE_PIPE_DIR := build/bench_one_pipe
+BENCH_ONE_PIPE_EXE := $(BENCH_ONE_PIPE_DIR)/obj/V$(BENCH_TOP)
+BENCH_ONE_PIPE_RUNS := $(BENCH_RUNS)
 
 BENCH_VERILATOR_FLAGS := --binary --timing -j 4 --top-module $(BENCH_TOP) --timescale 1ns/1ps \
-                         -Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/obj
+                         -Wno-fatal -Wno-lint -Wno-style
 
 bench_plusargs = +test=$(word 1,$(subst :, ,$(1)))$(if $(word 2,$(subst :, ,$(1))), +seed=$(word 2,$(subst :, ,$(1))))$(if \
                  $(word 3,$(subst :, ,$(1))), +seeds=$(word 3,$(subst :, ,$(1))))
 
 .PHONY: bench bench-one bench-build
 
-bench-build: $(BENCH_EXE)
+bench-build: $(BENCH_EXE) $(BENCH_ONE_PIPE_EXE)
 
 $(BENCH_EXE): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/bench.mk
 	@mkdir -p $(BENCH_DIR)
-	verilator $(BENCH_VERILATOR_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
-	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
+	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
+	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
+
+$(BENCH_ONE_PIPE_EXE): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/bench.mk
+	@mkdir -p $(BENCH_ONE_PIPE_DIR)
+	verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_ONE_PIPE_DIR)/obj +define+BENCH_NUM_PIPES=1 \
+	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_ONE_PIPE_DIR)/build.log 2>&1 \
+	  || { tail -40 $(BENCH_ONE_PIPE_DIR)/build.log; exit 1; }
 
 # every run is started even after a failure, and the target fails at the end
-bench: $(BENCH_EXE)
+bench: $(BENCH_EXE) $(BENCH_ONE_PIPE_EXE)
 	@failed=0; start=$$(date +%s.%N); \
-	for run in $(BENCH_RUNS); do \
-	  name=$$(echo $$run | tr : _); \
-	  args="+test=$${run%%:*}"; \
+	for run in $(BENCH_RUNS) $(addprefix one_pipe/,$(BENCH_ONE_PIPE_RUNS)); do \
 	  case $$run in \
-	    *:*:*) seeds=$${run#*:}; args="$$args +seed=$${seeds%:*} +seeds=$${run##*:}";; \
-	    *:*) args="$$args +seed=$${run##*:}";; \
+	    one_pipe/*) exe=$(BENCH_ONE_PIPE_EXE); dir=$(BENCH_ONE_PIPE_DIR); test=$${run#one_pipe/};; \
+	    *) exe=$(BENCH_EXE); dir=$(BENCH_DIR); test=$$run;; \
+	  esac; \
+	  name=$$(echo $$test | tr : _); \
+	  args="+test=$${test%%:*}"; \
+	  case $$test in \
+	    *:*:*) seeds=$${test#*:}; args="$$args +seed=$${seeds%:*} +seeds=$${test##*:}";; \
+	    *:*) args="$$args +seed=$${test##*:}";; \
 	  esac; \
 	  t0=$$(date +%s.%N); \
-	  $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
+	  $$exe $$args +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$name.log 2>&1; \
 	  t1=$$(date +%s.%N); \
-	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
-	  [ -n "$$last" ] || last="BENCH FAIL: no verdict (see $(BENCH_DIR)/$$name.log)"; \
-	  printf '%-18s %6.2f s  %s\n' "$$name" "$$(echo "$$t1 - $$t0" | bc)" "$$last"; \
+	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$name.log | tail -1); \
+	  [ -n "$$last" ] || last="BENCH FAIL: no verdict (see $$dir/$$name.log)"; \
+	  printf '%-32s %6.2f s  %s\n' "$$run" "$$(echo "$$t1 - $$t0" | bc)" "$$last"; \
 	  case "$$last" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
 	done; \
 	printf 'all runs %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" $$failed; \
diff --git a/tb/irkut_cms_tb.sv b/tb/irkut_cms_tb.sv
--- a/tb/irkut_cms_tb.sv
+++ b/tb/irkut_cms_tb.sv
@@ -7,7 +7,15 @@ module irkut_cms_tb;
   localparam int MAX_WRITES = 4096;
   localparam int MAX_READS = 1024;
   localparam int VECTOR_LINES = 32768;
-  localparam int BLOCK_CYCLES = 2048;
+
+  // The design keeps its own pipe count unless BENCH_NUM_PIPES is defined,
+  // which sets the count in the design and in the bench.
+`ifdef BENCH_NUM_PIPES
+  localparam int NUM_PIPES = `BENCH_NUM_PIPES;
+`else
+  localparam int NUM_PIPES = 2;
+`endif
+  localparam int BLOCK_CYCLES = 4096 / NUM_PIPES;
   localparam int COUPLE_CYCLES = BLOCK_CYCLES / 8;
   localparam int RESET_ENTRY_CYCLES = 5;
   localparam int RESET_EXIT_CYCLES = 5;
@@ -111,7 +119,11 @@ module irkut_cms_tb;
   logic [7:0] scan_in;
   logic [7:0] scan_out;
 
+`ifdef BENCH_NUM_PIPES
+  irkut_cms #(.NUM_PIPES(NUM_PIPES)) dut (
+`else
   irkut_cms dut (
+`endif
     .clk(clk),
     .rst_n(rst_n),
     .aresetn(aresetn),
@@ -255,6 +267,8 @@ module irkut_cms_tb;
   int read_count;
   int write_status [MAX_WRITES];
   longint write_accept_edge [MAX_WRITES];
+  longint write_response_edge [MAX_WRITES];
+  bit previous_b_seen;
   int read_status [MAX_READS];
   logic [31:0] read_data [MAX_READS];
   logic [1:0] read_resp [MAX_READS];
@@ -293,6 +307,7 @@ module irkut_cms_tb;
   logic [63:0] block_cmd [MAX_BLOCKS];
   int block_slot [MAX_BLOCKS];
   longint block_cmd_edge [MAX_BLOCKS];
+  longint block_result_edge [MAX_BLOCKS];
   int block_lo [MAX_BLOCKS];
   bit block_known [MAX_BLOCKS];
   bit block_has_expect [MAX_BLOCKS];
@@ -711,7 +726,7 @@ module irkut_cms_tb;
     block_cmd[id] = item.cmd;
     block_slot[id] = slot;
     block_cmd_edge[id] = e;
-    block_lo[id] = prefix_before(e);
+    block_lo[id] = prefix_before(e + 1);
     block_known[id] = known;
     block_has_expect[id] = item.has_expect;
     block_expect[id].index = item.index;
@@ -734,6 +749,7 @@ module irkut_cms_tb;
     end
     id = expect_queue.pop_front();
     block_state[id] = BLOCK_DONE;
+    block_result_edge[id] = e;
     slot_outstanding[block_slot[id]]--;
     check_block(id, seen, e);
   endtask
@@ -1019,6 +1035,16 @@ module irkut_cms_tb;
       previous_r_payload = {axi_rresp, axi_rdata};
     end
 
+    // A write holds block starts from the edge that accepts it, so it is taken
+    // ahead of a command of the same edge, whose block must be scored with it.
+    if (axi_edge && write_phase == 1 && (aw_done || aw_fire) && (w_done || w_fire) && !(aw_done && w_done))
+      write_accepted(e);
+
+    // the response rises at the apply edge, or answers a write that gets SLVERR
+    if (axi_bvalid && !previous_b_seen && write_phase == 2)
+      write_response_edge[write_current.id] = e - 1;
+    previous_b_seen = axi_bvalid;
+
     // transfers, loads ahead of the command of the same edge
     if (pred_fire)
       accept_pred_load(e);
@@ -1030,8 +1056,6 @@ module irkut_cms_tb;
       accept_result(e);
 
     if (axi_edge) begin
-      if (write_phase == 1 && (aw_done || aw_fire) && (w_done || w_fire) && !(aw_done && w_done))
-        write_accepted(e);
       if (b_fire) begin
         if (write_phase == 2)
           write_answered();
@@ -1226,6 +1250,7 @@ module irkut_cms_tb;
     request.strobe = strobe;
     request.id = write_count;
     write_status[write_count] = REQUEST_QUEUED;
+    write_response_edge[write_count] = -1;
     write_count++;
     write_queue.push_back(request);
     return request.id;
@@ -2946,16 +2971,503 @@ module irkut_cms_tb;
     finish_test();
   endtask
 
-  // Run the reference enable sections from a process of their own, because Verilator copies every task a
-  // process calls into it, and one process for all tests builds several times slower.
-  bit ref_enable_run = 0;
-  string ref_enable_sections[$];
+  // write hold
+
+  localparam int SCRATCH_BLOCK = MAX_BLOCKS - 1;
+  localparam int BURST_WRITES = 10;
+
+  function automatic int applied_before(longint limit);
+    int k;
+    k = 0;
+    while (k < events.size() && events[k].kind == 0 && write_response_edge[events[k].write_id] >= 0
+           && write_response_edge[events[k].write_id] < limit)
+      k++;
+    return k;
+  endfunction
+
+  function automatic int event_of(int write_id);
+    foreach (events[i])
+      if (events[i].kind == 0 && events[i].write_id == write_id)
+        return i;
+    return -1;
+  endfunction
+
+  // The start of a block is not seen at the ports. While res_ready stays high a block takes the same time from
+  // its start to its result, and it starts in the cycle after its command at the earliest, so the shortest
+  // time from command to result bounds that latency. Each section begins with a block whose command finds the
+  // block idle, to keep the bound tight.
+  function automatic longint start_latency(int first, int last);
+    longint latency;
+    latency = -1;
+    for (int b = first; b <= last; b++)
+      if (block_state[b] == BLOCK_DONE && (latency < 0 || block_result_edge[b] - block_cmd_edge[b] - 1 < latency))
+        latency = block_result_edge[b] - block_cmd_edge[b] - 1;
+    return latency;
+  endfunction
+
+  // Every write accepted before a block's start is in its configuration, and no write applied after it. A block
+  // starts no earlier than its result less the latency, and no later than its result less a block time.
+  task automatic check_start_configs(int first, int last);
+    config_t c;
+    result_t expected;
+    result_t first_expected;
+    longint latency;
+    longint earliest;
+    longint latest;
+    int must;
+    int may;
+    int matched;
+    int wide;
+    latency = start_latency(first, last);
+    $display("note: blocks %0d to %0d take at most %0d cycles from start to result", first, last, latency);
+    if (latency < BLOCK_CYCLES) begin
+      report_error($sformatf("bench: %0d cycles from command to result, less than a block time", latency + 1));
+      return;
+    end
+    wide = 0;
+    for (int b = first; b <= last; b++) begin
+      if (block_state[b] != BLOCK_DONE) begin
+        report_error($sformatf("block %0d has no result", b));
+        continue;
+      end
+      earliest = block_result_edge[b] - latency;
+      if (earliest < block_cmd_edge[b] + 1)
+        earliest = block_cmd_edge[b] + 1;
+      latest = block_result_edge[b] - BLOCK_CYCLES;
+      must = prefix_before(earliest);
+      may = applied_before(latest);
+      if (must > may) begin
+        report_error($sformatf("block %0d started at edge %0d or later, but the write of 0x%08h to 0x%03h accepted at edge %0d was applied at edge %0d, after that start",
+                               b, earliest, events[may].data, events[may].addr, events[may].accept_edge,
+                               write_response_edge[events[may].write_id]));
+        continue;
+      end
+      if (may > must)
+        wide++;
+      matched = -1;
+      first_expected = '0;
+      c = state_at(must);
+      for (int k = must; k <= may && matched < 0; k++) begin
+        if (k > must)
+          c = apply_event(c, events[k - 1]);
+        block_model(b, c, expected);
+        if (k == must)
+          first_expected = expected;
+        if (expected == block_seen[b])
+          matched = k;
+      end
+      if (matched < 0)
+        report_error($sformatf("block %0d (command at edge %0d, result at edge %0d): seen %s, expected %s with the %0d writes accepted before its start",
+                               b, block_cmd_edge[b], block_result_edge[b], result_text(block_seen[b]),
+                               result_text(first_expected), must));
+    end
+    if (wide != 0)
+      $display("note: %0d blocks could take more than one configuration", wide);
+  endtask
+
+  // a write costs at most WRITE_APPLY_CYCLES between two blocks that follow each other
+  task automatic check_stream_delay(int first, int last, string what);
+    longint latency;
+    longint gap;
+    longint delay;
+    int writes;
+    int total;
+    latency = start_latency(first, last);
+    delay = 0;
+    total = 0;
+    for (int b = first; b < last; b++) begin
+      if (block_state[b] != BLOCK_DONE || block_state[b + 1] != BLOCK_DONE)
+        continue;
+      if (block_cmd_edge[b + 1] >= block_result_edge[b] - latency)
+        continue;
+      writes = 0;
+      for (int w = 0; w < write_count; w++)
+        if (write_response_edge[w] > block_result_edge[b] - latency
+            && write_response_edge[w] <= block_result_edge[b + 1] - latency)
+          writes++;
+      gap = block_result_edge[b + 1] - block_result_edge[b];
+      if (writes != 0)
+        $display("note: blocks %0d and %0d are %0d cycles apart, writes answered between their starts: %0d", b,
+                 b + 1, gap, writes);
+      if (gap > BLOCK_CYCLES + WRITE_APPLY_CYCLES * writes)
+        report_error($sformatf("blocks %0d and %0d, with %0d writes answered between their starts, are %0d cycles apart, more than %0d",
+                               b, b + 1, writes, gap, BLOCK_CYCLES + WRITE_APPLY_CYCLES * writes));
+      delay += gap - BLOCK_CYCLES;
+      total += writes;
+    end
+    $display("note: %s: %0d writes delayed the stream by %0d cycles", what, total, delay);
+  endtask
+
+  // the words of a loaded slot and a command, as a block would take them, under a spare block number
+  task automatic preview_block(int slot, logic [63:0] cmd);
+    for (int n = 0; n < 448; n++)
+      snap_pred[SCRATCH_BLOCK][n / 64][n % 64] = shadow_pred[n / 64][64 * slot + n % 64];
+    for (int g = 0; g < 16; g++)
+      snap_src[SCRATCH_BLOCK][g] = shadow_src[16 * slot + g];
+    block_cmd[SCRATCH_BLOCK] = cmd;
+    satd_cache_block = -1;
+  endtask
+
+  // a block whose command finds the block idle, with its words already in the banks
+  task automatic idle_block(int slot, int first_target, int second_target, config_t c);
+    wait_results();
+    wait_axi_idle();
+    if (first_target < 0)
+      load_block(slot, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
+    else
+      load_target_block(slot, first_target, second_target, c);
+    wait_loads_taken();
+    wait_cycles(20);
+    push_command(rng.command(slot));
+    wait_results();
+  endtask
+
+  // The master drives a new write at the falling edge after an axi_clk edge, and the idle slave accepts it at
+  // the next axi_clk edge, four edges after the return.
+  task automatic write_near(longint target, logic [11:0] addr, logic [31:0] data, output int id);
+    wait_axi_idle();
+    while (edge_count + 4 < target || !last_edge_was_axi)
+      step();
+    id = axi_write_async(addr, data, 4'hF);
+  endtask
+
+  // REF_ENABLE first and last, and lambda, order hints and control between them in random order
+  task automatic send_burst(logic [6:0] first_mask, logic [6:0] last_mask, output int first_id, output int last_id);
+    int kinds [BURST_WRITES - 2];
+    int swap;
+    int n;
+    int id;
+    for (int k = 0; k < BURST_WRITES - 2; k++)
+      kinds[k] = k % 7;
+    for (int k = BURST_WRITES - 3; k > 0; k--) begin
+      n = rng.below(k + 1);
+      swap = kinds[k];
+      kinds[k] = kinds[n];
+      kinds[n] = swap;
+    end
+    first_id = axi_write_async(ADDR_REF_ENABLE, {25'(rng.next()), first_mask}, 4'hF);
+    for (int k = 0; k < BURST_WRITES - 2; k++)
+      case (kinds[k])
+        0: id = axi_write_async(ADDR_LAMBDA, {8'(rng.next()), 24'(rng.below(3))}, 4'hF);
+        1: id = axi_write_async(ADDR_CUR_HINT, 32'(rng.next()), 4'hF);
+        2: id = axi_write_async(ADDR_REF_HINT_0, 32'(rng.next()), 4'(rng.below(16)));
+        3: id = axi_write_async(ADDR_REF_HINT_1, 32'(rng.next()), 4'hF);
+        4: id = axi_write_async(ADDR_CONTROL, {23'(rng.next()), 1'(rng.below(2)), 4'(rng.next()), 4'(rng.below(16))}, 4'hF);
+        5: id = axi_write_async(ADDR_REF_ENABLE, 32'(rng.next()), 4'hF);
+        default: id = axi_write_async(ADDR_LAMBDA, {8'(rng.next()), 24'(rng.below(3))}, 4'(1 + rng.below(15)));
+      endcase
+    last_id = axi_write_async(ADDR_REF_ENABLE, {25'(rng.next()), last_mask}, 4'hF);
+  endtask
+
+  // a command accepted at the edge of a LAMBDA write, at the edge after, and one edge to each side of these
+  task automatic test_write_hold_idle();
+    int offsets [4];
+    config_t old_config;
+    config_t new_config;
+    result_t old_result;
+    result_t new_result;
+    logic [63:0] cmd;
+    logic [31:0] data;
+    longint accept;
+    int offset;
+    int slot;
+    int write_id;
+    int first;
+    int id;
+    standard_setup();
+    offsets = '{0, 1, -1, 2};
+    first = block_count;
+
+    step_name = "idle block";
+    idle_block(0, -1, -1, current_config());
+
+    for (int n = 0; n < 8; n++) begin
+      offset = offsets[n % 4];
+      slot = n % 4;
+      step_name = $sformatf("command at the write's edge %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+      axi_write(ADDR_LAMBDA, 1000);
+      old_config = current_config();
+      load_block(slot, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
+      wait_loads_taken();
+      cmd = rng.command(slot);
+
+      // a new lambda that moves the winner of this block
+      preview_block(slot, cmd);
+      block_model(SCRATCH_BLOCK, old_config, old_result);
+      new_config = old_config;
+      new_result = old_result;
+      data = 0;
+      for (int t = 0; t < 12 && new_result == old_result; t++) begin
+        data = {8'(rng.next()), (t % 2 == 0 ? 24'(rng.below(8)) : 24'(20000 + rng.below(400000)))};
+        new_config = apply_write(old_config, ADDR_LAMBDA, data, 4'hF);
+        block_model(SCRATCH_BLOCK, new_config, new_result);
+      end
+      if (new_result == old_result)
+        report_error("bench: no LAMBDA value moves the winner of the block");
+
+      wait_cycles(20);
+      write_near(edge_count + 4, ADDR_LAMBDA, data, write_id);
+      accept = edge_count + 4;
+      while (edge_count < accept + offset - 2)
+        step();
+      id = block_count;
+      push_command(cmd);
+      wait_write(write_id);
+      wait_results();
+
+      if (write_accept_edge[write_id] != accept || block_cmd_edge[id] != accept + offset)
+        report_error($sformatf("bench: write accepted at edge %0d and command at edge %0d, meant for %0d and %0d",
+                               write_accept_edge[write_id], block_cmd_edge[id], accept, accept + offset));
+      block_model(id, old_config, old_result);
+      block_model(id, new_config, new_result);
+      if (old_result == new_result)
+        report_error($sformatf("bench: block %0d gives %s under LAMBDA %0d and %0d", id, result_text(old_result),
+                               old_config.lambda, new_config.lambda));
+      $display("note: block %0d, LAMBDA write accepted at edge %0d and answered at %0d, command at %0d, result at %0d",
+               id, accept, write_response_edge[write_id], block_cmd_edge[id], block_result_edge[id]);
+      if (offset >= 0 && block_state[id] == BLOCK_DONE && block_seen[id] == old_result)
+        report_error($sformatf("block %0d, command %0d cycles after a LAMBDA write's acceptance, was costed with the earlier LAMBDA %0d: seen %s, expected %s with LAMBDA %0d",
+                               id, offset, old_config.lambda, result_text(block_seen[id]), result_text(new_result),
+                               new_config.lambda));
+      else if (offset >= 0 && block_state[id] == BLOCK_DONE && block_seen[id] != new_result)
+        report_error($sformatf("block %0d, command %0d cycles after a LAMBDA write's acceptance: seen %s, expected %s with LAMBDA %0d",
+                               id, offset, result_text(block_seen[id]), result_text(new_result), new_config.lambda));
+    end
+    step_name = "check";
+    check_start_configs(first, block_count - 1);
+    finish_test();
+  endtask
+
+  // back-to-back writes while blocks follow each other, the first burst from the middle of a block and the
+  // second from around a block's start
+  task automatic test_write_hold_burst();
+    bit streaming;
+    config_t c;
+    config_t first_only;
+    config_t all;
+    result_t first_result;
+    result_t all_result;
+    logic [6:0] first_masks [2];
+    logic [6:0] last_masks [2];
+    longint latency;
+    longint start;
+    int first_pair;
+    int second_pair;
+    int first;
+    int burst_first [2];
+    int burst_last [2];
+    int block;
+    int index;
+    int id;
+    standard_setup();
+    axi_write(ADDR_LAMBDA, 2);
+
+    // the stream's blocks are won by the first target while its pair is enabled, else by the second
+    first_pair = rng.below(16);
+    second_pair = pick_disjoint_pair(first_pair);
+    write_ref_enable(mask_for(first_pair, second_pair));
+    c = current_config();
+    first_masks[0] = mask_for(second_pair, first_pair);
+    last_masks[0] = mask_for(first_pair, second_pair);
+    first_masks[1] = mask_for(first_pair, second_pair);
+    last_masks[1] = mask_for(second_pair, first_pair);
+    first = block_count;
+
+    step_name = "idle block";
+    idle_block(0, pick_candidate(first_pair, 0), pick_candidate(second_pair, 0), c);
+    latency = block_result_edge[first] - block_cmd_edge[first] - 1;
+
+    step_name = "stream";
+    streaming = 1;
+    fork
+      begin
+        int stream_id;
+        for (int b = 1; b < 10; b++)
+          target_block(b % 4, pick_candidate(first_pair, 0), pick_candidate(second_pair, 0), c, stream_id);
+        wait_results();
+        streaming = 0;
+      end
+    join_none
+
+    step_name = "burst in a block";
+    while (block_state[first + 2] != BLOCK_DONE)
+      step();
+    wait_cycles(100 + rng.below(BLOCK_CYCLES / 2));
+    send_burst(first_masks[0], last_masks[0], burst_first[0], burst_last[0]);
+    wait_axi_idle();
+
+    step_name = "burst at a block start";
+    while (block_state[first + 5] != BLOCK_DONE)
+      step();
+    start = block_result_edge[first + 5] + 2 * BLOCK_CYCLES - latency;
+    write_near(start - 4 + rng.below(9), ADDR_LAMBDA, {8'(rng.next()), 24'(rng.below(3))}, id);
+    send_burst(first_masks[1], last_masks[1], burst_first[1], burst_last[1]);
+    wait_axi_idle();
+    $display("note: second burst accepted from edge %0d, block start expected at %0d", write_accept_edge[id], start);
+    while (streaming)
+      step();
+
+    step_name = "check";
+    check_start_configs(first, block_count - 1);
+    check_stream_delay(first, block_count - 1, "bursts");
+
+    // The block after a burst is won by one target under the whole burst and by the other under its first
+    // write alone, which is what it returns when it starts while the second write waits.
+    for (int n = 0; n < 2; n++) begin
+      block = -1;
+      for (int b = block_count - 1; b >= first; b--)
+        if (block_result_edge[b] > write_response_edge[burst_first[n]] + BLOCK_CYCLES / 2)
+          block = b;
+      index = event_of(burst_first[n]);
+      if (block < 0 || index < 0 || event_of(burst_last[n]) < 0) begin
+        report_error($sformatf("no block started after burst %0d, whose first write was answered at edge %0d", n,
+                               write_response_edge[burst_first[n]]));
+        continue;
+      end
+      if (block_cmd_edge[block] >= write_accept_edge[burst_first[n]])
+        report_error($sformatf("bench: block %0d was not queued when burst %0d started", block, n));
+      first_only = state_at(index + 1);
+      all = state_at(event_of(burst_last[n]) + 1);
+      block_model(block, first_only, first_result);
+      block_model(block, all, all_result);
+      $display("note: burst %0d, writes accepted from edge %0d to %0d, answered from %0d to %0d, block %0d after it",
+               n, write_accept_edge[burst_first[n]], write_accept_edge[burst_last[n]],
+               write_response_edge[burst_first[n]], write_response_edge[burst_last[n]], block);
+      if (first_result == all_result)
+        report_error($sformatf("bench: block %0d gives %s under the first write of burst %0d and under all of it",
+                               block, result_text(all_result), n));
+    end
+    finish_test();
+  endtask
+
+  // writes that get SLVERR around block starts and in the middle of blocks, some with a LAMBDA write behind
+  task automatic test_write_hold_error();
+    bit streaming;
+    logic [11:0] refused [5];
+    int offsets [6];
+    longint latency;
+    longint start;
+    int ids [16];
+    int count;
+    int first;
+    int id;
+    standard_setup();
+    refused = '{ADDR_ID, ADDR_STATUS, 12'h400, 12'h00E, 12'h1E8};
+    offsets = '{-6, -3, -1, 0, 1, 4};
+    first = block_count;
+
+    step_name = "idle block";
+    idle_block(0, -1, -1, current_config());
+    latency = block_result_edge[first] - block_cmd_edge[first] - 1;
+
+    step_name = "stream";
+    streaming = 1;
+    fork
+      begin
+        stream_blocks(8, 1, ORDER_INTERLEAVED, STYLE_NATURAL);
+        wait_results();
+        streaming = 0;
+      end
+    join_none
+
+    count = 0;
+    for (int j = 1; j <= 6; j++) begin
+      step_name = $sformatf("refused write %0d", j);
+      while (block_state[first + j] != BLOCK_DONE)
+        step();
+      start = block_result_edge[first + j] + 2 * BLOCK_CYCLES - latency;
+      write_near(start + offsets[j - 1], refused[rng.below(5)], 32'(rng.next()), ids[count++]);
+      if (j % 2 == 0)
+        void'(axi_write_async(ADDR_LAMBDA, 32'(20 + rng.below(300)), 4'hF));
+      wait_cycles(200 + rng.below(BLOCK_CYCLES / 2));
+      ids[count++] = axi_write_async(refused[rng.below(5)], 32'(rng.next()), 4'hF);
+    end
+    while (streaming)
+      step();
+
+    step_name = "check";
+    for (int n = 0; n < count; n++) begin
+      id = ids[n];
+      if (write_status[id] != REQUEST_ANSWERED || write_response_edge[id] < 0)
+        report_error($sformatf("refused write %0d was not answered", id));
+      else if (write_response_edge[id] - write_accept_edge[id] > WRITE_APPLY_CYCLES)
+        report_error($sformatf("write accepted at edge %0d got SLVERR at edge %0d, more than %0d cycles later",
+                               write_accept_edge[id], write_response_edge[id], WRITE_APPLY_CYCLES));
+    end
+    check_start_configs(first, block_count - 1);
+    check_stream_delay(first, block_count - 1, "refused writes");
+    finish_test();
+  endtask
+
+  // The write hold sections run in a process of their own, as the model does, so that the sections' process
+  // does not grow into one function that takes minutes to compile.
+  string write_hold_section;
+  bit write_hold_busy;
+  event write_hold_asked;
+
+  initial
+    forever begin
+      @(write_hold_asked);
+      case (write_hold_section)
+        "write_hold_idle": test_write_hold_idle();
+        "write_hold_burst": test_write_hold_burst();
+        default: test_write_hold_error();
+      endcase
+      write_hold_busy = 0;
+    end
+
+  // Run the reference enable and write hold sections from a process of their own, because Verilator copies
+  // every task a process calls into it, and one process for all tests builds several times slower.
+  bit sections_run = 0;
+  string run_sections[$];
+  string ref_enable_parts [9] = '{"ref_enable_register", "ref_enable_masks", "ref_enable_none", "ref_enable_traffic",
+                                  "ref_enable_tail", "ref_enable_head", "ref_enable_reset_core",
+                                  "ref_enable_reset_axi", "ref_enable_workload"};
+  string write_hold_parts [3] = '{"write_hold_idle", "write_hold_burst", "write_hold_error"};
+
+  // a test of sections, one section, or several of these joined by plus signs
+  function automatic bit queue_sections(string name);
+    string part;
+    bit known;
+    int from;
+    from = 0;
+    for (int i = 0; i <= name.len(); i++) begin
+      if (i < name.len() && name[i] != "+")
+        continue;
+      part = name.substr(from, i - 1);
+      from = i + 1;
+      known = 0;
+      if (part == "ref_enable") begin
+        foreach (ref_enable_parts[k])
+          run_sections.push_back(ref_enable_parts[k]);
+        known = 1;
+      end
+      if (part == "write_hold") begin
+        foreach (write_hold_parts[k])
+          run_sections.push_back(write_hold_parts[k]);
+        known = 1;
+      end
+      foreach (ref_enable_parts[k])
+        if (part == ref_enable_parts[k]) begin
+          run_sections.push_back(part);
+          known = 1;
+        end
+      foreach (write_hold_parts[k])
+        if (part == write_hold_parts[k]) begin
+          run_sections.push_back(part);
+          known = 1;
+        end
+      if (!known)
+        return 0;
+    end
+    return 1;
+  endfunction
 
   initial begin
-    wait (ref_enable_run);
-    foreach (ref_enable_sections[i]) begin
-      start_section(ref_enable_sections[i], seed, 400000);
-      case (ref_enable_sections[i])
+    wait (sections_run);
+    foreach (run_sections[i]) begin
+      start_section(run_sections[i], seed, 400000);
+      case (run_sections[i])
         "ref_enable_register": test_ref_enable_register();
         "ref_enable_masks": test_ref_enable_masks();
         "ref_enable_none": test_ref_enable_none();
@@ -2965,6 +3477,12 @@ module irkut_cms_tb;
         "ref_enable_reset_core": test_ref_enable_reset_core();
         "ref_enable_reset_axi": test_ref_enable_reset_axi();
         "ref_enable_workload": test_ref_enable_stream(12, 1, 2);
+        "write_hold_idle", "write_hold_burst", "write_hold_error": begin
+          write_hold_section = run_sections[i];
+          write_hold_busy = 1;
+          ->write_hold_asked;
+          wait (!write_hold_busy);
+        end
         default: report_error("unknown section");
       endcase
       end_section();
@@ -3112,6 +3630,7 @@ module irkut_cms_tb;
     previous_res_valid = 0;
     previous_res_fire = 0;
     previous_b_valid = 0;
+    previous_b_seen = 0;
     previous_b_fire = 0;
     previous_r_valid = 0;
     previous_r_fire = 0;
@@ -3138,7 +3657,7 @@ module irkut_cms_tb;
     if (!$value$plusargs("seeds=%d", seeds) || seeds < 1)
       seeds = 1;
     rng = new(name_hash(test_name) ^ (64'(seed) * 64'h9E3779B97F4A7C15));
-    watchdog_edge = test_name == "hints" ? 400000 : 120000;
+    watchdog_edge = longint'(test_name == "hints" ? 400000 : 120000) * 2 / NUM_PIPES;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
@@ -3162,20 +3681,13 @@ module irkut_cms_tb;
         finish_bench();
       end
       "hints": test_hints();
-      "ref_enable": begin
-        ref_enable_sections = '{"ref_enable_register", "ref_enable_masks", "ref_enable_none", "ref_enable_traffic",
-                                "ref_enable_tail", "ref_enable_head", "ref_enable_reset_core", "ref_enable_reset_axi",
-                                "ref_enable_workload"};
-        ref_enable_run = 1;
-      end
-      "ref_enable_register", "ref_enable_masks", "ref_enable_none", "ref_enable_traffic", "ref_enable_tail",
-      "ref_enable_head", "ref_enable_reset_core", "ref_enable_reset_axi", "ref_enable_workload": begin
-        ref_enable_sections = '{test_name};
-        ref_enable_run = 1;
-      end
       default: begin
-        report_error($sformatf("unknown test %s", test_name));
-        finish_bench();
+        if (queue_sections(test_name))
+          sections_run = 1;
+        else begin
+          report_error($sformatf("unknown test %s", test_name));
+          finish_bench();
+        end
       end
     endcase
   end
