diff --git a/design.json b/design.json
index d83f061..e9b2581 100644
--- a/design.json
+++ b/design.json
@@ -67,9 +67,9 @@
       "+test=config_stream",
       "+test=directed",
       "+test=ordering",
-      "+test=backpressure +seed=1",
+      "+test=backpressure +seed=1 +seeds=2",
       "+test=hints",
-      "+test=backpressure +seed=2"
+      "+test=ref_enable"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bench.mk b/tb/bench.mk
index 7d54fba..ac50ddb 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -6,14 +6,15 @@ BENCH_MODELS := sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x256.sv sim/fakeram7_64
 BENCH_SOURCES := tb/irkut_cms_tb_pkg.sv tb/irkut_cms_tb.sv
 BENCH_PERIOD_NS ?= 1
 
-# a run is a test name, with :N for a seed
+# a run is a test name, with :N for a seed, or :N:COUNT for COUNT seeds from N in turn
 BENCH_RUNS := workload load_bank_major load_pred_major reset_core reset_axi result_stall \
-              config_stream directed ordering backpressure:1 hints backpressure:2
+              config_stream directed ordering backpressure:1:2 hints ref_enable
 
 BENCH_VERILATOR_FLAGS := --binary --timing -j 4 --top-module $(BENCH_TOP) --timescale 1ns/1ps \
                          -Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/obj
 
-bench_plusargs = +test=$(word 1,$(subst :, ,$(1)))$(if $(word 2,$(subst :, ,$(1))), +seed=$(word 2,$(subst :, ,$(1))))
+bench_plusargs = +test=$(word 1,$(subst :, ,$(1)))$(if $(word 2,$(subst :, ,$(1))), +seed=$(word 2,$(subst :, ,$(1))))$(if \
+                 $(word 3,$(subst :, ,$(1))), +seeds=$(word 3,$(subst :, ,$(1))))
 
 .PHONY: bench bench-one bench-build
 
@@ -30,7 +31,10 @@ bench: $(BENCH_EXE)
 	for run in $(BENCH_RUNS); do \
 	  name=$$(echo $$run | tr : _); \
 	  args="+test=$${run%%:*}"; \
-	  case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
+	  case $$run in \
+	    *:*:*) seeds=$${run#*:}; args="$$args +seed=$${seeds%:*} +seeds=$${run##*:}";; \
+	    *:*) args="$$args +seed=$${run##*:}";; \
+	  esac; \
 	  t0=$$(date +%s.%N); \
 	  $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
 	  t1=$$(date +%s.%N); \
diff --git a/tb/irkut_cms_tb.sv b/tb/irkut_cms_tb.sv
index a068f61..f049b0e 100644
--- a/tb/irkut_cms_tb.sv
+++ b/tb/irkut_cms_tb.sv
@@ -16,6 +16,7 @@ module irkut_cms_tb;
   localparam int ERROR_LIMIT = 30;
   localparam int MAX_DOUBTFUL = 4;
   localparam int SWEEP_RESETS = 12;
+  localparam int WRITE_APPLY_CYCLES = 8;
 
   localparam int ORDER_INTERLEAVED = 0;
   localparam int ORDER_BANK_MAJOR = 1;
@@ -160,6 +161,7 @@ module irkut_cms_tb;
   real period_ns;
   string test_name;
   int seed;
+  int seeds;
   longint edge_count;
   longint watchdog_edge;
   int errors;
@@ -167,11 +169,22 @@ module irkut_cms_tb;
   string first_error;
   string step_name;
 
+  // a run of several sections starts each from power-up and passes when all of them pass
+  string section;
+  bit section_failed;
+  string failed_sections;
+
   // reporting
 
   task automatic report_error(string message);
     if (finished)
       return;
+    if (section != "") begin
+      message = {section, ": ", message};
+      if (!section_failed)
+        failed_sections = failed_sections == "" ? section : {failed_sections, ", ", section};
+      section_failed = 1;
+    end
     errors++;
     if (errors == 1)
       first_error = message;
@@ -192,7 +205,8 @@ module irkut_cms_tb;
       $display("BENCH PASS");
       $finish;
     end else begin
-      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
+      $display("BENCH FAIL: %0d errors in test %s%s, first: %s", errors, test_name,
+               failed_sections == "" ? "" : {" (", failed_sections, ")"}, first_error);
       $fatal(1, "bench failed");
     end
   endtask
@@ -431,6 +445,8 @@ module irkut_cms_tb;
         w0 = distance_weight(c, pair);
       if (weighting == 1 && !odd_allowed)
         continue;
+      if (!pair_enabled(c.ref_enable, pair))
+        continue;
       cost = 256 * longint'(block_satd(id, pair, mode, weighting == 1 ? w0 : 8))
              + longint'(c.lambda) * longint'(candidate_rate(c, block_cmd[id], pair, mode, weighting));
       if (!found || cost < best_cost) begin
@@ -440,6 +456,8 @@ module irkut_cms_tb;
         best.cost = 40'(cost);
       end
     end
+    if (!found)
+      best = NO_CANDIDATE;
     return best;
   endfunction
 
@@ -1548,7 +1566,8 @@ module irkut_cms_tb;
     wait_cycles(64);
     if (expect_queue.size() != 0)
       report_error($sformatf("%0d results never arrived", expect_queue.size()));
-    finish_bench();
+    if (section == "")
+      finish_bench();
   endtask
 
   // throughput
@@ -2219,6 +2238,740 @@ module irkut_cms_tb;
     finish_test();
   endtask
 
