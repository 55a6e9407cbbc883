// ============================================================================
// bfrm_lof_tb.sv : unit testbench of the loss-of-frame timer
// ============================================================================

module bfrm_lof_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RandomCycles = 300_000;
  localparam int SettleGuard  = 5_000_000;
  localparam int NoLimit      = 32'h7FFF_FFFF;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        line_oof = 1'b0;
  logic [21:0] lof_time = 22'd1;
  logic        lof;

  bfrm_lof dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .line_oof (line_oof),
    .lof_time (lof_time),
    .lof      (lof)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int     fails = 0;
  longint cycle = 0;
  string  scene = "reset";

  function automatic void fail(string why);
    fails++;
    $display("BENCH FAIL at cycle %0d (%s): %s", cycle, scene, why);
    if (fails >= 20)
      $fatal(1, "BENCH FAIL: %0d checks failed, run stopped", fails);
  endfunction

  function automatic void note(string what);
    $display("[cycle %0d] %s", cycle, what);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Inputs are driven after the falling edge, and cycle c is the one that
  // the rising edge numbered c + 1 ends. A change of line_oof driven in
  // cycle e must show on lof from edge e + limit on, where the limit is
  // lof_time with 0 taken as 1. So the run counts the cycles in which
  // line_oof differs from lof, the current cycle included, and lof changes
  // at the edge that ends the cycle in which the run reaches the limit. A
  // change of lof ends the run, and the next cycle that differs starts a
  // new one at 1.
  //
  // The limit of a cycle is the lof_time driven in the cycle before, so a
  // write is in effect from the cycle after it. A write that leaves the run
  // above the new limit may change lof at the end of its own cycle, and
  // must change it at the end of the next, and the model takes whichever
  // the design chose. A reset leaves no limit in effect for the first cycle
  // after it, which is then treated like the cycle of a lowering, so a limit
  // of 1 may move lof one edge late there and every larger limit is exact.
  int     run = 0;
  bit     model_lof = 1'b0;
  bit     overdue = 1'b0;
  bit     late_told = 1'b0;
  bit     last_oof = 1'b0;
  bit     last_changed = 1'b0;
  bit     recording = 1'b0;
  int     limit_in_effect = 1;
  longint change_cycles [$];

  longint checks = 0;
  longint exact_changes = 0;
  longint windows = 0;
  longint window_first = 0;
  longint window_second = 0;
  longint meetings = 0;

  function automatic int limit_of(logic [21:0] value);
    return (value < 22'd2) ? 1 : int'(value);
  endfunction

  function automatic void judge(bit in_reset, bit oof, int limit, int limit_written);
    bit changed;
    checks++;

    if ($isunknown(lof)) begin
      fail($sformatf("lof is %b", lof));
      model_lof = 1'b0;
      run = 0;
      overdue = 1'b0;
      late_told = 1'b0;
      return;
    end
    changed = (lof != model_lof);

    if (last_changed && oof != last_oof)
      meetings++;
    last_oof = oof;
    last_changed = changed && !in_reset;

    if (in_reset) begin
      if (lof !== 1'b0)
        fail($sformatf("lof %b with rst_n low, expected 0", lof));
      if (changed && recording)
        change_cycles.push_back(cycle);
      model_lof = 1'b0;
      run = 0;
      overdue = 1'b0;
      late_told = 1'b0;
      return;
    end

    if (oof == model_lof) begin
      if (changed)
        fail($sformatf("lof changed to %b while line_oof was equal to it", lof));
      run = 0;
    end else begin
      run++;
      if (run > limit) begin
        if (changed && overdue)
          window_second++;
        else if (!changed && !late_told)
          fail($sformatf("lof stayed %b at run %0d, past lof_time %0d", lof, run, limit));
      end else if (run == limit) begin
        if (!changed)
          fail($sformatf("lof stayed %b at run %0d, lof_time %0d", lof, run, limit));
        else
          exact_changes++;
      end else if (run >= limit_written) begin
        windows++;
        if (changed)
          window_first++;
      end else if (changed) begin
        fail($sformatf("lof changed to %b at run %0d, lof_time %0d", lof, run,
                       (limit == NoLimit) ? limit_written : limit));
      end
    end
    overdue = !changed && run >= limit_written && run < limit;

    // One report for a run that goes on past its limit
    late_told = !changed && run >= limit;

    if (changed) begin
      run = 0;
      if (recording)
        change_cycles.push_back(cycle);
    end
    model_lof = lof;
  endfunction

  // One cycle with the inputs as they stand, checked after its edge
  task automatic step();
    bit in_reset;
    bit oof;
    int limit;
    int limit_written;
    in_reset = !rst_n;
    oof = line_oof;
    limit = limit_in_effect;
    limit_written = limit_of(lof_time);
    @(negedge clk);
    cycle++;
    judge(in_reset, oof, limit, limit_written);
    limit_in_effect = in_reset ? NoLimit : limit_written;
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // ==========================================================================
  // Directed helpers
  // ==========================================================================

  // Hold line_oof at `level` until lof follows and no run is under way
  task automatic settle_to(bit level);
    int guard;
    guard = 0;
    recording = 1'b0;
    line_oof = level;
    while (lof !== level && guard < SettleGuard) begin
      step();
      guard++;
    end
    if (lof !== level)
      fail($sformatf("testbench: lof did not settle to %b", level));
    steps(2);
  endtask

  task automatic start_record();
    change_cycles.delete();
    recording = 1'b1;
  endtask

  function automatic string offsets(longint list [$], longint origin);
    string text;
    text = "";
    foreach (list[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", list[i] - origin)};
    return (list.size() == 0) ? "none" : text;
  endfunction

  // The edges at which lof changed, against those expected, both counted
  // from the edge `origin`
  function automatic void expect_changes(longint expected [$], longint origin, string what);
    bit same;
    same = (change_cycles.size() == expected.size());
    foreach (expected[i])
      if (same && change_cycles[i] != expected[i])
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: lof changed at edges [%s] from the start of the case, expected [%s]", what,
                     offsets(change_cycles, origin), offsets(expected, origin)));
  endfunction

  // ==========================================================================
  // Timing of single changes
  // ==========================================================================

  task automatic one_change(bit level, string what);
    longint start;
    longint expected [$];
    int     limit;
    limit = limit_of(lof_time);
    start = cycle;
    line_oof = level;
    start_record();
    steps(limit + 8);
    expected = '{start + limit};
    expect_changes(expected, start, what);
    recording = 1'b0;
  endtask

  task automatic test_timing();
    int values [7] = '{0, 1, 2, 3, 5, 100, 4000};
    scene = "timing";
    foreach (values[i]) begin
      lof_time = 22'(values[i]);
      settle_to(1'b0);
      one_change(1'b1, $sformatf("rise, lof_time %0d", values[i]));
      one_change(1'b0, $sformatf("fall, lof_time %0d", values[i]));
    end
    note("rise and fall timing checked");
  endtask

  // ==========================================================================
  // Pulses about the limit
  // ==========================================================================

  // A pulse of line_oof away from the settled `base`, `length` cycles long
  task automatic pulse(bit base, int length, string what);
    longint start;
    longint expected [$];
    int     limit;
    limit = limit_of(lof_time);
    settle_to(base);
    start = cycle;
    line_oof = !base;
    start_record();
    steps(length);
    line_oof = base;
    steps(2 * limit + 8);
    expected.delete();
    if (length >= limit)
      expected = '{start + limit, start + length + limit};
    expect_changes(expected, start, what);
    recording = 1'b0;
  endtask

  task automatic test_pulses();
    int values [7] = '{0, 1, 2, 3, 5, 100, 4000};
    scene = "pulses";
    foreach (values[i]) begin
      int limit;
      lof_time = 22'(values[i]);
      limit = limit_of(lof_time);
      for (int base = 0; base < 2; base++)
        for (int length = limit - 1; length <= limit + 1; length++)
          if (length > 0)
            pulse(base[0], length, $sformatf("pulse of %0d from %0d, lof_time %0d", length, base, values[i]));
    end
    note("pulses about the limit checked");
  endtask

  // ==========================================================================
  // Changes of line_oof that meet changes of lof
  // ==========================================================================

  // Six changes of line_oof, `spacing` cycles apart. At a spacing of the
  // limit every change of lof meets the next change of line_oof.
  task automatic train(int spacing, string what);
    longint start;
    longint expected [$];
    int     limit;
    limit = limit_of(lof_time);
    settle_to(1'b0);
    start = cycle;
    start_record();
    expected.delete();
    for (int i = 0; i < 6; i++) begin
      if (spacing >= limit)
        expected.push_back(cycle + limit);
      line_oof = !line_oof;
      steps(spacing);
    end
    steps(limit + 8);
    expect_changes(expected, start, what);
    recording = 1'b0;
  endtask

  // A change of lof met by a change of line_oof at the same edge, one
  // before or one after, then the run that follows
  task automatic meeting(int shift, string what);
    longint start;
    longint second;
    longint expected [$];
    int     limit;
    limit = limit_of(lof_time);
    settle_to(1'b0);
    start = cycle;
    line_oof = 1'b1;
    start_record();
    steps(limit + shift);
    second = cycle;
    line_oof = 1'b0;
    steps(2 * limit + 8);
    expected.delete();
    if (shift >= 0)
      expected = '{start + limit, second + limit};
    expect_changes(expected, start, what);
    recording = 1'b0;
  endtask

  task automatic test_meetings();
    int values [3] = '{2, 3, 10};
    longint meetings_before;
    scene = "meetings";
    meetings_before = meetings;
    foreach (values[i]) begin
      lof_time = 22'(values[i]);
      for (int shift = -1; shift <= 1; shift++) begin
        meeting(shift, $sformatf("line_oof back %0d edges from the rise, lof_time %0d", shift, values[i]));
        train(values[i] + shift, $sformatf("train spaced %0d, lof_time %0d", values[i] + shift, values[i]));
      end
    end
    if (meetings == meetings_before)
      fail("testbench: no change of lof met a change of line_oof");
    note("meetings of the two changes checked");
  endtask

  // ==========================================================================
  // Writes of lof_time during a run
  // ==========================================================================

  // A run towards `level` under lof_time `old_value`, which becomes
  // `new_value` in effect in the cycle where the run reaches `reached`
  task automatic rewrite(bit level, int old_value, int reached, int new_value, string what);
    longint start;
    longint written;
    longint expected [$];
    int     new_limit;
    lof_time = 22'(old_value);
    settle_to(!level);
    start = cycle;
    line_oof = level;
    start_record();
    steps(reached - 2);
    written = cycle;
    lof_time = 22'(new_value);
    new_limit = limit_of(lof_time);
    steps(limit_of(22'(old_value)) + new_limit + 8);
    if (new_limit >= reached) begin
      expected = '{start + new_limit};
      expect_changes(expected, start, what);
    end else if (change_cycles.size() != 1 || change_cycles[0] < written + 1 || change_cycles[0] > written + 2) begin
      fail($sformatf("%s: lof changed at edges [%s] from the write, expected one change at 1 or 2", what,
                     offsets(change_cycles, written)));
    end
    recording = 1'b0;
  endtask

  // A write in the last cycle of a run is in effect only after it, so the
  // run ends on the old value
  task automatic late_write(bit level, string what);
    longint start;
    longint expected [$];
    lof_time = 22'd10;
    settle_to(!level);
    start = cycle;
    line_oof = level;
    start_record();
    steps(9);
    lof_time = 22'd30;
    steps(80);
    expected = '{start + 10};
    expect_changes(expected, start, what);
    recording = 1'b0;
  endtask

  task automatic test_rewrites();
    int news [9] = '{19, 7, 2, 1, 0, 20, 21, 30, 80};
    scene = "lof_time writes";
    for (int level = 1; level >= 0; level--) begin
      foreach (news[i])
        rewrite(level[0], 50, 20, news[i], $sformatf("lof_time 50 to %0d at run 20, towards %0d", news[i], level));

      // Early in a run, at the old limit, and with large limits
      rewrite(level[0], 50, 2, 2, $sformatf("lof_time 50 to 2 at run 2, towards %0d", level));
      rewrite(level[0], 50, 2, 1, $sformatf("lof_time 50 to 1 at run 2, towards %0d", level));
      rewrite(level[0], 50, 2, 0, $sformatf("lof_time 50 to 0 at run 2, towards %0d", level));
      rewrite(level[0], 50, 3, 2, $sformatf("lof_time 50 to 2 at run 3, towards %0d", level));
      rewrite(level[0], 10, 10, 30, $sformatf("lof_time 10 to 30 at run 10, towards %0d", level));
      rewrite(level[0], 10, 9, 10, $sformatf("lof_time 10 to 10 at run 9, towards %0d", level));
      rewrite(level[0], 10, 5, 4000, $sformatf("lof_time 10 to 4000 at run 5, towards %0d", level));
      rewrite(level[0], 4000, 3000, 3000, $sformatf("lof_time 4000 to 3000 at run 3000, towards %0d", level));
      rewrite(level[0], 4000, 3000, 2999, $sformatf("lof_time 4000 to 2999 at run 3000, towards %0d", level));
      late_write(level[0], $sformatf("lof_time 10 to 30 in the last cycle of the run, towards %0d", level));
    end
    note("writes of lof_time during a run checked");
  endtask

  // Every bit of lof_time counts: a limit with one high bit set must hold
  // lof, and the lowering that follows must move it
  task automatic test_width();
    scene = "lof_time width";
    for (int b = 6; b < 22; b++) begin
      longint written;
      lof_time = 22'd1;
      settle_to(1'b0);
      lof_time = 22'd3 | (22'd1 << b);
      steps(2);
      line_oof = 1'b1;
      start_record();
      steps(40);
      written = cycle;
      lof_time = 22'd3;
      steps(6);
      if (change_cycles.size() != 1 || change_cycles[0] < written + 1 || change_cycles[0] > written + 2)
        fail($sformatf("lof_time bit %0d: lof changed at edges [%s] from the lowering to 3, %s", b,
                       offsets(change_cycles, written), "expected one change at 1 or 2"));
      recording = 1'b0;
    end
    note("every bit of lof_time checked");
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // From lof settled at `from_level`, a run of `into` cycles towards `toward`,
  // then reset for `lasting` cycles with line_oof at `after` from then on
  task automatic reset_case(bit from_level, bit toward, int into, int lasting, bit after, string what);
    longint start;
    longint released;
    longint expected [$];
    lof_time = 22'd20;
    settle_to(from_level);
    line_oof = toward;
    steps(into);
    line_oof = after;
    rst_n = 1'b0;
    start = cycle;
    start_record();
    steps(lasting);
    rst_n = 1'b1;
    released = cycle;
    steps(50);
    expected.delete();
    if (from_level)
      expected.push_back(start + 1);
    if (after)
      expected.push_back(released + 20);
    expect_changes(expected, start, what);
    recording = 1'b0;
  endtask

  // Reset with line_oof high under a limit of 0 or 1, which may take the
  // first cycle after the release to come into effect
  task automatic short_reset(logic [21:0] value);
    longint released;
    lof_time = value;
    settle_to(1'b0);
    line_oof = 1'b1;
    rst_n = 1'b0;
    steps(3);
    rst_n = 1'b1;
    released = cycle;
    start_record();
    steps(8);
    if (change_cycles.size() != 1 || change_cycles[0] < released + 1 || change_cycles[0] > released + 2)
      fail($sformatf("reset with line_oof high, lof_time %0d: lof changed at edges [%s] from the release, %s",
                     value, offsets(change_cycles, released), "expected one change at 1 or 2"));
    recording = 1'b0;
  endtask

  task automatic test_reset();
    scene = "reset";
    for (int from_level = 0; from_level < 2; from_level++)
      for (int after = 0; after < 2; after++)
        reset_case(from_level[0], !from_level[0], 10, 3, after[0],
                   $sformatf("reset 10 cycles into a run from %0d, line_oof %0d after", from_level, after));
    reset_case(1'b1, 1'b1, 0, 4, 1'b1, "reset with lof and line_oof high");
    reset_case(1'b0, 1'b1, 19, 1, 1'b1, "reset of 1 cycle at run 19 of 20");
    short_reset(22'd0);
    short_reset(22'd1);
    note("reset within runs checked");
  endtask

  // ==========================================================================
  // Random runs
  // ==========================================================================

  // Mostly small limits so that runs complete, and now and then a value
  // about the run under way, which reaches the lowering window
  function automatic int random_time();
    int pick;
    pick = $urandom_range(99);
    if (pick < 12 && run > 0)
      return run + 1 + $urandom_range(4) - 2;
    if (pick < 50)
      return $urandom_range(6);
    if (pick < 85)
      return $urandom_range(40, 7);
    if (pick < 98)
      return $urandom_range(300, 41);
    return $urandom_range(22'h3F_FFFF, 301);
  endfunction

  function automatic int random_length(int limit);
    int pick;
    pick = $urandom_range(99);
    if (pick < 20)
      return (limit > 1) ? limit - 1 : 1;
    if (pick < 40)
      return limit;
    if (pick < 55)
      return limit + 1;
    if (pick < 70)
      return $urandom_range(3, 1);
    return $urandom_range(2 * limit + 2, 1);
  endfunction

  task automatic test_random(int total);
    int     remaining;
    int     since_write;
    int     reset_left;
    longint exact_before;
    longint windows_before;
    longint meetings_before;
    longint first_before;
    longint second_before;
    scene = "random";
    remaining = 0;
    since_write = 0;
    reset_left = 0;
    exact_before = exact_changes;
    windows_before = windows;
    meetings_before = meetings;
    first_before = window_first;
    second_before = window_second;

    for (int n = 0; n < total; n++) begin
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
      end else begin
        rst_n = 1'b1;
        if ($urandom_range(29_999) == 0)
          reset_left = $urandom_range(4, 1);
      end

      // Writes at least 3 cycles apart, so a lowering window closes first
      if (since_write >= 3 && $urandom_range(149) == 0) begin
        lof_time = 22'(random_time());
        since_write = 0;
      end else begin
        since_write++;
      end

      if (remaining == 0) begin
        line_oof = !line_oof;
        remaining = random_length((limit_of(lof_time) > 400) ? 400 : limit_of(lof_time));
      end
      remaining--;
      step();
    end

    note($sformatf("random: %0d exact changes, %0d windows (%0d taken at once, %0d one cycle on), %0d meetings",
                   exact_changes - exact_before, windows - windows_before, window_first - first_before,
                   window_second - second_before, meetings - meetings_before));
    if (exact_changes == exact_before)
      fail("testbench: no exact change in the random runs");
    if (windows == windows_before)
      fail("testbench: no lowering below the run in the random runs");
    if (meetings == meetings_before)
      fail("testbench: no meeting of the two changes in the random runs");
    rst_n = 1'b1;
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
        #20ms;
        fail("watchdog: run still going after 20 ms of simulated time");
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    line_oof = 1'b1;
    steps(4);
    rst_n = 1'b1;
    line_oof = 1'b0;
    steps(8);
    if (lof !== 1'b0)
      fail($sformatf("lof %b after reset, expected 0", lof));

    test_timing();
    test_pulses();
    test_meetings();
    test_rewrites();
    test_width();
    test_reset();
    test_random(RandomCycles);

    note($sformatf("%0d cycles checked, seed %0d", checks, seed));
    if (fails != 0)
      $fatal(1, "BENCH FAIL: %0d checks failed", fails);
    $display("BENCH PASS");
    $finish;
  end

endmodule
