// ============================================================================
// bfrm_b1_tb.sv : unit testbench of the B1 counter
// ============================================================================

module bfrm_b1_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [23:0] Saturated = 24'hFF_FFFF;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        block_mode = 1'b0;
  logic [31:0] word = '0;
  logic        word_valid = 1'b0;
  logic        word_sof = 1'b0;
  logic        word_eof = 1'b0;
  logic        word_b1 = 1'b0;
  logic [7:0]  b1_byte = '0;
  logic [23:0] errors;

  bfrm_b1 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .block_mode (block_mode),
    .word       (word),
    .word_valid (word_valid),
    .word_sof   (word_sof),
    .word_eof   (word_eof),
    .word_b1    (word_b1),
    .b1_byte    (b1_byte),
    .errors     (errors)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int     fails = 0;
  longint cycle = 0;

  function automatic void fail(string why);
    fails++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, why);
    if (fails >= 20)
      $fatal(1, "BENCH FAIL: %0d checks failed, run stopped", fails);
  endfunction

  function automatic void note(string what);
    $display("[cycle %0d] %s", cycle, what);
  endfunction

  // ==========================================================================
  // Frame source
  // ==========================================================================

  // Frames of frame_words words with B1 at word b1_word. The descrambled
  // B1 byte follows its word by one cycle and carries the BIP-8 of the
  // previous frame with the bits of a mask flipped.
  int       frame_words = 16;
  int       b1_word = 8;
  int       position = 0;
  bit [7:0] bip_run = '0;
  bit [7:0] bip_previous = '0;
  bit       previous_whole = 1'b0;
  bit [7:0] b1_next = '0;
  bit       b1_due = 1'b0;
  bit [7:0] masks [$];
  bit [7:0] fill_mask = '0;
  bit       fill_random = 1'b0;
  longint   compares = 0;

  // Expected count while the mode stays and no clear is given
  longint   model = 0;
  bit       model_block = 1'b0;

  function automatic int count_of(bit [7:0] mask, bit block);
    return block ? int'(mask != 0) : $countones(mask);
  endfunction

  // One cycle of input, driven after the falling edge
  task automatic step();
    bit [7:0] mask;
    bit [7:0] fold;
    word_valid = 1'b1;
    word = $urandom;
    word_sof = (position == 0);
    word_eof = (position == frame_words - 1);
    word_b1 = (position == b1_word);
    b1_byte = b1_due ? b1_next : 8'($urandom);
    b1_due = 1'b0;

    if (word_b1) begin
      if (masks.size() != 0)
        mask = masks.pop_front();
      else if (fill_random)
        mask = 8'($urandom_range(1, 255));
      else
        mask = fill_mask;
      b1_next = bip_previous ^ mask;
      b1_due = 1'b1;
      if (previous_whole) begin
        compares++;
        model += count_of(mask, model_block);
        if (model > Saturated)
          model = Saturated;
      end
    end

    fold = word[31:24] ^ word[23:16] ^ word[15:8] ^ word[7:0];
    bip_run = (word_sof ? 8'h00 : bip_run) ^ fold;
    if (word_eof) begin
      bip_previous = bip_run;
      previous_whole = 1'b1;
    end
    position = word_eof ? 0 : position + 1;

    @(negedge clk);
    cycle++;
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // Use the queued masks, then frames with no differing bit until the
  // counter has taken every comparison
  task automatic settle();
    bit [7:0] mask;
    bit       random;
    mask = fill_mask;
    random = fill_random;
    fill_mask = 8'h00;
    fill_random = 1'b0;
    while (masks.size() != 0 || position != 0)
      step();
    repeat (8)
      step();
    while (position != 0)
      step();
    fill_mask = mask;
    fill_random = random;
  endtask

  // Stop the words for a cycle, so the next frame gives no comparison
  task automatic pause();
    while (position != 0)
      step();
    word_valid = 1'b0;
    word_b1 = 1'b0;
    @(negedge clk);
    cycle++;
    previous_whole = 1'b0;
  endtask

  task automatic expect_errors(logic [23:0] value, string what);
    if (errors !== value)
      fail($sformatf("%s: errors %06h, expected %06h", what, errors, value));
  endtask

  task automatic expect_model(string what);
    settle();
    expect_errors(24'(model), what);
  endtask

  // ==========================================================================
  // Counts of single comparisons
  // ==========================================================================

  task automatic one_compare(bit [7:0] mask, bit block, string what);
    logic [23:0] prior;
    block_mode = block;
    settle();
    prior = errors;
    masks.push_back(mask);
    settle();
    expect_errors(prior + 24'(count_of(mask, block)), what);
  endtask

  task automatic test_counts();
    bit [7:0] pattern [$];
    pattern = '{8'h00, 8'h10, 8'hFF, 8'h81, 8'h01, 8'h80};
    foreach (pattern[i]) begin
      one_compare(pattern[i], 1'b0, $sformatf("bit count, mask %02h", pattern[i]));
      one_compare(pattern[i], 1'b1, $sformatf("block count, mask %02h", pattern[i]));
    end

    // The first frame after a pause has no parity to compare
    for (int block = 0; block < 2; block++) begin
      logic [23:0] prior;
      block_mode = block[0];
      pause();
      prior = errors;
      masks.push_back(8'hFF);
      settle();
      expect_errors(prior, "first frame after a pause");
      one_compare(8'h03, block[0], "second frame after a pause");
    end
  endtask

  // ==========================================================================
  // Mode and clear against one comparison
  // ==========================================================================

  localparam int Earliest = -8;
  localparam int Latest   = 7;

  // Comparison with `mask` in the next frame. In the cycle `at` words from
  // its B1 word the mode goes to `mode` (for that cycle alone unless
  // `hold`), and clear is raised when `pulse_clear` is set.
  task automatic trial(int at, bit mode, bit hold, bit pulse_clear, bit [7:0] mask, output logic [23:0] prior,
                       output logic [23:0] after);
    bit old_mode;
    old_mode = block_mode;
    settle();
    prior = errors;
    masks.push_back(mask);
    for (int p = 0; p < frame_words; p++) begin
      if (p == b1_word + at) begin
        block_mode = mode;
        clear = pulse_clear;
        step();
        clear = 1'b0;
        if (!hold)
          block_mode = old_mode;
      end else begin
        step();
      end
    end
    settle();
    after = errors;
  endtask

  // A pulse of the other mode must change the count of exactly one trial,
  // which then counts wholly the new way
  task automatic sweep_mode_pulse(bit old_mode, output int read_at);
    logic [23:0] prior;
    logic [23:0] after;
    int          taken;
    bit [7:0]    mask;
    mask = 8'h5B;
    taken = 0;
    read_at = Latest + 1;
    block_mode = old_mode;
    for (int at = Earliest; at <= Latest; at++) begin
      trial(at, !old_mode, 1'b0, 1'b0, mask, prior, after);
      if (after == prior + 24'(count_of(mask, !old_mode))) begin
        taken++;
        read_at = at;
      end else if (after != prior + 24'(count_of(mask, old_mode))) begin
        fail($sformatf("mode pulse %0d words from B1: count %0d, neither mode", at, after - prior));
      end
    end
    if (taken != 1)
      fail($sformatf("mode %0b pulse changed %0d comparisons, expected exactly one", !old_mode, taken));
    else
      note($sformatf("mode %0b read %0d words from the B1 word", !old_mode, read_at));
  endtask

  // A lasting change counts the new way from the trial that read it on
  task automatic sweep_mode_step(bit old_mode, int read_at);
    logic [23:0] prior;
    logic [23:0] after;
    bit [7:0]    mask;
    mask = 8'hE7;
    for (int at = Earliest; at <= Latest; at++) begin
      block_mode = old_mode;
      trial(at, !old_mode, 1'b1, 1'b0, mask, prior, after);
      if (after != prior + 24'(count_of(mask, (at <= read_at) ? !old_mode : old_mode)))
        fail($sformatf("mode change %0d words from B1: count %0d, expected the %s mode", at, after - prior,
                       (at <= read_at) ? "new" : "old"));
    end
    block_mode = old_mode;
  endtask

  // Clear wins over a comparison that it meets, so the count after is the
  // comparison's alone while the clear comes first and 0 from then on
  task automatic sweep_clear(bit block);
    logic [23:0] prior;
    logic [23:0] after;
    int          last_kept;
    bit [7:0]    mask;
    mask = 8'h3C;
    last_kept = Earliest - 1;
    block_mode = block;
    for (int at = Earliest; at <= Latest; at++) begin
      masks.push_back(8'hFF);
      trial(at, block, 1'b1, 1'b1, mask, prior, after);
      if (prior == 0)
        fail("testbench: no count prior the clear");
      if (after == 24'(count_of(mask, block))) begin
        if (last_kept != at - 1)
          fail($sformatf("clear %0d words from B1 keeps the comparison after an earlier clear lost it", at));
        last_kept = at;
      end else if (after != 0) begin
        fail($sformatf("clear %0d words from B1, mode %0b: errors %0d, expected 0 or %0d", at, block, after,
                       count_of(mask, block)));
      end
    end
    if (last_kept < Earliest || last_kept >= Latest)
      fail($sformatf("clear sweep, mode %0b: no change of outcome within the sweep", block));
    else
      note($sformatf("mode %0b: a clear %0d words from B1 is the last that keeps the comparison", block,
                     last_kept));
  endtask

  task automatic test_meetings();
    int read_at [2];
    sweep_mode_pulse(1'b0, read_at[1]);
    sweep_mode_pulse(1'b1, read_at[0]);
    if (read_at[0] != read_at[1])
      fail($sformatf("the mode is read %0d words from B1 for block and %0d for bit counts", read_at[1],
                     read_at[0]));
    sweep_mode_step(1'b0, read_at[1]);
    sweep_mode_step(1'b1, read_at[0]);
    sweep_clear(1'b0);
    sweep_clear(1'b1);
  endtask

  // ==========================================================================
  // Saturation
  // ==========================================================================

  // Comparisons until the model reaches `target`, checked every 4093
  task automatic climb(longint target, string what);
    longint next_check;
    next_check = compares + 4093;
    while (model < target) begin
      step();
      if (compares >= next_check) begin
        expect_model(what);
        next_check = compares + 4093;
      end
    end
    expect_model(what);
  endtask

  // One comparison at a time into saturation, then more that must not move it
  task automatic into_saturation(string what);
    int guard;
    guard = 0;
    while (model < Saturated && guard < 64) begin
      masks.push_back(fill_random ? 8'($urandom_range(1, 255)) : fill_mask);
      expect_model(what);
      guard++;
    end
    if (model != Saturated)
      fail($sformatf("testbench: %s did not reach saturation", what));
    expect_errors(Saturated, what);
    repeat (16) begin
      masks.push_back(8'hFF);
      expect_model({what, ", held"});
    end
    expect_errors(Saturated, {what, ", held"});
  endtask

  task automatic clear_now(string what);
    settle();
    clear = 1'b1;
    step();
    clear = 1'b0;
    model = 0;
    expect_model(what);
  endtask

  task automatic test_saturation();
    clear_now("clear prior the saturation runs");
    frame_words = 2;
    b1_word = 1;

    // Block counts across the carries of the low half
    block_mode = 1'b1;
    model_block = 1'b1;
    fill_random = 1'b1;
    climb(3 * 4096 + 17, "block counts over two carries");

    // Bit counts to the top, the last additions one at a time
    block_mode = 1'b0;
    model_block = 1'b0;
    fill_random = 1'b0;
    fill_mask = 8'hFF;
    climb(Saturated - 40, "bit counts near the top");
    fill_mask = 8'h00;
    fill_random = 1'b1;
    into_saturation("bit counts into saturation");
    note($sformatf("bit counts saturated after %0d comparisons", compares));

    // Clear out of saturation
    fill_random = 1'b0;
    clear_now("clear at saturation");

    // Bit counts to near the top again, then block counts into saturation
    fill_mask = 8'hFF;
    climb(Saturated - 24, "bit counts near the top, second time");
    fill_mask = 8'h00;
    block_mode = 1'b1;
    model_block = 1'b1;
    fill_random = 1'b1;
    into_saturation("block counts into saturation");
    note($sformatf("block counts saturated after %0d comparisons", compares));

    fill_random = 1'b0;
    clear_now("clear at saturation in block mode");
    frame_words = 16;
    b1_word = 8;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #200ms;
        fail("watchdog: run still going after 200 ms of simulated time");
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    steps(40);
    expect_errors(24'd0, "after reset");

    test_counts();
    test_meetings();
    test_saturation();

    note($sformatf("%0d comparisons", compares));
    if (fails != 0)
      $fatal(1, "BENCH FAIL: %0d checks failed", fails);
    $display("BENCH PASS");
    $finish;
  end

endmodule