+  // reference enable
+
+  config_t block_rule [MAX_BLOCKS];
+
+  // the model answers from a process of its own, because Verilator copies it into every process that calls it
+  int model_id;
+  config_t model_config;
+  result_t model_answer;
+  bit model_busy;
+  event model_asked;
+
+  initial
+    forever begin
+      @(model_asked);
+      model_answer = model_result(model_id, model_config, 0);
+      model_busy = 0;
+    end
+
+  task automatic block_model(int id, config_t c, output result_t answer);
+    model_id = id;
+    model_config = c;
+    model_busy = 1;
+    ->model_asked;
+    wait (!model_busy);
+    answer = model_answer;
+  endtask
+
+  task automatic write_ref_enable(logic [6:0] mask);
+    axi_write(ADDR_REF_ENABLE, {25'(rng.next()), mask});
+  endtask
+
+  task automatic read_ref_enable(logic [6:0] expected, string reason);
+    logic [31:0] value;
+    axi_read(ADDR_REF_ENABLE, value);
+    if (value != {25'b0, expected})
+      report_error($sformatf("%s: REF_ENABLE read 0x%08h, expected 0x%08h", reason, value, {25'b0, expected}));
+  endtask
+
+  function automatic int pick_disjoint_pair(int pair);
+    int other;
+    do
+      other = rng.below(16);
+    while (!pairs_disjoint(pair, other));
+    return other;
+  endfunction
+
+  function automatic int pick_candidate(int pair, bit odd_allowed);
+    return 16 * pair + 2 * rng.below(8) + (odd_allowed ? rng.below(2) : 0);
+  endfunction
+
+  // random other bits, with both references of one pair enabled and one reference of another disabled
+  function automatic logic [6:0] mask_for(int enabled_pair, int disabled_pair);
+    logic [6:0] mask;
+    mask = 7'(rng.next());
+    mask[first_bank(enabled_pair)] = 1;
+    mask[second_bank(enabled_pair)] = 1;
+    mask[rng.below(2) == 0 ? first_bank(disabled_pair) : second_bank(disabled_pair)] = 0;
+    return mask;
+  endfunction
+
+  // the first target blends exactly to the source and the second two levels above it, so at a small
+  // lambda the first wins and the second wins once the first is masked, and every other word is noise
+  task automatic load_target_block(int slot, int first_target, int second_target, config_t c);
+    logic [255:0] source [16];
+    int shift [7][4];
+    bit exact [7][4];
+    int target;
+    int pair;
+    int mode;
+    int w0;
+    int bank;
+    int cand;
+
+    for (int b = 0; b < 7; b++)
+      for (int k = 0; k < 4; k++) begin
+        exact[b][k] = 0;
+        shift[b][k] = 160 * (1 + rng.below(20));
+      end
+    for (int t = 0; t < 2; t++) begin
+      target = t == 0 ? first_target : second_target;
+      if (target < 0)
+        continue;
+      pair = target / 16;
+      mode = (target / 2) % 8;
+      w0 = target % 2 == 1 ? distance_weight(c, pair) : 8;
+      if (exact[first_bank(pair)][first_prediction(mode)] || exact[second_bank(pair)][second_prediction(mode)])
+        report_error($sformatf("bench: targets %0d and %0d share a prediction word", first_target, second_target));
+      exact[first_bank(pair)][first_prediction(mode)] = 1;
+      exact[second_bank(pair)][second_prediction(mode)] = 1;
+      shift[first_bank(pair)][first_prediction(mode)] = 32 * t + (16 - w0) * 160;
+      shift[second_bank(pair)][second_prediction(mode)] = 32 * t - w0 * 160;
+    end
+
+    for (int g = 0; g < 16; g++) begin
+      source[g] = rng.inner_source_word();
+      push_src(slot, g, source[g]);
+    end
+    for (int n = 0; n < 448; n++) begin
+      bank = n / 64;
+      cand = (n / 16) % 4;
+      push_pred(bank, cand, slot, n % 16, rng.shifted_word(source[n % 16], exact[bank][cand], shift[bank][cand]));
+    end
+  endtask
+
+  task automatic target_block(int slot, int first_target, int second_target, config_t c, output int id);
+    wait_slot_free_of_queued_commands(slot);
+    load_target_block(slot, first_target, second_target, c);
+    wait_loads_taken();
+    id = block_count + cmd_queue.size();
+    push_command(rng.command(slot));
+  endtask
+
+  task automatic expect_block(int id, config_t c, string reason);
+    result_t expected;
+    if (block_state[id] != BLOCK_DONE) begin
+      report_error($sformatf("%s: block %0d has no result", reason, id));
+      return;
+    end
+    block_model(id, c, expected);
+    if (block_seen[id] != expected)
+      report_error($sformatf("%s: block %0d under REF_ENABLE 0x%02h returned %s, expected %s",
+                             reason, id, c.ref_enable, result_text(block_seen[id]), result_text(expected)));
+    if (block_seen[id] != NO_CANDIDATE && !pair_enabled(c.ref_enable, int'(block_seen[id].index) / 16))
+      report_error($sformatf("%s: block %0d selected candidate %0d, whose pair is disabled in 0x%02h",
+                             reason, id, block_seen[id].index, c.ref_enable));
+  endtask
+
+  task automatic expect_winner(int id, config_t c, int index, string reason);
+    result_t expected;
+    block_model(id, c, expected);
+    if (int'(expected.index) != index)
+      report_error($sformatf("bench: %s: block %0d wins with %s under REF_ENABLE 0x%02h, designed for %0d",
+                             reason, id, result_text(expected), c.ref_enable, index));
+  endtask
+
+  task automatic expect_mask_effect(int id, config_t a, config_t b, string reason);
+    result_t first;
+    result_t second;
+    block_model(id, a, first);
+    block_model(id, b, second);
+    if (first == second)
+      report_error($sformatf("bench: %s: block %0d gives %s under both 0x%02h and 0x%02h",
+                             reason, id, result_text(first), a.ref_enable, b.ref_enable));
+  endtask
+
+  task automatic test_ref_enable_register();
+    logic [31:0] data;
+    logic [3:0] strobe;
+    logic [6:0] mask;
+    int id;
+    standard_setup();
+
+    step_name = "reset value";
+    read_ref_enable(REF_ENABLE_RESET, "after power-up");
+
+    step_name = "reserved bits";
+    axi_write(ADDR_REF_ENABLE, 32'hFFFF_FF80);
+    read_ref_enable(7'h00, "after writing 0xFFFFFF80");
+    axi_write(ADDR_REF_ENABLE, 32'hFFFF_FFFF);
+    read_ref_enable(7'h7F, "after writing 0xFFFFFFFF");
+    axi_write(ADDR_REF_ENABLE, 32'hAAAA_AA55);
+    read_ref_enable(7'h55, "after writing 0xAAAAAA55");
+    axi_write(ADDR_REF_ENABLE, 32'h0000_002A);
+    read_ref_enable(7'h2A, "after writing 0x0000002A");
+
+    step_name = "byte strobes";
+    mask = 7'h2A;
+    for (int n = 0; n < 32; n++) begin
+      strobe = 4'(n);
+      data = {25'(rng.next()), 7'(rng.below(128))};
+      id = axi_write_async(ADDR_REF_ENABLE, data, strobe);
+      wait_write(id);
+      if (strobe[0])
+        mask = data[6:0];
+      read_ref_enable(mask, $sformatf("after writing 0x%08h with strobes %04b", data, strobe));
+    end
+
+    step_name = "neighbours";
+    axi_read(12'h01D, data);
+    axi_read(12'h01E, data);
+    axi_read(12'h020, data);
+    axi_write(12'h01F, 32'h0);
+    read_ref_enable(mask, "after writes to unaligned neighbours");
+    axi_read(ADDR_REF_HINT_1, data);
+    axi_read(ADDR_CONTROL, data);
+
+    step_name = "core reset";
+    write_ref_enable(7'h15);
+    core_reset_assert();
+    wait_cycles(RESET_ENTRY_CYCLES + 3);
+    core_reset_release();
+    read_ref_enable(REF_ENABLE_RESET, "after a core reset");
+
+    step_name = "axi reset";
+    write_ref_enable(7'h6A);
+    axi_reset_assert();
+    wait_cycles(RESET_ENTRY_CYCLES + 3);
+    axi_reset_release();
+    read_ref_enable(7'h6A, "after an axi reset");
+    finish_test();
+  endtask
+
+  task automatic test_ref_enable_masks();
+    logic [6:0] masks [20];
+    logic [6:0] mask;
+    config_t c;
+    config_t open;
+    int disabled [16];
+    int count;
+    int target;
+    int id;
+    int ids [24];
+    int targets [24];
+    standard_setup();
+    axi_write(ADDR_LAMBDA, 2);
+
+    // one reference off, forward only, backward only, single pairs, then random
+    for (int r = 0; r < 7; r++)
+      masks[r] = REF_ENABLE_RESET & ~(7'(1) << r);
+    masks[7] = 7'h0F;
+    masks[8] = 7'h70;
+    masks[9] = 7'h11;
+    masks[10] = 7'h09;
+    masks[11] = 7'h24;
+    masks[12] = 7'h48;
+    for (int m = 13; m < 20; m++)
+      masks[m] = 7'(rng.below(128));
+
+    step_name = "masks";
+    for (int m = 0; m < 20; m++) begin
+      mask = masks[m];
+      count = 0;
+      for (int p = 0; p < 16; p++)
+        if (!pair_enabled(mask, p))
+          disabled[count++] = p;
+      c = current_config();
+      target = pick_candidate(count == 0 ? rng.below(16) : disabled[rng.below(count)], 1);
+      write_ref_enable(mask);
+      target_block(m % 4, target, -1, c, id);
+      block_rule[id] = current_config();
+      ids[m] = id;
+      targets[m] = target;
+    end
+
+    // distance weighting off, then order hints off, under masks
+    step_name = "masks without distance weighting";
+    write_control(8, 0);
+    for (int m = 20; m < 24; m++) begin
+      if (m == 22)
+        write_control(0, 1);
+      mask = mask_for(rng.below(16), rng.below(16));
+      c = current_config();
+      count = 0;
+      for (int p = 0; p < 16; p++)
+        if (!pair_enabled(mask, p))
+          disabled[count++] = p;
+      target = pick_candidate(count == 0 ? rng.below(16) : disabled[rng.below(count)], 0);
+      write_ref_enable(mask);
+      target_block(m % 4, target, -1, c, id);
+      block_rule[id] = current_config();
+      ids[m] = id;
+      targets[m] = target;
+    end
+    wait_results();
+
+    step_name = "check";
+    for (int m = 0; m < 24; m++) begin
+      c = block_rule[ids[m]];
+      open = c;
+      open.ref_enable = REF_ENABLE_RESET;
+      expect_block(ids[m], c, "mask");
+      expect_winner(ids[m], open, targets[m], "all references enabled");
+      if (c.ref_enable != REF_ENABLE_RESET)
+        expect_mask_effect(ids[m], c, open, "mask against all enabled");
+    end
+    read_back_registers();
+    finish_test();
+  endtask
+
+  task automatic test_ref_enable_none();
+    logic [6:0] masks [10];
+    config_t c;
+    int ids [10];
+    int id;
+    standard_setup();
+
+    // no reference, each reference alone, and no reference with distance weighting off
+    step_name = "nothing selectable";
+    masks[0] = 7'h00;
+    for (int r = 0; r < 7; r++)
+      masks[1 + r] = 7'(1) << r;
+    masks[8] = 7'h00;
+    masks[9] = REF_ENABLE_RESET;
+    for (int m = 0; m < 10; m++) begin
+      if (m == 8)
+        write_control(8, 0);
+      write_ref_enable(masks[m]);
+      c = current_config();
+      if (m % 3 == 0)
+        run_block(m % 4, ORDER_INTERLEAVED, STYLE_NATURAL);
+      else
+        target_block(m % 4, pick_candidate(rng.below(16), 1), -1, c, id);
+      ids[m] = block_count + cmd_queue.size() - 1;
+      wait_results();
+      if (block_state[ids[m]] != BLOCK_DONE)
+        continue;
+      if (m < 9 && block_seen[ids[m]] != NO_CANDIDATE)
+        report_error($sformatf("REF_ENABLE 0x%02h: block %0d returned 0x%012h, expected all 48 bits set",
+                               masks[m], ids[m], block_seen[ids[m]]));
+      if (m == 9 && block_seen[ids[m]] == NO_CANDIDATE)
+        report_error($sformatf("block %0d with every reference enabled returned all ones", ids[m]));
+      expect_block(ids[m], c, "nothing selectable");
+    end
+
+    // back to back under an empty mask, while results are held
+    step_name = "held results";
+    write_control(8, 1);
+    write_ref_enable(7'h00);
+    res_hold_low = 1;
+    stream_blocks(3, 0, ORDER_INTERLEAVED, STYLE_NATURAL);
+    wait_cycles(2 * BLOCK_CYCLES);
+    res_hold_low = 0;
+    wait_results();
+    for (int k = 1; k <= 3; k++)
+      if (block_state[block_count - k] == BLOCK_DONE && block_seen[block_count - k] != NO_CANDIDATE)
+        report_error($sformatf("block %0d under REF_ENABLE 0 returned %s", block_count - k,
+                               result_text(block_seen[block_count - k])));
+    finish_test();
+  endtask
+
+  // writes at random points of a block: the block in flight keeps its mask and the next takes the new one
+  task automatic test_ref_enable_stream(int count, bit natural, int write_every);
+    bit streaming;
+    bit masked_first;
+    bit mask_written [MAX_BLOCKS];
+    result_t earlier_result;
+    result_t later_result;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    longint edge_seen;
+    longint worst_plain;
+    longint worst_written;
+    longint cycles;
+    int first_pair;
+    int second_pair;
+    int first_block;
+    int first_result;
+    int block;
+    int id;
+    int changed;
+    standard_setup();
+    if (!natural)
+      axi_write(ADDR_LAMBDA, 2);
+
+    first_pair = rng.below(16);
+    second_pair = pick_disjoint_pair(first_pair);
+    masked_first = 0;
+    write_ref_enable(mask_for(first_pair, second_pair));
+    first_block = block_count;
+    first_result = results_received;
+    block_rule[first_block] = current_config();
+    block_rule[first_block + 1] = current_config();
+    for (int b = 0; b < count; b++)
+      mask_written[first_block + b] = 0;
+
+    step_name = "stream";
+    streaming = 1;
+    fork
+      begin
+        config_t c;
+        int stream_id;
+        c = current_config();
+        for (int b = 0; b < count; b++)
+          if (natural)
+            run_block(b % 4, ORDER_INTERLEAVED, STYLE_NATURAL);
+          else
+            target_block(b % 4, pick_candidate(first_pair, 1), pick_candidate(second_pair, 1), c, stream_id);
+        wait_results();
+        streaming = 0;
+      end
+    join_none
+
+    for (int j = 1; j < count - 1; j++) begin
+      block = first_block + j;
+      while (results_received < first_result + j)
+        step();
+      edge_seen = edge_count;
+      block_rule[block + 1] = block_rule[block];
+      if (j % write_every != 0)
+        continue;
+
+      // the block must be waiting behind the one whose result came, or it may start after the write
+      if (block_count <= block || block_cmd_edge[block] > edge_seen - 64) begin
+        $display("note: block %0d was not queued in time, no write at its start", block);
+        continue;
+      end
+      wait_cycles(20 + rng.below(1500));
+      masked_first = !masked_first;
+      data = {25'(rng.next()), masked_first ? mask_for(second_pair, first_pair) : mask_for(first_pair, second_pair)};
+      strobe = rng.below(4) == 0 ? 4'(rng.below(16)) | 4'b0001 : 4'hF;
+      id = axi_write_async(ADDR_REF_ENABLE, data, strobe);
+      wait_write(id);
+      if (write_accept_edge[id] > edge_seen + 1600)
+        report_error($sformatf("bench: the write meant for the end of block %0d was taken late", block));
+      block_rule[block + 1] = apply_write(block_rule[block], ADDR_REF_ENABLE, data, strobe);
+      mask_written[block + 1] = 1;
+    end
+    while (streaming)
+      step();
+
+    step_name = "check";
+    changed = 0;
+    for (int b = 0; b < count; b++) begin
+      block = first_block + b;
+      expect_block(block, block_rule[block], mask_written[block] ? "first block after a mask write" : "block");
+      if (mask_written[block]) begin
+        if (!natural) begin
+          expect_mask_effect(block, block_rule[block - 1], block_rule[block], "block after the write");
+          expect_mask_effect(block - 1, block_rule[block - 1], block_rule[block], "block in flight at the write");
+        end
+        block_model(block, block_rule[block - 1], earlier_result);
+        block_model(block, block_rule[block], later_result);
+        if (earlier_result != later_result)
+          changed++;
+      end
+    end
+    $display("note: %0d blocks would have returned another result under the previous mask", changed);
+    if (changed == 0)
+      report_error("bench: no mask write changed a result");
+
+    // a block's time is the distance between results, and a write applied between two blocks costs a few cycles
+    if (natural) begin
+      worst_plain = 0;
+      worst_written = 0;
+      for (int b = 2; b < count; b++) begin
+        cycles = result_edges[first_result + b] - result_edges[first_result + b - 1];
+        if (mask_written[first_block + b] && cycles > worst_written)
+          worst_written = cycles;
+        if (!mask_written[first_block + b] && cycles > worst_plain)
+          worst_plain = cycles;
+      end
+      $display("FIGURE block_cycles %0d", worst_plain);
+      $display("FIGURE block_cycles_after_mask_write %0d", worst_written);
+      if (worst_plain == 0 || worst_written == 0)
+        report_error("too few results to measure the block time with and without a mask write");
+      if (worst_plain > BLOCK_CYCLES)
+        report_error($sformatf("steady-state block took %0d cycles, more than %0d", worst_plain, BLOCK_CYCLES));
+      if (worst_written > BLOCK_CYCLES + WRITE_APPLY_CYCLES)
+        report_error($sformatf("block after a mask write took %0d cycles, more than %0d", worst_written,
+                               BLOCK_CYCLES + WRITE_APPLY_CYCLES));
+    end
+    finish_test();
+  endtask
+
+  // two blocks back to back, and a mask write sent while the first is scored
+  task automatic boundary_case(int first_target, int second_target, logic [6:0] old_mask, logic [6:0] new_mask,
+                               output int first_id, output config_t old_config, output config_t new_config);
+    logic [31:0] status;
+    int write_id;
+    int results_before;
+    wait_results();
+    wait_axi_idle();
+    write_ref_enable(old_mask);
+    old_config = current_config();
+    new_config = apply_write(old_config, ADDR_REF_ENABLE, {25'b0, new_mask}, 4'hF);
+
+    if (first_target < 0)
+      load_block(0, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
+    else
+      load_target_block(0, first_target, -1, old_config);
+    load_target_block(1, second_target, -1, old_config);
+    wait_loads_taken();
+    first_id = block_count;
+    results_before = results_received;
+    push_command(rng.command(0));
+    push_command(rng.command(1));
+    wait_commands_taken();
+    wait_cycles(300 + rng.below(1200));
+    axi_read(ADDR_STATUS, status);
+    if (!status[0] || !status[1] || results_received != results_before)
+      report_error($sformatf("bench: STATUS 0x%0h, %0d results: the first block is not being scored with the second waiting",
+                             status, results_received - results_before));
+    write_id = axi_write_async(ADDR_REF_ENABLE, {25'(rng.next()), new_mask}, 4'hF);
+    wait_write(write_id);
+    wait_results();
+  endtask
+
+  // the winner is in the last couple, whose candidates reach the selector after the next block has started
+  task automatic test_ref_enable_tail();
+    int targets [5];
+    logic [6:0] masks [5];
+    config_t old_config;
+    config_t new_config;
+    int id;
+    standard_setup();
+    axi_write(ADDR_LAMBDA, 2);
+    targets = '{158, 159, 126, 127, 158};
+    masks = '{7'h77, 7'h6F, 7'h5F, 7'h7B, 7'h00};
+    for (int n = 0; n < 5; n++) begin
+      step_name = $sformatf("winner %0d, then 0x%02h", targets[n], masks[n]);
+      boundary_case(targets[n], targets[n], REF_ENABLE_RESET, masks[n], id, old_config, new_config);
+      expect_winner(id, old_config, targets[n], "block before the write");
+      expect_winner(id + 1, old_config, targets[n], "block after the write, old mask");
+      expect_mask_effect(id, old_config, new_config, "block before the write");
+      expect_block(id, old_config, "block before the write");
+      expect_block(id + 1, new_config, "block after the write");
+      if (block_state[id] == BLOCK_DONE && int'(block_seen[id].index) != targets[n])
+        report_error($sformatf("block %0d lost its winner %0d to the mask written after it", id, targets[n]));
+      if (block_state[id + 1] == BLOCK_DONE && int'(block_seen[id + 1].index) == targets[n])
+        report_error($sformatf("block %0d selected %0d, whose reference was disabled before it", id + 1, targets[n]));
+    end
+    finish_test();
+  endtask
+
+  // the next block's best candidate is among the first to reach the selector
+  task automatic test_ref_enable_head();
+    int targets [6];
+    logic [6:0] old_masks [6];
+    logic [6:0] new_masks [6];
+    config_t old_config;
+    config_t new_config;
+    int id;
+    standard_setup();
+    axi_write(ADDR_LAMBDA, 2);
+    targets = '{0, 1, 0, 1, 0, 1};
+    old_masks = '{7'h7F, 7'h7F, 7'h6F, 7'h00, 7'h7F, 7'h7E};
+    new_masks = '{7'h00, 7'h7E, 7'h7F, 7'h7F, 7'h6F, 7'h7F};
+    for (int n = 0; n < 6; n++) begin
+      step_name = $sformatf("0x%02h, then 0x%02h and winner %0d", old_masks[n], new_masks[n], targets[n]);
+      boundary_case(-1, targets[n], old_masks[n], new_masks[n], id, old_config, new_config);
+      if (pair_enabled(new_masks[n], 0))
+        expect_winner(id + 1, new_config, targets[n], "block after the write");
+      else
+        expect_winner(id + 1, old_config, targets[n], "block after the write, old mask");
+      expect_mask_effect(id + 1, old_config, new_config, "block after the write");
+      expect_block(id, old_config, "block before the write");
+      expect_block(id + 1, new_config, "block after the write");
+    end
+    finish_test();
+  endtask
+
+  task automatic test_ref_enable_reset_core();
+    logic [6:0] mask;
+    config_t c;
+    config_t kept;
+    int pair;
+    int target;
+    int id;
+    int read_id;
+    int write_id;
+    int results_before;
+    standard_setup();
+    axi_write(ADDR_LAMBDA, 2);
+
+    // after the reset lambda is 0 and distance weighting is off, so the target is an average candidate
+    step_name = "fill";
+    pair = rng.below(16);
+    target = pick_candidate(pair, 0);
+    mask = mask_for(pick_disjoint_pair(pair), pair);
+    load_target_block(3, target, -1, current_config());
+    for (int s = 0; s < 3; s++)
+      load_block(s, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
+    wait_loads_taken();
+    push_command(rng.command(0));
+    wait_results();
+
+    step_name = "traffic";
+    write_ref_enable(mask);
+    c = current_config();
+    results_before = results_received;
+    push_command(rng.command(1));
+    push_command(rng.command(2));
+    push_command(rng.command(0));
+    while (results_received < results_before + 1)
+      step();
+    wait_cycles(300 + rng.below(600));
+
+    step_name = "core reset";
+    core_reset_assert();
+    wait_cycles(8);
+    id = block_count + cmd_queue.size();
+    push_command(rng.command(3));
+    read_id = axi_read_async(ADDR_REF_ENABLE);
+    wait_cycles(20);
+    core_reset_release();
+
+    step_name = "after core reset";
+    wait_read(read_id);
+    if (read_data[read_id] != {25'b0, REF_ENABLE_RESET})
+      report_error($sformatf("REF_ENABLE read 0x%08h in the first access after a core reset", read_data[read_id]));
+    wait_results();
+    c = apply_core_reset(c);
+    kept = c;
+    kept.ref_enable = mask;
+    expect_winner(id, c, target, "block after the reset");
+    expect_mask_effect(id, c, kept, "block after the reset");
+    expect_block(id, c, "first block after a core reset");
+
+    // a mask write waiting at the reset is applied before the first block after it
+    step_name = "write across core reset";
+    pair = rng.below(16);
+    target = pick_candidate(pair, 0);
+    mask = mask_for(pick_disjoint_pair(pair), pair);
+    load_target_block(2, target, -1, current_config());
+    wait_loads_taken();
+    push_command(rng.command(0));
+    wait_results();
+    results_before = results_received;
+    push_command(rng.command(1));
+    wait_commands_taken();
+    wait_cycles(400 + rng.below(400));
+    write_id = axi_write_async(ADDR_REF_ENABLE, {25'(rng.next()), mask}, 4'hF);
+    while (write_status[write_id] == REQUEST_QUEUED)
+      step();
+    wait_cycles(100);
+    if (write_status[write_id] != REQUEST_ACCEPTED || results_received != results_before)
+      report_error("bench: the mask write was not waiting for the block end at the reset");
+    core_reset_assert();
+    wait_cycles(8);
+    id = block_count + cmd_queue.size();
+    push_command(rng.command(2));
+    wait_cycles(20);
+    core_reset_release();
+    wait_write(write_id);
+    read_ref_enable(mask, "write kept across a core reset");
+    wait_results();
+    c = current_config();
+    kept = c;
+    kept.ref_enable = REF_ENABLE_RESET;
+    expect_winner(id, kept, target, "block after the reset, reset mask");
+    expect_mask_effect(id, c, kept, "block after the reset");
+    expect_block(id, c, "first block after a core reset with a mask write waiting");
+    finish_test();
+  endtask
+
+  task automatic test_ref_enable_reset_axi();
+    bit streaming;
+    logic [6:0] mask;
+    logic [6:0] dropped_mask;
+    config_t c;
+    config_t dropped;
+    int first_pair;
+    int second_pair;
+    int first_block;
+    int write_id;
+    int late_write;
+    int read_id;
+    int id;
+    standard_setup();
+    axi_write(ADDR_LAMBDA, 2);
+
+    // the kept mask picks the second target, the dropped one and the reset value the first
+    first_pair = rng.below(16);
+    second_pair = pick_disjoint_pair(first_pair);
+    mask = mask_for(second_pair, first_pair);
+    dropped_mask = mask_for(first_pair, second_pair);
+    write_ref_enable(mask);
+    c = current_config();
+    dropped = apply_write(c, ADDR_REF_ENABLE, {25'b0, dropped_mask}, 4'hF);
+    first_block = block_count;
+
+    step_name = "stream";
+    streaming = 1;
+    fork
+      begin
+        for (int b = 0; b < 5; b++)
+          target_block(b % 4, pick_candidate(first_pair, 1), pick_candidate(second_pair, 1), c, id);
+        wait_results();
+        streaming = 0;
+      end
+    join_none
+    while (results_received < 1)
+      step();
+    wait_cycles(400);
+
+    step_name = "pending write";
+    write_id = axi_write_async(ADDR_REF_ENABLE, {25'(rng.next()), dropped_mask}, 4'hF);
+    while (write_status[write_id] == REQUEST_QUEUED)
+      step();
+    wait_cycles(200);
+
+    step_name = "axi reset";
+    axi_reset_assert();
+    wait_cycles(8);
+    read_id = axi_read_async(ADDR_REF_ENABLE);
+    late_write = axi_write_async(ADDR_LAMBDA, 2, 4'hF);
+    wait_cycles(24);
+    axi_reset_release();
+
+    step_name = "after axi reset";
+    wait_read(read_id);
+    if (read_data[read_id] != {25'b0, mask})
+      report_error($sformatf("REF_ENABLE read 0x%08h in the first access after an axi reset, expected 0x%08h",
+                             read_data[read_id], {25'b0, mask}));
+    if (write_status[write_id] != REQUEST_DROPPED)
+      report_error("dropped write changed state");
+    wait_write(late_write);
+    while (streaming)
+      step();
+    wait_results();
+    for (int b = 0; b < 5; b++) begin
+      expect_mask_effect(first_block + b, c, dropped, "stream block");
+      expect_block(first_block + b, c, "block around an axi reset");
+    end
+    read_ref_enable(mask, "end of run");
+    finish_test();
+  endtask
+
+  // Run the reference enable sections from a process of their own, because Verilator copies every task a
+  // process calls into it, and one process for all tests builds several times slower.
+  bit ref_enable_run = 0;
+  string ref_enable_sections[$];
+
+  initial begin
+    wait (ref_enable_run);
+    foreach (ref_enable_sections[i]) begin
+      start_section(ref_enable_sections[i], seed, 400000);
+      case (ref_enable_sections[i])
+        "ref_enable_register": test_ref_enable_register();
+        "ref_enable_masks": test_ref_enable_masks();
+        "ref_enable_none": test_ref_enable_none();
+        "ref_enable_traffic": test_ref_enable_stream(9, 0, 1);
+        "ref_enable_tail": test_ref_enable_tail();
+        "ref_enable_head": test_ref_enable_head();
+        "ref_enable_reset_core": test_ref_enable_reset_core();
+        "ref_enable_reset_axi": test_ref_enable_reset_axi();
+        "ref_enable_workload": test_ref_enable_stream(12, 1, 2);
+        default: report_error("unknown section");
+      endcase
+      end_section();
+    end
+    finish_bench();
+  end
+
   // main
 
   function automatic longint unsigned name_hash(string name);
@@ -2229,6 +2982,86 @@ module irkut_cms_tb;
     return h;
   endfunction
 
+  // what the checks know of the block and of the stimulus, as at power-up
+  task automatic clear_run_state();
+    step_name = "setup";
+    pred_gap_percent = 0;
+    src_gap_percent = 0;
+    cmd_gap_percent = 0;
+    res_ready_percent = 100;
+    axi_gap_percent = 0;
+    axi_ready_percent = 100;
+    res_hold_low = 0;
+    pred_queue.delete();
+    src_queue.delete();
+    cmd_queue.delete();
+    write_queue.delete();
+    read_queue.delete();
+    write_count = 0;
+    read_count = 0;
+    base_config = '0;
+    base_config.ref_enable = REF_ENABLE_RESET;
+    events.delete();
+    last_state_index = 0;
+    block_count = 0;
+    expect_queue.delete();
+    pred_holds.delete();
+    src_holds.delete();
+    result_edges.delete();
+    results_received = 0;
+    satd_cache_block = -1;
+    max_load_wait = 0;
+    last_pred_fire_edge = -1;
+    last_src_fire_edge = -1;
+    last_cmd_fire_edge = -1;
+    for (int s = 0; s < 4; s++) begin
+      slot_outstanding[s] = 0;
+      slot_latest_block[s] = 0;
+    end
+    for (int bank = 0; bank < 7; bank++)
+      for (int a = 0; a < 256; a++) begin
+        pred_known[bank][a] = 0;
+        pred_load_edge[bank][a] = 0;
+        pred_doubtful[bank][a] = 0;
+        earlier_pred_known[bank][a] = 0;
+        earlier_pred_edge[bank][a] = 0;
+      end
+    for (int a = 0; a < 64; a++) begin
+      src_known[a] = 0;
+      src_load_edge[a] = 0;
+      src_doubtful[a] = 0;
+      earlier_src_known[a] = 0;
+      earlier_src_edge[a] = 0;
+    end
+    for (int id = 0; id < MAX_BLOCKS; id++) begin
+      block_state[id] = 0;
+      block_doubtful_count[id] = 0;
+    end
+  endtask
+
+  // A section draws from the random stream that a run of its own name and seed would, and it gets the
+  // watchdog of such a run. The block stays idle between sections, so the power-up of the next one
+  // resets both domains with nothing in flight.
+  longint section_start_edge;
+
+  task automatic start_section(string name, int section_seed, longint edges);
+    wait_loads_taken();
+    wait_results();
+    wait_axi_idle();
+    clear_run_state();
+    section = $sformatf("%s seed %0d", name, section_seed);
+    section_failed = 0;
+    section_start_edge = edge_count;
+    rng = new(name_hash(name) ^ (64'(section_seed) * 64'h9E3779B97F4A7C15));
+    watchdog_edge = edge_count + edges;
+    $display("section %s", section);
+  endtask
+
+  task automatic end_section();
+    $display("section %s %s after %0d cycles", section, section_failed ? "failed" : "passed",
+             edge_count - section_start_edge);
+  endtask
+
   initial begin
     rst_n = 0;
     aresetn = 0;
@@ -2259,27 +3092,15 @@ module irkut_cms_tb;
     errors = 0;
     finished = 0;
     first_error = "";
-    step_name = "setup";
-    pred_gap_percent = 0;
-    src_gap_percent = 0;
-    cmd_gap_percent = 0;
-    res_ready_percent = 100;
-    axi_gap_percent = 0;
-    axi_ready_percent = 100;
-    res_hold_low = 0;
+    section = "";
+    section_failed = 0;
+    failed_sections = "";
     write_phase = 0;
     read_phase = 0;
     aw_done = 0;
     w_done = 0;
     write_restart = 0;
     read_restart = 0;
-    write_count = 0;
-    read_count = 0;
-    base_config = '0;
-    last_state_index = 0;
-    block_count = 0;
-    results_received = 0;
-    satd_cache_block = -1;
     core_low_count = 0;
     axi_low_count = 0;
     core_release_edge = -1000;
@@ -2296,11 +3117,7 @@ module irkut_cms_tb;
     previous_r_fire = 0;
     pred_wait = 0;
     src_wait = 0;
-    max_load_wait = 0;
     last_edge_was_axi = 0;
-    last_pred_fire_edge = -1;
-    last_src_fire_edge = -1;
-    last_cmd_fire_edge = -1;
     pred_fire = 0;
     src_fire = 0;
     cmd_fire = 0;
@@ -2312,34 +3129,14 @@ module irkut_cms_tb;
     r_fire = 0;
     for (int p = 0; p < 6; p++)
       first_deadline[p] = 0;
-    for (int s = 0; s < 4; s++) begin
-      slot_outstanding[s] = 0;
-      slot_latest_block[s] = 0;
-    end
-    for (int bank = 0; bank < 7; bank++)
-      for (int a = 0; a < 256; a++) begin
-        pred_known[bank][a] = 0;
-        pred_load_edge[bank][a] = 0;
-        pred_doubtful[bank][a] = 0;
-        earlier_pred_known[bank][a] = 0;
-        earlier_pred_edge[bank][a] = 0;
-      end
-    for (int a = 0; a < 64; a++) begin
-      src_known[a] = 0;
-      src_load_edge[a] = 0;
-      src_doubtful[a] = 0;
-      earlier_src_known[a] = 0;
-      earlier_src_edge[a] = 0;
-    end
-    for (int id = 0; id < MAX_BLOCKS; id++) begin
-      block_state[id] = 0;
-      block_doubtful_count[id] = 0;
-    end
+    clear_run_state();
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("seeds=%d", seeds) || seeds < 1)
+      seeds = 1;
     rng = new(name_hash(test_name) ^ (64'(seed) * 64'h9E3779B97F4A7C15));
     watchdog_edge = test_name == "hints" ? 400000 : 120000;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
@@ -2354,8 +3151,28 @@ module irkut_cms_tb;
       "config_stream": test_config_stream();
       "directed": test_directed();
       "ordering": test_ordering();
-      "backpressure": test_backpressure();
+      "backpressure": begin
+        for (int s = seed; s < seed + seeds; s++) begin
+          if (seeds > 1)
+            start_section(test_name, s, 120000);
+          test_backpressure();
+          if (seeds > 1)
+            end_section();
+        end
+        finish_bench();
+      end
       "hints": test_hints();
+      "ref_enable": begin
+        ref_enable_sections = '{"ref_enable_register", "ref_enable_masks", "ref_enable_none", "ref_enable_traffic",
+                                "ref_enable_tail", "ref_enable_head", "ref_enable_reset_core", "ref_enable_reset_axi",
+                                "ref_enable_workload"};
+        ref_enable_run = 1;
+      end
+      "ref_enable_register", "ref_enable_masks", "ref_enable_none", "ref_enable_traffic", "ref_enable_tail",
+      "ref_enable_head", "ref_enable_reset_core", "ref_enable_reset_axi", "ref_enable_workload": begin
+        ref_enable_sections = '{test_name};
+        ref_enable_run = 1;
+      end
       default: begin
         report_error($sformatf("unknown test %s", test_name));
         finish_bench();
diff --git a/tb/irkut_cms_tb_pkg.sv b/tb/irkut_cms_tb_pkg.sv
index e960d6b..43eccf8 100644
--- a/tb/irkut_cms_tb_pkg.sv
+++ b/tb/irkut_cms_tb_pkg.sv
@@ -13,6 +13,7 @@ package irkut_cms_tb_pkg;
   localparam logic [11:0] ADDR_CUR_HINT = 12'h010;
   localparam logic [11:0] ADDR_REF_HINT_0 = 12'h014;
   localparam logic [11:0] ADDR_REF_HINT_1 = 12'h018;
+  localparam logic [11:0] ADDR_REF_ENABLE = 12'h01C;
   localparam logic [11:0] ADDR_REF_RATE = 12'h100;
   localparam logic [11:0] ADDR_MODE_RATE = 12'h200;
   localparam logic [11:0] ADDR_WEIGHT_RATE = 12'h300;
@@ -20,6 +21,11 @@ package irkut_cms_tb_pkg;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  localparam logic [6:0] REF_ENABLE_RESET = 7'h7F;
+
+  // the result word of a block none of whose candidates can be selected
+  localparam logic [47:0] NO_CANDIDATE = '1;
+
   // av1 reference frame numbers, as in the command's neighbour fields
   localparam int INTRA = 0;
   localparam int LAST = 1;
@@ -38,6 +44,7 @@ package irkut_cms_tb_pkg;
     logic [23:0] lambda;
     logic [3:0] order_hint_bits;
     logic dist_en;
+    logic [6:0] ref_enable;
   } config_t;
 
   typedef struct packed {
@@ -176,6 +183,15 @@ package irkut_cms_tb_pkg;
     return c.dist_en && c.order_hint_bits != 0;
   endfunction
 
+  function automatic bit pair_enabled(logic [6:0] ref_enable, int pair);
+    return ref_enable[first_bank(pair)] && ref_enable[second_bank(pair)];
+  endfunction
+
+  function automatic bit pairs_disjoint(int a, int b);
+    return first_bank(a) != first_bank(b) && first_bank(a) != second_bank(b)
+           && second_bank(a) != first_bank(b) && second_bank(a) != second_bank(b);
+  endfunction
+
   // neighbour contexts
 
   function automatic int neighbour_field(logic [63:0] cmd, int side, int field);
@@ -387,7 +403,8 @@ package irkut_cms_tb_pkg;
   function automatic bit register_exists(logic [11:0] addr);
     /*verilator no_inline_task*/
     case (addr)
-      ADDR_ID, ADDR_STATUS, ADDR_CONTROL, ADDR_LAMBDA, ADDR_CUR_HINT, ADDR_REF_HINT_0, ADDR_REF_HINT_1:
+      ADDR_ID, ADDR_STATUS, ADDR_CONTROL, ADDR_LAMBDA, ADDR_CUR_HINT, ADDR_REF_HINT_0, ADDR_REF_HINT_1,
+      ADDR_REF_ENABLE:
         return 1;
       default:
         return rate_entry(addr) >= 0;
@@ -409,6 +426,7 @@ package irkut_cms_tb_pkg;
       ADDR_CUR_HINT: return {24'b0, c.cur_hint};
       ADDR_REF_HINT_0: return {c.ref_hint[3], c.ref_hint[2], c.ref_hint[1], c.ref_hint[0]};
       ADDR_REF_HINT_1: return {8'b0, c.ref_hint[6], c.ref_hint[5], c.ref_hint[4]};
+      ADDR_REF_ENABLE: return {25'b0, c.ref_enable};
       default: begin
         entry = rate_entry(addr);
         if (entry >= 0)
@@ -436,6 +454,7 @@ package irkut_cms_tb_pkg;
       ADDR_CUR_HINT: c.cur_hint = value[7:0];
       ADDR_REF_HINT_0: {c.ref_hint[3], c.ref_hint[2], c.ref_hint[1], c.ref_hint[0]} = value;
       ADDR_REF_HINT_1: {c.ref_hint[6], c.ref_hint[5], c.ref_hint[4]} = value[23:0];
+      ADDR_REF_ENABLE: c.ref_enable = value[6:0];
       default: begin
         entry = rate_entry(addr);
         if (entry >= 0) begin
@@ -455,6 +474,7 @@ package irkut_cms_tb_pkg;
     c.lambda = 0;
     c.cur_hint = 0;
     c.ref_hint = '0;
+    c.ref_enable = REF_ENABLE_RESET;
     return c;
   endfunction
 
@@ -553,6 +573,25 @@ package irkut_cms_tb_pkg;
       return value;
     endfunction
 
+    // a source away from both clip levels, so a target can blend to it exactly
+    function logic [255:0] inner_source_word();
+      logic [255:0] value;
+      for (int k = 0; k < 16; k++)
+        value[16 * k +: 16] = {6'(below(64)), 10'(200 + below(600))};
+      return value;
+    endfunction
+
+    // the source times 16, plus the shift or noise of that amplitude
+    function logic [255:0] shifted_word(logic [255:0] source, bit exact, int shift);
+      logic [255:0] value;
+      int sample;
+      for (int k = 0; k < 16; k++) begin
+        sample = 16 * int'(source[16 * k +: 10]) + (exact ? shift : below(2 * shift + 1) - shift);
+        value[16 * k +: 16] = 16'(sample);
+      end
+      return value;
+    endfunction
+
     function logic [6:0] neighbour();
       int ref0;
       int ref1;
