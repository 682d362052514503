`timescale 1ns/1ps

module irkut_cms_tb;
  import irkut_cms_tb_pkg::*;

  localparam int MAX_BLOCKS = 160;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_READS = 1024;
  localparam int VECTOR_LINES = 32768;
  localparam int BLOCK_CYCLES = 2048;
  localparam int COUPLE_CYCLES = BLOCK_CYCLES / 8;
  localparam int RESET_ENTRY_CYCLES = 5;
  localparam int RESET_EXIT_CYCLES = 5;
  localparam int LOAD_WAIT_LIMIT = 2;
  localparam int PHASE_RESUME_CYCLES = RESET_EXIT_CYCLES + 5;
  localparam int ERROR_LIMIT = 30;
  localparam int MAX_DOUBTFUL = 4;
  localparam int SWEEP_RESETS = 12;

  localparam int ORDER_INTERLEAVED = 0;
  localparam int ORDER_BANK_MAJOR = 1;
  localparam int ORDER_PRED_MAJOR = 2;
  localparam int ORDER_RANDOM = 3;

  localparam int BLOCK_OUTSTANDING = 1;
  localparam int BLOCK_DONE = 2;
  localparam int BLOCK_FLUSHED = 3;

  localparam int REQUEST_QUEUED = 0;
  localparam int REQUEST_ACCEPTED = 1;
  localparam int REQUEST_ANSWERED = 2;
  localparam int REQUEST_DROPPED = 3;

  typedef struct packed {
    logic [2:0] bank;
    logic [1:0] cand;
    logic [5:0] word;
    logic [255:0] data;
  } pred_load_t;

  typedef struct packed {
    logic [5:0] word;
    logic [255:0] data;
  } src_load_t;

  typedef struct packed {
    logic [63:0] cmd;
    logic has_expect;
    logic [7:0] index;
    logic [39:0] cost;
  } command_t;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int id;
  } axi_request_t;

  typedef struct packed {
    int kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    longint accept_edge;
    logic applied;
    int write_id;
  } config_event_t;

  // ports

  logic clk;
  logic rst_n;
  logic aresetn;
  logic pred_valid;
  logic pred_ready;
  logic [255:0] pred_data;
  logic [2:0] pred_bank;
  logic [1:0] pred_cand;
  logic [5:0] pred_word;
  logic src_valid;
  logic src_ready;
  logic [255:0] src_data;
  logic [5:0] src_word;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic res_valid;
  logic res_ready;
  logic [47:0] res_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic aclk_phase;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  irkut_cms dut (
    .clk(clk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_bank(pred_bank),
    .pred_cand(pred_cand),
    .pred_word(pred_word),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_word(src_word),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .aclk_phase(aclk_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state

  bench_random rng;

  real period_ns;
  string test_name;
  int seed;
  longint edge_count;
  longint watchdog_edge;
  int errors;
  bit finished;
  string first_error;
  string step_name;

  // reporting

  task automatic report_error(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ERROR edge %0d [%s]: %s", edge_count + 1, step_name, message);
    if (errors == ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  // the calling process runs on after $finish in Verilator, so later messages are muted
  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
      $fatal(1, "bench failed");
    end
  endtask

  // driver settings

  int pred_gap_percent;
  int src_gap_percent;
  int cmd_gap_percent;
  int res_ready_percent;
  int axi_gap_percent;
  int axi_ready_percent;
  bit res_hold_low;

  pred_load_t pred_queue[$];
  src_load_t src_queue[$];
  command_t cmd_queue[$];
  axi_request_t write_queue[$];
  axi_request_t read_queue[$];

  // handshakes seen at the coming edge

  bit pred_fire;
  bit src_fire;
  bit cmd_fire;
  bit res_fire;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  bit axi_edge;
  bit last_edge_was_axi;

  // axi master state

  int write_phase;
  bit aw_done;
  bit w_done;
  axi_request_t write_current;
  bit write_restart;
  int read_phase;
  axi_request_t read_current;
  bit read_restart;
  int write_count;
  int read_count;
  int write_status [MAX_WRITES];
  longint write_accept_edge [MAX_WRITES];
  int read_status [MAX_READS];
  logic [31:0] read_data [MAX_READS];
  logic [1:0] read_resp [MAX_READS];
  int read_lo [MAX_READS];
  int read_hi [MAX_READS];
  longint read_accept_edge [MAX_READS];

  // configuration events

  config_t base_config;
  config_event_t events[$];
  int last_state_index;

  // shadow memories

  logic [255:0] shadow_pred [7][256];
  bit pred_known [7][256];
  longint pred_load_edge [7][256];
  logic [255:0] shadow_src [64];
  bit src_known [64];
  longint src_load_edge [64];

  // the word that stood before the newest load, for loads that a core reset may have lost
  logic [255:0] earlier_pred [7][256];
  bit earlier_pred_known [7][256];
  longint earlier_pred_edge [7][256];
  bit pred_doubtful [7][256];
  logic [255:0] earlier_src [64];
  bit earlier_src_known [64];
  longint earlier_src_edge [64];
  bit src_doubtful [64];

  // blocks

  int block_count;
  logic [63:0] block_cmd [MAX_BLOCKS];
  int block_slot [MAX_BLOCKS];
  longint block_cmd_edge [MAX_BLOCKS];
  int block_lo [MAX_BLOCKS];
  bit block_known [MAX_BLOCKS];
  bit block_has_expect [MAX_BLOCKS];
  result_t block_expect [MAX_BLOCKS];
  int block_state [MAX_BLOCKS];
  int block_config_index [MAX_BLOCKS];
  result_t block_seen [MAX_BLOCKS];
  logic [255:0] snap_pred [MAX_BLOCKS][7][64];
  logic [255:0] snap_src [MAX_BLOCKS][16];
  int block_doubtful_count [MAX_BLOCKS];
  int block_doubtful_place [MAX_BLOCKS][MAX_DOUBTFUL];
  logic [255:0] block_doubtful_word [MAX_BLOCKS][MAX_DOUBTFUL][2];
  int expect_queue[$];
  int slot_outstanding [4];
  int slot_latest_block [4];
  int pred_holds[$];
  int src_holds[$];
  longint result_edges[$];
  int results_received;
  longint last_pred_fire_edge;
  longint last_src_fire_edge;
  longint last_cmd_fire_edge;

  // reset tracking

  int core_low_count;
  int axi_low_count;
  bit core_sure;
  bit axi_sure;
  bit core_busy;
  bit axi_busy;
  longint core_release_edge;
  longint axi_release_edge;
  longint both_low_edge;
  longint first_deadline [6];
  bit previous_phase;
  int both_low_count;
  bit phase_resuming;

  // output stability

  bit previous_res_valid;
  bit previous_res_fire;
  logic [47:0] previous_res_data;
  bit previous_b_valid;
  bit previous_b_fire;
  logic [1:0] previous_b_resp;
  bit previous_r_valid;
  bit previous_r_fire;
  logic [33:0] previous_r_payload;

  int pred_wait;
  int src_wait;
  int max_load_wait;

  // model

  int satd_cache [2048];
  bit satd_cached [2048];
  int satd_cache_block;

  function automatic int group_satd(int diff [16]);
    int rows [16];
    int total;
    int s0;
    int s1;
    int s2;
    int s3;
    for (int r = 0; r < 4; r++) begin
      s0 = diff[4 * r] + diff[4 * r + 1];
      s1 = diff[4 * r] - diff[4 * r + 1];
      s2 = diff[4 * r + 2] + diff[4 * r + 3];
      s3 = diff[4 * r + 2] - diff[4 * r + 3];
      rows[4 * r] = s0 + s2;
      rows[4 * r + 1] = s1 + s3;
      rows[4 * r + 2] = s0 - s2;
      rows[4 * r + 3] = s1 - s3;
    end
    total = 0;
    for (int c = 0; c < 4; c++) begin
      s0 = rows[c] + rows[4 + c];
      s1 = rows[c] - rows[4 + c];
      s2 = rows[8 + c] + rows[12 + c];
      s3 = rows[8 + c] - rows[12 + c];
      total += abs_int(s0 + s2) + abs_int(s1 + s3) + abs_int(s0 - s2) + abs_int(s1 - s3);
    end
    return total;
  endfunction

  // loops run over more than 64 steps so that Verilator does not unroll them
  function automatic int block_satd(int id, int pair, int mode, int w0);
    int diff [16];
    int total;
    int entry;
    int g;
    int k;
    logic [255:0] word0;
    logic [255:0] word1;
    logic [255:0] source;
    if (satd_cache_block != id) begin
      for (int n = 0; n < 2048; n++)
        satd_cached[n] = 0;
      satd_cache_block = id;
    end
    entry = 16 * (8 * pair + mode) + w0;
    if (satd_cached[entry])
      return satd_cache[entry];
    total = 0;
    word0 = '0;
    word1 = '0;
    source = '0;
    for (int n = 0; n < 256; n++) begin
      g = n / 16;
      k = n % 16;
      if (k == 0) begin
        word0 = snap_pred[id][first_bank(pair)][16 * first_prediction(mode) + g];
        word1 = snap_pred[id][second_bank(pair)][16 * second_prediction(mode) + g];
        source = snap_src[id][g];
      end
      diff[k] = blend_sample(extend_sample(word0[16 * k +: 16]), extend_sample(word1[16 * k +: 16]), w0)
                - int'(source[16 * k +: 10]);
      if (k == 15)
        total += group_satd(diff);
    end
    satd_cache[entry] = total;
    satd_cached[entry] = 1;
    return total;
  endfunction

  function automatic result_t model_result(int id, config_t c, bit unmasked);
    result_t best;
    longint cost;
    longint best_cost;
    bit found;
    bit odd_allowed;
    int w0;
    int pair;
    int mode;
    int weighting;
    odd_allowed = unmasked || distance_in_effect(c);
    found = 0;
    best_cost = 0;
    best = '0;
    w0 = 8;
    for (int index = 0; index < 256; index++) begin
      pair = index / 16;
      mode = (index / 2) % 8;
      weighting = index % 2;
      if (index % 16 == 0)
        w0 = distance_weight(c, pair);
      if (weighting == 1 && !odd_allowed)
        continue;
      cost = 256 * longint'(block_satd(id, pair, mode, weighting == 1 ? w0 : 8))
             + longint'(c.lambda) * longint'(candidate_rate(c, block_cmd[id], pair, mode, weighting));
      if (!found || cost < best_cost) begin
        found = 1;
        best_cost = cost;
        best.index = 8'(index);
        best.cost = 40'(cost);
      end
    end
    return best;
  endfunction

  function automatic string candidate_terms(int id, config_t c, int index);
    int pair;
    int mode;
    int weighting;
    int w0;
    int satd;
    int rate;
    pair = index / 16;
    mode = (index / 2) % 8;
    weighting = index % 2;
    w0 = weighting == 1 ? distance_weight(c, pair) : 8;
    satd = block_satd(id, pair, mode, w0);
    rate = candidate_rate(c, block_cmd[id], pair, mode, weighting);
    return $sformatf("candidate %0d: w0 %0d, satd %0d, rate %0d, lambda %0d, cost %0d",
                     index, w0, satd, rate, c.lambda, 256 * longint'(satd) + longint'(c.lambda) * longint'(rate));
  endfunction

  // configuration replay

  function automatic config_t apply_event(config_t c, config_event_t ev);
    if (ev.kind == 1)
      return apply_core_reset(c);
    return apply_write(c, ev.addr, ev.data, ev.strobe);
  endfunction

  function automatic config_t state_at(int k);
    config_t c;
    c = base_config;
    for (int i = 0; i < k && i < events.size(); i++)
      c = apply_event(c, events[i]);
    return c;
  endfunction

  function automatic int prefix_before(longint limit);
    int k;
    k = 0;
    while (k < events.size() && events[k].accept_edge < limit)
      k++;
    return k;
  endfunction

  function automatic int applied_prefix();
    int k;
    k = 0;
    while (k < events.size() && events[k].applied)
      k++;
    return k;
  endfunction

  function automatic config_t current_config();
    return state_at(events.size());
  endfunction

  // results

  function automatic string result_text(result_t r);
    return $sformatf("index %0d cost %0d", r.index, r.cost);
  endfunction

  // bit i of choice picks the earlier word for the block's i-th doubtful word
  task automatic choose_words(int id, int choice);
    int place;
    if (block_doubtful_count[id] == 0)
      return;
    for (int i = 0; i < block_doubtful_count[id]; i++) begin
      place = block_doubtful_place[id][i];
      if (place < 448)
        snap_pred[id][place / 64][place % 64] = block_doubtful_word[id][i][(choice >> i) & 1];
      else
        snap_src[id][place - 448] = block_doubtful_word[id][i][(choice >> i) & 1];
    end
    satd_cache_block = -1;
  endtask

  task automatic check_block(int id, result_t seen, longint e);
    config_t c;
    result_t expected;
    result_t first_expected;
    int lo;
    int hi;
    int matched;
    int combo;

    if (block_has_expect[id] && seen != block_expect[id])
      report_error($sformatf("block %0d (slot %0d): vector file expects %s, seen %s",
                             id, block_slot[id], result_text(block_expect[id]), result_text(seen)));

    if (!block_known[id]) begin
      report_error($sformatf("block %0d (slot %0d) uses words that were never loaded or were lost in a reset",
                             id, block_slot[id]));
      return;
    end

    lo = block_lo[id] > last_state_index ? block_lo[id] : last_state_index;
    hi = prefix_before(e - BLOCK_CYCLES);
    if (hi < lo)
      hi = lo;
    if (hi > events.size())
      hi = events.size();
    if (lo > hi)
      lo = hi;

    matched = -1;
    first_expected = '0;
    for (combo = 0; combo < (1 << block_doubtful_count[id]) && matched < 0; combo++) begin
      choose_words(id, combo);
      c = state_at(lo);
      for (int k = lo; k <= hi; k++) begin
        if (k > lo)
          c = apply_event(c, events[k - 1]);
        if (c.rate_known != '1) begin
          if (block_has_expect[id]) begin
            $display("note: block %0d scored with rate entries the vectors never wrote, own model not used", id);
            return;
          end
          report_error($sformatf("block %0d scored before every rate entry was written", id));
          return;
        end
        expected = model_result(id, c, 0);
        if (k == lo && combo == 0)
          first_expected = expected;
        if (expected == seen) begin
          matched = k;
          break;
        end
      end
    end
    if (block_doubtful_count[id] != 0)
      $display("note: block %0d had %0d words in flight at a core reset, result matches %s",
               id, block_doubtful_count[id], matched < 0 ? "no choice" : $sformatf("choice %0d", combo - 1));
    if (matched < 0)
      choose_words(id, 0);

    block_seen[id] = seen;
    if (block_has_expect[id]) begin
      if (seen != block_expect[id] && errors <= ERROR_LIMIT) begin
        c = state_at(lo);
        $display("  model %s", candidate_terms(id, c, block_expect[id].index));
        $display("  model %s", candidate_terms(id, c, seen.index));
      end
      if (first_expected != block_expect[id])
        report_error($sformatf("block %0d: own model gives %s, vector file %s",
                               id, result_text(first_expected), result_text(block_expect[id])));
      block_config_index[id] = matched >= 0 ? matched : lo;
      return;
    end

    if (matched < 0) begin
      report_error($sformatf("block %0d (slot %0d, command at edge %0d): seen %s, expected %s%s",
                             id, block_slot[id], block_cmd_edge[id], result_text(seen), result_text(first_expected),
                             hi > lo ? $sformatf(" or one of %0d later configurations", hi - lo) : ""));
      if (errors <= ERROR_LIMIT) begin
        c = state_at(lo);
        $display("  model %s", candidate_terms(id, c, first_expected.index));
        $display("  model %s", candidate_terms(id, c, seen.index));
      end
      block_config_index[id] = lo;
      return;
    end
    block_config_index[id] = matched;
    last_state_index = matched;
  endtask

  // monitor: loads, commands and results

  task automatic accept_pred_load(longint e);
    int slot;
    int addr;
    slot = int'(pred_word[5:4]);
    addr = 64 * slot + 16 * int'(pred_cand) + int'(pred_word[3:0]);
    last_pred_fire_edge = e;
    if (pred_bank != 3'd7) begin
      earlier_pred[pred_bank][addr] = shadow_pred[pred_bank][addr];
      earlier_pred_known[pred_bank][addr] = pred_known[pred_bank][addr] && !pred_doubtful[pred_bank][addr];
      earlier_pred_edge[pred_bank][addr] = pred_load_edge[pred_bank][addr];
      shadow_pred[pred_bank][addr] = pred_data;
      pred_known[pred_bank][addr] = 1;
      pred_doubtful[pred_bank][addr] = 0;
      pred_load_edge[pred_bank][addr] = e;
    end
    if (slot_outstanding[slot] != 0)
      pred_holds.push_back(slot_latest_block[slot]);
  endtask

  task automatic accept_src_load(longint e);
    int slot;
    int addr;
    slot = int'(src_word[5:4]);
    addr = int'(src_word);
    last_src_fire_edge = e;
    earlier_src[addr] = shadow_src[addr];
    earlier_src_known[addr] = src_known[addr] && !src_doubtful[addr];
    earlier_src_edge[addr] = src_load_edge[addr];
    shadow_src[addr] = src_data;
    src_known[addr] = 1;
    src_doubtful[addr] = 0;
    src_load_edge[addr] = e;
    if (slot_outstanding[slot] != 0)
      src_holds.push_back(slot_latest_block[slot]);
  endtask

  // places 0 to 447 are bank words (64 x bank + word of the slot), 448 to 463 source groups
  function automatic bit add_doubtful_word(int id, int place, logic [255:0] newest, logic [255:0] earlier);
    int i;
    i = block_doubtful_count[id];
    if (i == MAX_DOUBTFUL)
      return 0;
    block_doubtful_place[id][i] = place;
    block_doubtful_word[id][i][0] = newest;
    block_doubtful_word[id][i][1] = earlier;
    block_doubtful_count[id] = i + 1;
    return 1;
  endfunction

  task automatic accept_command(longint e);
    int id;
    int slot;
    bit known;
    command_t item;
    last_cmd_fire_edge = e;
    if (block_count >= MAX_BLOCKS) begin
      report_error("bench: too many blocks in one run");
      return;
    end
    if (cmd_queue.size() == 0) begin
      report_error("bench: command accepted with nothing queued");
      return;
    end
    item = cmd_queue[0];
    id = block_count;
    block_count++;
    slot = int'(item.cmd[1:0]);
    known = 1;
    block_doubtful_count[id] = 0;
    for (int n = 0; n < 448; n++) begin
      snap_pred[id][n / 64][n % 64] = shadow_pred[n / 64][64 * slot + n % 64];
      known &= pred_known[n / 64][64 * slot + n % 64];
      if (pred_doubtful[n / 64][64 * slot + n % 64])
        known &= add_doubtful_word(id, n, shadow_pred[n / 64][64 * slot + n % 64],
                                 earlier_pred[n / 64][64 * slot + n % 64]);
    end
    for (int g = 0; g < 16; g++) begin
      snap_src[id][g] = shadow_src[16 * slot + g];
      known &= src_known[16 * slot + g];
      if (src_doubtful[16 * slot + g])
        known &= add_doubtful_word(id, 448 + g, shadow_src[16 * slot + g], earlier_src[16 * slot + g]);
    end
    block_cmd[id] = item.cmd;
    block_slot[id] = slot;
    block_cmd_edge[id] = e;
    block_lo[id] = prefix_before(e);
    block_known[id] = known;
    block_has_expect[id] = item.has_expect;
    block_expect[id].index = item.index;
    block_expect[id].cost = item.cost;
    block_state[id] = BLOCK_OUTSTANDING;
    slot_outstanding[slot]++;
    slot_latest_block[slot] = id;
    expect_queue.push_back(id);
  endtask

  task automatic accept_result(longint e);
    int id;
    result_t seen;
    seen = res_data;
    result_edges.push_back(e);
    results_received++;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("result %s with no block outstanding", result_text(seen)));
      return;
    end
    id = expect_queue.pop_front();
    block_state[id] = BLOCK_DONE;
    slot_outstanding[block_slot[id]]--;
    check_block(id, seen, e);
  endtask

  // monitor: axi

  task automatic write_accepted(longint e);
    config_event_t ev;
    write_status[write_current.id] = REQUEST_ACCEPTED;
    write_accept_edge[write_current.id] = e;
    if (register_writable(write_current.addr)) begin
      ev.kind = 0;
      ev.addr = write_current.addr;
      ev.data = write_current.data;
      ev.strobe = write_current.strobe;
      ev.accept_edge = e;
      ev.applied = 0;
      ev.write_id = write_current.id;
      events.push_back(ev);
    end
  endtask

  task automatic write_answered();
    logic [1:0] expected;
    int index;
    expected = register_writable(write_current.addr) ? RESP_OKAY : RESP_SLVERR;
    if (write_status[write_current.id] != REQUEST_ACCEPTED)
      report_error($sformatf("write response for a write that is not outstanding (address 0x%03h)", write_current.addr));
    if (axi_bresp != expected)
      report_error($sformatf("write to 0x%03h answered %0d, expected %0d", write_current.addr, axi_bresp, expected));
    write_status[write_current.id] = REQUEST_ANSWERED;
    index = -1;
    for (int i = 0; i < events.size(); i++)
      if (events[i].kind == 0 && events[i].write_id == write_current.id)
        index = i;
    if (index >= 0) begin
      for (int i = 0; i < index; i++)
        if (!events[i].applied)
          report_error("write answered before an earlier write");
      events[index].applied = 1;
    end
  endtask

  task automatic read_accepted(longint e);
    read_status[read_current.id] = REQUEST_ACCEPTED;
    read_accept_edge[read_current.id] = e;
    read_lo[read_current.id] = applied_prefix();
    read_hi[read_current.id] = prefix_before(e);
  endtask

  task automatic read_answered();
    int id;
    int entry;
    bit matched;
    config_t c;
    logic [11:0] addr;
    logic [31:0] expected;
    id = read_current.id;
    addr = read_current.addr;
    if (read_status[id] != REQUEST_ACCEPTED)
      report_error($sformatf("read data for a read that is not outstanding (address 0x%03h)", addr));
    read_status[id] = REQUEST_ANSWERED;
    read_data[id] = axi_rdata;
    read_resp[id] = axi_rresp;
    if (!register_exists(addr)) begin
      if (axi_rresp != RESP_SLVERR)
        report_error($sformatf("read of unmapped 0x%03h answered %0d, expected SLVERR", addr, axi_rresp));
      return;
    end
    if (axi_rresp != RESP_OKAY) begin
      report_error($sformatf("read of 0x%03h answered %0d, expected OKAY", addr, axi_rresp));
      return;
    end
    if (addr == ADDR_STATUS) begin
      if (axi_rdata[31:4] != 0)
        report_error($sformatf("STATUS reserved bits read 0x%08h", axi_rdata));
      return;
    end
    entry = rate_entry(addr);
    c = state_at(read_lo[id]);
    matched = 0;
    expected = register_value(c, addr);
    for (int k = read_lo[id]; k <= read_hi[id]; k++) begin
      if (k > read_lo[id])
        c = apply_event(c, events[k - 1]);
      if (entry >= 0 && !c.rate_known[entry])
        matched = 1;
      if (register_value(c, addr) == axi_rdata)
        matched = 1;
    end
    if (!matched)
      report_error($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h%s", addr, axi_rdata, expected,
                             read_hi[id] > read_lo[id] ? " or a later value" : ""));
  endtask

  // load waits

  function automatic bit path_held(int path);
    int i;
    i = 0;
    if (path == 0) begin
      while (i < pred_holds.size())
        if (block_state[pred_holds[i]] != BLOCK_OUTSTANDING)
          pred_holds.delete(i);
        else
          i++;
      return pred_holds.size() != 0;
    end
    while (i < src_holds.size())
      if (block_state[src_holds[i]] != BLOCK_OUTSTANDING)
        src_holds.delete(i);
      else
        i++;
    return src_holds.size() != 0;
  endfunction

  task automatic check_load_waits();
    if (pred_valid && !pred_ready && !core_busy && !path_held(0) && slot_outstanding[pred_word[5:4]] == 0) begin
      pred_wait++;
      if (pred_wait > max_load_wait)
        max_load_wait = pred_wait;
      if (pred_wait == LOAD_WAIT_LIMIT + 1)
        report_error($sformatf("prediction load (bank %0d word 0x%02h) waited more than %0d cycles with no hold",
                               pred_bank, pred_word, LOAD_WAIT_LIMIT));
    end else
      pred_wait = 0;
    if (src_valid && !src_ready && !core_busy && !path_held(1) && slot_outstanding[src_word[5:4]] == 0) begin
      src_wait++;
      if (src_wait > max_load_wait)
        max_load_wait = src_wait;
      if (src_wait == LOAD_WAIT_LIMIT + 1)
        report_error($sformatf("source load (word 0x%02h) waited more than %0d cycles with no hold",
                               src_word, LOAD_WAIT_LIMIT));
    end else
      src_wait = 0;
  endtask

  // monitor: one call per clock edge, a quarter period before it

  task automatic arm_first_access(bit core_side);
    if (core_side) begin
      if (pred_valid)
        first_deadline[0] = edge_count + 1 + RESET_EXIT_CYCLES;
      if (src_valid)
        first_deadline[1] = edge_count + 1 + RESET_EXIT_CYCLES;
      if (cmd_valid)
        first_deadline[2] = edge_count + 1 + RESET_EXIT_CYCLES;
    end
    if (axi_awvalid)
      first_deadline[3] = edge_count + 1 + RESET_EXIT_CYCLES;
    if (axi_wvalid)
      first_deadline[4] = edge_count + 1 + RESET_EXIT_CYCLES;
    if (axi_arvalid)
      first_deadline[5] = edge_count + 1 + RESET_EXIT_CYCLES;
  endtask

  task automatic check_first_access(longint e);
    bit fired [6];
    string names [6];
    fired = '{pred_fire, src_fire, cmd_fire, aw_fire, w_fire, ar_fire};
    names = '{"pred", "src", "cmd", "axi_aw", "axi_w", "axi_ar"};
    for (int p = 0; p < 6; p++)
      if (first_deadline[p] != 0) begin
        if (fired[p])
          first_deadline[p] = 0;
        else if (e >= first_deadline[p]) begin
          report_error($sformatf("%s access held through the reset was not accepted within %0d cycles of its release",
                                 names[p], RESET_EXIT_CYCLES));
          first_deadline[p] = 0;
        end
      end
  endtask

  task automatic sample_point();
    longint e;
    e = edge_count + 1;

    // resets
    if (!rst_n) begin
      core_low_count++;
      core_sure = core_low_count > RESET_ENTRY_CYCLES;
    end else begin
      core_sure = core_low_count > RESET_ENTRY_CYCLES;
      if (core_low_count != 0) begin
        core_release_edge = e;
        arm_first_access(1);
      end
      core_low_count = 0;
    end
    if (!aresetn) begin
      axi_low_count++;
      axi_sure = axi_low_count > RESET_ENTRY_CYCLES;
    end else begin
      axi_sure = axi_low_count > RESET_ENTRY_CYCLES;
      if (axi_low_count != 0) begin
        axi_release_edge = e;
        arm_first_access(0);
      end
      axi_low_count = 0;
    end
    core_busy = !rst_n || e - core_release_edge <= 8;
    axi_busy = !aresetn || e - axi_release_edge <= 8;
    if (!rst_n && !aresetn)
      both_low_edge = e;

    // axi phase: low while both resets hold, back from the second axi edge after their release
    axi_edge = aclk_phase;
    if (!rst_n && !aresetn) begin
      both_low_count++;
      phase_resuming = 1;
      if (both_low_count > RESET_ENTRY_CYCLES && axi_edge)
        report_error("aclk_phase high while both resets were asserted");
    end else begin
      both_low_count = 0;
      if (phase_resuming) begin
        if (axi_edge)
          phase_resuming = 0;
        else if (e - both_low_edge > PHASE_RESUME_CYCLES) begin
          report_error($sformatf("aclk_phase still low %0d cycles after both resets were released", PHASE_RESUME_CYCLES));
          phase_resuming = 0;
        end
      end else if (axi_edge == previous_phase)
        report_error("aclk_phase did not alternate");
    end
    previous_phase = axi_edge;

    // handshakes
    pred_fire = pred_valid && pred_ready;
    src_fire = src_valid && src_ready;
    cmd_fire = cmd_valid && cmd_ready;
    res_fire = res_valid && res_ready;
    aw_fire = axi_edge && axi_awvalid && axi_awready;
    w_fire = axi_edge && axi_wvalid && axi_wready;
    b_fire = axi_edge && axi_bvalid && axi_bready;
    ar_fire = axi_edge && axi_arvalid && axi_arready;
    r_fire = axi_edge && axi_rvalid && axi_rready;

    // nothing moves while in reset
    if (core_sure) begin
      if (pred_ready || src_ready || cmd_ready)
        report_error($sformatf("load or command ready high in core reset (pred %0d src %0d cmd %0d)",
                               pred_ready, src_ready, cmd_ready));
      if (res_valid)
        report_error("res_valid high in core reset");
    end
    if (core_sure || axi_sure)
      if (axi_awready || axi_wready || axi_arready)
        report_error($sformatf("axi ready high in reset (aw %0d w %0d ar %0d, core %0d axi %0d)",
                               axi_awready, axi_wready, axi_arready, core_sure, axi_sure));
    if (axi_sure)
      if (axi_bvalid || axi_rvalid)
        report_error("axi response valid high in axi reset");
    check_first_access(e);

    // outputs hold until taken
    if (previous_res_valid && !previous_res_fire && !core_busy) begin
      if (!res_valid)
        report_error("res_valid fell before its transfer");
      else if (res_data != previous_res_data)
        report_error("res_data changed while waiting for res_ready");
    end
    previous_res_valid = res_valid;
    previous_res_fire = res_fire;
    previous_res_data = res_data;
    if (axi_edge) begin
      if (previous_b_valid && !previous_b_fire && !axi_busy) begin
        if (!axi_bvalid)
          report_error("axi_bvalid fell before its transfer");
        else if (axi_bresp != previous_b_resp)
          report_error("axi_bresp changed while waiting for axi_bready");
      end
      if (previous_r_valid && !previous_r_fire && !axi_busy) begin
        if (!axi_rvalid)
          report_error("axi_rvalid fell before its transfer");
        else if ({axi_rresp, axi_rdata} != previous_r_payload)
          report_error("axi read data changed while waiting for axi_rready");
      end
      previous_b_valid = axi_bvalid;
      previous_b_fire = b_fire;
      previous_b_resp = axi_bresp;
      previous_r_valid = axi_rvalid;
      previous_r_fire = r_fire;
      previous_r_payload = {axi_rresp, axi_rdata};
    end

    // transfers, loads ahead of the command of the same edge
    if (pred_fire)
      accept_pred_load(e);
    if (src_fire)
      accept_src_load(e);
    if (cmd_fire)
      accept_command(e);
    if (res_fire)
      accept_result(e);

    if (axi_edge) begin
      if (write_phase == 1 && (aw_done || aw_fire) && (w_done || w_fire) && !(aw_done && w_done))
        write_accepted(e);
      if (b_fire) begin
        if (write_phase == 2)
          write_answered();
        else
          report_error("write response with no write outstanding");
      end else if (axi_bvalid && write_phase != 2 && !axi_busy)
        report_error("axi_bvalid high with no write outstanding");
      if (ar_fire && read_phase == 1)
        read_accepted(e);
      if (r_fire) begin
        if (read_phase == 2)
          read_answered();
        else
          report_error("read data with no read outstanding");
      end else if (axi_rvalid && read_phase != 2 && !axi_busy)
        report_error("axi_rvalid high with no read outstanding");
    end
    last_edge_was_axi = axi_edge;

    check_load_waits();

    if (e > watchdog_edge) begin
      report_error($sformatf("watchdog: run still going at edge %0d", e));
      finish_bench();
    end
  endtask

  // drivers, at the falling edge

  task automatic drive_loads();
    if (pred_fire)
      void'(pred_queue.pop_front());
    if (!pred_valid || pred_fire) begin
      if (pred_queue.size() != 0 && !rng.chance(pred_gap_percent)) begin
        pred_valid = 1;
        {pred_bank, pred_cand, pred_word, pred_data} = pred_queue[0];
      end else
        pred_valid = 0;
    end

    if (src_fire)
      void'(src_queue.pop_front());
    if (!src_valid || src_fire) begin
      if (src_queue.size() != 0 && !rng.chance(src_gap_percent)) begin
        src_valid = 1;
        {src_word, src_data} = src_queue[0];
      end else
        src_valid = 0;
    end

    if (cmd_fire)
      void'(cmd_queue.pop_front());
    if (!cmd_valid || cmd_fire) begin
      if (cmd_queue.size() != 0 && !rng.chance(cmd_gap_percent)) begin
        cmd_valid = 1;
        cmd_data = cmd_queue[0].cmd;
      end else
        cmd_valid = 0;
    end

    if (pred_gap_percent != 0 && !pred_valid)
      {pred_bank, pred_cand, pred_word, pred_data} = {11'(rng.next()), rng.word()};
    if (src_gap_percent != 0 && !src_valid)
      {src_word, src_data} = {6'(rng.next()), rng.word()};
    if (cmd_gap_percent != 0 && !cmd_valid)
      cmd_data = rng.next();

    res_ready = !res_hold_low && rng.chance(res_ready_percent);
  endtask

  task automatic drive_axi_write();
    if (write_phase == 1) begin
      if (aw_fire) begin
        aw_done = 1;
        axi_awvalid = 0;
      end
      if (w_fire) begin
        w_done = 1;
        axi_wvalid = 0;
      end
      if (aw_done && w_done)
        write_phase = 2;
    end else if (write_phase == 2 && b_fire)
      write_phase = 0;

    // an axi reset forgets a write that was only half taken
    if (write_restart) begin
      write_restart = 0;
      if (write_phase == 2)
        write_phase = 0;
      else if (write_phase == 1) begin
        aw_done = 0;
        w_done = 0;
        axi_awvalid = 1;
        axi_wvalid = 1;
      end
    end

    if (write_phase == 0 && write_queue.size() != 0 && !rng.chance(axi_gap_percent)) begin
      write_current = write_queue.pop_front();
      aw_done = 0;
      w_done = 0;
      write_phase = 1;
    end

    // address and data channels start on their own, and carry noise while idle
    if (write_phase == 1) begin
      if (!aw_done && !axi_awvalid && !rng.chance(axi_gap_percent)) begin
        axi_awvalid = 1;
        axi_awaddr = write_current.addr;
      end
      if (!w_done && !axi_wvalid && !rng.chance(axi_gap_percent)) begin
        axi_wvalid = 1;
        axi_wdata = write_current.data;
        axi_wstrb = write_current.strobe;
      end
    end
    if (axi_gap_percent != 0) begin
      if (!axi_awvalid)
        axi_awaddr = 12'(rng.next());
      if (!axi_wvalid)
        {axi_wstrb, axi_wdata} = 36'(rng.next());
    end
    axi_bready = write_phase == 2 && rng.chance(axi_ready_percent);
  endtask

  task automatic drive_axi_read();
    if (read_phase == 1 && ar_fire) begin
      axi_arvalid = 0;
      read_phase = 2;
    end else if (read_phase == 2 && r_fire)
      read_phase = 0;

    if (read_restart) begin
      read_restart = 0;
      if (read_phase == 2)
        read_phase = 0;
    end

    if (read_phase == 0 && read_queue.size() != 0 && !rng.chance(axi_gap_percent)) begin
      read_current = read_queue.pop_front();
      axi_arvalid = 1;
      axi_araddr = read_current.addr;
      read_phase = 1;
    end
    if (axi_gap_percent != 0 && !axi_arvalid)
      axi_araddr = 12'(rng.next());
    axi_rready = read_phase == 2 && rng.chance(axi_ready_percent);
  endtask

  // clock and processes

  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  always @(negedge clk) begin
    drive_loads();
    if (last_edge_was_axi) begin
      drive_axi_write();
      drive_axi_read();
    end
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    sample_point();
  end

  // test helpers

  task automatic step();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  function automatic int axi_write_async(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    axi_request_t request;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.id = write_count;
    write_status[write_count] = REQUEST_QUEUED;
    write_count++;
    write_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_write(int id);
    longint limit;
    limit = edge_count + 4 * BLOCK_CYCLES;
    while (write_status[id] == REQUEST_QUEUED || write_status[id] == REQUEST_ACCEPTED) begin
      if (edge_count > limit) begin
        report_error($sformatf("write %0d was not answered within %0d cycles", id, 4 * BLOCK_CYCLES));
        return;
      end
      step();
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    wait_write(axi_write_async(addr, data, 4'hF));
  endtask

  function automatic int axi_read_async(logic [11:0] addr);
    axi_request_t request;
    request.addr = addr;
    request.data = 0;
    request.strobe = 0;
    request.id = read_count;
    read_status[read_count] = REQUEST_QUEUED;
    read_count++;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_read(int id);
    longint limit;
    limit = edge_count + 4 * BLOCK_CYCLES;
    while (read_status[id] == REQUEST_QUEUED || read_status[id] == REQUEST_ACCEPTED) begin
      if (edge_count > limit) begin
        report_error($sformatf("read %0d was not answered within %0d cycles", id, 4 * BLOCK_CYCLES));
        return;
      end
      step();
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = axi_read_async(addr);
    wait_read(id);
    data = read_data[id];
  endtask

  task automatic wait_loads_taken();
    while (pred_queue.size() != 0 || src_queue.size() != 0)
      step();
  endtask

  task automatic wait_commands_taken();
    while (cmd_queue.size() != 0)
      step();
  endtask

  task automatic wait_results();
    while (cmd_queue.size() != 0 || expect_queue.size() != 0)
      step();
  endtask

  task automatic wait_axi_idle();
    while (write_queue.size() != 0 || write_phase != 0 || read_queue.size() != 0 || read_phase != 0)
      step();
  endtask

  task automatic wait_slot_free_of_queued_commands(int slot);
    bit queued;
    do begin
      queued = 0;
      foreach (cmd_queue[i])
        if (int'(cmd_queue[i].cmd[1:0]) == slot)
          queued = 1;
      if (queued)
        step();
    end while (queued);
  endtask

  // resets

  // a netlist from a random start may show res_valid before the reset acts
  task automatic power_up();
    res_hold_low = 1;
    rst_n = 0;
    aresetn = 0;
    wait_cycles(24);
    rst_n = 1;
    aresetn = 1;
    wait_cycles(12);
    res_hold_low = 0;
  endtask

  longint core_reset_safe_edge;

  task automatic core_reset_assert();
    config_event_t ev;
    int position;
    rst_n = 0;

    // loads after the command of the newest finished block may not have reached the banks
    core_reset_safe_edge = 0;
    for (int id = 0; id < block_count; id++)
      if (block_state[id] == BLOCK_DONE && block_cmd_edge[id] > core_reset_safe_edge)
        core_reset_safe_edge = block_cmd_edge[id];

    position = applied_prefix();
    ev = '0;
    ev.kind = 1;
    ev.accept_edge = edge_count + 1;
    ev.applied = 1;
    events.insert(position, ev);
    last_state_index = position + 1;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    foreach (expect_queue[i]) begin
      block_state[expect_queue[i]] = BLOCK_FLUSHED;
      slot_outstanding[block_slot[expect_queue[i]]]--;
    end
    expect_queue.delete();

    // a word that may be lost leaves itself or the word before it, when that one was sure
    for (int bank = 0; bank < 7; bank++)
      for (int a = 0; a < 256; a++)
        if (pred_load_edge[bank][a] > core_reset_safe_edge) begin
          pred_doubtful[bank][a] = earlier_pred_known[bank][a] && earlier_pred_edge[bank][a] <= core_reset_safe_edge;
          pred_known[bank][a] = pred_doubtful[bank][a];
        end
    for (int a = 0; a < 64; a++)
      if (src_load_edge[a] > core_reset_safe_edge) begin
        src_doubtful[a] = earlier_src_known[a] && earlier_src_edge[a] <= core_reset_safe_edge;
        src_known[a] = src_doubtful[a];
      end
  endtask

  task automatic axi_reset_assert();
    aresetn = 0;
    write_restart = 1;
    read_restart = 1;
    if (write_phase == 2 || (write_phase == 1 && aw_done && w_done))
      write_status[write_current.id] = REQUEST_DROPPED;
    if (read_phase == 2)
      read_status[read_current.id] = REQUEST_DROPPED;
    for (int i = events.size() - 1; i >= 0; i--)
      if (events[i].kind == 0 && !events[i].applied)
        events.delete(i);
    if (last_state_index > events.size())
      last_state_index = events.size();
  endtask

  task automatic axi_reset_release();
    aresetn = 1;
  endtask

  // stimulus

  function automatic int load_index(int order, int n, int field);
    int bank;
    int cand;
    int group;
    case (order)
      ORDER_BANK_MAJOR: begin
        bank = n / 64;
        cand = (n / 16) % 4;
        group = n % 16;
      end
      ORDER_PRED_MAJOR: begin
        cand = n / 112;
        bank = (n / 16) % 7;
        group = n % 16;
      end
      default: begin
        cand = n / 112;
        group = (n / 7) % 16;
        bank = n % 7;
      end
    endcase
    case (field)
      0: return bank;
      1: return cand;
      default: return group;
    endcase
  endfunction

  task automatic push_pred(int bank, int cand, int slot, int group, logic [255:0] data);
    pred_load_t item;
    item.bank = 3'(bank);
    item.cand = 2'(cand);
    item.word = {2'(slot), 4'(group)};
    item.data = data;
    pred_queue.push_back(item);
  endtask

  task automatic push_src(int slot, int group, logic [255:0] data);
    src_load_t item;
    item.word = {2'(slot), 4'(group)};
    item.data = data;
    src_queue.push_back(item);
  endtask

  task automatic push_command(logic [63:0] cmd);
    command_t item;
    item = '0;
    item.cmd = cmd;
    cmd_queue.push_back(item);
  endtask

  task automatic load_block(int slot, int order, int style, int good_bank);
    logic [255:0] source [16];
    int amplitude [7][4];
    int load_order [448];
    int n;
    int swap;
    int bank;
    int cand;
    int group;

    for (int g = 0; g < 16; g++) begin
      source[g] = rng.source_word();
      push_src(slot, g, source[g]);
    end
    for (int b = 0; b < 7; b++)
      for (int c = 0; c < 4; c++)
        amplitude[b][c] = style == STYLE_GOOD_BANK ? (b == good_bank ? 6 : 3000) : rng.amplitude();

    for (int i = 0; i < 448; i++)
      load_order[i] = i;
    if (order == ORDER_RANDOM)
      for (int i = 447; i > 0; i--) begin
        n = rng.below(i + 1);
        swap = load_order[i];
        load_order[i] = load_order[n];
        load_order[n] = swap;
      end

    for (int i = 0; i < 448; i++) begin
      n = load_order[i];
      bank = load_index(order == ORDER_RANDOM ? ORDER_BANK_MAJOR : order, n, 0);
      cand = load_index(order == ORDER_RANDOM ? ORDER_BANK_MAJOR : order, n, 1);
      group = load_index(order == ORDER_RANDOM ? ORDER_BANK_MAJOR : order, n, 2);
      push_pred(bank, cand, slot, group, rng.prediction_word(source[group], style, amplitude[bank][cand]));
    end
  endtask

  task automatic run_block(int slot, int order, int style);
    wait_slot_free_of_queued_commands(slot);
    load_block(slot, order, style, 0);
    wait_loads_taken();
    push_command(rng.command(slot));
  endtask

  task automatic stream_blocks(int count, int first_slot, int order, int style);
    for (int b = 0; b < count; b++)
      run_block((first_slot + b) % 4, order, style);
  endtask

  // configuration

  task automatic write_rates_random();
    int id;
    id = 0;
    for (int i = 0; i < RATE_ENTRIES; i++)
      id = axi_write_async(rate_address(i), {20'(rng.next()), 12'(rng.below(4096))}, 4'hF);
    wait_write(id);
  endtask

  task automatic write_hints(int cur, int hint [7]);
    axi_write(ADDR_CUR_HINT, 32'(cur));
    axi_write(ADDR_REF_HINT_0, {8'(hint[3]), 8'(hint[2]), 8'(hint[1]), 8'(hint[0])});
    axi_write(ADDR_REF_HINT_1, {8'(rng.below(256)), 8'(hint[6]), 8'(hint[5]), 8'(hint[4])});
  endtask

  task automatic write_control(int bits, bit dist_en);
    axi_write(ADDR_CONTROL, {23'(0), dist_en, 4'(rng.below(16)), 4'(bits)});
  endtask

  task automatic write_random_hints();
    int hint [7];
    int cur;
    cur = rng.below(256);
    for (int r = 0; r < 4; r++)
      hint[r] = (cur - 1 - rng.below(12)) & 255;
    for (int r = 4; r < 7; r++)
      hint[r] = (cur + 1 + rng.below(12)) & 255;
    write_hints(cur, hint);
  endtask

  task automatic standard_setup();
    step_name = "setup";
    power_up();
    write_rates_random();
    write_control(8, 1);
    axi_write(ADDR_LAMBDA, 32'(20 + rng.below(200)));
    write_random_hints();
  endtask

  task automatic random_config_write(bit wait_answer);
    int id;
    int cur;
    case (rng.below(6))
      0: id = axi_write_async(ADDR_LAMBDA, rng.below(8) == 0 ? 32'hFFFFFF : 32'(rng.below(600)), 4'hF);
      1: id = axi_write_async(ADDR_CUR_HINT, 32'(rng.below(256)), 4'(1 + rng.below(15)));
      2: id = axi_write_async(ADDR_REF_HINT_0, 32'(rng.next()), 4'(rng.below(16)));
      3: id = axi_write_async(ADDR_REF_HINT_1, 32'(rng.next()), 4'hF);
      4: id = axi_write_async(ADDR_CONTROL, {23'(0), 1'(rng.below(4) != 0), 4'(0), 4'(rng.below(16))},
                              4'(rng.below(4)));
      default: id = axi_write_async(rate_address(rng.below(RATE_ENTRIES)), 32'(rng.below(4096)), 4'hF);
    endcase
    if (wait_answer)
      wait_write(id);
  endtask

  task automatic read_back_registers();
    logic [31:0] value;
    axi_read(ADDR_ID, value);
    axi_read(ADDR_CONTROL, value);
    axi_read(ADDR_LAMBDA, value);
    axi_read(ADDR_CUR_HINT, value);
    axi_read(ADDR_REF_HINT_0, value);
    axi_read(ADDR_REF_HINT_1, value);
    for (int i = 0; i < 6; i++)
      axi_read(rate_address(rng.below(RATE_ENTRIES)), value);
  endtask

  task automatic finish_test();
    step_name = "drain";
    res_hold_low = 0;
    res_ready_percent = 100;
    wait_results();
    wait_axi_idle();
    wait_cycles(64);
    if (expect_queue.size() != 0)
      report_error($sformatf("%0d results never arrived", expect_queue.size()));
    finish_bench();
  endtask

  // throughput

  task automatic report_block_cycles(int skip);
    longint worst;
    worst = 0;
    for (int i = skip + 1; i < result_edges.size(); i++)
      if (result_edges[i] - result_edges[i - 1] > worst)
        worst = result_edges[i] - result_edges[i - 1];
    if (result_edges.size() < skip + 2)
      report_error("too few results to measure the block time");
    $display("FIGURE block_cycles %0d", worst);
    if (worst > BLOCK_CYCLES)
      report_error($sformatf("steady-state block took %0d cycles, more than %0d", worst, BLOCK_CYCLES));
  endtask

  // runs

  task automatic test_stream(int order, int count);
    standard_setup();
    step_name = "stream";
    stream_blocks(count, 0, order, STYLE_NATURAL);
    wait_results();
    report_block_cycles(1);
    $display("FIGURE load_wait_cycles %0d", max_load_wait);
    finish_test();
  endtask

  task automatic test_reset_core();
    int write_id;
    int read_id;
    logic [31:0] lambda;
    standard_setup();

    step_name = "fill";
    load_block(3, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
    wait_loads_taken();
    stream_blocks(3, 0, ORDER_INTERLEAVED, STYLE_NATURAL);
    while (results_received < 1)
      step();

    // a write that waits for the end of the block in progress
    step_name = "pending write";
    wait_cycles(300);
    lambda = 32'(700 + rng.below(300));
    write_id = axi_write_async(ADDR_LAMBDA, lambda, 4'hF);
    while (write_status[write_id] == REQUEST_QUEUED)
      step();
    wait_cycles(150);
    if (write_status[write_id] != REQUEST_ACCEPTED)
      report_error("configuration write was answered in the middle of a block");

    step_name = "core reset";
    load_block(0, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
    wait_cycles(60);
    core_reset_assert();
    wait_cycles(8);
    push_src(3, 5, rng.source_word());
    push_command(rng.command(3));
    read_id = axi_read_async(ADDR_CONTROL);
    wait_cycles(20);
    core_reset_release();

    step_name = "after core reset";
    wait_write(write_id);
    wait_read(read_id);
    if (read_data[read_id] != 0)
      report_error($sformatf("CONTROL read 0x%08h after a core reset", read_data[read_id]));
    wait_results();
    wait_loads_taken();

    // words loaded around the reset are reloaded before use
    stream_blocks(1, 0, ORDER_INTERLEAVED, STYLE_NATURAL);
    write_control(8, 1);
    stream_blocks(2, 1, ORDER_INTERLEAVED, STYLE_NATURAL);
    wait_results();

    // the reset lands while source words stream in, and slot 3 is scored without a reload
    step_name = "source in flight";
    for (int g = 0; g < 4; g++)
      push_src(3, 4 * g + rng.below(4), rng.source_word());
    core_reset_assert();
    wait_cycles(RESET_ENTRY_CYCLES + 3);
    core_reset_release();
    write_control(8, 1);
    axi_write(ADDR_LAMBDA, 32'(20 + rng.below(200)));
    wait_loads_taken();
    push_command(rng.command(3));
    wait_results();

    // a reset on each cycle around the start of a block's second couple, with a write waiting
    step_name = "reset sweep";
    for (int offset = 0; offset < SWEEP_RESETS; offset++) begin
      // the core reset acts only on axi_clk edges, so every other command comes a cycle later
      while (!aclk_phase)
        step();
      wait_cycles(offset % 2);
      push_command(rng.command(offset % 3));
      wait_commands_taken();
      write_id = axi_write_async(ADDR_LAMBDA, 32'(20 + rng.below(500)), 4'hF);
      while (edge_count < last_cmd_fire_edge + COUPLE_CYCLES - SWEEP_RESETS / 2 + offset - offset % 2)
        step();
      core_reset_assert();
      wait_cycles(RESET_ENTRY_CYCLES + 3);
      core_reset_release();
      push_command(rng.command((offset + 1) % 3));
      wait_write(write_id);
      wait_results();
    end

    read_back_registers();
    finish_test();
  endtask

  task automatic test_reset_axi();
    bit streaming;
    int write_id;
    int late_write;
    int read_id;
    logic [31:0] lambda;
    standard_setup();
    axi_read(ADDR_LAMBDA, lambda);

    step_name = "stream";
    streaming = 1;
    fork
      begin
        stream_blocks(5, 0, ORDER_INTERLEAVED, STYLE_NATURAL);
        streaming = 0;
      end
    join_none
    while (results_received < 1)
      step();
    wait_cycles(400);

    step_name = "pending write";
    write_id = axi_write_async(ADDR_LAMBDA, lambda + 32'd500, 4'hF);
    while (write_status[write_id] == REQUEST_QUEUED)
      step();
    wait_cycles(200);

    step_name = "axi reset";
    axi_reset_assert();
    wait_cycles(8);
    read_id = axi_read_async(ADDR_LAMBDA);
    late_write = axi_write_async(ADDR_CUR_HINT, 32'(rng.below(256)), 4'hF);
    wait_cycles(24);
    axi_reset_release();

    step_name = "after axi reset";
    wait_read(read_id);
    if (read_data[read_id] != lambda)
      report_error($sformatf("LAMBDA read 0x%08h after the axi reset, expected 0x%08h", read_data[read_id], lambda));
    if (write_status[write_id] != REQUEST_DROPPED)
      report_error("dropped write changed state");
    wait_write(late_write);
    while (streaming)
      step();
    wait_results();
    read_back_registers();
    finish_test();
  endtask

  task automatic test_result_stall();
    bit streaming;
    logic [31:0] status;
    longint start;
    int accepted;
    int running;
    int waiting;
    standard_setup();

    step_name = "stall";
    res_hold_low = 1;
    start = edge_count;
    streaming = 1;
    fork
      begin
        stream_blocks(5, 0, ORDER_INTERLEAVED, STYLE_NATURAL);
        streaming = 0;
      end
    join_none
    while (edge_count < start + 3 * BLOCK_CYCLES + 600)
      step();
    axi_read(ADDR_STATUS, status);
    accepted = block_count;
    running = int'(status[0]);
    waiting = int'(status[3:2]);
    if (!res_valid)
      report_error("no result waiting after three block times with res_ready low");
    if (waiting == 0)
      report_error($sformatf("STATUS 0x%0h shows no result waiting while res_valid is high", status));
    if ((accepted > waiting + running) != status[1])
      report_error($sformatf("STATUS 0x%0h: %0d commands taken, %0d results waiting, %0d running",
                             status, accepted, waiting, running));

    step_name = "release";
    res_hold_low = 0;
    res_ready_percent = 100;
    while (streaming)
      step();
    res_ready_percent = 40;
    stream_blocks(2, 1, ORDER_INTERLEAVED, STYLE_NATURAL);
    wait_results();
    res_ready_percent = 100;
    wait_cycles(20);
    axi_read(ADDR_STATUS, status);
    if (status != 0)
      report_error($sformatf("STATUS 0x%08h when idle", status));
    if (results_received != 7)
      report_error($sformatf("%0d results for 7 commands", results_received));
    finish_test();
  endtask

  task automatic test_config_stream();
    bit streaming;
    standard_setup();
    step_name = "stream";
    streaming = 1;
    fork
      begin
        stream_blocks(6, 0, ORDER_INTERLEAVED, STYLE_NATURAL);
        wait_results();
        streaming = 0;
      end
    join_none
    while (results_received < 1)
      step();
    while (streaming) begin
      wait_cycles(150 + rng.below(700));
      if (streaming)
        random_config_write(1);
    end
    read_back_registers();
    finish_test();
  endtask

  task automatic test_backpressure();
    bit streaming;
    int slot;
    int reloads;
    standard_setup();
    pred_gap_percent = 25;
    src_gap_percent = 40;
    cmd_gap_percent = 30;
    res_ready_percent = 60;
    axi_gap_percent = 30;
    axi_ready_percent = 50;
    step_name = "random traffic";
    streaming = 1;

    fork
      begin
        for (int s = 0; s < 4; s++)
          run_block(s, ORDER_RANDOM, rng.below(4) == 0 ? STYLE_RAW : STYLE_NATURAL);
        for (int b = 0; b < 3; b++) begin
          slot = rng.below(4);
          wait_slot_free_of_queued_commands(slot);
          reloads = 1 + rng.below(40);
          for (int i = 0; i < reloads; i++)
            push_pred(rng.below(8), rng.below(4), slot, rng.below(16), rng.word());
          if (rng.below(2) == 0)
            push_src(slot, rng.below(16), rng.source_word());
          wait_loads_taken();
          push_command(rng.command(slot));
        end
        wait_results();
        streaming = 0;
      end
      begin
        while (streaming) begin
          wait_cycles(100 + rng.below(900));
          if (streaming)
            random_config_write(rng.below(2) == 0);
        end
      end
      begin
        logic [31:0] value;
        while (streaming) begin
          wait_cycles(50 + rng.below(400));
          if (streaming)
            axi_read(rng.below(8) == 0 ? 12'(4 * rng.below(1024)) : rate_address(rng.below(RATE_ENTRIES)),
                     value);
        end
      end
    join
    read_back_registers();
    finish_test();
  endtask

  task automatic hints_block(int slot, int style, int good_bank, bit expect_mask_effect, output int id);
    result_t unmasked;
    load_block(slot, ORDER_INTERLEAVED, style, good_bank);
    wait_loads_taken();
    id = block_count;
    push_command(rng.command(slot));
    wait_results();
    if (expect_mask_effect && block_state[id] == BLOCK_DONE) begin
      unmasked = model_result(id, state_at(block_config_index[id]), 1);
      if (!unmasked.index[0])
        report_error($sformatf("bench: block %0d would not pick a distance candidate even unmasked (%s)",
                               id, result_text(unmasked)));
    end
  endtask

  task automatic set_hints(int bits, bit dist_en, int cur, int h0, int h1, int h2, int h3, int h4, int h5, int h6);
    int hint [7];
    hint = '{h0, h1, h2, h3, h4, h5, h6};
    write_control(bits, dist_en);
    write_hints(cur, hint);
  endtask

  task automatic expect_index(int id, int index, string reason);
    if (block_state[id] == BLOCK_DONE && int'(block_seen[id].index) != index)
      report_error($sformatf("%s: index %0d won, expected %0d", reason, block_seen[id].index, index));
  endtask

  // distances (dist0, dist1) for each branch of the weight search, with a boundary or zero variant
  function automatic int probe_distance(int weight_class, int variant, int side);
    int table_ [8][3][2];
    table_ = '{'{'{10, 10}, '{40, 50}, '{9, 9}},
               '{'{10, 5}, '{3, 2}, '{10, 5}},
               '{'{10, 3}, '{5, 2}, '{10, 3}},
               '{'{10, 2}, '{7, 2}, '{10, 0}},
               '{'{10, 12}, '{3, 4}, '{10, 12}},
               '{'{10, 20}, '{2, 3}, '{10, 20}},
               '{'{10, 30}, '{2, 5}, '{10, 30}},
               '{'{4, 31}, '{2, 7}, '{0, 5}}};
    return table_[weight_class][variant][side];
  endfunction

  // only the pair's distance candidate of one mode blends exactly to the source, and only with the right w0
  task automatic weight_probe(int pair, int weight_class, int slot, output int target);
    config_t c;
    int hint [7];
    int mode;
    int w0;
    int dist0;
    int dist1;
    int sample;
    int bank;
    int cand;
    int group;
    logic [255:0] source [16];
    logic [255:0] word;

    dist0 = probe_distance(weight_class, pair % 3, 0);
    dist1 = probe_distance(weight_class, pair % 3, 1);
    for (int r = 0; r < 7; r++)
      hint[r] = rng.below(256);
    hint[first_bank(pair)] = (128 - dist0) & 255;
    hint[second_bank(pair)] = (128 + dist1) & 255;
    c = current_config();
    c.order_hint_bits = 8;
    c.cur_hint = 128;
    for (int r = 0; r < 7; r++)
      c.ref_hint[r] = 8'(hint[r]);
    w0 = distance_weight(c, pair);
    mode = rng.below(8);
    target = 16 * pair + 2 * mode + 1;

    for (int g = 0; g < 16; g++) begin
      for (int k = 0; k < 16; k++)
        source[g][16 * k +: 16] = {6'(rng.below(64)), 10'(200 + rng.below(600))};
      push_src(slot, g, source[g]);
    end
    for (int n = 0; n < 448; n++) begin
      bank = n / 64;
      cand = (n / 16) % 4;
      group = n % 16;
      for (int k = 0; k < 16; k++) begin
        sample = 16 * int'(source[group][16 * k +: 10]);
        if (bank == first_bank(pair) && cand == first_prediction(mode))
          sample += (16 - w0) * 160;
        else if (bank == second_bank(pair) && cand == second_prediction(mode))
          sample -= w0 * 160;
        else
          sample += rng.below(6001) - 3000;
        word[16 * k +: 16] = 16'(sample);
      end
      push_pred(bank, cand, slot, group, word);
    end
    write_hints(128, hint);
    wait_loads_taken();
    push_command(rng.command(slot));
  endtask

  task automatic test_hints();
    logic [31:0] value;
    int id;
    int probe_block [128];
    int probe_target [128];
    standard_setup();
    axi_write(ADDR_LAMBDA, 4);

    step_name = "wrapping hints";
    set_hints(7, 1, 0, 127, 2, 120, 5, 3, 126, 64);
    hints_block(0, STYLE_NATURAL, 0, 0, id);
    set_hints(3, 1, 6, 1, 3, 7, 4, 5, 0, 2);
    hints_block(1, STYLE_NATURAL, 0, 0, id);

    step_name = "equal hints";
    set_hints(8, 1, 100, 90, 95, 80, 99, 110, 105, 120);
    hints_block(2, STYLE_NATURAL, 0, 0, id);

    step_name = "far hints";
    set_hints(8, 1, 128, 60, 70, 90, 120, 200, 170, 140);
    hints_block(3, STYLE_NATURAL, 0, 0, id);

    step_name = "one hint bit";
    set_hints(1, 1, 3, 2, 3, 1, 0, 4, 5, 7);
    hints_block(0, STYLE_NATURAL, 0, 0, id);

    step_name = "order hints off";
    set_hints(0, 1, 40, 39, 30, 20, 10, 60, 50, 70);
    hints_block(1, STYLE_GOOD_BANK, 6, 1, id);

    step_name = "distance weighting off";
    set_hints(8, 0, 40, 39, 30, 20, 10, 60, 50, 70);
    hints_block(2, STYLE_GOOD_BANK, 0, 1, id);

    step_name = "distance weighting on";
    set_hints(12, 1, 40, 39, 30, 20, 10, 60, 50, 70);
    axi_read(ADDR_CONTROL, value);
    hints_block(3, STYLE_GOOD_BANK, 0, 0, id);
    if (block_state[id] == BLOCK_DONE && !block_seen[id].index[0])
      report_error($sformatf("bench: block %0d did not pick a distance candidate", id));

    step_name = "ties";
    axi_write(ADDR_LAMBDA, 0);
    hints_block(0, STYLE_FLAT, 0, 0, id);
    expect_index(id, 0, "all candidates tie at cost 0");
    axi_write(ADDR_LAMBDA, 3);
    for (int i = 0; i < MODE_BASE; i++)
      void'(axi_write_async(rate_address(i), 0, 4'hF));
    for (int i = 0; i < 64; i++)
      void'(axi_write_async(rate_address(MODE_BASE + i), i % 8 == 5 ? 0 : 100, 4'hF));
    for (int i = 0; i < 12; i++)
      void'(axi_write_async(rate_address(WEIGHT_BASE + i), i % 2 == 1 ? 40 : 0, 4'hF));
    wait_axi_idle();
    hints_block(1, STYLE_FLAT, 0, 0, id);
    expect_index(id, 11, "mode 5 distance candidates tie");
    set_hints(0, 1, 40, 39, 30, 20, 10, 60, 50, 70);
    hints_block(2, STYLE_FLAT, 0, 0, id);
    expect_index(id, 10, "mode 5 average candidates tie");

    step_name = "weight probes";
    axi_write(ADDR_LAMBDA, 0);
    write_control(8, 1);
    for (int n = 0; n < 128; n++) begin
      wait_slot_free_of_queued_commands(n % 4);
      probe_block[n] = block_count + cmd_queue.size();
      weight_probe(n / 8, (n + n / 8) % 8, n % 4, probe_target[n]);
    end
    wait_results();
    for (int n = 0; n < 128; n++)
      if (block_state[probe_block[n]] == BLOCK_DONE && block_seen[probe_block[n]].index != 8'(probe_target[n]))
        report_error($sformatf("bench: weight probe of pair %0d class %0d did not isolate candidate %0d",
                               n / 8, (n + n / 8) % 8, probe_target[n]));
    finish_test();
  endtask

  task automatic test_ordering();
    logic [31:0] value;
    logic [31:0] old_lambda;
    logic [255:0] data;
    int write_id;
    int read_id;
    int same_edge;
    int id_before;
    int discard_id;
    int revealing;
    result_t held_result;
    result_t reloaded_result;
    standard_setup();

    step_name = "register map";
    axi_read(ADDR_ID, value);
    axi_read(ADDR_STATUS, value);
    if (value != 0)
      report_error($sformatf("STATUS 0x%08h when idle", value));
    axi_read(12'h01C, value);
    axi_read(12'h0FC, value);
    axi_read(12'h1E8, value);
    axi_read(12'h300 + 12'd48, value);
    axi_read(12'h400, value);
    axi_read(12'h002, value);
    axi_read(12'h10D, value);
    axi_write(12'h00E, 32'h1);
    axi_write(ADDR_ID, 32'h12345678);
    axi_write(ADDR_STATUS, 32'hF);
    axi_write(12'h1E8, 32'h1);
    axi_write(12'hFFC, 32'h1);
    axi_read(ADDR_ID, value);
    wait_write(axi_write_async(ADDR_CONTROL, 32'h0000_0003, 4'b0010));
    axi_read(ADDR_CONTROL, value);
    wait_write(axi_write_async(ADDR_LAMBDA, 32'hFFFF_FFFF, 4'b0101));
    axi_read(ADDR_LAMBDA, value);
    axi_write(rate_address(60), 32'hFFFF_FFFF);
    axi_read(rate_address(60), value);

    // a read and a write of one register in one axi cycle
    step_name = "read with write";
    same_edge = 0;
    for (int i = 0; i < 4; i++) begin
      write_id = axi_write_async(ADDR_LAMBDA, 32'(rng.below(500)), 4'hF);
      read_id = axi_read_async(ADDR_LAMBDA);
      wait_write(write_id);
      wait_read(read_id);
      if (write_accept_edge[write_id] == read_accept_edge[read_id])
        same_edge++;
    end
    $display("note: %0d of 4 read-with-write pairs were taken in the same axi cycle", same_edge);
    axi_write(ADDR_LAMBDA, 32'(20 + rng.below(100)));
    write_control(8, 1);
    write_random_hints();

    // loads for a slot whose block is queued are held, and the later of two loads stands
    step_name = "held loads";
    load_block(0, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
    load_block(1, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
    load_block(2, ORDER_INTERLEAVED, STYLE_NATURAL, 0);
    wait_loads_taken();
    id_before = block_count + 1;
    push_command(rng.command(2));
    push_command(rng.command(0));
    wait_commands_taken();
    for (int n = 0; n < 448; n++)
      push_pred(n / 64, (n / 16) % 4, 0, n % 16, rng.prediction_word(shadow_src[n % 16], STYLE_NATURAL, 1600));
    for (int g = 0; g < 16; g++)
      push_src(2, g, rng.source_word());
    for (int g = 0; g < 16; g++)
      push_src(0, g, rng.source_word());
    for (int b = 0; b < 7; b++) begin
      push_pred(b, 2, 0, 15, rng.word());
      push_pred(b, 2, 0, 15, rng.prediction_word(shadow_src[15], STYLE_NATURAL, 4));
    end
    wait_loads_taken();
    push_command(block_cmd[id_before]);

    // the last words arrive in the cycle of the command
    step_name = "same cycle";
    wait_commands_taken();
    for (int n = 0; n < 447; n++)
      push_pred(n / 64, (n / 16) % 4, 1, n % 16, rng.prediction_word(shadow_src[16 + n % 16], STYLE_NATURAL, 100));
    for (int g = 0; g < 15; g++)
      push_src(1, g, rng.source_word());
    wait_loads_taken();
    push_pred(6, 3, 1, 15, rng.word());
    push_src(1, 15, rng.source_word());
    push_command(rng.command(1));
    wait_commands_taken();
    if (last_pred_fire_edge == last_cmd_fire_edge && last_src_fire_edge == last_cmd_fire_edge)
      $display("note: last load words and command taken in the same cycle");
    else
      $display("note: last load words and command were not taken in the same cycle");

    // bank-major loads against bank reads, then a discarded bank 7 load
    step_name = "bank conflicts";
    load_block(2, ORDER_BANK_MAJOR, STYLE_NATURAL, 0);
    wait_loads_taken();
    push_command(rng.command(2));
    load_block(3, ORDER_PRED_MAJOR, STYLE_GOOD_BANK, 7);
    wait_loads_taken();
    for (int n = 0; n < 64; n++)
      push_pred(7, n / 16, 3, n % 16, rng.prediction_word(shadow_src[48 + n % 16], STYLE_FLAT, 0));
    wait_loads_taken();
    discard_id = block_count;
    push_command(rng.command(3));

    // a read in the middle of a block does not see a waiting write
    step_name = "read during block";
    while (results_received < id_before + 2)
      step();
    wait_cycles(300);
    axi_read(ADDR_LAMBDA, old_lambda);
    write_id = axi_write_async(ADDR_LAMBDA, old_lambda + 32'd77, 4'hF);
    while (write_status[write_id] == REQUEST_QUEUED)
      step();
    axi_read(ADDR_LAMBDA, value);
    if (write_status[write_id] == REQUEST_ACCEPTED && value != old_lambda)
      report_error($sformatf("LAMBDA read 0x%08h while the write of 0x%08h waited for the block end",
                             value, old_lambda + 32'd77));
    wait_write(write_id);
    wait_results();

    held_result = model_result(id_before, state_at(block_config_index[id_before]), 0);
    for (int n = 0; n < 448; n++)
      snap_pred[MAX_BLOCKS - 1][n / 64][n % 64] = snap_pred[id_before + 1][n / 64][n % 64];
    for (int g = 0; g < 16; g++)
      snap_src[MAX_BLOCKS - 1][g] = snap_src[id_before + 1][g];
    block_cmd[MAX_BLOCKS - 1] = block_cmd[id_before];
    reloaded_result = model_result(MAX_BLOCKS - 1, state_at(block_config_index[id_before]), 0);
    if (held_result == reloaded_result)
      report_error("bench: the held loads would not have changed the result of the block before them");

    // bank 7 holds perfect predictions, so a load that reached a bank would move the winner
    revealing = 0;
    for (int bank = 0; bank < 7; bank++) begin
      for (int n = 0; n < 448; n++)
        snap_pred[MAX_BLOCKS - 1][n / 64][n % 64] = n / 64 == bank
          ? rng.prediction_word(snap_src[discard_id][n % 16], STYLE_FLAT, 0) : snap_pred[discard_id][n / 64][n % 64];
      for (int g = 0; g < 16; g++)
        snap_src[MAX_BLOCKS - 1][g] = snap_src[discard_id][g];
      block_cmd[MAX_BLOCKS - 1] = block_cmd[discard_id];
      satd_cache_block = -1;
      if (model_result(MAX_BLOCKS - 1, state_at(block_config_index[discard_id]), 0) != block_seen[discard_id])
        revealing++;
    end
    $display("note: the discarded bank 7 loads would show on %0d of 7 banks", revealing);
    if (revealing < 4)
      report_error($sformatf("bench: the discarded bank 7 loads would show on only %0d banks", revealing));
    read_back_registers();
    finish_test();
  endtask

  task automatic test_directed();
    logic [319:0] vectors [VECTOR_LINES];
    int fd;
    int line;
    logic [7:0] opcode;
    command_t item;
    string path;
    path = "tests/cases/directed.hex";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("%s is missing: the directed run needs the reference model's vectors", path));
      finish_bench();
    end
    $fclose(fd);
    for (int i = 0; i < VECTOR_LINES; i++)
      vectors[i] = '0;
    $readmemh(path, vectors);

    power_up();
    step_name = "vectors";
    for (line = 0; line < VECTOR_LINES; line++) begin
      opcode = vectors[line][319:312];
      if (opcode == 8'h00)
        break;
      case (opcode)
        8'h01: begin
          wait_loads_taken();
          wait_results();
          axi_write(vectors[line][43:32], vectors[line][31:0]);
        end
        8'h02:
          push_pred(int'(vectors[line][274:272]), int'(vectors[line][265:264]), int'(vectors[line][261:260]),
                    int'(vectors[line][259:256]), vectors[line][255:0]);
        8'h03:
          push_src(int'(vectors[line][261:260]), int'(vectors[line][259:256]), vectors[line][255:0]);
        8'h04: begin
          wait_loads_taken();
          item.cmd = vectors[line][63:0];
          item.has_expect = 1;
          item.index = vectors[line][111:104];
          item.cost = vectors[line][103:64];
          cmd_queue.push_back(item);
        end
        default:
          report_error($sformatf("vector line %0d has opcode 0x%02h", line + 1, opcode));
      endcase
    end
    if (block_count == 0 && cmd_queue.size() == 0)
      report_error($sformatf("%s holds no command", path));
    $display("note: %0d vector lines", line);
    finish_test();
  endtask

  // main

  function automatic longint unsigned name_hash(string name);
    longint unsigned h;
    h = 64'hCBF29CE484222325;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ 64'(name[i])) * 64'h100000001B3;
    return h;
  endfunction

  initial begin
    rst_n = 0;
    aresetn = 0;
    pred_valid = 0;
    pred_data = 0;
    pred_bank = 0;
    pred_cand = 0;
    pred_word = 0;
    src_valid = 0;
    src_data = 0;
    src_word = 0;
    cmd_valid = 0;
    cmd_data = 0;
    res_ready = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    scan_en = 0;
    scan_in = 0;

    edge_count = 0;
    errors = 0;
    finished = 0;
    first_error = "";
    step_name = "setup";
    pred_gap_percent = 0;
    src_gap_percent = 0;
    cmd_gap_percent = 0;
    res_ready_percent = 100;
    axi_gap_percent = 0;
    axi_ready_percent = 100;
    res_hold_low = 0;
    write_phase = 0;
    read_phase = 0;
    aw_done = 0;
    w_done = 0;
    write_restart = 0;
    read_restart = 0;
    write_count = 0;
    read_count = 0;
    base_config = '0;
    last_state_index = 0;
    block_count = 0;
    results_received = 0;
    satd_cache_block = -1;
    core_low_count = 0;
    axi_low_count = 0;
    core_release_edge = -1000;
    axi_release_edge = -1000;
    both_low_edge = 0;
    previous_phase = 0;
    both_low_count = 0;
    phase_resuming = 1;
    previous_res_valid = 0;
    previous_res_fire = 0;
    previous_b_valid = 0;
    previous_b_fire = 0;
    previous_r_valid = 0;
    previous_r_fire = 0;
    pred_wait = 0;
    src_wait = 0;
    max_load_wait = 0;
    last_edge_was_axi = 0;
    last_pred_fire_edge = -1;
    last_src_fire_edge = -1;
    last_cmd_fire_edge = -1;
    pred_fire = 0;
    src_fire = 0;
    cmd_fire = 0;
    res_fire = 0;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    ar_fire = 0;
    r_fire = 0;
    for (int p = 0; p < 6; p++)
      first_deadline[p] = 0;
    for (int s = 0; s < 4; s++) begin
      slot_outstanding[s] = 0;
      slot_latest_block[s] = 0;
    end
    for (int bank = 0; bank < 7; bank++)
      for (int a = 0; a < 256; a++) begin
        pred_known[bank][a] = 0;
        pred_load_edge[bank][a] = 0;
        pred_doubtful[bank][a] = 0;
        earlier_pred_known[bank][a] = 0;
        earlier_pred_edge[bank][a] = 0;
      end
    for (int a = 0; a < 64; a++) begin
      src_known[a] = 0;
      src_load_edge[a] = 0;
      src_doubtful[a] = 0;
      earlier_src_known[a] = 0;
      earlier_src_edge[a] = 0;
    end
    for (int id = 0; id < MAX_BLOCKS; id++) begin
      block_state[id] = 0;
      block_doubtful_count[id] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(name_hash(test_name) ^ (64'(seed) * 64'h9E3779B97F4A7C15));
    watchdog_edge = test_name == "hints" ? 400000 : 120000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_stream(ORDER_INTERLEAVED, 8);
      "load_bank_major": test_stream(ORDER_BANK_MAJOR, 6);
      "load_pred_major": test_stream(ORDER_PRED_MAJOR, 6);
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "result_stall": test_result_stall();
      "config_stream": test_config_stream();
      "directed": test_directed();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "hints": test_hints();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
