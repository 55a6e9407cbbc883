// ============================================================================
// bfrm_host_lof_tb.sv : unit testbench of the latched LOF bit
// ============================================================================

module bfrm_host_lof_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real HclkPeriod = 2.0;
  localparam real CorePeriod = 0.80376;
  localparam int  LateHclk   = 40;
  localparam real Late       = LateHclk * HclkPeriod;
  localparam real Never      = 1.0e12;

  localparam bit [11:0] RegId       = 12'h000;
  localparam bit [11:0] RegCtrl     = 12'h004;
  localparam bit [11:0] RegStatus   = 12'h020;
  localparam bit [11:0] RegB1Errors = 12'h030;
  localparam bit [11:0] RegSticky   = 12'h034;

  localparam bit [31:0] IdValue     = 32'h4246_524D;
  localparam bit [31:0] WrInReset   = 32'h1;
  localparam bit [31:0] CoreInReset = 32'h2;
  localparam bit [31:0] LofSeen     = 32'h4;

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================

  logic hclk       = 1'b0;
  logic core_clk   = 1'b0;
  logic hresetn    = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic [1:0] core_rst_pipe;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic        ahb_hwrite = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        sts_lof = 1'b0;
  logic        sts_line_oof;
  logic        sts_dsk_locked;
  logic [23:0] sts_b1_errors;

  logic        cfg_valid;
  logic [10:0] cfg_row_len;
  logic [15:0] cfg_los_words;
  logic [21:0] cfg_lof_time;
  logic        cfg_descr_bypass;
  logic        cfg_b1_block;
  logic        cmd_b1_clear;

  bfrm_host_if dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_mode        (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .cfg_valid        (cfg_valid),
    .cfg_row_len      (cfg_row_len),
    .cfg_los_words    (cfg_los_words),
    .cfg_lof_time     (cfg_lof_time),
    .cfg_descr_bypass (cfg_descr_bypass),
    .cfg_b1_block     (cfg_b1_block),
    .cmd_b1_clear     (cmd_b1_clear),
    .sts_line_oof     (sts_line_oof),
    .sts_lof          (sts_lof),
    .sts_dsk_alarm    (1'b0),
    .sts_dsk_locked   (sts_dsk_locked),
    .sts_lane_oof     (16'h0000),
    .sts_lane_los     (16'h0000),
    .sts_lane_loc     (16'h0000),
    .sts_b1_errors    (sts_b1_errors)
  );

  real core_phase = 0.0;

  always #(HclkPeriod / 2.0) hclk = ~hclk;

  initial begin
    #(core_phase + 0.1);
    forever #(CorePeriod / 2.0) core_clk = ~core_clk;
  end

  // Core reset synchronizer as the top has it
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_rst_pipe <= 2'b00;
    else
      core_rst_pipe <= {core_rst_pipe[0], 1'b1};

  assign core_rst_sync_n = core_rst_pipe[1];

  // The B1 input carries the core cycle number, so a read of B1_ERRORS
  // names the cycle that the last status snapshot took
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  assign sts_b1_errors = core_cycle[23:0];

  // Line OOF and lock as the core gives them in and out of reset
  always @(posedge core_clk) begin
    sts_line_oof <= !core_rst_sync_n;
    sts_dsk_locked <= core_rst_sync_n;
  end

  // Interconnect with this one slave
  logic ahb_data_phase;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      ahb_data_phase <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase <= ahb_hsel & ahb_htrans[1];

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    fails = 0;
  int    reads_checked = 0;
  string first_failure = "";

  function automatic void fail(string why);
    fails++;
    if (fails == 1)
      first_failure = why;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, why);
    if (fails >= 20)
      $fatal(1, "BENCH FAIL: %0d checks failed, run stopped; first: %s", fails, first_failure);
  endfunction

  function automatic void note(string what);
    $display("[%0.3f ns] %s", $realtime, what);
  endfunction

  // ==========================================================================
  // Events seen by the scoreboard
  // ==========================================================================

  typedef struct {
    realtime start;
    realtime stop;
    int      cycles;
  } lof_t;

  typedef struct {
    realtime fall;
    realtime rise;
  } reset_t;

  lof_t    lofs [$];
  realtime clears [$];
  reset_t  host_resets [$];
  reset_t  core_resets [$];
  bit      lof_busy = 1'b0;
  bit      side_done = 1'b0;

  // LOF of `cycles` core cycles from the next rising core edge
  task automatic lof_pulse(int cycles);
    lof_t lof;
    @(posedge core_clk);
    lof_busy = 1'b1;
    sts_lof <= 1'b1;
    lof.start = $realtime;
    lof.stop = Never;
    lof.cycles = cycles;
    lofs.push_back(lof);
    repeat (cycles) @(posedge core_clk);
    sts_lof <= 1'b0;
    lofs[lofs.size() - 1].stop = $realtime;
    lof_busy = 1'b0;
  endtask

  // LOF held from the next rising core edge until `release_lof` is set
  bit release_lof = 1'b0;

  task automatic lof_hold();
    lof_t lof;
    int   cycles;
    release_lof = 1'b0;
    @(posedge core_clk);
    lof_busy = 1'b1;
    sts_lof <= 1'b1;
    lof.start = $realtime;
    lof.stop = Never;
    lof.cycles = 0;
    lofs.push_back(lof);
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!release_lof);
    sts_lof <= 1'b0;
    lofs[lofs.size() - 1].stop = $realtime;
    lofs[lofs.size() - 1].cycles = cycles;
    lof_busy = 1'b0;
  endtask

  // hresetn low from just after a falling hclk edge for `hclks` cycles
  task automatic host_reset(int hclks, output realtime fall);
    reset_t pulse;
    @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    fall = $realtime;
    pulse.fall = fall;
    pulse.rise = Never;
    host_resets.push_back(pulse);
    repeat (hclks) @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
    host_resets[host_resets.size() - 1].rise = $realtime;
  endtask

  // core_rst_n low from now for `hold` ns
  task automatic core_reset(realtime hold);
    reset_t pulse;
    core_rst_n = 1'b0;
    pulse.fall = $realtime;
    pulse.rise = Never;
    core_resets.push_back(pulse);
    #(hold);
    core_rst_n = 1'b1;
    core_resets[core_resets.size() - 1].rise = $realtime;
  endtask

  // ==========================================================================
  // Expected STICKY at a read
  // ==========================================================================

  // LOF_SEEN at a read whose address phase ended at `read`: 1, 0, or 2
  // where either value is allowed. A clear or the fall of hresetn restarts
  // the bit. A LOF high at or after the restart sets it 40 hclk after its
  // first cycle, or 40 hclk after hresetn rose where the core held it
  // through hresetn. One that ended within 40 hclk before the restart, or
  // before a core reset, may or may not set it.
  function automatic int lof_seen_expected(realtime read, output string why);
    realtime restart;
    string   restart_kind;
    bit      surely;
    bit      maybe;
    restart = -Never;
    restart_kind = "nothing since reset";
    for (int i = clears.size() - 1; i >= 0; i--)
      if (clears[i] <= read) begin
        restart = clears[i];
        restart_kind = (clears[i] == read) ? "read right after a clear" : "after a clear";
        break;
      end
    foreach (host_resets[i])
      if (host_resets[i].fall <= read && host_resets[i].fall > restart) begin
        restart = host_resets[i].fall;
        restart_kind = "after hresetn";
      end

    surely = 1'b0;
    maybe = 1'b0;
    why = restart_kind;
    for (int i = lofs.size() - 1; i >= 0; i--) begin
      lof_t    lof;
      bit      dropped;
      bit      through_host;
      bit      through_core;
      realtime deadline;
      realtime visible_end;
      lof = lofs[i];
      if (lof.start > read)
        continue;
      if (lof.stop + 4 * Late < restart && lof.stop + 4 * Late < read)
        break;

      dropped = 1'b0;
      through_core = 1'b0;
      foreach (core_resets[j]) begin
        if (core_resets[j].fall >= lof.stop && core_resets[j].fall <= lof.stop + Late && core_resets[j].fall <= read)
          dropped = 1'b1;
        if (core_resets[j].fall > lof.start && core_resets[j].fall <= read)
          through_core = 1'b1;
      end

      if (lof.stop > restart) begin
        deadline = lof.start + Late;
        through_host = 1'b0;
        foreach (host_resets[j])
          if (host_resets[j].fall <= lof.stop + Late && host_resets[j].rise >= lof.start) begin
            through_host = 1'b1;
            if (host_resets[j].rise + Late > deadline)
              deadline = host_resets[j].rise + Late;
          end
        if (read >= deadline && !dropped) begin
          if (!surely)
            why = through_host ? "a LOF during hresetn" :
                  through_core ? "a LOF before a core reset" :
                  $sformatf("a LOF of %0d core cycle%s", lof.cycles, lof.cycles == 1 ? "" : "s");
          surely = 1'b1;
        end else begin
          maybe = 1'b1;
        end
      end else begin
        visible_end = lof.stop;
        foreach (host_resets[j])
          if (host_resets[j].fall <= lof.stop + Late && host_resets[j].rise >= lof.stop
              && host_resets[j].rise > visible_end)
            visible_end = host_resets[j].rise;
        if (visible_end + Late >= restart)
          maybe = 1'b1;
      end
    end
    return surely ? 1 : maybe ? 2 : 0;
  endfunction

  // CORE_IN_RESET: set within 3 hclk of core_rst_n falling; 8 hclk are
  // allowed for it to fall after the release
  function automatic int core_in_reset_expected(realtime read);
    foreach (core_resets[i]) begin
      if (read >= core_resets[i].fall + 3 * HclkPeriod && read <= core_resets[i].rise)
        return 1;
      if (read >= core_resets[i].fall && read < core_resets[i].rise + 8 * HclkPeriod)
        return 2;
    end
    foreach (host_resets[i])
      if (read >= host_resets[i].fall && read < host_resets[i].rise + 4 * HclkPeriod)
        return 2;
    return 0;
  endfunction

  // WR_IN_RESET as the tests set and clear it; 2 while undecided
  int wr_in_reset = 0;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    realtime   address_end;
    realtime   data_end;
    bit        error;
    int        waits;
  } transfer_t;

  transfer_t in_data;
  bit        data_busy = 1'b0;
  transfer_t last_done;
  transfer_t done_list [$];
  bit        keep_done = 1'b0;
  realtime   last_one = -Never;

  // STICKY bit 2 must not fall unless a clear or hresetn came between
  function automatic void check_sticky(transfer_t x);
    string   why;
    int      seen;
    int      in_reset;
    realtime restart;
    seen = lof_seen_expected(x.address_end, why);
    reads_checked++;
    if (seen != 2 && x.rdata[2] !== seen[0])
      fail($sformatf("LOF_SEEN %0b where %0d is due: %s (read at %0.3f ns)", x.rdata[2], seen, why, x.address_end));
    restart = -Never;
    foreach (clears[i])
      if (clears[i] <= x.address_end && clears[i] > restart)
        restart = clears[i];
    foreach (host_resets[i])
      if (host_resets[i].fall <= x.address_end && host_resets[i].fall > restart)
        restart = host_resets[i].fall;
    if (x.rdata[2] === 1'b1)
      last_one = x.address_end;
    else if (last_one > -Never && last_one >= restart) begin
      fail($sformatf("LOF_SEEN fell without a clear: 1 at %0.3f ns, 0 at %0.3f ns", last_one, x.address_end));
      last_one = -Never;
    end

    in_reset = core_in_reset_expected(x.address_end);
    if (in_reset != 2 && x.rdata[1] !== in_reset[0])
      fail($sformatf("CORE_IN_RESET %0b, expected %0d (read at %0.3f ns)", x.rdata[1], in_reset, x.address_end));
    if (wr_in_reset != 2 && x.rdata[0] !== wr_in_reset[0])
      fail($sformatf("WR_IN_RESET %0b, expected %0d (read at %0.3f ns)", x.rdata[0], wr_in_reset, x.address_end));
    if (x.rdata[31:3] !== '0)
      fail($sformatf("STICKY %08h has bits above 2", x.rdata));
  endfunction

  function automatic void complete(transfer_t x);
    if (x.error)
      fail($sformatf("ERROR response at %03h", x.addr));
    if (x.write && x.addr == RegSticky) begin
      if (x.wdata[2])
        clears.push_back(x.data_end);
      if (x.wdata[0] && wr_in_reset != 2)
        wr_in_reset = 0;
    end
    if (x.write && x.addr >= RegCtrl && x.addr <= 12'h014) begin
      int in_reset;
      in_reset = core_in_reset_expected(x.address_end);
      if (in_reset == 1)
        wr_in_reset = 1;
      else if (in_reset == 2)
        wr_in_reset = 2;
    end
    if (!x.write && x.addr == RegSticky)
      check_sticky(x);
    if (!x.write && x.addr == RegId && x.rdata !== IdValue)
      fail($sformatf("ID %08h", x.rdata));
    last_done = x;
    if (keep_done)
      done_list.push_back(x);
  endfunction

  // One falling edge of the master: finish the data phase under way if it
  // ends at the next rising edge, and present a transfer or an idle cycle.
  // Returns 1 when the address phase presented is taken at that edge.
  task automatic master_cycle(bit active, bit write, bit [11:0] addr, bit [31:0] wdata, output bit taken);
    realtime next_rise;
    bit      ready;
    next_rise = HclkPeriod / 2.0 + HclkPeriod * $floor(($realtime + HclkPeriod / 2.0) / HclkPeriod);
    ready = (ahb_hready === 1'b1);
    ahb_hwdata = (data_busy && in_data.write) ? in_data.wdata : 32'h0;
    if (data_busy) begin
      if (ahb_hreadyout === 1'b1) begin
        in_data.rdata = ahb_hrdata;
        in_data.error = (ahb_hresp === 1'b1);
        in_data.data_end = next_rise;
        complete(in_data);
        data_busy = 1'b0;
      end else if (ahb_hresp !== 1'b1) begin
        in_data.waits++;
      end
    end
    ahb_hsel = active;
    ahb_htrans = active ? 2'b10 : 2'b00;
    ahb_hwrite = active & write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    taken = ready;
    if (ready && active) begin
      in_data.write = write;
      in_data.addr = addr;
      in_data.wdata = wdata;
      in_data.rdata = '0;
      in_data.address_end = next_rise;
      in_data.error = 1'b0;
      in_data.waits = 0;
      data_busy = 1'b1;
    end
    @(negedge hclk);
  endtask

  task automatic transfer(bit write, bit [11:0] addr, bit [31:0] wdata = 32'h0);
    bit taken;
    int guard;
    guard = 0;
    do begin
      master_cycle(1'b1, write, addr, wdata, taken);
      guard++;
      if (guard > 16) begin
        fail("AHB transfer never taken");
        return;
      end
    end while (!taken);
  endtask

  task automatic idle(int hclks = 1);
    bit taken;
    repeat (hclks)
      master_cycle(1'b0, 1'b0, 12'h000, 32'h0, taken);
  endtask

  // Wait for the last data phase to end
  task automatic settle();
    int guard;
    guard = 0;
    while (data_busy && guard < 16) begin
      idle(1);
      guard++;
    end
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] data);
    transfer(1'b0, addr);
    settle();
    data = last_done.rdata;
  endtask

  task automatic read_sticky(int count = 1);
    repeat (count)
      transfer(1'b0, RegSticky);
  endtask

  task automatic clear_lof_seen();
    transfer(1'b1, RegSticky, LofSeen);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Register map, and writes with nothing held
  task automatic test_quiet();
    bit [31:0] data;
    read(RegId, data);
    repeat (LateHclk) transfer(1'b0, RegStatus);
    read(RegStatus, data);
    if (data !== 32'h8)
      fail($sformatf("STATUS %08h with the line locked, expected 00000008", data));
    read_sticky(4);
    transfer(1'b1, RegSticky, 32'h0);
    read_sticky(1);
    transfer(1'b1, RegSticky, 32'hFFFF_FFFF);
    read_sticky(2);
    transfer(1'b1, RegSticky, LofSeen);
    transfer(1'b1, RegSticky, LofSeen);
    read_sticky(2);
    settle();
  endtask

  int latency_min = 1000;
  int latency_max = 0;

  // One-cycle LOFs at successive core cycles from an hclk edge, so they
  // meet every phase of the status handshake. Every read is checked; the
  // bit is cleared 45 hclk after each and must read 0 right after.
  task automatic test_single_lofs(int trials);
    for (int k = 0; k < trials; k++) begin
      realtime start;
      int      first;
      read_sticky(2);
      side_done = 1'b0;
      fork
        begin
          repeat (k) @(posedge core_clk);
          lof_pulse(1);
          side_done = 1'b1;
        end
      join_none
      keep_done = 1'b1;
      done_list.delete();
      read_sticky(LateHclk + 5 + k / 2);
      settle();
      keep_done = 1'b0;
      wait (side_done);
      start = lofs[lofs.size() - 1].start;
      first = -1;
      foreach (done_list[i])
        if (done_list[i].rdata[2] === 1'b1 && done_list[i].address_end >= start) begin
          first = int'((done_list[i].address_end - start) / HclkPeriod + 0.999);
          break;
        end
      if (first < 0)
        fail($sformatf("LOF_SEEN 0 where 1 is due: a LOF of 1 core cycle, never read 1 (trial %0d)", k));
      else begin
        if (first < latency_min)
          latency_min = first;
        if (first > latency_max)
          latency_max = first;
      end
      clear_lof_seen();
      read_sticky(1);
      idle($urandom_range(LateHclk + 1, LateHclk + 8));
    end
    note($sformatf("%0d one-cycle LOFs: LOF_SEEN first read 1 from %0d to %0d hclk after the LOF began", trials,
                   latency_min, latency_max));
  endtask

  // A clear at each hclk offset from -45 to +45 around a one-cycle LOF.
  // With `preset` an earlier LOF, ended long before the clear, has set the
  // bit. Reads run every hclk until the outcome is settled.
  int sweep_met = 0;
  int sweep_lost = 0;
  int sweep_again = 0;

  task automatic test_clear_sweep(bit preset);
    for (int offset = -45; offset <= 45; offset++) begin
      int lead_in;
      int lead_out;
      lead_in = 50;
      lead_out = (offset > 0 ? offset : 0) + LateHclk + 5;
      if (preset) begin
        lof_pulse(1);
        idle(LateHclk + 15);
      end
      side_done = 1'b0;
      fork
        begin
          #(lead_in * HclkPeriod + $urandom_range(0, 1999) * 0.001);
          lof_pulse(1);
          side_done = 1'b1;
        end
      join_none
      keep_done = 1'b1;
      done_list.delete();
      read_sticky(lead_in + offset - 1);
      clear_lof_seen();
      read_sticky(lead_out - offset);
      settle();
      keep_done = 1'b0;
      wait (side_done);
      begin
        transfer_t right_after;
        lof_t      lof;
        bit        found;
        lof = lofs[lofs.size() - 1];
        found = 1'b0;
        foreach (done_list[i])
          if (done_list[i].write) begin
            right_after = done_list[i + 1];
            found = 1'b1;
          end
        if (found && right_after.address_end > lof.stop && right_after.address_end <= lof.stop + Late) begin
          if (right_after.rdata[2] === 1'b1)
            sweep_met++;
          else if (done_list[done_list.size() - 1].rdata[2] === 1'b1)
            sweep_again++;
          else
            sweep_lost++;
        end
      end
      clear_lof_seen();
      idle(LateHclk + 2);
    end
  endtask

  // Clears aimed at the status copy that brings a one-cycle LOF in. The
  // LOF is put mid-way between two snapshots, found from B1_ERRORS, so that
  // STATUS never takes it. A clear in the copy cycle must leave the bit
  // set, and is seen as a read of 1 right after a clear, with 0 before.
  int copy_met = 0;

  task automatic test_copy_meets_clear(int trials);
    for (int k = 0; k < trials; k++) begin
      bit [31:0] data;
      bit [31:0] previous;
      longint    target;
      int        guard;
      int        lofs_before;
      read(RegB1Errors, previous);
      guard = 0;
      do begin
        read(RegB1Errors, data);
        guard++;
      end while (data == previous && guard < 40);
      target = longint'(data[23:0]) + 29;
      if (core_cycle + 4 > target)
        target += 20;
      lofs_before = lofs.size();
      side_done = 1'b0;
      fork
        begin
          while (core_cycle + 1 < target)
            @(posedge core_clk);
          lof_pulse(1);
          side_done = 1'b1;
        end
      join_none
      keep_done = 1'b1;
      done_list.delete();
      while (lofs.size() == lofs_before)
        read_sticky(1);
      read_sticky(k % 6);
      clear_lof_seen();
      read_sticky(LateHclk + 4);
      settle();
      keep_done = 1'b0;
      wait (side_done);
      foreach (done_list[i])
        if (done_list[i].write && i >= 1) begin
          if (done_list[i + 1].rdata[2] === 1'b1 && done_list[i - 1].rdata[2] === 1'b0)
            copy_met++;
          break;
        end
      clear_lof_seen();
      idle(LateHclk + 2);
    end
    note($sformatf("%0d clears aimed at the copy of a LOF: %0d met it", trials, copy_met));
    if (copy_met == 0)
      fail("no clear met a status copy that brought in a LOF");
  endtask

  // LOF held until STATUS shows it: every write reads back 1
  task automatic test_status_held();
    bit [31:0] data;
    int        guard;
    fork
      lof_hold();
    join_none
    wait (lof_busy === 1'b1);
    @(negedge hclk);
    guard = 0;
    do begin
      read(RegStatus, data);
      guard++;
    end while (data[1] !== 1'b1 && guard < LateHclk);
    if (data !== 32'hA || last_done.address_end > lofs[lofs.size() - 1].start + Late)
      fail($sformatf("STATUS %08h %0.1f hclk into a held LOF, expected 0000000A within 40 hclk", data,
                     (last_done.address_end - lofs[lofs.size() - 1].start) / HclkPeriod));
    keep_done = 1'b1;
    done_list.delete();
    clear_lof_seen();
    read_sticky(1);
    transfer(1'b1, RegSticky, 32'h0);
    read_sticky(1);
    transfer(1'b1, RegSticky, 32'h7);
    read_sticky(1);
    repeat (8) begin
      clear_lof_seen();
      transfer(1'b0, RegStatus);
    end
    settle();
    keep_done = 1'b0;
    foreach (done_list[i])
      if (!done_list[i].write && done_list[i].addr == RegSticky && done_list[i].rdata[2] !== 1'b1)
        fail($sformatf("LOF_SEEN 0 where 1 is due: STATUS shows the LOF (read at %0.3f ns)",
                       done_list[i].address_end));
      else if (!done_list[i].write && done_list[i].addr == RegStatus && done_list[i].rdata[1] !== 1'b1)
        fail("STATUS[1] fell while the LOF was held");
    release_lof = 1'b1;
    wait (lof_busy === 1'b0);
    guard = 0;
    do begin
      read(RegStatus, data);
      guard++;
    end while (data[1] !== 1'b0 && guard < LateHclk);
    if (data !== 32'h8 || last_done.address_end > lofs[lofs.size() - 1].stop + Late)
      fail($sformatf("STATUS %08h %0.1f hclk after a held LOF ended, expected 00000008 within 40 hclk", data,
                     (last_done.address_end - lofs[lofs.size() - 1].stop) / HclkPeriod));
    read_sticky(LateHclk + 2);
    clear_lof_seen();
    read_sticky(2);
    settle();
  endtask

  // Core reset with the bit set: it keeps its value, and a write of a core
  // register sets WR_IN_RESET. Then one-cycle LOFs from 0 to 45 hclk ahead
  // of core resets; those within 40 hclk may be dropped.
  int core_dropped_last = -1;

  task automatic test_core_reset();
    bit [31:0] data;
    lof_pulse(1);
    read_sticky(LateHclk + 4);
    side_done = 1'b0;
    fork
      begin
        @(posedge hclk);
        #(0.17 + $urandom_range(0, 999) * 0.001);
        core_reset(30 * HclkPeriod);
        side_done = 1'b1;
      end
    join_none
    read_sticky(6);
    read(RegStatus, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS %08h in core reset, expected 00000001", data));
    transfer(1'b1, RegCtrl, 32'h1);
    read_sticky(2);
    transfer(1'b1, RegSticky, WrInReset);
    read_sticky(2);
    transfer(1'b1, RegCtrl, 32'h0);
    read_sticky(2);
    transfer(1'b1, RegSticky, LofSeen | CoreInReset);
    read_sticky(2);
    transfer(1'b1, RegSticky, WrInReset);
    read_sticky(30);
    wait (side_done);
    read_sticky(16);
    settle();
    read_sticky(2);
    transfer(1'b1, RegCtrl, 32'h0);
    read_sticky(2);

    for (int gap = 0; gap <= 45; gap++) begin
      clear_lof_seen();
      idle(LateHclk + 2);
      side_done = 1'b0;
      fork
        begin
          lof_pulse(1);
          #(gap * HclkPeriod + $urandom_range(0, 1999) * 0.001);
          core_reset(8 * HclkPeriod);
          side_done = 1'b1;
        end
      join_none
      keep_done = 1'b1;
      done_list.delete();
      read_sticky(gap + LateHclk + 20);
      settle();
      keep_done = 1'b0;
      wait (side_done);
      if (done_list[done_list.size() - 1].rdata[2] !== 1'b1)
        core_dropped_last = gap;
      idle(4);
    end
    note($sformatf("one-cycle LOFs before a core reset: the last dropped %0d hclk ahead of it", core_dropped_last));
  endtask

  // hresetn with the bit set clears it. A LOF while hresetn is low sets it
  // within 40 hclk of the release, and one just before it may be kept.
  int host_kept_first = -1;

  task automatic test_host_reset();
    realtime   fall;
    transfer_t first;

    lof_pulse(1);
    read_sticky(LateHclk + 4);
    settle();
    host_reset(6, fall);
    wr_in_reset = 0;
    read_sticky(LateHclk + 4);
    settle();

    // LOF while hresetn is low; the first transfer goes in the first hclk
    // cycle after the release
    for (int trial = 0; trial < 8; trial++) begin
      side_done = 1'b0;
      fork
        begin
          host_reset(12 + trial, fall);
          side_done = 1'b1;
        end
      join_none
      #((2 + trial) * HclkPeriod + $urandom_range(0, 1999) * 0.001);
      lof_pulse(1 + trial % 2);
      wait (side_done);
      keep_done = 1'b1;
      done_list.delete();
      read_sticky(LateHclk + 4);
      settle();
      keep_done = 1'b0;
      first = done_list[0];
      if (first.waits > 3 || first.error)
        fail($sformatf("first read after hresetn: %0d wait states, error %0b", first.waits, first.error));
      for (int i = 1; i < done_list.size(); i++)
        if (done_list[i].waits != 0)
          fail($sformatf("read %0d after hresetn took %0d wait states", i, done_list[i].waits));
      clear_lof_seen();
      idle(LateHclk + 2);
    end

    // LOF held through the release
    fork
      lof_hold();
    join_none
    wait (sts_lof === 1'b1);
    host_reset(10, fall);
    read_sticky(LateHclk + 4);
    release_lof = 1'b1;
    wait (lof_busy === 1'b0);
    read_sticky(LateHclk + 4);
    clear_lof_seen();
    idle(LateHclk + 2);

    // One-cycle LOF from 45 hclk ahead of hresetn to the cycle before
    for (int gap = 45; gap >= 0; gap--) begin
      side_done = 1'b0;
      fork
        begin
          lof_pulse(1);
          #(gap * HclkPeriod + $urandom_range(0, 1999) * 0.001);
          host_reset(4, fall);
          side_done = 1'b1;
        end
      join_none
      keep_done = 1'b1;
      done_list.delete();
      read_sticky(gap > 2 ? gap - 2 : 0);
      settle();
      wait (side_done);
      done_list.delete();
      read_sticky(LateHclk + 6);
      settle();
      keep_done = 1'b0;
      if (done_list[done_list.size() - 1].rdata[2] === 1'b1 && host_kept_first < 0)
        host_kept_first = gap;
      clear_lof_seen();
      idle(LateHclk + 2);
    end
    note($sformatf("one-cycle LOFs before hresetn: the first kept %0d hclk ahead of it", host_kept_first));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int      seed;
    int      phase_ps;
    realtime began;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase_ps = $urandom_range(0, 803);
    void'($value$plusargs("core_phase_ps=%d", phase_ps));
    core_phase = phase_ps * 0.001;
    note($sformatf("seed %0d, core_clk %0d ps behind hclk", seed, phase_ps));
    fork
      begin
        #2ms;
        fail("watchdog: run still going after 2 ms of simulated time");
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    repeat (3) @(negedge hclk);
    #0.3;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge hclk);

    began = $realtime;
    test_quiet();
    test_single_lofs(100);
    test_clear_sweep(1'b1);
    test_clear_sweep(1'b0);
    note($sformatf("clears within 40 hclk after a LOF: %0d met it, %0d set again after, %0d lost it", sweep_met,
                   sweep_again, sweep_lost));
    test_copy_meets_clear(60);
    test_status_held();
    test_core_reset();
    test_host_reset();
    settle();

    note($sformatf("%0d STICKY reads checked, %0d LOFs, %0d clears, %0.1f us", reads_checked, lofs.size(),
                   clears.size(), ($realtime - began) / 1000.0));
    if (fails != 0)
      $fatal(1, "BENCH FAIL: %0d checks failed; first: %s", fails, first_failure);
    $display("BENCH PASS");
    $finish;
  end

endmodule
