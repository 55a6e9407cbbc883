diff -ruN a/tb/bfrm_top_tb.sv b/tb/bfrm_top_tb.sv
--- a/tb/bfrm_top_tb.sv
+++ b/tb/bfrm_top_tb.sv
@@ -2641,6 +2641,374 @@
   endtask
 
   // ==========================================================================
+  // Latched loss of frame
+  // ==========================================================================
+
+  localparam bit [31:0] LofSeen     = 32'h4;
+  localparam bit [31:0] CoreInReset = 32'h2;
+  localparam int        LaneDropped = 5;
+
+  int      lof_pulses = 0;
+  longint  lof_pulse_first = 0;
+  longint  lof_pulse_width = 0;
+  realtime lof_pulse_time = 0.0;
+  realtime lof_pulse_end_time = 0.0;
+  logic    lof_port_last = 1'b0;
+  longint  lof_span = 0;
+
+  // Every LOF at the port, with its first cycle and width in core cycles
+  always @(negedge core_clk) begin
+    if (dfct_lof === 1'b1 && lof_port_last !== 1'b1) begin
+      lof_pulses++;
+      lof_pulse_first = core_cycle;
+      lof_pulse_time = $realtime;
+    end
+    if (dfct_lof !== 1'b1 && lof_port_last === 1'b1) begin
+      lof_pulse_width = core_cycle - lof_pulse_first;
+      lof_pulse_end_time = $realtime;
+    end
+    lof_port_last = dfct_lof;
+  end
+
+  // Lane reset of two words, a hundred words into a frame of lane 0. The
+  // line then comes back a fixed number of cycles after the reset.
+  task automatic drop_line(output longint drop);
+    wait_lane_frame_start(0);
+    wait_lane_words(100);
+    chk_drop_ok = 1'b1;
+    drop = core_cycle;
+    lane_reset(LaneDropped, 1'b0);
+    wait_lane_words(2);
+    lane_reset(LaneDropped, 1'b1);
+    wait_drop(200, "lane reset");
+  endtask
+
+  // Reads STICKY until LOF_SEEN is 1. A read presented 40 hclk or more after
+  // the first cycle of the latest LOF must return it. Without a LOF the bit
+  // must stay 0 until the core cycle `quiet_until`.
+  task automatic poll_lof_seen(int lofs_earlier, longint quiet_until, string what);
+    bit [31:0] data;
+    realtime   start;
+    forever begin
+      start = $realtime;
+      ahb_read(RegSticky, data);
+      if (data[2] === 1'b1) begin
+        if (lof_pulses == lofs_earlier)
+          fail($sformatf("%s: LOF_SEEN set with no LOF at dfct_lof", what));
+        else
+          note($sformatf("%s: LOF_SEEN read 1 %0.1f hclk after the first LOF cycle", what,
+                         ($realtime - lof_pulse_time) / HclkPeriod));
+        return;
+      end
+      if (lof_pulses > lofs_earlier && start >= lof_pulse_time + ConfigHclk * HclkPeriod) begin
+        fail($sformatf("%s: LOF_SEEN still 0 %0.1f hclk after the first LOF cycle", what,
+                       (start - lof_pulse_time) / HclkPeriod));
+        return;
+      end
+      if (lof_pulses == lofs_earlier && core_cycle > quiet_until)
+        return;
+    end
+  endtask
+
+  // Clear LOF_SEEN with a read right behind the write
+  task automatic clear_lof_seen(bit [31:0] expected, string what);
+    ahb_xfer_t list[$];
+    list.push_back(xfer(1'b1, RegSticky, LofSeen));
+    list.push_back(xfer(1'b0, RegSticky));
+    ahb_do(list);
+    expect_okay(list[0], what);
+    expect_okay(list[1], what);
+    if (list[1].rdata !== expected)
+      fail($sformatf("%s: STICKY %08h right after the clear, expected %08h", what, list[1].rdata, expected));
+  endtask
+
+  // STICKY read 48 times from the first hclk cycle after hresetn rises. The
+  // first read waits for the registers to leave reset.
+  task automatic read_after_hresetn(ref ahb_xfer_t list[$]);
+    list.delete();
+    for (int i = 0; i < 48; i++)
+      list.push_back(xfer(1'b0, RegSticky));
+    ahb_do(list);
+    foreach (list[i])
+      if (!list[i].done || list[i].error || (i > 0 && list[i].waits != 0) || list[i].waits > 3)
+        fail($sformatf("read %0d after hresetn: done %0b error %0b waits %0d", i, list[i].done, list[i].error,
+                       list[i].waits));
+  endtask
+
+  // A short LOF: LOF_TIME 0 is written so that it reaches the core a few
+  // cycles before the line comes back, and dfct_lof then lasts from its
+  // arrival to the lock. The arrival moves by a handshake round, so the
+  // width varies from run to run.
+  task automatic short_lof(int aim, output longint width, output longint delay, input string what);
+    longint    drop;
+    longint    write;
+    int        lofs_earlier;
+    bit [31:0] status;
+    drop_line(drop);
+    wait_status();
+    ahb_read(RegStatus, status);
+    if (status[1] !== 1'b0)
+      fail($sformatf("%s: STATUS %08h before the LOF", what, status));
+    lofs_earlier = lof_pulses;
+    wait_cycles(int'(drop + lof_span - aim - core_cycle));
+    write = core_cycle;
+    ahb_write(RegLofTime, 0);
+    poll_lof_seen(lofs_earlier, drop + lof_span + 3 * ConfigHclk, what);
+    wait_lock(5);
+    chk_drop_ok = 1'b0;
+    wait_cycles(4);
+    if (lof_pulses == lofs_earlier) begin
+      width = 0;
+      delay = aim;
+      note($sformatf("%s: LOF_TIME 0 reached the core after the line came back", what));
+    end else begin
+      width = lof_pulse_width;
+      delay = lof_pulse_first - 1 - write;
+      lof_span = lof_pulse_first + lof_pulse_width - 1 - drop;
+      note($sformatf("%s: dfct_lof high for %0d core cycles, LOF_TIME 0 in effect %0d cycles after the write", what,
+                     width, delay));
+      if (lof_pulses != lofs_earlier + 1 || width < 1)
+        fail($sformatf("%s: %0d LOFs, the last %0d cycles wide", what, lof_pulses - lofs_earlier, width));
+    end
+    ahb_write(RegLofTime, LofTimeReset);
+  endtask
+
+  // Run alone while developing; the run list takes these cases behind the
+  // LOS and LOF test, which leaves LOF_SEEN set
+  task automatic test_lof_seen();
+    set_lanes_random(320);
+    bring_up(40, 1);
+    wait_lock(6);
+    lof_seen_cases(1'b0);
+  endtask
+
+  task automatic lof_seen_cases(bit after_lof);
+    ahb_xfer_t list[$];
+    bit [31:0] data;
+    longint    drop;
+    longint    width;
+    longint    delay;
+    longint    shortest;
+    int        aim;
+    int        lofs_earlier;
+    int        first_set;
+    realtime   start;
+    realtime   sample;
+    lof_allowed = 1'b1;
+
+    // The LOF of the test before is latched until cleared. The settings go
+    // back to their reset values, so that a dropped line is no LOF.
+    if (after_lof) begin
+      wait_lock(5);
+      config_write(RegLofTime, LofTimeReset);
+      config_write(RegLosWords, LosWordsReset);
+      ahb_read(RegSticky, data);
+      if (data[2] !== 1'b1)
+        fail($sformatf("STICKY %08h after the LOF of the LOS and LOF test", data));
+      else
+        note("LOF_SEEN set by the LOF of the LOS and LOF test");
+      clear_lof_seen(32'h0, "clear after the LOS and LOF test");
+    end
+
+    // Nothing latched, and writes with nothing held
+    expect_locked_status("lof_seen");
+    ahb_expect(RegSticky, 32'h0, "STICKY after bring-up");
+    ahb_write(RegSticky, 32'h0);
+    ahb_expect(RegSticky, 32'h0, "STICKY after a write of 0");
+    clear_lof_seen(32'h0, "clear with nothing held");
+
+    // Long LOF with LOF_TIME 0. Clears every other hclk from before the line
+    // drops until well into the LOF: one meets the status copy that brings
+    // the LOF in, and none after it may clear the bit while the LOF is high.
+    config_write(RegLofTime, 0);
+    wait_lane_frame_start(0);
+    wait_lane_words(100);
+    chk_drop_ok = 1'b1;
+    drop = core_cycle;
+    lofs_earlier = lof_pulses;
+    list.delete();
+    for (int i = 0; i < 48; i++) begin
+      list.push_back(xfer(1'b1, RegSticky, LofSeen));
+      list.push_back(xfer(1'b0, RegSticky));
+    end
+    start = $realtime;
+    fork
+      ahb_do(list);
+      begin
+        wait_hclk(12);
+        lane_reset(LaneDropped, 1'b0);
+        wait_lane_words(2);
+        lane_reset(LaneDropped, 1'b1);
+      end
+    join
+    if (lof_pulses != lofs_earlier + 1 || dfct_lof !== 1'b1)
+      fail($sformatf("LOF_TIME 0: %0d LOFs after the line dropped, dfct_lof %b", lof_pulses - lofs_earlier, dfct_lof));
+    first_set = -1;
+    for (int i = 0; i < 48; i++) begin
+      sample = start + (2 * i + 2) * HclkPeriod;
+      if (list[2 * i + 1].rdata[2] === 1'b1 && first_set < 0)
+        first_set = i;
+      if (list[2 * i + 1].rdata[2] !== 1'b1 && first_set >= 0)
+        fail($sformatf("clear %0d, with the LOF high, cleared LOF_SEEN that clear %0d had left set", i, first_set));
+      if (list[2 * i + 1].rdata[2] !== 1'b1 && sample > lof_pulse_time + (ConfigHclk + 2) * HclkPeriod)
+        fail($sformatf("clear %0d, %0.1f hclk after the LOF began, left LOF_SEEN at 0", i,
+                       (sample - lof_pulse_time) / HclkPeriod));
+    end
+    if (first_set < 0)
+      fail("no read in the clears showed LOF_SEEN");
+    else
+      note($sformatf("clears met the LOF: LOF_SEEN first stayed set %0.1f hclk after the LOF began",
+                     (start + (2 * first_set + 2) * HclkPeriod - lof_pulse_time) / HclkPeriod));
+
+    // Clear and write of 0 while STATUS shows the LOF
+    wait_status();
+    ahb_read(RegStatus, data);
+    if (data[1:0] !== 2'b11)
+      fail($sformatf("STATUS %08h during LOF", data));
+    clear_lof_seen(LofSeen, "clear while STATUS shows LOF");
+    ahb_write(RegSticky, 32'h0);
+    ahb_expect(RegSticky, LofSeen, "STICKY after a write of 0 during LOF");
+
+    // The line comes back and dfct_lof falls a cycle later. LOF_TIME goes
+    // back to its reset value, and the status shows neither.
+    wait_lock(5);
+    chk_drop_ok = 1'b0;
+    wait_cycles(4);
+    lof_span = lof_pulse_first + lof_pulse_width - 1 - drop;
+    note($sformatf("long LOF of %0d cycles, line back %0d cycles after the frame point", lof_pulse_width, lof_span));
+    ahb_write(RegLofTime, LofTimeReset);
+    wait_config();
+    expect_locked_status("after the long LOF");
+    ahb_expect(RegSticky, LofSeen, "STICKY after the long LOF");
+
+    // Clear long after the LOF: nothing meets it
+    clear_lof_seen(32'h0, "clear after the long LOF");
+    wait_status();
+    ahb_expect(RegSticky, 32'h0, "STICKY 40 hclk after the clear");
+
+    // Short LOFs that begin and end between two reads of STATUS. The aim
+    // follows the latest arrival seen, so that one that comes as late
+    // gives a single cycle.
+    aim = 28;
+    shortest = 0;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      short_lof(aim, width, delay, $sformatf("short LOF %0d", attempt));
+      if (width > 0 && (shortest == 0 || width < shortest))
+        shortest = width;
+      wait_status();
+      ahb_read(RegStatus, data);
+      if (data !== 32'h8)
+        fail($sformatf("short LOF %0d: STATUS %08h after the LOF", attempt, data));
+      if (width > 0) begin
+        ahb_expect(RegSticky, LofSeen, $sformatf("short LOF %0d: STICKY after the LOF", attempt));
+        ahb_write(RegSticky, 32'h0);
+        ahb_expect(RegSticky, LofSeen, $sformatf("short LOF %0d: STICKY after a write of 0", attempt));
+        clear_lof_seen(32'h0, $sformatf("short LOF %0d: clear", attempt));
+      end else begin
+        ahb_expect(RegSticky, 32'h0, $sformatf("short LOF %0d: STICKY with no LOF", attempt));
+      end
+      if (width == 1)
+        break;
+      aim = (delay + 1 > aim) ? int'(delay) + 1 : aim;
+      if (width == 0)
+        aim = aim + 4;
+    end
+    wait_config();
+    if (shortest == 0)
+      fail("no short LOF was made");
+    note($sformatf("shortest LOF %0d core cycles", shortest));
+
+    // Core reset with the bit set, 20 hclk after a short LOF ended. The bit
+    // keeps its value through the reset, a write of 1 to bit 0 leaves it, and
+    // a clear in reset takes it. The line then comes back without a LOF.
+    short_lof(aim, width, delay, "LOF before the core reset");
+    if (width > 0) begin
+      wait_hclk(int'(($realtime < lof_pulse_end_time + 20 * HclkPeriod)
+                     ? (lof_pulse_end_time + 20 * HclkPeriod - $realtime) / HclkPeriod : 0));
+      chk_drop_ok = 1'b1;
+      core_reset(1'b0);
+      note("core reset");
+      fork
+        watch_core_reset();
+        begin
+          wait_hclk(4);
+          ahb_expect(RegSticky, LofSeen | CoreInReset, "STICKY in core reset after a LOF");
+          ahb_write(RegRowLen, 40);
+          ahb_expect(RegSticky, LofSeen | CoreInReset | 32'h1, "STICKY after a write in core reset");
+          ahb_write(RegSticky, 32'h1);
+          ahb_expect(RegSticky, LofSeen | CoreInReset, "STICKY after clearing WR_IN_RESET");
+          clear_lof_seen(CoreInReset, "clear in core reset");
+          wait_cycles(120);
+          #0.21;
+          core_reset(1'b1);
+        end
+      join
+      lofs_earlier = lof_pulses;
+      wait_lock(5);
+      chk_drop_ok = 1'b0;
+      wait_status();
+      ahb_expect(RegSticky, 32'h0, "STICKY after the core reset");
+      if (lof_pulses != lofs_earlier)
+        fail("dfct_lof rose after the core reset with LOF_TIME at its reset value");
+    end else begin
+      fail("no LOF before the core reset");
+    end
+
+    // A LOF that begins and ends while hresetn is low. The core holds it,
+    // and the first status copy after the release sets LOF_SEEN.
+    config_write(RegLofTime, 0);
+    ahb_write(RegSticky, LofSeen);
+    @(posedge hclk);
+    #0.4;
+    hresetn = 1'b0;
+    lofs_earlier = lof_pulses;
+    drop_line(drop);
+    wait_lock(5);
+    chk_drop_ok = 1'b1;
+    chk_len_force = RowLenService;
+    wait_cycles(8);
+    if (lof_pulses != lofs_earlier + 1 || dfct_lof !== 1'b0)
+      fail($sformatf("%0d LOFs while hresetn was low, dfct_lof %b", lof_pulses - lofs_earlier, dfct_lof));
+    wait_hclk(20);
+    @(posedge hclk);
+    #0.3;
+    hresetn = 1'b1;
+    start = $realtime;
+    read_after_hresetn(list);
+    first_set = -1;
+    foreach (list[i])
+      if (list[i].rdata[2] === 1'b1 && first_set < 0)
+        first_set = i;
+    if (first_set < 0 || first_set + list[0].waits + 1 > ConfigHclk)
+      fail($sformatf("LOF held through hresetn: LOF_SEEN not read as 1 within 40 hclk of the release (first at read %0d)",
+                     first_set));
+    else
+      note($sformatf("LOF held through hresetn: LOF_SEEN first read 1 at read %0d after the release", first_set));
+    foreach (list[i])
+      if (i > first_set && first_set >= 0 && list[i].rdata[2] !== 1'b1)
+        fail($sformatf("LOF held through hresetn: read %0d gave STICKY %08h", i, list[i].rdata));
+
+    // hresetn with the bit set and no LOF held. The reset values reach the
+    // core and drop the line, but LOF_TIME is back at its reset value.
+    wait_hclk(ConfigHclk + 2);
+    ahb_expect(RegSticky, LofSeen, "STICKY before hresetn");
+    @(posedge hclk);
+    #0.4;
+    hresetn = 1'b0;
+    wait_hclk(8);
+    @(posedge hclk);
+    #0.3;
+    hresetn = 1'b1;
+    lofs_earlier = lof_pulses;
+    read_after_hresetn(list);
+    foreach (list[i])
+      if (list[i].rdata !== 32'h0)
+        fail($sformatf("read %0d after hresetn gave STICKY %08h", i, list[i].rdata));
+    if (lof_pulses != lofs_earlier)
+      fail("dfct_lof rose after hresetn");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2673,6 +3041,8 @@
     case (test_name)
       "inservice": watchdog_us = 450.0;
       "b1_bypass": watchdog_us = 220.0;
+      "lof_seen":  watchdog_us = 250.0;
+      "los_lof":   watchdog_us = 350.0;
       default:     watchdog_us = 120.0;
     endcase
     fork
@@ -2688,7 +3058,10 @@
       "inservice":  test_inservice();
       "skew":       test_skew();
       "rowlen":     test_rowlen();
-      "los_lof":    test_los_lof();
+      "los_lof": begin
+        test_los_lof();
+        lof_seen_cases(1'b1);
+      end
       "clock_stop": test_clock_stop();
       "b1_bypass":  test_b1_bypass();
       "reset_lane": test_reset_lane();
@@ -2696,6 +3069,7 @@
       "reset_ahb":  test_reset_ahb();
       "wander":     test_wander();
       "slip":       test_slip();
+      "lof_seen":   test_lof_seen();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
