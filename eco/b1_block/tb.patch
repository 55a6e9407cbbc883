diff --git a/tb/bfrm_b1_tb.sv b/tb/bfrm_b1_tb.sv
new file mode 100644
index 0000000..d151318
--- /dev/null
+++ b/tb/bfrm_b1_tb.sv
@@ -0,0 +1,450 @@
+// ============================================================================
+// bfrm_b1_tb.sv : unit testbench of the B1 counter
+// ============================================================================
+
+module bfrm_b1_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam logic [23:0] Saturated = 24'hFF_FFFF;
+
+  // ==========================================================================
+  // Design
+  // ==========================================================================
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        clear = 1'b0;
+  logic        block_mode = 1'b0;
+  logic [31:0] word = '0;
+  logic        word_valid = 1'b0;
+  logic        word_sof = 1'b0;
+  logic        word_eof = 1'b0;
+  logic        word_b1 = 1'b0;
+  logic [7:0]  b1_byte = '0;
+  logic [23:0] errors;
+
+  bfrm_b1 dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .clear      (clear),
+    .block_mode (block_mode),
+    .word       (word),
+    .word_valid (word_valid),
+    .word_sof   (word_sof),
+    .word_eof   (word_eof),
+    .word_b1    (word_b1),
+    .b1_byte    (b1_byte),
+    .errors     (errors)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // ==========================================================================
+  // Reporting
+  // ==========================================================================
+
+  int     fails = 0;
+  longint cycle = 0;
+
+  function automatic void fail(string why);
+    fails++;
+    $display("BENCH FAIL at cycle %0d: %s", cycle, why);
+    if (fails >= 20)
+      $fatal(1, "BENCH FAIL: %0d checks failed, run stopped", fails);
+  endfunction
+
+  function automatic void note(string what);
+    $display("[cycle %0d] %s", cycle, what);
+  endfunction
+
+  // ==========================================================================
+  // Frame source
+  // ==========================================================================
+
+  // Frames of frame_words words with B1 at word b1_word. The descrambled
+  // B1 byte follows its word by one cycle and carries the BIP-8 of the
+  // previous frame with the bits of a mask flipped.
+  int       frame_words = 16;
+  int       b1_word = 8;
+  int       position = 0;
+  bit [7:0] bip_run = '0;
+  bit [7:0] bip_previous = '0;
+  bit       previous_whole = 1'b0;
+  bit [7:0] b1_next = '0;
+  bit       b1_due = 1'b0;
+  bit [7:0] masks [$];
+  bit [7:0] fill_mask = '0;
+  bit       fill_random = 1'b0;
+  longint   compares = 0;
+
+  // Expected count while the mode stays and no clear is given
+  longint   model = 0;
+  bit       model_block = 1'b0;
+
+  function automatic int count_of(bit [7:0] mask, bit block);
+    return block ? int'(mask != 0) : $countones(mask);
+  endfunction
+
+  // One cycle of input, driven after the falling edge
+  task automatic step();
+    bit [7:0] mask;
+    bit [7:0] fold;
+    word_valid = 1'b1;
+    word = $urandom;
+    word_sof = (position == 0);
+    word_eof = (position == frame_words - 1);
+    word_b1 = (position == b1_word);
+    b1_byte = b1_due ? b1_next : 8'($urandom);
+    b1_due = 1'b0;
+
+    if (word_b1) begin
+      if (masks.size() != 0)
+        mask = masks.pop_front();
+      else if (fill_random)
+        mask = 8'($urandom_range(1, 255));
+      else
+        mask = fill_mask;
+      b1_next = bip_previous ^ mask;
+      b1_due = 1'b1;
+      if (previous_whole) begin
+        compares++;
+        model += count_of(mask, model_block);
+        if (model > Saturated)
+          model = Saturated;
+      end
+    end
+
+    fold = word[31:24] ^ word[23:16] ^ word[15:8] ^ word[7:0];
+    bip_run = (word_sof ? 8'h00 : bip_run) ^ fold;
+    if (word_eof) begin
+      bip_previous = bip_run;
+      previous_whole = 1'b1;
+    end
+    position = word_eof ? 0 : position + 1;
+
+    @(negedge clk);
+    cycle++;
+  endtask
+
+  task automatic steps(int count);
+    repeat (count) step();
+  endtask
+
+  // Use the queued masks, then frames with no differing bit until the
+  // counter has taken every comparison
+  task automatic settle();
+    bit [7:0] mask;
+    bit       random;
+    mask = fill_mask;
+    random = fill_random;
+    fill_mask = 8'h00;
+    fill_random = 1'b0;
+    while (masks.size() != 0 || position != 0)
+      step();
+    repeat (8)
+      step();
+    while (position != 0)
+      step();
+    fill_mask = mask;
+    fill_random = random;
+  endtask
+
+  // Stop the words for a cycle, so the next frame gives no comparison
+  task automatic pause();
+    while (position != 0)
+      step();
+    word_valid = 1'b0;
+    word_b1 = 1'b0;
+    @(negedge clk);
+    cycle++;
+    previous_whole = 1'b0;
+  endtask
+
+  task automatic expect_errors(logic [23:0] value, string what);
+    if (errors !== value)
+      fail($sformatf("%s: errors %06h, expected %06h", what, errors, value));
+  endtask
+
+  task automatic expect_model(string what);
+    settle();
+    expect_errors(24'(model), what);
+  endtask
+
+  // ==========================================================================
+  // Counts of single comparisons
+  // ==========================================================================
+
+  task automatic one_compare(bit [7:0] mask, bit block, string what);
+    logic [23:0] prior;
+    block_mode = block;
+    settle();
+    prior = errors;
+    masks.push_back(mask);
+    settle();
+    expect_errors(prior + 24'(count_of(mask, block)), what);
+  endtask
+
+  task automatic test_counts();
+    bit [7:0] pattern [$];
+    pattern = '{8'h00, 8'h10, 8'hFF, 8'h81, 8'h01, 8'h80};
+    foreach (pattern[i]) begin
+      one_compare(pattern[i], 1'b0, $sformatf("bit count, mask %02h", pattern[i]));
+      one_compare(pattern[i], 1'b1, $sformatf("block count, mask %02h", pattern[i]));
+    end
+
+    // The first frame after a pause has no parity to compare
+    for (int block = 0; block < 2; block++) begin
+      logic [23:0] prior;
+      block_mode = block[0];
+      pause();
+      prior = errors;
+      masks.push_back(8'hFF);
+      settle();
+      expect_errors(prior, "first frame after a pause");
+      one_compare(8'h03, block[0], "second frame after a pause");
+    end
+  endtask
+
+  // ==========================================================================
+  // Mode and clear against one comparison
+  // ==========================================================================
+
+  localparam int Earliest = -8;
+  localparam int Latest   = 7;
+
+  // Comparison with `mask` in the next frame. In the cycle `at` words from
+  // its B1 word the mode goes to `mode` (for that cycle alone unless
+  // `hold`), and clear is raised when `pulse_clear` is set.
+  task automatic trial(int at, bit mode, bit hold, bit pulse_clear, bit [7:0] mask, output logic [23:0] prior,
+                       output logic [23:0] after);
+    bit old_mode;
+    old_mode = block_mode;
+    settle();
+    prior = errors;
+    masks.push_back(mask);
+    for (int p = 0; p < frame_words; p++) begin
+      if (p == b1_word + at) begin
+        block_mode = mode;
+        clear = pulse_clear;
+        step();
+        clear = 1'b0;
+        if (!hold)
+          block_mode = old_mode;
+      end else begin
+        step();
+      end
+    end
+    settle();
+    after = errors;
+  endtask
+
+  // A pulse of the other mode must change the count of exactly one trial,
+  // which then counts wholly the new way
+  task automatic sweep_mode_pulse(bit old_mode, output int read_at);
+    logic [23:0] prior;
+    logic [23:0] after;
+    int          taken;
+    bit [7:0]    mask;
+    mask = 8'h5B;
+    taken = 0;
+    read_at = Latest + 1;
+    block_mode = old_mode;
+    for (int at = Earliest; at <= Latest; at++) begin
+      trial(at, !old_mode, 1'b0, 1'b0, mask, prior, after);
+      if (after == prior + 24'(count_of(mask, !old_mode))) begin
+        taken++;
+        read_at = at;
+      end else if (after != prior + 24'(count_of(mask, old_mode))) begin
+        fail($sformatf("mode pulse %0d words from B1: count %0d, neither mode", at, after - prior));
+      end
+    end
+    if (taken != 1)
+      fail($sformatf("mode %0b pulse changed %0d comparisons, expected exactly one", !old_mode, taken));
+    else
+      note($sformatf("mode %0b read %0d words from the B1 word", !old_mode, read_at));
+  endtask
+
+  // A lasting change counts the new way from the trial that read it on
+  task automatic sweep_mode_step(bit old_mode, int read_at);
+    logic [23:0] prior;
+    logic [23:0] after;
+    bit [7:0]    mask;
+    mask = 8'hE7;
+    for (int at = Earliest; at <= Latest; at++) begin
+      block_mode = old_mode;
+      trial(at, !old_mode, 1'b1, 1'b0, mask, prior, after);
+      if (after != prior + 24'(count_of(mask, (at <= read_at) ? !old_mode : old_mode)))
+        fail($sformatf("mode change %0d words from B1: count %0d, expected the %s mode", at, after - prior,
+                       (at <= read_at) ? "new" : "old"));
+    end
+    block_mode = old_mode;
+  endtask
+
+  // Clear wins over a comparison that it meets, so the count after is the
+  // comparison's alone while the clear comes first and 0 from then on
+  task automatic sweep_clear(bit block);
+    logic [23:0] prior;
+    logic [23:0] after;
+    int          last_kept;
+    bit [7:0]    mask;
+    mask = 8'h3C;
+    last_kept = Earliest - 1;
+    block_mode = block;
+    for (int at = Earliest; at <= Latest; at++) begin
+      masks.push_back(8'hFF);
+      trial(at, block, 1'b1, 1'b1, mask, prior, after);
+      if (prior == 0)
+        fail("testbench: no count prior the clear");
+      if (after == 24'(count_of(mask, block))) begin
+        if (last_kept != at - 1)
+          fail($sformatf("clear %0d words from B1 keeps the comparison after an earlier clear lost it", at));
+        last_kept = at;
+      end else if (after != 0) begin
+        fail($sformatf("clear %0d words from B1, mode %0b: errors %0d, expected 0 or %0d", at, block, after,
+                       count_of(mask, block)));
+      end
+    end
+    if (last_kept < Earliest || last_kept >= Latest)
+      fail($sformatf("clear sweep, mode %0b: no change of outcome within the sweep", block));
+    else
+      note($sformatf("mode %0b: a clear %0d words from B1 is the last that keeps the comparison", block,
+                     last_kept));
+  endtask
+
+  task automatic test_meetings();
+    int read_at [2];
+    sweep_mode_pulse(1'b0, read_at[1]);
+    sweep_mode_pulse(1'b1, read_at[0]);
+    if (read_at[0] != read_at[1])
+      fail($sformatf("the mode is read %0d words from B1 for block and %0d for bit counts", read_at[1],
+                     read_at[0]));
+    sweep_mode_step(1'b0, read_at[1]);
+    sweep_mode_step(1'b1, read_at[0]);
+    sweep_clear(1'b0);
+    sweep_clear(1'b1);
+  endtask
+
+  // ==========================================================================
+  // Saturation
+  // ==========================================================================
+
+  // Comparisons until the model reaches `target`, checked every 4093
+  task automatic climb(longint target, string what);
+    longint next_check;
+    next_check = compares + 4093;
+    while (model < target) begin
+      step();
+      if (compares >= next_check) begin
+        expect_model(what);
+        next_check = compares + 4093;
+      end
+    end
+    expect_model(what);
+  endtask
+
+  // One comparison at a time into saturation, then more that must not move it
+  task automatic into_saturation(string what);
+    int guard;
+    guard = 0;
+    while (model < Saturated && guard < 64) begin
+      masks.push_back(fill_random ? 8'($urandom_range(1, 255)) : fill_mask);
+      expect_model(what);
+      guard++;
+    end
+    if (model != Saturated)
+      fail($sformatf("testbench: %s did not reach saturation", what));
+    expect_errors(Saturated, what);
+    repeat (16) begin
+      masks.push_back(8'hFF);
+      expect_model({what, ", held"});
+    end
+    expect_errors(Saturated, {what, ", held"});
+  endtask
+
+  task automatic clear_now(string what);
+    settle();
+    clear = 1'b1;
+    step();
+    clear = 1'b0;
+    model = 0;
+    expect_model(what);
+  endtask
+
+  task automatic test_saturation();
+    clear_now("clear prior the saturation runs");
+    frame_words = 2;
+    b1_word = 1;
+
+    // Block counts across the carries of the low half
+    block_mode = 1'b1;
+    model_block = 1'b1;
+    fill_random = 1'b1;
+    climb(3 * 4096 + 17, "block counts over two carries");
+
+    // Bit counts to the top, the last additions one at a time
+    block_mode = 1'b0;
+    model_block = 1'b0;
+    fill_random = 1'b0;
+    fill_mask = 8'hFF;
+    climb(Saturated - 40, "bit counts near the top");
+    fill_mask = 8'h00;
+    fill_random = 1'b1;
+    into_saturation("bit counts into saturation");
+    note($sformatf("bit counts saturated after %0d comparisons", compares));
+
+    // Clear out of saturation
+    fill_random = 1'b0;
+    clear_now("clear at saturation");
+
+    // Bit counts to near the top again, then block counts into saturation
+    fill_mask = 8'hFF;
+    climb(Saturated - 24, "bit counts near the top, second time");
+    fill_mask = 8'h00;
+    block_mode = 1'b1;
+    model_block = 1'b1;
+    fill_random = 1'b1;
+    into_saturation("block counts into saturation");
+    note($sformatf("block counts saturated after %0d comparisons", compares));
+
+    fill_random = 1'b0;
+    clear_now("clear at saturation in block mode");
+    frame_words = 16;
+    b1_word = 8;
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    int seed;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    fork
+      begin
+        #200ms;
+        fail("watchdog: run still going after 200 ms of simulated time");
+        $fatal(1, "BENCH FAIL: watchdog");
+      end
+    join_none
+
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    steps(40);
+    expect_errors(24'd0, "after reset");
+
+    test_counts();
+    test_meetings();
+    test_saturation();
+
+    note($sformatf("%0d comparisons", compares));
+    if (fails != 0)
+      $fatal(1, "BENCH FAIL: %0d checks failed", fails);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/bfrm_top_tb.sv b/tb/bfrm_top_tb.sv
index 83406de..a14056b 100644
--- a/tb/bfrm_top_tb.sv
+++ b/tb/bfrm_top_tb.sv
@@ -727,6 +727,9 @@ module bfrm_top_tb;
   bit       chk_prev_whole = 1'b0;
   longint   b1_expected = 0;
   int       b1_compares = 0;
+  bit       chk_b1_block = 1'b0;
+  bit       chk_b1_hold = 1'b0;
+  int       b1_held [$];
   longint   sof_cycle_last = 0;
   longint   sof_valid_count = 0;
   real      out_bits_per_cycle = 0.0;
@@ -736,6 +739,15 @@ module bfrm_top_tb;
   longint chk_held_end = 0;
   int     chk_held_slot = 0;
 
+  function automatic int b1_count(int differing, bit block);
+    return block ? int'(differing != 0) : differing;
+  endfunction
+
+  function automatic longint b1_add(longint count, int differing, bit block);
+    count += b1_count(differing, block);
+    return (count > 64'hFF_FFFF) ? 64'hFF_FFFF : count;
+  endfunction
+
   function automatic bit [7:0] check_byte(int offset);
     int     frame;
     longint position;
@@ -851,11 +863,17 @@ module bfrm_top_tb;
     if (pp_j0 !== (chk_word == J0Word))
       fail($sformatf("pp_j0 %0b at word %0d", pp_j0, chk_word));
 
-    // B1 of this frame against the BIP-8 of the previous one
+    // B1 of this frame against the BIP-8 of the previous one. A held
+    // comparison is added by the test once it knows the mode it met.
     if (chk_word == 16 * chk_len && chk_prev_whole) begin
       bit [7:0] carried;
+      int       differing;
       carried = plain_word[31:24];
-      b1_expected += $countones(carried ^ chk_bip_prev);
+      differing = $countones(carried ^ chk_bip_prev);
+      if (chk_b1_hold)
+        b1_held.push_back(differing);
+      else
+        b1_expected = b1_add(b1_expected, differing, chk_b1_block);
       b1_compares++;
     end
 
@@ -1387,6 +1405,16 @@ module bfrm_top_tb;
       frame_mem[frame & (Slots - 1)][first_index + 97 * i] ^= flips[i];
   endtask
 
+  // Flip bits[i] line bits of frame + i, each byte at its own bit position,
+  // so that none cancel in the BIP
+  task automatic inject_bits(int frame_ahead, int bits [$], output int frame);
+    frame = newest_lane_frame() + frame_ahead;
+    build_frames(frame + bits.size() - 1);
+    foreach (bits[i])
+      for (int j = 0; j < bits[i]; j++)
+        frame_mem[(frame + i) & (Slots - 1)][3000 + 97 * j] ^= 8'h01 << ((j + 4) % 8);
+  endtask
+
   // ==========================================================================
   // Tests
   // ==========================================================================
@@ -1887,6 +1915,182 @@ module bfrm_top_tb;
     chk_bypass_any = 1'b0;
     wait_output_frame(frame + 2, 16 * 40 + 100);
     expect_b1_errors("after bypass");
+
+    test_b1_block();
+  endtask
+
+  // A write this many output words ahead of a B1 word is in effect at its
+  // comparison, and one this many words after it comes too late for it
+  localparam int B1LeadBefore = 130;
+  localparam int B1LeadAfter  = -8;
+
+  task automatic expect_b1_among(longint allowed [$], string when);
+    bit [31:0] count;
+    bit        found;
+    string     choices;
+    wait_status();
+    ahb_read(RegB1Errors, count);
+    found = 1'b0;
+    choices = "";
+    foreach (allowed[i]) begin
+      if (count == 32'(allowed[i]))
+        found = 1'b1;
+      choices = {choices, (i == 0) ? "" : " or ", $sformatf("%0d", allowed[i])};
+    end
+    if (!found)
+      fail($sformatf("%s: B1_ERRORS %0d, expected %s", when, count, choices));
+    else
+      note($sformatf("B1 errors counted: %0d of %s (%s)", count, choices, when));
+    b1_expected = count;
+  endtask
+
+  // CTRL write (ctrl >= 0), B1_CLEAR or both, in one list, issued `lead`
+  // output words before the B1 word of output frame `frame`. Between the
+  // two leads above the comparison may meet either request, and must then
+  // take one of the outcomes that the interface allows.
+  task automatic b1_meet(int frame, int lead, int ctrl, bit clear, string what);
+    ahb_xfer_t list [$];
+    bit        old_mode;
+    bit        new_mode;
+    bit        early;
+    bit        late;
+    longint    prior;
+    longint    allowed [$];
+    int        differing;
+    old_mode = chk_b1_block;
+    new_mode = (ctrl >= 0) ? ctrl[1] : old_mode;
+    early = (lead >= B1LeadBefore);
+    late = (lead <= B1LeadAfter);
+    if (ctrl >= 0)
+      list.push_back(xfer(1'b1, RegCtrl, 32'(ctrl)));
+    if (clear)
+      list.push_back(xfer(1'b1, RegCmd, 32'h1));
+
+    wait_output_frame(frame, 16 * chk_len - lead);
+    if (chk_frame != frame)
+      fail($sformatf("%s: output frame %0d passed before the request", what, frame));
+    prior = b1_expected;
+    chk_b1_hold = !early && !late;
+    ahb_do(list);
+    foreach (list[i])
+      expect_okay(list[i], what);
+    if (early) begin
+      chk_b1_block = new_mode;
+      if (clear)
+        b1_expected = 0;
+    end
+
+    wait_output_frame(frame, 16 * chk_len + 8);
+    if (late) begin
+      chk_b1_block = new_mode;
+      if (clear)
+        b1_expected = 0;
+    end
+    if (!chk_b1_hold) begin
+      expect_b1_errors(what);
+      return;
+    end
+
+    chk_b1_block = new_mode;
+    chk_b1_hold = 1'b0;
+    if (b1_held.size() != 1) begin
+      fail($sformatf("testbench: %s held %0d comparisons", what, b1_held.size()));
+      b1_held.delete();
+      return;
+    end
+    differing = b1_held.pop_front();
+    if (clear) begin
+      allowed.push_back(0);
+      allowed.push_back(b1_count(differing, new_mode));
+    end else begin
+      allowed.push_back(prior + b1_count(differing, old_mode));
+      allowed.push_back(prior + b1_count(differing, new_mode));
+    end
+    expect_b1_among(allowed, what);
+  endtask
+
+  // Counts of 0, 1 and 8 differing bits in the mode in effect
+  task automatic b1_counts_0_1_8(string mode);
+    int bits [$];
+    int frame;
+    bits = '{1, 8, 0};
+    inject_bits(1, bits, frame);
+    foreach (bits[i]) begin
+      wait_output_frame(frame + 1 + i, 16 * 40 + 100);
+      expect_b1_errors($sformatf("%s, %0d differing bits", mode, bits[i]));
+    end
+  endtask
+
+  task automatic test_b1_block();
+    ahb_xfer_t list [$];
+    int        bits [$];
+    int        frame;
+
+    // Bit counts with B1_BLOCK at 0
+    ahb_expect(RegCtrl, 32'h0, "CTRL before B1_BLOCK");
+    b1_counts_0_1_8("bit count");
+
+    // Read-back of both CTRL fields; the unnamed bits are ignored
+    chk_bypass_any = 1'b1;
+    list.push_back(xfer(1'b1, RegCtrl, 32'h3));
+    list.push_back(xfer(1'b0, RegCtrl));
+    list.push_back(xfer(1'b1, RegCtrl, 32'hFFFF_FFFE));
+    list.push_back(xfer(1'b0, RegCtrl));
+    ahb_do(list);
+    foreach (list[i])
+      expect_okay(list[i], "CTRL read-back");
+    if (list[1].rdata !== 32'h3 || list[3].rdata !== 32'h2)
+      fail($sformatf("CTRL reads %08h after 3 and %08h after FFFFFFFE, expected 3 and 2", list[1].rdata,
+                     list[3].rdata));
+    wait_config();
+    wait_cycles(64);
+    chk_bypass_any = 1'b0;
+    chk_b1_block = 1'b1;
+    ahb_expect(RegCtrl, 32'h2, "CTRL with B1_BLOCK");
+
+    // Block counts
+    b1_counts_0_1_8("block count");
+
+    // Mode changes while three bits differ at every comparison
+    bits = '{3, 3, 3, 3};
+    inject_bits(1, bits, frame);
+    b1_meet(frame + 1, B1LeadBefore, 32'h0, 1'b0, "to bit count ahead of a comparison");
+    b1_meet(frame + 2, B1LeadAfter, 32'h2, 1'b0, "to block count after a comparison");
+    b1_meet(frame + 3, 60, 32'h0, 1'b0, "to bit count 60 words ahead of a comparison");
+    b1_meet(frame + 4, 30, 32'h2, 1'b0, "to block count 30 words ahead of a comparison");
+    bits = '{3, 3, 3};
+    inject_bits(1, bits, frame);
+    b1_meet(frame + 1, 10, 32'h0, 1'b0, "to bit count 10 words ahead of a comparison");
+    b1_meet(frame + 2, 0, 32'h2, 1'b0, "to block count at a comparison");
+    b1_meet(frame + 3, B1LeadBefore, -1, 1'b0, "block count after the changes");
+
+    // B1_CLEAR against a comparison in each mode
+    bits = '{3, 3, 3, 3};
+    inject_bits(1, bits, frame);
+    b1_meet(frame + 1, 30, -1, 1'b1, "B1_CLEAR 30 words ahead of a block count");
+    b1_meet(frame + 2, B1LeadAfter, -1, 1'b1, "B1_CLEAR after a block count");
+    b1_meet(frame + 3, B1LeadBefore, 32'h0, 1'b0, "to bit count");
+    b1_meet(frame + 4, 30, -1, 1'b1, "B1_CLEAR 30 words ahead of a bit count");
+    bits = '{3, 3, 3, 3};
+    inject_bits(1, bits, frame);
+    b1_meet(frame + 1, B1LeadAfter, -1, 1'b1, "B1_CLEAR after a bit count");
+
+    // Mode change and B1_CLEAR in one handshake round
+    b1_meet(frame + 2, 60, 32'h2, 1'b1, "to block count with B1_CLEAR 60 words ahead");
+    b1_meet(frame + 3, B1LeadBefore, 32'h0, 1'b1, "to bit count with B1_CLEAR ahead");
+    b1_meet(frame + 4, B1LeadAfter, 32'h2, 1'b1, "to block count with B1_CLEAR after a comparison");
+    bits = '{3};
+    inject_bits(1, bits, frame);
+    b1_meet(frame + 1, B1LeadBefore, -1, 1'b0, "block count after mode and clear");
+
+    // Back to bit counts
+    config_write(RegCtrl, 32'h0);
+    chk_b1_block = 1'b0;
+    ahb_expect(RegCtrl, 32'h0, "CTRL back to bit counts");
+    bits = '{2};
+    inject_bits(1, bits, frame);
+    wait_output_frame(frame + 1, 16 * 40 + 100);
+    expect_b1_errors("bit count after block counts");
   endtask
 
   task automatic test_reset_lane();
@@ -2117,6 +2321,7 @@ module bfrm_top_tb;
   task automatic test_reset_ahb();
     ahb_xfer_t list[$];
     bit [7:0]  flips [$];
+    int        bits [$];
     bit [31:0] status;
     int        frame;
     realtime   release_time;
@@ -2138,13 +2343,15 @@ module bfrm_top_tb;
     ahb_expect(RegB1Errors, 32'h0, "B1_ERRORS reset value");
     ahb_expect(RegSticky, 32'h0, "STICKY reset value");
     config_write(RegRowLen, 40);
-    config_write(RegCtrl, 32'h1);
+    config_write(RegCtrl, 32'h3);
     config_write(RegLosWords, 8);
     chk_bypass = 1'b1;
+    chk_b1_block = 1'b1;
     wait_lock(6);
 
-    // Two bit errors, counted before hresetn and kept through it. A
-    // B1_CLEAR goes first, so that hresetn meets a clear already taken.
+    // Two bit errors, one errored block with B1_BLOCK set, counted before
+    // hresetn and kept through it. A B1_CLEAR goes first, so that hresetn
+    // meets a clear already taken.
     ahb_write(RegCmd, 32'h1);
     wait_config();
     flips = '{8'h81};
@@ -2170,6 +2377,7 @@ module bfrm_top_tb;
         #0.4;
         chk_drop_ok = 1'b1;
         hresetn = 1'b0;
+        chk_b1_block = 1'b0;
       end
     join
     wait_hclk(2);
@@ -2237,6 +2445,12 @@ module bfrm_top_tb;
     check_frames(1);
     expect_b1_errors("after hresetn");
 
+    // B1_BLOCK is back at 0, so three differing bits count three
+    bits = '{3};
+    inject_bits(1, bits, frame);
+    wait_output_frame(frame + 1, 16 * 40 + 100);
+    expect_b1_errors("bit count after hresetn");
+
     // LOS_WORDS is 192 again
     lane_zeros[2] = 60;
     wait_lane_words(80);
@@ -2458,6 +2672,7 @@ module bfrm_top_tb;
 
     case (test_name)
       "inservice": watchdog_us = 450.0;
+      "b1_bypass": watchdog_us = 220.0;
       default:     watchdog_us = 120.0;
     endcase
     fork
