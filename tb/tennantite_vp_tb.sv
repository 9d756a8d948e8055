`timescale 1ns / 1ps

module tennantite_vp_tb;

  localparam int WORDS = 32768;
  localparam int EDGES = 16384;
  localparam int SHOWN = 12;
  localparam int LATENCY = 4;
  localparam int LATENCY_LIMIT = 5;

  // stimulus word
  localparam int RST_N = 0;
  localparam int LK_VALID = 1;
  localparam int RT_VALID = 2;
  localparam int FL_VALID = 3;
  localparam int RT_CONFIG = 4;
  localparam int RT_VALUE_FOLLOWS = 5;
  localparam int LOAD = 6;
  localparam int IDLE = 7;
  localparam int EXPECT_VALID = 8;
  localparam int EXPECT_INVALID = 9;
  localparam int STRICT = 10;

  // expected word
  localparam int CARE_READY = 0;
  localparam int CARE_VALID = 1;
  localparam int CARE_BLOCK_ID = 2;
  localparam int CARE_SLOT_VALID = 3;
  localparam int CARE_VALUE = 4;
  localparam int READY = 5;
  localparam int VALID = 6;
  localparam int VALUE_FOLLOWS = 7;

  logic         clk;
  logic         rst_n;
  logic         lk_valid;
  logic [7:0]   lk_block_id;
  logic [47:0]  lk_addr;
  logic [7:0]   lk_slot_mask;
  logic [3:0]   lk_history;
  logic         pr_valid;
  logic [7:0]   pr_block_id;
  logic [7:0]   pr_slot_valid;
  logic [511:0] pr_value;
  logic         rt_valid;
  logic         rt_ready;
  logic         rt_config;
  logic [7:0]   rt_block_id;
  logic [47:0]  rt_addr;
  logic [7:0]   rt_slot_mask;
  logic [3:0]   rt_history;
  logic [511:0] rt_value;
  logic         fl_valid;
  logic [7:0]   fl_block_id;
  logic [63:0]  fl_history;
  logic [7:0]   scan_out;

  tennantite_vp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .lk_valid     (lk_valid),
    .lk_block_id  (lk_block_id),
    .lk_addr      (lk_addr),
    .lk_slot_mask (lk_slot_mask),
    .lk_history   (lk_history),
    .pr_valid     (pr_valid),
    .pr_block_id  (pr_block_id),
    .pr_slot_valid(pr_slot_valid),
    .pr_value     (pr_value),
    .rt_valid     (rt_valid),
    .rt_ready     (rt_ready),
    .rt_config    (rt_config),
    .rt_block_id  (rt_block_id),
    .rt_addr      (rt_addr),
    .rt_slot_mask (rt_slot_mask),
    .rt_history   (rt_history),
    .rt_value     (rt_value),
    .fl_valid     (fl_valid),
    .fl_block_id  (fl_block_id),
    .fl_history   (fl_history)
  );

  logic [511:0] stimulus [WORDS];
  logic [511:0] expected [WORDS];
  int           stimulus_pointer;
  int           expected_pointer;
  int           edges;
  logic [511:0] expected_value;
  logic [10:0]  flags;

  // what each cycle sampled, as seen at the ports
  logic         sampled_rst_n [EDGES];
  logic         sampled_lookup [EDGES];
  logic [7:0]   sampled_block_id [EDGES];
  logic [7:0]   sampled_mask [EDGES];
  logic [2:0]   sampled_checks [EDGES];
  logic         sampled_flush [EDGES];
  logic         sampled_config_accept [EDGES];
  logic         sampled_config_enable [EDGES];
  logic         enable_after [EDGES];
  int           latest_low [EDGES];

  // predictions awaiting their retire packet
  logic [511:0] strict_value [256];
  logic [7:0]   strict_slots [256];
  logic         strict_pending [256];
  int           lookup_edge [256];

  // identifiers of the latest lookups and of the youngest retired block
  logic [7:0]   recent_id [16];
  int           recent_count;
  int           recent_next;
  int           window_depth;
  logic [7:0]   retired_id;
  logic         retired_known;

  int           mismatches;
  int           failures;
  int           first_low;
  logic         ready_before;
  logic         enable_state;
  int           responses;
  int           load_edges;
  int           load_responses;
  int           latency_max;
  int           strict_checks;
  int           flag_checks;
  int           reset_offers;
  real          period_ns;
  real          load_start;
  real          load_end;
  real          idle_start;
  real          idle_end;
  string        test;

  function automatic void mismatch(int cycle, string field, logic [511:0] want, logic [511:0] got);
    mismatches++;
    if (mismatches <= SHOWN) begin
      if (field == "pr_value") begin
        for (int slot = 0; slot < 8; slot++) begin
          if (want[64 * slot +: 64] !== got[64 * slot +: 64]) begin
            $display("MISMATCH cycle %0d (%0.3f ns) pr_value slot %0d: expected %h, got %h", cycle, $realtime,
                     slot, want[64 * slot +: 64], got[64 * slot +: 64]);
          end
        end
      end else begin
        $display("MISMATCH cycle %0d (%0.3f ns) %s: expected %0h, got %0h", cycle, $realtime, field,
                 want[63:0], got[63:0]);
      end
    end
  endfunction

  function automatic void failure(int cycle, string message);
    failures++;
    if (failures <= SHOWN) begin
      $display("CHECK cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  task automatic drive();
    logic [511:0] word;
    word = stimulus[stimulus_pointer];
    stimulus_pointer++;
    flags = word[10:0];
    rst_n = word[RST_N];
    lk_valid = word[LK_VALID];
    rt_valid = word[RT_VALID];
    fl_valid = word[FL_VALID];
    rt_config = word[RT_CONFIG];
    lk_block_id = word[19:12];
    lk_addr = word[67:20];
    lk_slot_mask = word[75:68];
    lk_history = word[79:76];
    rt_block_id = word[87:80];
    rt_addr = word[135:88];
    rt_slot_mask = word[143:136];
    rt_history = word[147:144];
    fl_block_id = word[155:148];
    fl_history = word[219:156];
    if (word[RT_VALUE_FOLLOWS]) begin
      rt_value = stimulus[stimulus_pointer];
      stimulus_pointer++;
    end
  endtask

  // inputs as the cycle samples them
  task automatic sample(int cycle);
    sampled_rst_n[cycle] = rst_n;
    sampled_lookup[cycle] = lk_valid;
    sampled_block_id[cycle] = lk_block_id;
    sampled_mask[cycle] = lk_slot_mask;
    sampled_checks[cycle] = lk_valid ? flags[STRICT:EXPECT_VALID] : 3'b000;
    sampled_flush[cycle] = fl_valid;
    latest_low[cycle] = !rst_n ? cycle : (cycle > 0 ? latest_low[cycle - 1] : -1);
    if (!rst_n && first_low < 0) begin
      first_low = cycle;
    end

    if (lk_valid) begin
      strict_pending[lk_block_id] = 1'b0;
      lookup_edge[lk_block_id] = cycle;
    end
    if (rt_valid && ready_before && !rt_config) begin
      retired_id = rt_block_id;
      retired_known = 1'b1;
    end
    identifier_duty(cycle);

    // no packet accepted from the edge after the internal reset asserts until the sweep is over
    if (rt_valid && cycle >= 3 && latest_low[cycle - 3] >= 0 && cycle - latest_low[cycle - 3] <= 259) begin
      reset_offers++;
      if (ready_before) begin
        failure(cycle, $sformatf("retire packet accepted %0d edges after rst_n was last sampled low",
                                cycle - latest_low[cycle - 3]));
      end
    end

    // retire packets accepted at this cycle
    if (rt_valid && ready_before && first_low >= 0 && cycle >= first_low + 3) begin
      if (!rt_config && strict_pending[rt_block_id]) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (strict_slots[rt_block_id][slot] &&
              strict_value[rt_block_id][64 * slot +: 64] !== rt_value[64 * slot +: 64]) begin
            failure(cycle, $sformatf("block %0d slot %0d predicted %h as valid, actual %h", rt_block_id, slot,
                                    strict_value[rt_block_id][64 * slot +: 64], rt_value[64 * slot +: 64]));
          end
        end
        strict_pending[rt_block_id] = 1'b0;
        strict_checks++;
      end
    end
  endtask

  function automatic logic reset_applied(int cycle);
    return cycle >= 3 && !sampled_rst_n[cycle - 3];
  endfunction

  // Fetch must not give a block an identifier that one of the last WINDOW_DEPTH lookups had, flushed
  // lookups included, nor the identifier of the youngest retired block. A flush names the youngest window
  // entry with its identifier, so a reused one can keep blocks that the flush should remove. The youngest
  // retired block is the one that a flush of every block in flight names, and a reset does not change it.
  task automatic identifier_duty(int cycle);
    logic reused;
    if (lk_valid && first_low >= 0) begin
      assert (!(retired_known && lk_block_id == retired_id))
      else failure(cycle, $sformatf("identifier %0d of the youngest retired block given again", lk_block_id));
    end
    if (reset_applied(cycle)) begin
      recent_count = 0;
      recent_next = 0;
      return;
    end
    if (!lk_valid || first_low < 0) begin
      return;
    end
    reused = 1'b0;
    for (int k = 0; k < recent_count; k++) begin
      if (recent_id[k] == lk_block_id) begin
        reused = 1'b1;
      end
    end
    assert (!reused)
    else failure(cycle, $sformatf("identifier %0d given again within %0d lookups", lk_block_id,
                                  window_depth));
    recent_id[recent_next] = lk_block_id;
    recent_next = (recent_next + 1) % window_depth;
    if (recent_count < window_depth) begin
      recent_count++;
    end
  endtask

  // port rules that do not need the expected file
  task automatic rules(int cycle);
    logic expect_response;
    logic ready_rule;
    int   lookup;
    int   low;

    // configuration register, prediction enable only
    if (reset_applied(cycle)) begin
      enable_state = 1'b1;
    end else if (cycle >= 1 && sampled_config_accept[cycle - 1]) begin
      enable_state = sampled_config_enable[cycle - 1];
    end
    enable_after[cycle] = enable_state;

    // rt_ready: low from two edges after rst_n is sampled low until the sweep is over
    if (first_low >= 0 && cycle >= first_low + 2) begin
      low = latest_low[cycle - 2];
      ready_rule = !(low >= 0 && cycle - low <= 258);
      if (rt_ready !== ready_rule) begin
        failure(cycle, $sformatf("rt_ready %0b, the reset rule gives %0b", rt_ready, ready_rule));
      end
    end

    // a response exactly four edges after each lookup that no flush or reset discarded
    if (first_low < 0 || cycle < first_low + 3) begin
      return;
    end
    lookup = cycle - LATENCY;
    if (lookup < 0) begin
      return;
    end
    expect_response = sampled_lookup[lookup];
    for (int step = 0; step < LATENCY && expect_response; step++) begin
      if (sampled_flush[lookup + step]) begin
        expect_response = 1'b0;
      end
    end
    for (int step = 0; step <= LATENCY && expect_response; step++) begin
      if (reset_applied(lookup + step)) begin
        expect_response = 1'b0;
      end
    end
    if (pr_valid !== expect_response) begin
      failure(cycle, $sformatf("pr_valid %0b, the lookup and flush rules give %0b", pr_valid, expect_response));
      return;
    end
    if (!expect_response && sampled_lookup[lookup] && sampled_checks[lookup] != 3'b000) begin
      failure(cycle, $sformatf("checked lookup at cycle %0d was discarded", lookup));
    end
    if (!pr_valid) begin
      return;
    end

    responses++;
    if (cycle - lookup_edge[pr_block_id] > latency_max) begin
      latency_max = cycle - lookup_edge[pr_block_id];
    end
    if (pr_block_id !== sampled_block_id[lookup]) begin
      failure(cycle, $sformatf("pr_block_id %0d, lookup at cycle %0d was %0d", pr_block_id, lookup,
                              sampled_block_id[lookup]));
    end
    if ((pr_slot_valid & ~sampled_mask[lookup]) != 8'h00) begin
      failure(cycle, $sformatf("pr_slot_valid %h outside the slot mask %h", pr_slot_valid, sampled_mask[lookup]));
    end
    if (!enable_after[lookup + 2] && pr_slot_valid != 8'h00) begin
      failure(cycle, $sformatf("pr_slot_valid %h with prediction disabled", pr_slot_valid));
    end
    if (sampled_checks[lookup][EXPECT_VALID - EXPECT_VALID]) begin
      flag_checks++;
      if (pr_slot_valid !== sampled_mask[lookup]) begin
        failure(cycle, $sformatf("trained block %0d: pr_slot_valid %h, mask %h", pr_block_id, pr_slot_valid,
                                sampled_mask[lookup]));
      end
    end
    if (sampled_checks[lookup][EXPECT_INVALID - EXPECT_VALID]) begin
      flag_checks++;
      if (pr_slot_valid !== 8'h00) begin
        failure(cycle, $sformatf("block %0d must not be predicted: pr_slot_valid %h", pr_block_id,
                                pr_slot_valid));
      end
    end
    if (sampled_checks[lookup][STRICT - EXPECT_VALID]) begin
      strict_value[pr_block_id] = pr_value;
      strict_slots[pr_block_id] = pr_slot_valid;
      strict_pending[pr_block_id] = 1'b1;
    end
  endtask

  task automatic compare(int cycle);
    logic [511:0] word;
    word = expected[expected_pointer];
    expected_pointer++;
    if (word[VALUE_FOLLOWS]) begin
      expected_value = expected[expected_pointer];
      expected_pointer++;
    end
    if (word[CARE_READY] && rt_ready !== word[READY]) begin
      mismatch(cycle, "rt_ready", 512'(word[READY]), 512'(rt_ready));
    end
    if (word[CARE_VALID] && pr_valid !== word[VALID]) begin
      mismatch(cycle, "pr_valid", 512'(word[VALID]), 512'(pr_valid));
    end
    if (word[CARE_BLOCK_ID] && pr_block_id !== word[15:8]) begin
      mismatch(cycle, "pr_block_id", 512'(word[15:8]), 512'(pr_block_id));
    end
    if (word[CARE_SLOT_VALID] && pr_slot_valid !== word[23:16]) begin
      mismatch(cycle, "pr_slot_valid", 512'(word[23:16]), 512'(pr_slot_valid));
    end
    if (word[CARE_VALUE] && pr_value !== expected_value) begin
      mismatch(cycle, "pr_value", expected_value, pr_value);
    end
  endtask

  initial begin
    clk = 1'b0;
    mismatches = 0;
    failures = 0;
    first_low = -1;
    ready_before = 1'b0;
    enable_state = 1'b1;
    responses = 0;
    load_edges = 0;
    load_responses = 0;
    latency_max = 0;
    strict_checks = 0;
    flag_checks = 0;
    reset_offers = 0;
    recent_count = 0;
    recent_next = 0;
    retired_id = '0;
    retired_known = 1'b0;
    load_start = -1.0;
    idle_start = -1.0;
    load_end = 0.0;
    idle_end = 0.0;
    expected_value = '0;
    rt_value = '0;
    for (int id = 0; id < 256; id++) begin
      strict_pending[id] = 1'b0;
      lookup_edge[id] = 0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end

    // files
    stimulus[0] = '1;
    expected[0] = '1;
    $readmemh({"tests/cases/", test, "_stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/", test, "_expected.hex"}, expected);
    edges = int'(stimulus[0][31:0]);
    window_depth = int'(stimulus[0][39:32]);
    if (stimulus[0][511:40] != '0 || expected[0] !== stimulus[0] || edges < 1 || edges > EDGES ||
        window_depth < 6 || window_depth > 10 ||
        stimulus[1] > 512'(WORDS) || expected[1] > 512'(WORDS)) begin
      $display("BENCH FAIL");
      $error("vector files of run %s missing or unreadable", test);
      $finish;
    end
    stimulus_pointer = 2;
    expected_pointer = 2;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    fork
      begin
        #(period_ns * real'(edges + 50));
        $display("BENCH FAIL");
        $error("watchdog: run %s did not finish in %0d cycles", test, edges + 50);
        $finish;
      end
    join_none

    drive();
    for (int cycle = 0; cycle < edges; cycle++) begin
      @(posedge clk);
      sampled_config_accept[cycle] = rt_valid && rt_config && ready_before && first_low >= 0 &&
                                    cycle >= first_low + 3;
      sampled_config_enable[cycle] = rt_value[0];
      sample(cycle);
      if (flags[LOAD]) begin
        if (load_start < 0.0) begin
          load_start = $realtime;
        end
        load_end = $realtime + period_ns;
      end
      if (flags[IDLE]) begin
        if (idle_start < 0.0) begin
          idle_start = $realtime;
        end
        idle_end = $realtime + period_ns;
      end

      @(negedge clk);
      compare(cycle);
      rules(cycle);
      if (flags[LOAD]) begin
        load_edges++;
        load_responses += int'(pr_valid);
      end
      ready_before = rt_ready;
      if (cycle + 1 < edges) begin
        drive();
      end
    end

    if (stimulus_pointer != int'(stimulus[1]) || expected_pointer != int'(expected[1])) begin
      $error("vector files of run %s end at words %0d and %0d, not %0d and %0d", test, stimulus_pointer,
             expected_pointer, stimulus[1], expected[1]);
      failures++;
    end

    $display("FIGURE cycles %0d", edges);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (load_edges > 0) begin
      $display("FIGURE blocks_per_cycle %0.4f", real'(load_responses) / real'(load_edges));
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", load_end);
    end
    if (idle_start >= 0.0) begin
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);
    end
    $display("run %s: %0d edges, %0d responses, %0d flagged responses, %0d predictions checked at retire",
             test, edges, responses, flag_checks, strict_checks);
    $display("run %s: %0d retire offers refused during reset", test, reset_offers);
    if (latency_max > LATENCY_LIMIT) begin
      $error("lookup latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT);
      failures++;
    end
    if (mismatches > 0 || failures > 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches against the expected file, %0d port rule failures", mismatches, failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
