// ============================================================================
// bfrm_top_tb.sv : self-checking top-level testbench
// ============================================================================

module bfrm_top_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  Lanes           = 16;
  localparam int  RowLenService   = 1080;
  localparam int  MaxFrameBytes   = 576 * RowLenService;
  localparam int  Slots           = 8;
  localparam int  MetaSlots       = 64;
  localparam int  A2Start         = 768;
  localparam int  J0Byte          = 1536;
  localparam int  J0Word          = 384;
  localparam int  ScrambleStart   = 2304;
  localparam int  PatternLastBit  = 399;
  localparam int  LocCycles       = 64;
  localparam int  ConfigHclk      = 40;
  localparam int  ConfigLane      = 8;
  localparam real LanePpmStep     = 8.0;
  localparam real DataDelay       = 1.0;
  localparam real HclkPeriod      = 2.0;

  localparam bit [11:0] RegId       = 12'h000;
  localparam bit [11:0] RegCtrl     = 12'h004;
  localparam bit [11:0] RegRowLen   = 12'h008;
  localparam bit [11:0] RegLofTime  = 12'h00C;
  localparam bit [11:0] RegLosWords = 12'h010;
  localparam bit [11:0] RegCmd      = 12'h014;
  localparam bit [11:0] RegStatus   = 12'h020;
  localparam bit [11:0] RegLaneOof  = 12'h024;
  localparam bit [11:0] RegLaneLos  = 12'h028;
  localparam bit [11:0] RegLaneLoc  = 12'h02C;
  localparam bit [11:0] RegB1Errors = 12'h030;
  localparam bit [11:0] RegSticky   = 12'h034;

`ifdef BFRM_TOP_DEEP
  localparam bit [31:0] IdValue       = 32'h4246_5244;
`else
  localparam bit [31:0] IdValue       = 32'h4246_524D;
`endif
  localparam bit [31:0] LofTimeReset  = 32'd3_732_480;
  localparam bit [31:0] LosWordsReset = 32'd192;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real core_period = 0.80376;
  real lane_period_nominal = 12.86016;
  real ui = 0.40188;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;
  logic [15:0] lane_clk   = '0;
  logic [15:0] lane_rst_n = '0;
  logic [31:0] lane_rxd [Lanes];

  logic [31:0] pp_data;
  logic        pp_sof;
  logic        pp_j0;
  logic        pp_valid;
  logic [15:0] dfct_los;
  logic [15:0] dfct_oof;
  logic [15:0] dfct_loc;
  logic        dfct_line_oof;
  logic        dfct_lof;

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
  logic [19:0] scan_out;


  initial begin
    for (int k = 0; k < Lanes; k++)
      lane_rxd[k] = 32'hFFFF_FFFF;
  end

`ifdef BFRM_TOP_DEEP
  bfrm_top_deep dut (
`else
  bfrm_top dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_clk_0     (lane_clk[0]),
    .lane_clk_1     (lane_clk[1]),
    .lane_clk_2     (lane_clk[2]),
    .lane_clk_3     (lane_clk[3]),
    .lane_clk_4     (lane_clk[4]),
    .lane_clk_5     (lane_clk[5]),
    .lane_clk_6     (lane_clk[6]),
    .lane_clk_7     (lane_clk[7]),
    .lane_clk_8     (lane_clk[8]),
    .lane_clk_9     (lane_clk[9]),
    .lane_clk_10    (lane_clk[10]),
    .lane_clk_11    (lane_clk[11]),
    .lane_clk_12    (lane_clk[12]),
    .lane_clk_13    (lane_clk[13]),
    .lane_clk_14    (lane_clk[14]),
    .lane_clk_15    (lane_clk[15]),
    .lane_rst_n_0   (lane_rst_n[0]),
    .lane_rst_n_1   (lane_rst_n[1]),
    .lane_rst_n_2   (lane_rst_n[2]),
    .lane_rst_n_3   (lane_rst_n[3]),
    .lane_rst_n_4   (lane_rst_n[4]),
    .lane_rst_n_5   (lane_rst_n[5]),
    .lane_rst_n_6   (lane_rst_n[6]),
    .lane_rst_n_7   (lane_rst_n[7]),
    .lane_rst_n_8   (lane_rst_n[8]),
    .lane_rst_n_9   (lane_rst_n[9]),
    .lane_rst_n_10  (lane_rst_n[10]),
    .lane_rst_n_11  (lane_rst_n[11]),
    .lane_rst_n_12  (lane_rst_n[12]),
    .lane_rst_n_13  (lane_rst_n[13]),
    .lane_rst_n_14  (lane_rst_n[14]),
    .lane_rst_n_15  (lane_rst_n[15]),
    .lane_rxd_0     (lane_rxd[0]),
    .lane_rxd_1     (lane_rxd[1]),
    .lane_rxd_2     (lane_rxd[2]),
    .lane_rxd_3     (lane_rxd[3]),
    .lane_rxd_4     (lane_rxd[4]),
    .lane_rxd_5     (lane_rxd[5]),
    .lane_rxd_6     (lane_rxd[6]),
    .lane_rxd_7     (lane_rxd[7]),
    .lane_rxd_8     (lane_rxd[8]),
    .lane_rxd_9     (lane_rxd[9]),
    .lane_rxd_10    (lane_rxd[10]),
    .lane_rxd_11    (lane_rxd[11]),
    .lane_rxd_12    (lane_rxd[12]),
    .lane_rxd_13    (lane_rxd[13]),
    .lane_rxd_14    (lane_rxd[14]),
    .lane_rxd_15    (lane_rxd[15]),
    .pp_data        (pp_data),
    .pp_sof         (pp_sof),
    .pp_j0          (pp_j0),
    .pp_valid       (pp_valid),
    .dfct_los       (dfct_los),
    .dfct_oof       (dfct_oof),
    .dfct_loc       (dfct_loc),
    .dfct_line_oof  (dfct_line_oof),
    .dfct_lof       (dfct_lof),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clock generators
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_hclk();
    #0.37;
    forever begin
      #(HclkPeriod / 2.0);
      hclk = ~hclk;
    end
  endtask

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string  test_name;
  int     fails = 0;
  bit     monitors_on = 1'b0;

  function automatic void fail(string why);
    fails++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, why);
    if (fails >= 20)
      $fatal(1, "BENCH FAIL: %0d checks failed, run stopped", fails);
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, core_cycle, what);
  endfunction

  task automatic finish_run();
    if (fails != 0)
      $fatal(1, "BENCH FAIL: %0d checks failed", fails);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_lane_words(int count);
    #(count * lane_period_nominal);
  endtask

  // A register value is in effect in the core within 40 hclk and in the
  // lanes within 8 further lane cycles
  task automatic wait_config();
    wait_hclk(ConfigHclk + 2);
    wait_lane_words(ConfigLane + 1);
  endtask

  // Status registers are at most 40 hclk old
  task automatic wait_status();
    wait_hclk(ConfigHclk + 2);
  endtask

  // ==========================================================================
  // Frame source
  // ==========================================================================

  bit [7:0] frame_mem [Slots][MaxFrameBytes];
  bit [7:0] scrambler [127];
  int       frames_made = 0;
  int       next_row_len = 40;
  int       meta_len   [MetaSlots];
  longint   meta_start [MetaSlots];
  bit [7:0] meta_bip   [MetaSlots];

  function automatic bit [7:0] content(int frame, int index);
    bit [31:0] x;
    x = (32'(frame) << 21) + 32'(index);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  function automatic void make_scrambler();
    bit [6:0] state;
    state = 7'h7F;
    for (int index = 0; index < 127; index++) begin
      bit [7:0] value;
      for (int b = 0; b < 8; b++) begin
        value = {value[6:0], state[6]};
        state = {state[5:0], state[6] ^ state[5]};
      end
      scrambler[index] = value;
    end
  endfunction

  function automatic int frame_bytes(int frame);
    return 576 * meta_len[frame & (MetaSlots - 1)];
  endfunction

  function automatic longint lane_start(int frame);
    return meta_start[frame & (MetaSlots - 1)];
  endfunction

  int  lane_cursor [Lanes] = '{default: 0};
  int  chk_cursor = 0;
  bit  chk_synced = 1'b0;

  function automatic int oldest_needed();
    int oldest;
    oldest = lane_cursor[0];
    for (int k = 1; k < Lanes; k++)
      if (lane_cursor[k] < oldest)
        oldest = lane_cursor[k];
    if (chk_synced && chk_cursor < oldest)
      oldest = chk_cursor;
    return oldest;
  endfunction

  // Frames are built in order. B1 of a frame is the BIP-8 of the previous
  // frame as built, so line errors added later reach only the receiver.
  function automatic void make_frame();
    int       frame;
    int       slot;
    int       length;
    int       b1_index;
    int       scramble_index;
    bit [7:0] bip;
    bit [7:0] value;
    frame = frames_made;
    slot = frame & (Slots - 1);
    if (oldest_needed() <= frame - Slots)
      fail($sformatf("testbench: frame %0d would overwrite frame %0d still in use", frame, frame - Slots));
    meta_len[frame & (MetaSlots - 1)] = next_row_len;
    if (frame == 0)
      meta_start[0] = 0;
    else
      meta_start[frame & (MetaSlots - 1)] = lane_start(frame - 1) + 36 * meta_len[(frame - 1) & (MetaSlots - 1)];
    length = 576 * next_row_len;
    b1_index = 64 * next_row_len;
    scramble_index = 0;
    bip = 8'h00;
    for (int index = 0; index < length; index++) begin
      if (index < A2Start)
        value = 8'hF6;
      else if (index < J0Byte)
        value = 8'h28;
      else if (index >= ScrambleStart && index < ScrambleStart + 4)
        value = 8'(frame >> (8 * (ScrambleStart + 3 - index)));
      else if (index == b1_index)
        value = (frame == 0) ? 8'h00 : meta_bip[(frame - 1) & (MetaSlots - 1)];
      else
        value = content(frame, index);
      if (index >= ScrambleStart) begin
        value = value ^ scrambler[scramble_index];
        scramble_index = (scramble_index == 126) ? 0 : scramble_index + 1;
      end
      frame_mem[slot][index] = value;
      bip = bip ^ value;
    end
    meta_bip[frame & (MetaSlots - 1)] = bip;
    frames_made = frame + 1;
  endfunction

  // Frames are built by one process, two ahead of the newest lane or as
  // far as a test asks
  int frames_wanted = -1;

  task automatic build_frames(int frame);
    if (frame > frames_wanted)
      frames_wanted = frame;
    while (frames_made <= frame)
      @(posedge core_clk);
  endtask

  always @(posedge core_clk)
    while (frames_made <= frames_wanted)
      make_frame();

  // Build again, at a new row length, every frame that no lane has reached
  function automatic void change_row_len(int row_len);
    int newest;
    newest = newest_lane_frame();
    next_row_len = row_len;
    frames_made = newest + 1;
    while (frames_made <= newest + 2)
      make_frame();
  endfunction

  function automatic void reset_source(int row_len);
    frames_made = 0;
    frames_wanted = -1;
    next_row_len = row_len;
  endfunction

  // Locate the frame holding lane byte `index`, starting from a cursor
  function automatic int frame_of_lane_byte(inout int cursor, input longint index);
    int frame;
    frame = cursor;
    forever begin
      if (frame >= frames_made || frame < 0 || frame < frames_made - Slots) begin
        fail($sformatf("testbench: frame %0d not held", frame));
        frame = frames_made - 1;
        break;
      end
      if (index < lane_start(frame))
        frame--;
      else if (index >= lane_start(frame) + 36 * meta_len[frame & (MetaSlots - 1)])
        frame++;
      else
        break;
    end
    cursor = frame;
    return frame;
  endfunction

  // Locate the frame holding line byte `position`, counted over all frames
  function automatic int frame_of_position(inout int cursor, input longint position);
    return frame_of_lane_byte(cursor, position / 16);
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================

  real     lane_period   [Lanes] = '{default: 12.86016};
  real     lane_period_base [Lanes] = '{default: 12.86016};
  real     lane_phase    [Lanes] = '{default: 0.5};
  int      lane_delay    [Lanes] = '{default: 0};
  longint  lane_next     [Lanes] = '{default: 0};
  int      lane_frame    [Lanes] = '{default: -1};
  int      lane_pattern_frame [Lanes] = '{default: -1};
  realtime lane_pattern_time  [Lanes] = '{default: 0.0};
  realtime lane_last_edge [Lanes] = '{default: 0.0};
  realtime lane_release_time [Lanes] = '{default: 0.0};
  bit [Lanes-1:0] lane_hold    = '0;
  bit [Lanes-1:0] lane_stopped = '0;
  realtime lane_stop_time [Lanes] = '{default: 0.0};
  realtime lane_resume_edge [Lanes] = '{default: 0.0};
  real     lane_resume   [Lanes] = '{default: 1.0};
  int      lane_zeros    [Lanes] = '{default: 0};
  int      lane_walk     [Lanes] = '{default: 0};
  bit      lane_poison   [Lanes] = '{default: 1'b0};

  // The frame last used by each lane is kept at hand
  longint lane_held_start [Lanes] = '{default: 0};
  longint lane_held_end   [Lanes] = '{default: 0};
  int     lane_held_slot  [Lanes] = '{default: 0};

  function automatic bit [7:0] lane_byte(int k, longint index);
    int frame;
    if (index < 0)
      return 8'hFF;
    if (index < lane_held_start[k] || index >= lane_held_end[k]) begin
      frame = frame_of_lane_byte(lane_cursor[k], index);
      lane_held_start[k] = lane_start(frame);
      lane_held_end[k] = lane_start(frame) + 36 * meta_len[frame & (MetaSlots - 1)];
      lane_held_slot[k] = frame & (Slots - 1);
    end
    return frame_mem[lane_held_slot[k]][16 * (index - lane_held_start[k]) + k];
  endfunction

  // Word n holds line bits 32 n to 32 n + 31 of the lane, delayed by the
  // lane's bit delay. Line bits before the first frame are idle ones.
  function automatic bit [31:0] lane_word(int k, longint n);
    longint   first_bit;
    longint   first_byte;
    int       shift;
    bit [39:0] window;
    first_bit = 32 * n - lane_delay[k];
    first_byte = first_bit >>> 3;
    shift = int'(first_bit & 7);
    window = '0;
    for (longint index = first_byte; index <= first_byte + 4; index++)
      window = {window[31:0], lane_byte(k, index)};
    return window[39 - shift -: 32];
  endfunction

  function automatic void put_lane_bit(int k, longint line_bit, bit value);
    longint index;
    int     frame;
    int     position;
    if (line_bit < 0)
      return;
    index = line_bit >>> 3;
    frame = frame_of_lane_byte(lane_cursor[k], index);
    position = 16 * int'(index - lane_start(frame)) + k;
    frame_mem[frame & (Slots - 1)][position][7 - int'(line_bit & 7)] = value;
  endfunction

  function automatic void drive_word(int k);
    longint    n;
    longint    first_bit;
    longint    last_byte;
    longint    pattern_bit;
    bit [31:0] word;
    int        frame;
    n = lane_next[k];
    lane_next[k] = n + 1;
    first_bit = 32 * n - lane_delay[k];
    word = lane_word(k, n);
    last_byte = (first_bit + 31) >>> 3;
    if (last_byte >= 0) begin
      frame = frame_of_lane_byte(lane_cursor[k], last_byte);
      if (frame != lane_frame[k]) begin
        lane_frame[k] = frame;
        if (frame + 2 > frames_wanted)
          frames_wanted = frame + 2;
      end
      pattern_bit = 8 * lane_start(frame) + PatternLastBit;
      if (pattern_bit >= first_bit && pattern_bit <= first_bit + 31) begin
        lane_pattern_frame[k] = frame;
        lane_pattern_time[k] = $realtime;
      end
    end
    if (lane_zeros[k] > 0 || lane_walk[k] > 0) begin
      if (lane_zeros[k] > 0) begin
        word = '0;
        lane_zeros[k]--;
      end else begin
        word = 32'h1 << (lane_walk[k] - 1);
        lane_walk[k]--;
      end
      for (int b = 0; b < 32; b++)
        put_lane_bit(k, first_bit + b, word[31 - b]);
    end
    if (lane_poison[k])
      word = ~word;
    lane_rxd[k] = word;
  endfunction

  bit lanes_on = 1'b0;

  // Lane data changes on falling core_clk edges, so a rising lane edge that
  // lands on one is moved 4 ps later to keep the two apart
  function automatic realtime clear_of_data_change(realtime rise);
    real phase;
    phase = rise - core_period * $floor(rise / core_period);
    if (phase < 0.002 || phase > core_period - 0.002)
      return rise + 0.004;
    return rise;
  endfunction

  // One process runs every lane clock. The rising edges keep their own
  // phase, while the data change (0.6 to 1.4 ns after the edge, taken at the
  // next edge) and the falling edge are moved onto core_clk edges, which
  // saves a simulator time step for each. A held clock stops low; on release
  // the word count catches up with the time that passed, as the line kept
  // running.
  task automatic run_lanes();
    realtime never;
    realtime now;
    realtime soonest;
    realtime next_rise   [Lanes];
    realtime next_data   [Lanes];
    realtime next_fall   [Lanes];
    realtime next_resume [Lanes];
    realtime stopped_at  [Lanes];
    bit      any_stopped;
    longint  missed;
    never = 1.0e15;
    while (!lanes_on)
      @(posedge core_clk);
    for (int k = 0; k < Lanes; k++) begin
      lane_clk[k] = 1'b0;
      lane_stopped[k] = 1'b0;
      next_rise[k] = clear_of_data_change($realtime + lane_phase[k]);
      next_data[k] = never;
      next_fall[k] = never;
      next_resume[k] = never;
    end
    forever begin
      soonest = never;
      any_stopped = 1'b0;
      for (int k = 0; k < Lanes; k++) begin
        if (next_rise[k] < soonest)
          soonest = next_rise[k];
        if (next_data[k] < soonest)
          soonest = next_data[k];
        if (next_fall[k] < soonest)
          soonest = next_fall[k];
        if (next_resume[k] < soonest)
          soonest = next_resume[k];
        if (lane_stopped[k] && next_resume[k] == never)
          any_stopped = 1'b1;
      end
      if (any_stopped && $realtime + 1.0 < soonest)
        soonest = $realtime + 1.0;
      #(soonest - $realtime);
      now = $realtime + 1.0e-6;
      for (int k = 0; k < Lanes; k++) begin
        if (next_fall[k] <= now) begin
          lane_clk[k] = 1'b0;
          next_fall[k] = never;
          if (lane_hold[k]) begin
            lane_stopped[k] = 1'b1;
            lane_stop_time[k] = $realtime;
            stopped_at[k] = next_rise[k];
            next_rise[k] = never;
          end
        end
        if (next_rise[k] <= now) begin
          lane_clk[k] = 1'b1;
          lane_last_edge[k] = $realtime;
          if (lane_stopped[k]) begin
            lane_stopped[k] = 1'b0;
            lane_resume_edge[k] = $realtime;
          end
          next_data[k] = core_period * $ceil(($realtime + DataDelay - 0.4) / core_period);
          next_fall[k] = core_period / 2.0 * $floor(($realtime + lane_period[k] / 2.0) / (core_period / 2.0) + 0.5);
          next_rise[k] = clear_of_data_change($realtime + lane_period[k]);
        end
        if (next_data[k] <= now) begin
          next_data[k] = never;
          drive_word(k);
        end
        if (next_resume[k] <= now) begin
          next_resume[k] = never;
          missed = longint'($rtoi(($realtime + DataDelay - stopped_at[k]) / lane_period_nominal + 0.5));
          lane_next[k] = lane_next[k] - 1 + missed;
          drive_word(k);
          next_rise[k] = clear_of_data_change($realtime + DataDelay);
        end
        if (lane_stopped[k] && next_resume[k] == never && next_rise[k] == never && !lane_hold[k])
          next_resume[k] = $realtime + lane_resume[k];
      end
    end
  endtask

  // Each group of lane clocks is a few ppm off the nominal, from -60 to
  // +60 ppm, so that its phase to core_clk moves through every position
  // during a run
  function automatic void set_lane_clock(int k, int group, int groups);
    lane_period_base[k] = lane_period_nominal * (1.0 + LanePpmStep * 1.0e-6 * (real'(group) * 16.0 / groups - 7.5));
  endfunction

  // Random lane bit delays, and clock phases and periods in `phases` groups.
  // Fewer distinct clocks mean fewer simulator time steps, so only the
  // workload gives every lane its own.
  function automatic void set_lanes_random(int max_delay, int phases = 4);
    for (int k = 0; k < Lanes; k++) begin
      lane_delay[k] = $urandom_range(max_delay, 0);
      if (k < phases)
        lane_phase[k] = 0.5 + lane_period_nominal * real'($urandom_range(999, 0)) / 1000.0;
      else
        lane_phase[k] = lane_phase[k % phases];
      set_lane_clock(k, k % phases, phases);
    end
  endfunction

  // Lane 0 earliest with bit offset 0. Lanes 14 and 15 are both `skew_ui`
  // later: lane 14 by a bit delay of offset 31 and one UI of clock phase,
  // lane 15 by 31 UI of clock phase, so its word 0 comes 41 words late.
  function automatic void set_lanes_skewed(int skew_ui);
    int spread;
    real base;
    base = 0.5;
    for (int k = 0; k < Lanes; k++) begin
      if (k == 0) begin
        lane_delay[k] = 0;
        spread = 0;
      end else if (k == Lanes - 2) begin
        lane_delay[k] = skew_ui - 1;
        spread = 1;
      end else if (k == Lanes - 1) begin
        lane_delay[k] = skew_ui - 31;
        spread = 31;
      end else begin
        lane_delay[k] = $urandom_range(skew_ui - 31, 0);
        spread = $urandom_range(31, 0);
      end
      lane_phase[k] = base + spread * ui;
      set_lane_clock(k, k, Lanes);
    end
  endfunction

  task automatic start_lanes(int row_len);
    reset_source(row_len);
    build_frames(2);
    for (int k = 0; k < Lanes; k++) begin
      lane_period[k] = lane_period_base[k];
      lane_next[k] = 9 * row_len - 40;
      lane_cursor[k] = 0;
      lane_held_start[k] = 0;
      lane_held_end[k] = 0;
      lane_frame[k] = -1;
      lane_pattern_frame[k] = -1;
      lane_hold[k] = 1'b0;
      lane_zeros[k] = 0;
      lane_walk[k] = 0;
      lane_poison[k] = 1'b0;
    end
  endtask

  function automatic int newest_lane_frame();
    int frame;
    frame = lane_frame[0];
    for (int k = 1; k < Lanes; k++)
      if (lane_frame[k] > frame)
        frame = lane_frame[k];
    return frame;
  endfunction

  function automatic int oldest_lane_frame();
    int frame;
    frame = lane_frame[0];
    for (int k = 1; k < Lanes; k++)
      if (lane_frame[k] < frame)
        frame = lane_frame[k];
    return frame;
  endfunction

  task automatic wait_lane_frame_start(int k);
    int frame;
    frame = lane_frame[k];
    while (lane_frame[k] == frame)
      @(posedge core_clk);
  endtask

  task automatic lane_reset(int k, bit value);
    lane_rst_n[k] = value;
    if (value)
      lane_release_time[k] = $realtime;
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================

  longint   chk_start = 0;
  int       chk_len = 40;
  int       chk_word = 0;
  int       chk_frame = -1;
  int       chk_frames_done = 0;
  int       chk_words_done = 0;
  int       chk_lock_frame = -1;
  bit       chk_drop_ok = 1'b0;
  bit       chk_valid_forbidden = 1'b0;
  int       chk_len_force = 0;
  bit       chk_bypass = 1'b0;
  bit       chk_bypass_any = 1'b0;
  realtime  chk_lock_time = 0.0;
  realtime  chk_drop_time = 0.0;
  int       chk_scramble_index = 0;
  bit [7:0] chk_bip_run = 8'h00;
  bit [7:0] chk_bip_prev = 8'h00;
  bit       chk_prev_whole = 1'b0;
  longint   b1_expected = 0;
  int       b1_compares = 0;
  bit       chk_b1_block = 1'b0;
  bit       chk_b1_hold = 1'b0;
  int       b1_held [$];
  longint   sof_cycle_last = 0;
  longint   sof_valid_count = 0;
  real      out_bits_per_cycle = 0.0;
  int       overlap_cycles = 0;

  longint chk_held_start = 0;
  longint chk_held_end = 0;
  int     chk_held_slot = 0;

  function automatic int b1_count(int differing, bit block);
    return block ? int'(differing != 0) : differing;
  endfunction

  function automatic longint b1_add(longint count, int differing, bit block);
    count += b1_count(differing, block);
    return (count > 64'hFF_FFFF) ? 64'hFF_FFFF : count;
  endfunction

  function automatic bit [7:0] check_byte(int offset);
    int     frame;
    longint position;
    position = chk_start + offset;
    if (position < chk_held_start || position >= chk_held_end) begin
      frame = frame_of_position(chk_cursor, position);
      chk_held_start = 16 * lane_start(frame);
      chk_held_end = chk_held_start + frame_bytes(frame);
      chk_held_slot = frame & (Slots - 1);
    end
    return frame_mem[chk_held_slot][position - chk_held_start];
  endfunction

  function automatic void start_output_frame(longint start, int frame);
    chk_start = start;
    chk_frame = frame;
    chk_word = 0;
    chk_bip_run = 8'h00;
    if (chk_len_force != 0)
      chk_len = chk_len_force;
    else if (frame >= 0)
      chk_len = meta_len[frame & (MetaSlots - 1)];
  endfunction

  function automatic void check_output();
    bit [31:0] line_word;
    bit [31:0] plain_word;
    bit [31:0] expected;
    bit        plain_ok;
    bit        line_ok;
    int        frame;
    int        byte_index;

    // Throughput between two frame starts
    if (pp_valid === 1'b1)
      sof_valid_count++;
    if (pp_valid === 1'b1 && pp_sof === 1'b1) begin
      if (sof_cycle_last > 0)
        out_bits_per_cycle = 32.0 * real'(sof_valid_count - 1) / real'(core_cycle - sof_cycle_last);
      sof_cycle_last = core_cycle;
      sof_valid_count = 1;
    end

    // Acquisition
    if (!chk_synced) begin
      if (pp_valid !== 1'b1)
        return;
      if (chk_valid_forbidden)
        fail("pp_valid is high while the line must stay out of frame");
      if (pp_sof !== 1'b1) begin
        fail("first word after acquisition does not carry pp_sof");
        return;
      end
      frame = oldest_lane_frame();
      chk_cursor = frame;
      chk_held_end = 0;
      chk_synced = 1'b1;
      chk_lock_time = $realtime;
      chk_prev_whole = 1'b0;
      chk_lock_frame = frame;
      start_output_frame(16 * lane_start(frame), frame);
      note($sformatf("lock reached at cycle %0d, output frame %0d, row length %0d", core_cycle, frame, chk_len));
    end else if (pp_valid !== 1'b1) begin
      if (!chk_drop_ok)
        fail($sformatf("pp_valid fell at word %0d of a frame", chk_word));
      else
        note($sformatf("pp_valid fell at word %0d of output frame %0d", chk_word, chk_frame));
      chk_synced = 1'b0;
      chk_drop_time = $realtime;
      chk_prev_whole = 1'b0;
      return;
    end

    // Frame end
    if (chk_word == 144 * chk_len) begin
      if (pp_sof === 1'b1) begin
        chk_bip_prev = chk_bip_run;
        chk_prev_whole = 1'b1;
        chk_frames_done++;
        frame = frame_of_position(chk_cursor, chk_start + 576 * chk_len);
        if (16 * lane_start(frame) != chk_start + 576 * chk_len)
          frame = -1;
        start_output_frame(chk_start + 576 * chk_len, frame);
      end else begin
        fail($sformatf("pp_sof missing after %0d words", chk_word));
      end
    end

    // Expected word, as received and as descrambled
    for (byte_index = 4 * chk_word; byte_index <= 4 * chk_word + 3; byte_index++) begin
      bit [7:0] line_byte;
      bit [7:0] plain_byte;
      line_byte = check_byte(byte_index);
      chk_bip_run = chk_bip_run ^ line_byte;
      if (byte_index == ScrambleStart)
        chk_scramble_index = 0;
      plain_byte = line_byte;
      if (byte_index >= ScrambleStart) begin
        plain_byte = line_byte ^ scrambler[chk_scramble_index];
        chk_scramble_index = (chk_scramble_index == 126) ? 0 : chk_scramble_index + 1;
      end
      line_word = {line_word[23:0], line_byte};
      plain_word = {plain_word[23:0], plain_byte};
    end
    plain_ok = (pp_data === plain_word);
    line_ok = (pp_data === line_word);
    expected = chk_bypass ? line_word : plain_word;
    if (chk_bypass_any ? !(plain_ok || line_ok) : (pp_data !== expected))
      fail($sformatf("pp_data %08h, expected %08h at word %0d of frame %0d%s", pp_data, expected, chk_word,
                     chk_frame, chk_bypass_any ? " (either bypass setting)" : ""));
    if (pp_sof !== (chk_word == 0))
      fail($sformatf("pp_sof %0b at word %0d", pp_sof, chk_word));
    if (pp_j0 !== (chk_word == J0Word))
      fail($sformatf("pp_j0 %0b at word %0d", pp_j0, chk_word));

    // B1 of this frame against the BIP-8 of the previous one. A held
    // comparison is added by the test once it knows the mode it met.
    if (chk_word == 16 * chk_len && chk_prev_whole) begin
      bit [7:0] carried;
      int       differing;
      carried = plain_word[31:24];
      differing = $countones(carried ^ chk_bip_prev);
      if (chk_b1_hold)
        b1_held.push_back(differing);
      else
        b1_expected = b1_add(b1_expected, differing, chk_b1_block);
      b1_compares++;
    end

    chk_word++;
    chk_words_done++;
  endfunction

  always @(negedge core_clk)
    if (monitors_on)
      check_output();

  task automatic wait_lock(int frames);
    longint limit;
    limit = core_cycle + 144 * frames * next_row_len;
    while (!chk_synced) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("no lock within %0d frames", frames));
        finish_run();
      end
    end
  endtask

  // Lock with no deskew alarm on the way. The alarm stays high until an
  // acquisition succeeds, which takes a frame, so polling every 64 hclk sees it.
  task automatic wait_lock_no_alarm(int frames, string what);
    longint    limit;
    bit [31:0] status;
    limit = core_cycle + 144 * frames * next_row_len;
    while (!chk_synced && core_cycle < limit) begin
      ahb_read(RegStatus, status);
      if (status[2] === 1'b1) begin
        fail($sformatf("%s: deskew alarm before lock", what));
        break;
      end
      wait_hclk(64);
    end
    wait_lock(1);
  endtask

  // Wait for `count` more whole frames, or fail
  task automatic check_frames(int count);
    int     target;
    longint limit;
    target = chk_frames_done + count;
    limit = core_cycle + 144 * (count + 1) * chk_len + 1000;
    while (chk_frames_done < target) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%0d frames not delivered", count));
        finish_run();
      end
    end
    note($sformatf("frames checked: %0d in this test, %0d words", chk_frames_done, chk_words_done));
  endtask

  // Wait until output frame `frame` reaches `word`
  task automatic wait_output_frame(int frame, int word);
    longint limit;
    limit = core_cycle + 144 * chk_len * (frame - chk_frame + 2) + 2000;
    while (!(chk_synced && (chk_frame > frame || (chk_frame == frame && chk_word >= word)))) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("output frame %0d word %0d not reached", frame, word));
        finish_run();
      end
    end
  endtask

  task automatic wait_output_word(int word);
    longint limit;
    limit = core_cycle + 144 * chk_len + 2000;
    while (!(chk_synced && chk_word >= word)) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("output word %0d not reached", word));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Defect monitors
  // ==========================================================================

  bit          lof_allowed = 1'b0;
  bit          lof_follow = 1'b0;
  bit [15:0]   los_allowed = '0;
  logic        prev_line_oof = 1'b1;
  logic        prev_lof = 1'b0;
  logic [15:0] prev_loc = '0;
  logic [15:0] prev_los = '0;
  longint      line_oof_rise = 0;
  longint      line_oof_fall = 0;
  longint      lof_rise = 0;
  longint      lof_fall = 0;
  realtime     loc_rise_time [Lanes] = '{default: 0.0};
  realtime     oof_fall_time [Lanes] = '{default: 0.0};
  int          oof_fall_pattern [Lanes] = '{default: -1};
  logic [15:0] prev_oof = '1;
  longint      los_rise  [Lanes] = '{default: 0};
  longint      los_fall  [Lanes] = '{default: 0};
  realtime     los_rise_time [Lanes] = '{default: 0.0};
  realtime     los_fall_time [Lanes] = '{default: 0.0};
  realtime     core_release_time = 0.0;
  realtime     core_reset_time = 0.0;

  function automatic void check_defects();
    realtime now;
    realtime quiet;
    now = $realtime;

    // A cause of line OOF and pp_valid overlap by a few cycles at most
    if (pp_valid === 1'b1 && (dfct_line_oof !== 1'b0 || dfct_oof !== '0 || dfct_loc !== '0)) begin
      overlap_cycles++;
      if (overlap_cycles == 5)
        fail($sformatf("pp_valid high with line OOF %b, lane OOF %h, clock loss %h", dfct_line_oof, dfct_oof, dfct_loc));
    end else begin
      overlap_cycles = 0;
    end

    if (dfct_line_oof === 1'b1 && prev_line_oof !== 1'b1)
      line_oof_rise = core_cycle;
    if (dfct_line_oof === 1'b0 && prev_line_oof === 1'b1)
      line_oof_fall = core_cycle;
    if (dfct_lof === 1'b1 && prev_lof !== 1'b1) begin
      lof_rise = core_cycle;
      if (!lof_allowed)
        fail("dfct_lof rose");
    end
    if (dfct_lof === 1'b0 && prev_lof === 1'b1)
      lof_fall = core_cycle;
    if (lof_follow && dfct_lof !== prev_line_oof)
      fail($sformatf("dfct_lof %b with line OOF %b one cycle earlier, LOF_TIME 0", dfct_lof, prev_line_oof));

    // Lanes one by one only where something moved or a clock is stopped
    if (dfct_oof === prev_oof && dfct_los === prev_los && dfct_loc === prev_loc && dfct_loc === '0
        && lane_hold == '0 && lane_stopped == '0) begin
      prev_line_oof = dfct_line_oof;
      prev_lof = dfct_lof;
      return;
    end

    for (int k = 0; k < Lanes; k++) begin
      if (dfct_oof[k] === 1'b0 && prev_oof[k] !== 1'b0) begin
        oof_fall_time[k] = now;
        oof_fall_pattern[k] = lane_pattern_frame[k];
      end

      // Clock loss only after 64 core cycles with no edge. The last edge
      // reaches the count through a two-flop synchronizer and dfct_loc is a
      // register, so the flag cannot rise sooner than 67 cycles after it.
      if (dfct_loc[k] === 1'b1 && prev_loc[k] !== 1'b1) begin
        loc_rise_time[k] = now;
        if (now - lane_last_edge[k] < (LocCycles + 3) * core_period)
          fail($sformatf("dfct_loc[%0d] rose %0.1f core cycles after a lane clock edge", k,
                         (now - lane_last_edge[k]) / core_period));
      end
      if (dfct_loc[k] === 1'b0 && prev_loc[k] === 1'b1) begin
        if (lane_last_edge[k] < loc_rise_time[k] && lane_rst_n[k] === 1'b1 && lane_release_time[k] < loc_rise_time[k]
            && core_reset_time < loc_rise_time[k])
          fail($sformatf("dfct_loc[%0d] cleared with the lane clock still stopped", k));
      end
      quiet = now - lane_last_edge[k];
      if (now - lane_release_time[k] < quiet)
        quiet = now - lane_release_time[k];
      if (now - core_release_time < quiet)
        quiet = now - core_release_time;
      if (lane_rst_n[k] === 1'b1 && core_rst_n === 1'b1 && quiet > (LocCycles + 26) * core_period
          && dfct_loc[k] !== 1'b1)
        fail($sformatf("dfct_loc[%0d] not raised %0.1f ns after the last lane clock edge", k, quiet));
      // Cleared within 2 lane periods of the clock's return, or 4 for a lane
      // released from reset while stopped
      if (dfct_loc[k] === 1'b1 && !lane_stopped[k] && lane_resume_edge[k] > loc_rise_time[k]
          && now - lane_resume_edge[k] > ((lane_release_time[k] > lane_stop_time[k]) ? 4.0 : 2.0)
          * lane_period_nominal)
        fail($sformatf("dfct_loc[%0d] still high %0.2f lane periods after the lane clock returned", k,
                       (now - lane_resume_edge[k]) / lane_period_nominal));

      if (dfct_los[k] === 1'b1 && prev_los[k] !== 1'b1) begin
        los_rise[k] = core_cycle;
        los_rise_time[k] = now;
        if (!los_allowed[k])
          fail($sformatf("dfct_los[%0d] rose", k));
      end
      if (dfct_los[k] === 1'b0 && prev_los[k] === 1'b1) begin
        los_fall[k] = core_cycle;
        los_fall_time[k] = now;
      end
    end

    prev_line_oof = dfct_line_oof;
    prev_lof = dfct_lof;
    prev_loc = dfct_loc;
    prev_los = dfct_los;
    prev_oof = dfct_oof;
  endfunction

  always @(negedge core_clk)
    if (monitors_on)
      check_defects();

  function automatic void expect_defects(logic [15:0] oof, logic [15:0] los, logic [15:0] loc, logic line_oof,
                                         logic lof, string when);
    if (dfct_oof !== oof || dfct_los !== los || dfct_loc !== loc || dfct_line_oof !== line_oof || dfct_lof !== lof)
      fail($sformatf("%s: defects oof %h los %h loc %h line_oof %b lof %b, expected %h %h %h %b %b", when, dfct_oof,
                     dfct_los, dfct_loc, dfct_line_oof, dfct_lof, oof, los, loc, line_oof, lof));
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [1:0]  trans;
    bit [2:0]  size;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    int        waits;
    int        error_cycles;
    bit        done;
  } ahb_xfer_t;

  // Interconnect with this one slave: HREADY follows HREADYOUT only in
  // a data phase of the slave, and is high otherwise
  logic ahb_data_phase;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      ahb_data_phase <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase <= ahb_hsel & ahb_htrans[1];

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  function automatic ahb_xfer_t xfer(bit write, bit [11:0] addr, bit [31:0] wdata = 32'h0, bit [2:0] size = 3'd2,
                                     bit [1:0] trans = 2'b10);
    ahb_xfer_t x;
    x.write = write;
    x.trans = trans;
    x.size = size;
    x.addr = addr;
    x.wdata = wdata;
    x.rdata = '0;
    x.error = 1'b0;
    x.waits = 0;
    x.error_cycles = 0;
    x.done = 1'b0;
    return x;
  endfunction

  // Transfers back to back. Inputs change at the falling hclk edge, after
  // the outputs of the running data phase have been sampled.
  task automatic ahb_run(ref ahb_xfer_t list[$]);
    int  next;
    int  data;
    int  stalled;
    bit  ready;
    next = 0;
    data = -1;
    stalled = 0;
    forever begin
      ready = (ahb_hready === 1'b1);
      stalled = ready ? 0 : stalled + 1;
      if (data >= 0) begin
        if (ahb_hreadyout === 1'b1) begin
          list[data].done = 1'b1;
          list[data].error = (ahb_hresp === 1'b1);
          list[data].rdata = ahb_hrdata;
        end else if (ahb_hresp === 1'b1) begin
          list[data].error_cycles++;
        end else begin
          list[data].waits++;
        end
      end
      ahb_hwdata = (data >= 0 && list[data].write) ? list[data].wdata : 32'h0;
      if (next < list.size()) begin
        ahb_hsel = 1'b1;
        ahb_haddr = list[next].addr;
        ahb_hwrite = list[next].write;
        ahb_htrans = list[next].trans;
        ahb_hsize = list[next].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (ready) begin
        if (next < list.size() && list[next].trans[1]) begin
          data = next;
        end else begin
          if (next < list.size())
            list[next].done = 1'b1;
          data = -1;
        end
        if (next < list.size())
          next++;
      end
      if (data < 0 && next >= list.size())
        break;
      if (stalled > 64) begin
        fail("AHB transfer never completed");
        break;
      end
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  function automatic void expect_okay(ahb_xfer_t x, string what);
    if (!x.done || x.error || x.waits != 0 || x.error_cycles != 0)
      fail($sformatf("%s at %03h: done %0b error %0b waits %0d, expected OKAY with no wait state", what, x.addr, x.done,
                     x.error, x.waits));
  endfunction

  function automatic void expect_error(ahb_xfer_t x, string what);
    if (!x.done || !x.error || x.waits != 0 || x.error_cycles != 1)
      fail($sformatf("%s at %03h: done %0b error %0b waits %0d error cycles %0d, expected the two-cycle ERROR", what,
                     x.addr, x.done, x.error, x.waits, x.error_cycles));
  endfunction

  // The master process runs a list back to back, or a single transfer that it
  // checks as a write or read with OKAY and no wait state, a read compared
  // with a value, or the two-cycle ERROR
  typedef enum int {AhbList, AhbWrite, AhbRead, AhbCheck, AhbError} ahb_kind_t;

  ahb_xfer_t ahb_list [$];
  bit        ahb_go = 1'b0;
  ahb_kind_t single_kind;
  bit        single_write;
  bit [11:0] single_addr;
  bit [31:0] single_data;
  bit [2:0]  single_size;
  string     single_what;
  bit [31:0] single_result = '0;

  task automatic run_ahb_master();
    forever begin
      while (!ahb_go)
        @(negedge hclk);
      if (single_kind != AhbList) begin
        ahb_list.delete();
        ahb_list.push_back(xfer(single_write, single_addr, single_data, single_size));
      end
      ahb_run(ahb_list);
      if (single_kind == AhbError)
        expect_error(ahb_list[0], single_what);
      else if (single_kind != AhbList)
        expect_okay(ahb_list[0], single_what);
      if (single_kind == AhbCheck && ahb_list[0].rdata !== single_data)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", single_what, single_addr, ahb_list[0].rdata,
                       single_data));
      single_result = ahb_list[0].rdata;
      ahb_go = 1'b0;
    end
  endtask

  // The master presents a request's first transfer at the next falling hclk edge
  task automatic ahb_do(ref ahb_xfer_t list[$]);
    ahb_list = list;
    single_kind = AhbList;
    ahb_go = 1'b1;
    while (ahb_go)
      @(posedge hclk);
    list = ahb_list;
  endtask

  task automatic ahb_single(ahb_kind_t kind, bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size,
                            string what);
    single_kind = kind;
    single_write = write;
    single_addr = addr;
    single_data = data;
    single_size = size;
    single_what = what;
    ahb_go = 1'b1;
    while (ahb_go)
      @(posedge hclk);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    ahb_single(AhbWrite, 1'b1, addr, data, 3'd2, "write");
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    ahb_single(AhbRead, 1'b0, addr, 32'h0, 3'd2, "read");
    data = single_result;
  endtask

  task automatic ahb_expect(bit [11:0] addr, bit [31:0] value, string what);
    ahb_single(AhbCheck, 1'b0, addr, value, 3'd2, what);
  endtask

  task automatic ahb_expect_error(bit write, bit [11:0] addr, bit [2:0] size, string what);
    ahb_single(AhbError, write, addr, 32'h0000_0029, size, what);
  endtask

  task automatic config_write(bit [11:0] addr, bit [31:0] data);
    ahb_write(addr, data);
    wait_config();
  endtask

  task automatic expect_b1_errors(string when);
    bit [31:0] count;
    wait_status();
    ahb_read(RegB1Errors, count);
    if (count !== 32'(b1_expected))
      fail($sformatf("%s: B1_ERRORS %0d, expected %0d", when, count, b1_expected));
    else
      note($sformatf("B1 errors counted: %0d as expected (%s, %0d comparisons)", count, when, b1_compares));
  endtask

  // ==========================================================================
  // Generator self-check against the reference model's figures
  // ==========================================================================

  function automatic bit [31:0] crc32(int slot, int length);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < length; index++) begin
      crc = crc ^ 32'(frame_mem[slot][index]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  task automatic self_check();
    bit [31:0] scrambler_words [4] = '{32'hFE04_1851, 32'hE459_D4FA, 32'h1C49_B5BD, 32'h8D2E_E655};
    bit [7:0]  bip  [3] = '{8'hCE, 8'h6C, 8'h85};
    bit [31:0] crc  [3] = '{32'h64A6_730A, 32'h21F4_D4F4, 32'h5ECC_0DEA};
    bit [7:0]  j0   [3] = '{8'h32, 8'hC2, 8'hC3};
    bit [7:0]  b1   [3] = '{8'h00, 8'hCE, 8'h6C};
    bit [31:0] lane_words [2][3][4] = '{
      '{'{32'hF6F6F6F6, 32'hF6F6F6F6, 32'hF6F6F6F6, 32'hF6F6F6F6},
        '{32'h3FB7B7B7, 32'hB7B7B7B7, 32'hB7B7B7B7, 32'hB7B7B7B7},
        '{32'h4138F24F, 32'hEDEDEDED, 32'hEDEDEDED, 32'hEDEDEDED}},
      '{'{32'hF6F6F6F6, 32'hF6F6F6F6, 32'hF6F6F6F6, 32'hF6F6F6F6},
        '{32'hAFB7B7B7, 32'hB7B7B7B7, 32'hB7B7B7B7, 32'hB7B7B7B7},
        '{32'h5A91AB2B, 32'hEDEDEDED, 32'hEDEDEDED, 32'hEDEDEDED}}};
    int        delays [3] = '{0, 5, 31};
    int        checked_lanes [2] = '{0, 15};
    int        saved_delay [2];

    for (int i = 0; i < 16; i++)
      if (scrambler[i] !== scrambler_words[i / 4][31 - 8 * (i % 4) -: 8])
        fail($sformatf("testbench: scrambler byte %0d is %02h", i, scrambler[i]));

    reset_source(40);
    for (int frame = 0; frame < 3; frame++) begin
      bit [7:0] plain_j0;
      bit [7:0] plain_b1;
      build_frames(frame);
      plain_j0 = frame_mem[frame][J0Byte];
      plain_b1 = frame_mem[frame][64 * 40] ^ scrambler[(64 * 40 - ScrambleStart) % 127];
      if (meta_bip[frame] !== bip[frame] || crc32(frame, 576 * 40) !== crc[frame] || plain_j0 !== j0[frame]
          || plain_b1 !== b1[frame])
        fail($sformatf("testbench: frame %0d has BIP-8 %02h CRC-32 %08h J0 %02h B1 %02h", frame, meta_bip[frame],
                       crc32(frame, 576 * 40), plain_j0, plain_b1));
    end

    for (int lane = 0; lane < 2; lane++) begin
      int k;
      k = checked_lanes[lane];
      saved_delay[lane] = lane_delay[k];
      lane_cursor[k] = 0;
      for (int d = 0; d < 3; d++) begin
        lane_delay[k] = delays[d];
        for (longint n = 9 * next_row_len; n < 9 * next_row_len + 4; n++) begin
          bit [31:0] word;
          word = lane_word(k, n);
          if (word !== lane_words[lane][d][n - 9 * next_row_len])
            fail($sformatf("testbench: lane %0d word %0d at delay %0d is %08h", k, n, delays[d], word));
        end
      end
      lane_delay[k] = saved_delay[lane];
    end
    if (fails == 0)
      note("frame source matches the reference model's figures");
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  // Resets are released one domain at a time while the lanes already run.
  // The lanes start 40 words before frame 1, so its pattern comes after
  // the configuration is in effect.
  task automatic bring_up(int row_len, int row_len_writes, int written = 0);
    start_lanes(row_len);
    lanes_on = 1'b1;
    #23.1;
    hresetn = 1'b1;
    #12.2;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    #26.4;
    for (int k = 0; k < Lanes; k++)
      lane_reset(k, 1'b1);
    ahb_expect(RegId, IdValue, "ID after reset");
    for (int i = 0; i < row_len_writes; i++)
      ahb_write(RegRowLen, (written != 0) ? written : row_len);
    if (row_len_writes > 0)
      wait_config();
    wait_cycles(40);
    monitors_on = 1'b1;
  endtask

  task automatic expect_locked_status(string when);
    wait_status();
    ahb_expect(RegStatus, 32'h8, {when, ": STATUS"});
    ahb_expect(RegLaneOof, 32'h0, {when, ": LANE_OOF"});
    ahb_expect(RegLaneLos, 32'h0, {when, ": LANE_LOS"});
    ahb_expect(RegLaneLoc, 32'h0, {when, ": LANE_LOC"});
    expect_defects('0, '0, '0, 1'b0, 1'b0, when);
  endtask

  // Flip line bits of a frame that no lane has reached yet
  task automatic inject_errors(int frame_ahead, int first_index, bit [7:0] flips [$], output int frame);
    frame = newest_lane_frame() + frame_ahead;
    build_frames(frame);
    for (int i = 0; i < flips.size(); i++)
      frame_mem[frame & (Slots - 1)][first_index + 97 * i] ^= flips[i];
  endtask

  // Flip bits[i] line bits of frame + i, each byte at its own bit position,
  // so that none cancel in the BIP
  task automatic inject_bits(int frame_ahead, int bits [$], output int frame);
    frame = newest_lane_frame() + frame_ahead;
    build_frames(frame + bits.size() - 1);
    foreach (bits[i])
      for (int j = 0; j < bits[i]; j++)
        frame_mem[(frame + i) & (Slots - 1)][3000 + 97 * j] ^= 8'h01 << ((j + 4) % 8);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic core_reset(bit value);
    core_rst_n = value;
    if (value) begin
      core_release_time = $realtime;
    end else begin
      core_reset_time = $realtime;
      b1_expected = 0;
    end
  endtask

  task automatic wait_drop(int cycles, string what);
    longint limit;
    limit = core_cycle + cycles;
    while (chk_synced && core_cycle < limit)
      @(posedge core_clk);
    if (chk_synced)
      fail($sformatf("%s: pp_valid did not fall", what));
  endtask

  task automatic test_workload();
    set_lanes_random(320, Lanes);
    bring_up(40, 1);
    wait_lock(6);
    check_frames(3);
    expect_b1_errors("workload");
    expect_locked_status("workload");
    check_frames(1);
    if (out_bits_per_cycle < 32.0)
      fail($sformatf("throughput %0.3f bits per cycle", out_bits_per_cycle));
    $display("FIGURE out_bits_per_cycle %0.3f", out_bits_per_cycle);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic test_inservice();
    bit [7:0] flips [$];
    int       frame;
    set_lanes_random(200);
    bring_up(RowLenService, 0);
    ahb_expect(RegRowLen, RowLenService, "ROW_LEN reset value");
    wait_lock(4);

    // Two line errors far into the first frame, seen at the next frame's B1
    flips = '{8'h01, 8'h40};
    inject_errors(0, 300000, flips, frame);
    if (frame != chk_lock_frame)
      fail($sformatf("testbench: errors went to frame %0d, output frame %0d", frame, chk_lock_frame));
    check_frames(1);
    wait_output_word(16 * RowLenService + 1000);
    if (b1_expected != 2)
      fail($sformatf("testbench: expected B1 count %0d, injected 2", b1_expected));
    expect_b1_errors("in service, two line errors");
    expect_locked_status("in service");
  endtask

  task automatic test_skew();
    bit [31:0] status;
    realtime   limit;
    realtime   all_in_frame;
    set_lanes_skewed(1280);
    note($sformatf("lane 15 bit delay %0d, clock %0.3f ns after lane 0", lane_delay[15],
                   lane_phase[15] - lane_phase[0]));
    bring_up(40, 1);

    // Lane 7 reset while the deskew waits for the marks of the later lanes.
    // The refill takes about 16 words after every lane is in frame, the
    // marks come about 16 words after each lane's frame start and lane 15's
    // 41 words after lane 0's, so the reset falls between the two marks.
    chk_drop_ok = 1'b1;
    while (dfct_oof !== 16'h0)
      @(posedge core_clk);
    all_in_frame = $realtime;
    do
      wait_lane_frame_start(0);
    while ($realtime < all_in_frame + 4 * lane_period_nominal);
    wait_lane_words(36);
    if (chk_synced)
      fail("testbench: the line locked before the reset of lane 7");
    lane_reset(7, 1'b0);
    wait_lane_words(3);
    lane_reset(7, 1'b1);

    // Lane 3 reset while the buffers refill, three words after lane 7 is
    // back in frame
    while (dfct_oof !== 16'h0)
      @(posedge core_clk);
    wait_lane_words(3);
    if (chk_synced)
      fail("testbench: the line locked before the reset of lane 3");
    lane_reset(3, 1'b0);
    wait_lane_words(3);
    lane_reset(3, 1'b1);
    wait_lock_no_alarm(6, "1,280 UI of skew");
    chk_drop_ok = 1'b0;
    check_frames(1);
    expect_locked_status("1,280 UI of skew");
    expect_b1_errors("1,280 UI of skew");

    // Every lane reset, and lane 15 reframes 1,600 UI late
    chk_drop_ok = 1'b1;
    for (int k = 0; k < Lanes; k++)
      lane_reset(k, 1'b0);
    wait_lane_words(6);
    lane_delay[15] = 1600 - 31;
    wait_lane_words(2);
    for (int k = 0; k < Lanes; k++)
      lane_reset(k, 1'b1);
    wait_drop(100, "lane resets");
    chk_valid_forbidden = 1'b1;
    limit = $realtime + 3 * 9 * 40 * lane_period_nominal;
    while (dfct_oof !== 16'h0 && $realtime < limit)
      wait_cycles(16);
    if (dfct_oof !== 16'h0)
      fail($sformatf("dfct_oof %h, not every lane reframed with lane 15 at 1,600 UI of skew", dfct_oof));
    // The alarm waits for a second missed window, a frame after the first
    limit = $realtime + 2.5 * 9 * 40 * lane_period_nominal;
    status = '0;
    while (status[2] !== 1'b1 && $realtime < limit) begin
      wait_hclk(64);
      ahb_read(RegStatus, status);
    end
    if (status[2] !== 1'b1 || status[0] !== 1'b1 || status[3] !== 1'b0)
      fail($sformatf("STATUS %08h at 1,600 UI of skew, expected the deskew alarm and line OOF", status));
    else
      note("deskew alarm raised at 1,600 UI of skew");
    if (dfct_line_oof !== 1'b1)
      fail("dfct_line_oof low at 1,600 UI of skew");
    wait_lane_words(9 * 40);
    ahb_read(RegStatus, status);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS %08h, the deskew alarm fell", status));
  endtask

  task automatic rowlen_phase(int row_len, int frames);
    wait_lock(frames);
    chk_drop_ok = 1'b0;
    if (chk_len != row_len)
      fail($sformatf("output frames of row length %0d, expected %0d", chk_len, row_len));
    check_frames(2);
    expect_b1_errors($sformatf("row length %0d", row_len));
  endtask

  task automatic test_rowlen();
    int frame;
    set_lanes_random(37 * 32);
    lane_delay[2] = 0;
    lane_delay[13] = 37 * 32;
    bring_up(40, 1);
    rowlen_phase(40, 6);

    // Every lane hunts again at row length 41, from the middle of a frame
    chk_drop_ok = 1'b1;
    frame = newest_lane_frame();
    while (oldest_lane_frame() != frame)
      @(posedge core_clk);
    wait_lane_words(100);
    for (int k = 0; k < Lanes; k++)
      lane_reset(k, 1'b0);
    change_row_len(41);
    ahb_write(RegRowLen, 41);
    wait_config();
    for (int k = 0; k < Lanes; k++)
      lane_reset(k, 1'b1);
    wait_drop(100, "lane resets");

    // The first pattern found is that of the next frame. The one after it is
    // spoilt on every lane, so no lane may be in frame before the pattern
    // four frames on.
    build_frames(frame + 2);
    for (int k = 0; k < Lanes; k++)
      frame_mem[(frame + 2) & (Slots - 1)][16 * 48 + k] ^= 8'hFF;
    oof_fall_pattern = '{default: -1};
    rowlen_phase(41, 7);
    for (int k = 0; k < Lanes; k++)
      if (oof_fall_pattern[k] < frame + 4)
        fail($sformatf("lane %0d in frame at the pattern of frame %0d, whose previous pattern was spoilt", k,
                       oof_fall_pattern[k]));
  endtask

  task automatic test_los_lof();
    int        frames [Lanes];
    int        frame;
    realtime   zero_start;
    bit [31:0] data;
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);
    config_write(RegLosWords, 12);

    // A run one word short of LOS_WORDS on every lane
    wait_lane_frame_start(3);
    wait_lane_words(60);
    los_allowed = '1;
    lane_zeros = '{default: 11};
    wait_lane_words(40);
    for (int k = 0; k < Lanes; k++)
      if (los_rise[k] != 0)
        fail($sformatf("dfct_los[%0d] rose after 11 all-zeros words with LOS_WORDS 12", k));

    // A run of 30 words
    lane_zeros = '{default: 30};
    zero_start = $realtime;
    wait_lane_words(40);
    for (int k = 0; k < Lanes; k++) begin
      if (los_rise[k] == 0)
        fail($sformatf("dfct_los[%0d] not raised by 30 all-zeros words", k));
      else if (los_rise_time[k] < zero_start + 12 * lane_period_nominal
               || los_rise_time[k] > zero_start + 18 * lane_period_nominal)
        fail($sformatf("dfct_los[%0d] rose %0.1f lane words after the run began", k,
                       (los_rise_time[k] - zero_start) / lane_period_nominal));
    end
    if (dfct_los !== 16'hFFFF)
      fail($sformatf("dfct_los %h during LOS on every lane", dfct_los));
    else
      note("LOS raised on every lane after the twelfth all-zeros word");
    wait_status();
    ahb_expect(RegLaneLos, 32'hFFFF, "LANE_LOS during LOS");

    // Cleared at the second good pattern after the run
    for (int k = 0; k < Lanes; k++)
      frames[k] = lane_frame[k];
    for (int k = 0; k < Lanes; k++)
      while (lane_pattern_frame[k] < frames[k] + 2)
        @(posedge core_clk);
    for (int k = 0; k < Lanes; k++)
      if (los_fall[k] != 0 && los_fall_time[k] < lane_pattern_time[k])
        fail($sformatf("dfct_los[%0d] cleared before the second good pattern", k));
    wait_lane_words(8);
    if (dfct_los !== 16'h0)
      fail($sformatf("dfct_los %h after two good patterns", dfct_los));
    else
      note("LOS cleared after two good patterns");
    los_allowed = '0;
    wait_status();
    ahb_expect(RegLaneLos, 32'h0, "LANE_LOS after LOS cleared");
    if (chk_synced !== 1'b1)
      fail("the line dropped during LOS");

    // LOS_WORDS 0 acts as 1. Words with a single one bit, at each of the 32
    // places, never count, and a single all-zeros word raises LOS.
    config_write(RegLosWords, 0);
    ahb_expect(RegLosWords, 32'h0, "LOS_WORDS written as 0");
    wait_lane_words(60);
    lane_walk = '{default: 32};
    wait_lane_words(40);
    los_allowed = '1;
    lane_zeros = '{default: 1};
    zero_start = $realtime;
    wait_lane_words(8);
    for (int k = 0; k < Lanes; k++)
      if (los_rise_time[k] < zero_start)
        fail($sformatf("dfct_los[%0d] not raised by one all-zeros word with LOS_WORDS 0", k));
    if (fails == 0)
      note("one all-zeros word raised LOS on every lane with LOS_WORDS 0");

    // Four errored patterns in a row on every lane. The first three keep the
    // lanes in frame and the line up, the fourth takes every lane out of frame.
    config_write(RegLofTime, 2000);
    frame = newest_lane_frame() + 1;
    build_frames(frame + 3);
    for (int f = frame; f <= frame + 3; f++)
      for (int k = 0; k < Lanes; k++)
        frame_mem[f & (Slots - 1)][16 * 48 + k] ^= 8'hFF;
    for (int k = 0; k < Lanes; k++)
      while (lane_pattern_frame[k] < frame + 2)
        @(posedge core_clk);
    wait_lane_words(100);
    if (dfct_oof !== 16'h0 || chk_synced !== 1'b1)
      fail($sformatf("dfct_oof %h after three errored patterns", dfct_oof));
    else
      note("lanes in frame after three errored patterns");

    // LOF after 2,000 cycles of line OOF, and its clearing
    lof_allowed = 1'b1;
    chk_drop_ok = 1'b1;
    line_oof_rise = 0;
    for (int k = 0; k < Lanes; k++)
      while (lane_pattern_frame[k] < frame + 3)
        @(posedge core_clk);
    wait_lane_words(8);
    if (dfct_oof !== 16'hFFFF || line_oof_rise == 0)
      fail($sformatf("dfct_oof %h line OOF %b 8 lane words after the fourth errored pattern", dfct_oof,
                     dfct_line_oof));
    wait_cycles(int'(line_oof_rise + 1800 - core_cycle));
    if (lof_rise > line_oof_rise)
      fail($sformatf("dfct_lof rose %0d cycles after line OOF, LOF_TIME 2000", lof_rise - line_oof_rise));
    wait_cycles(400);
    if (dfct_lof !== 1'b1 || lof_rise < line_oof_rise + 1998 || lof_rise > line_oof_rise + 2002)
      fail($sformatf("dfct_lof %b, rose %0d cycles after line OOF, LOF_TIME 2000", dfct_lof,
                     lof_rise - line_oof_rise));
    else
      note($sformatf("LOF raised %0d cycles after line OOF", lof_rise - line_oof_rise));
    wait_status();
    ahb_read(RegStatus, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS %08h during LOF", data));
    line_oof_fall = 0;
    wait_lock(5);
    chk_drop_ok = 1'b0;
    wait_cycles(8);
    if (line_oof_fall == 0)
      fail("dfct_line_oof did not fall at lock");
    wait_cycles(1800);
    if (dfct_lof !== 1'b1)
      fail($sformatf("dfct_lof cleared %0d cycles after line OOF fell", lof_fall - line_oof_fall));
    wait_cycles(400);
    if (dfct_lof !== 1'b0 || lof_fall < line_oof_fall + 1998 || lof_fall > line_oof_fall + 2002)
      fail($sformatf("dfct_lof %b, cleared %0d cycles after line OOF fell", dfct_lof, lof_fall - line_oof_fall));
    else
      note($sformatf("LOF cleared %0d cycles after line OOF fell", lof_fall - line_oof_fall));
    check_frames(1);
    los_allowed = '0;
    if (dfct_los !== 16'h0)
      fail($sformatf("dfct_los %h long after the single all-zeros word", dfct_los));
  endtask

  // The lane must be seen out of frame and then find the frame twice
  task automatic expect_reframe(int k, realtime restart, string what, output realtime in_frame);
    realtime limit;
    limit = restart + 4 * 9 * chk_len * lane_period_nominal;
    while (dfct_oof[k] !== 1'b0 && $realtime < limit)
      @(negedge core_clk);
    @(posedge core_clk);
    in_frame = oof_fall_time[k];
    if (dfct_oof[k] !== 1'b0)
      fail($sformatf("%s: lane %0d never reframed", what, k));
    else if (in_frame < restart + (9 * chk_len - 2) * lane_period_nominal)
      fail($sformatf("%s: dfct_oof[%0d] fell %0.1f lane words after the restart, before two patterns", what, k,
                     (in_frame - restart) / lane_period_nominal));
    else
      note($sformatf("%s: lane %0d in frame %0.1f lane words after the restart", what, k,
                     (in_frame - restart) / lane_period_nominal));
  endtask

  task automatic stop_lane_clock(int k, output realtime stop);
    lane_hold[k] = 1'b1;
    while (!lane_stopped[k])
      @(posedge core_clk);
    stop = lane_last_edge[k];
  endtask

  task automatic test_clock_stop();
    realtime restart;
    realtime stop;
    realtime stops [Lanes];
    realtime restarts [Lanes];
    realtime in_frame;
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);

    // Every lane clock stopped for about 300 ns, back at new phases and
    // lane 6 at a new bit offset
    chk_drop_ok = 1'b1;
    wait_lane_frame_start(6);
    wait_lane_words(150);
    lane_hold = '1;
    for (int k = 0; k < Lanes; k++) begin
      while (!lane_stopped[k])
        @(posedge core_clk);
      stops[k] = lane_last_edge[k];
    end
    stop = stops[0];
    for (int k = 1; k < Lanes; k++)
      if (stops[k] > stop)
        stop = stops[k];
    while (dfct_loc !== 16'hFFFF && $realtime < stop + 250.0)
      wait_cycles(1);
    if (dfct_loc !== 16'hFFFF)
      fail($sformatf("dfct_loc %h with every lane clock stopped", dfct_loc));
    else
      note($sformatf("clock loss on lane 6 after %0d core cycles", $rtoi((loc_rise_time[6] - stops[6]) / core_period)));
    wait_cycles(4);
    if (dfct_oof !== 16'hFFFF || dfct_line_oof !== 1'b1 || pp_valid !== 1'b0)
      fail("clock loss: lane OOF, line OOF or pp_valid wrong");
    #(300.0 - ($realtime - stop));
    lane_delay[6] = lane_delay[6] + 13;
    for (int k = 0; k < Lanes; k++)
      lane_resume[k] = 1.0 + 0.41 * k;
    lane_resume[6] = 5.3;
    lane_hold = '0;
    for (int k = 0; k < Lanes; k++) begin
      while (lane_last_edge[k] <= stops[k])
        @(posedge core_clk);
      restarts[k] = lane_last_edge[k];
    end
    restart = restarts[0];
    for (int k = 1; k < Lanes; k++)
      if (restarts[k] > restart)
        restart = restarts[k];
    #(2.0 * lane_period_nominal - ($realtime - restart));
    @(negedge core_clk);
    if (dfct_loc !== 16'h0)
      fail($sformatf("dfct_loc %h 2 lane periods after the clocks returned", dfct_loc));
    if (dfct_oof !== 16'hFFFF)
      fail($sformatf("dfct_oof %h when the clocks returned", dfct_oof));
    for (int k = 0; k < Lanes; k++)
      expect_reframe(k, restarts[k], "lane clocks stopped for 300 ns", in_frame);
    wait_lock(4);
    chk_drop_ok = 1'b0;

    // Lane 9 stopped, its reset pulsed and released while stopped
    chk_drop_ok = 1'b1;
    wait_lane_frame_start(9);
    wait_lane_words(100);
    stop_lane_clock(9, stop);
    wait_cycles(100);
    lane_reset(9, 1'b0);
    fork
      begin
        while (lane_hold[9] || lane_last_edge[9] == stop) begin
          @(negedge core_clk);
          if (dfct_oof[9] !== 1'b1 || dfct_line_oof !== 1'b1) begin
            fail("dfct_oof[9] or line OOF fell while lane 9 was stopped around its reset");
            break;
          end
        end
      end
      begin
        #200.0;
        lane_reset(9, 1'b1);
        #300.0;
        lane_delay[9] = lane_delay[9] + 7;
        lane_resume[9] = 2.9;
        lane_hold[9] = 1'b0;
      end
    join
    restart = lane_last_edge[9];
    note("lane 9 restarted after a reset while stopped");
    while (dfct_oof[9] !== 1'b0 && $realtime < restart + 4 * 9 * 40 * lane_period_nominal) begin
      @(negedge core_clk);
      if (dfct_line_oof !== 1'b1 && dfct_oof[9] !== 1'b0) begin
        fail("line OOF fell before lane 9 reframed");
        break;
      end
    end
    expect_reframe(9, restart, "reset while the lane clock stopped", in_frame);
    wait_lock(4);
    chk_drop_ok = 1'b0;
    check_frames(1);
  endtask

  task automatic test_b1_bypass();
    ahb_xfer_t list[$];
    bit [7:0]  flips [$];
    int        frame;
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);

    // Three bit positions, one pair that cancels and one flip of B1 itself,
    // so four bits at the next frame's B1 and one more at the frame after
    flips = '{8'h80, 8'h10, 8'h01, 8'h04, 8'h04};
    inject_errors(1, 3000, flips, frame);
    build_frames(frame + 1);
    frame_mem[(frame + 1) & (Slots - 1)][64 * 40] ^= 8'h20;
    wait_output_frame(frame + 2, 16 * 40 + 100);
    if (b1_expected != 5)
      fail($sformatf("testbench: expected B1 count %0d, injected 5", b1_expected));
    expect_b1_errors("after injection");

    // B1_CLEAR
    ahb_write(RegCmd, 32'h1);
    b1_expected = 0;
    wait_config();
    expect_b1_errors("after B1_CLEAR");
    ahb_expect(RegCmd, 32'h0, "CMD reads as 0");

    // Descrambler bypass, with the B1 check unchanged
    chk_bypass_any = 1'b1;
    ahb_write(RegCtrl, 32'h1);
    wait_config();
    wait_cycles(64);
    chk_bypass = 1'b1;
    chk_bypass_any = 1'b0;
    ahb_expect(RegCtrl, 32'h1, "CTRL");
    flips = '{8'h02};
    inject_errors(1, 5000, flips, frame);
    wait_output_frame(frame + 1, 16 * 40 + 100);
    expect_b1_errors("in bypass");
    note($sformatf("bypass: %0d frames delivered as received", chk_frames_done));

    // Three CTRL writes back to back within one handshake round, so the
    // core must end with the last, 0
    chk_bypass_any = 1'b1;
    list.push_back(xfer(1'b1, RegCtrl, 32'h0));
    list.push_back(xfer(1'b1, RegCtrl, 32'h1));
    list.push_back(xfer(1'b1, RegCtrl, 32'h0));
    ahb_do(list);
    foreach (list[i])
      expect_okay(list[i], "back-to-back CTRL write");
    wait_config();
    wait_cycles(64);
    chk_bypass = 1'b0;
    chk_bypass_any = 1'b0;
    wait_output_frame(frame + 2, 16 * 40 + 100);
    expect_b1_errors("after bypass");

    test_b1_block();
  endtask

  // A write this many output words ahead of a B1 word is in effect at its
  // comparison, and one this many words after it comes too late for it
  localparam int B1LeadBefore = 130;
  localparam int B1LeadAfter  = -8;

  task automatic expect_b1_among(longint allowed [$], string when);
    bit [31:0] count;
    bit        found;
    string     choices;
    wait_status();
    ahb_read(RegB1Errors, count);
    found = 1'b0;
    choices = "";
    foreach (allowed[i]) begin
      if (count == 32'(allowed[i]))
        found = 1'b1;
      choices = {choices, (i == 0) ? "" : " or ", $sformatf("%0d", allowed[i])};
    end
    if (!found)
      fail($sformatf("%s: B1_ERRORS %0d, expected %s", when, count, choices));
    else
      note($sformatf("B1 errors counted: %0d of %s (%s)", count, choices, when));
    b1_expected = count;
  endtask

  // CTRL write (ctrl >= 0), B1_CLEAR or both, in one list, issued `lead`
  // output words before the B1 word of output frame `frame`. Between the
  // two leads above the comparison may meet either request, and must then
  // take one of the outcomes that the interface allows.
  task automatic b1_meet(int frame, int lead, int ctrl, bit clear, string what);
    ahb_xfer_t list [$];
    bit        old_mode;
    bit        new_mode;
    bit        early;
    bit        late;
    longint    prior;
    longint    allowed [$];
    int        differing;
    old_mode = chk_b1_block;
    new_mode = (ctrl >= 0) ? ctrl[1] : old_mode;
    early = (lead >= B1LeadBefore);
    late = (lead <= B1LeadAfter);
    if (ctrl >= 0)
      list.push_back(xfer(1'b1, RegCtrl, 32'(ctrl)));
    if (clear)
      list.push_back(xfer(1'b1, RegCmd, 32'h1));

    wait_output_frame(frame, 16 * chk_len - lead);
    if (chk_frame != frame)
      fail($sformatf("%s: output frame %0d passed before the request", what, frame));
    prior = b1_expected;
    chk_b1_hold = !early && !late;
    ahb_do(list);
    foreach (list[i])
      expect_okay(list[i], what);
    if (early) begin
      chk_b1_block = new_mode;
      if (clear)
        b1_expected = 0;
    end

    wait_output_frame(frame, 16 * chk_len + 8);
    if (late) begin
      chk_b1_block = new_mode;
      if (clear)
        b1_expected = 0;
    end
    if (!chk_b1_hold) begin
      expect_b1_errors(what);
      return;
    end

    chk_b1_block = new_mode;
    chk_b1_hold = 1'b0;
    if (b1_held.size() != 1) begin
      fail($sformatf("testbench: %s held %0d comparisons", what, b1_held.size()));
      b1_held.delete();
      return;
    end
    differing = b1_held.pop_front();
    if (clear) begin
      allowed.push_back(0);
      allowed.push_back(b1_count(differing, new_mode));
    end else begin
      allowed.push_back(prior + b1_count(differing, old_mode));
      allowed.push_back(prior + b1_count(differing, new_mode));
    end
    expect_b1_among(allowed, what);
  endtask

  // Counts of 0, 1 and 8 differing bits in the mode in effect
  task automatic b1_counts_0_1_8(string mode);
    int bits [$];
    int frame;
    bits = '{1, 8, 0};
    inject_bits(1, bits, frame);
    foreach (bits[i]) begin
      wait_output_frame(frame + 1 + i, 16 * 40 + 100);
      expect_b1_errors($sformatf("%s, %0d differing bits", mode, bits[i]));
    end
  endtask

  task automatic test_b1_block();
    ahb_xfer_t list [$];
    int        bits [$];
    int        frame;

    // Bit counts with B1_BLOCK at 0
    ahb_expect(RegCtrl, 32'h0, "CTRL before B1_BLOCK");
    b1_counts_0_1_8("bit count");

    // Read-back of both CTRL fields; the unnamed bits are ignored
    chk_bypass_any = 1'b1;
    list.push_back(xfer(1'b1, RegCtrl, 32'h3));
    list.push_back(xfer(1'b0, RegCtrl));
    list.push_back(xfer(1'b1, RegCtrl, 32'hFFFF_FFFE));
    list.push_back(xfer(1'b0, RegCtrl));
    ahb_do(list);
    foreach (list[i])
      expect_okay(list[i], "CTRL read-back");
    if (list[1].rdata !== 32'h3 || list[3].rdata !== 32'h2)
      fail($sformatf("CTRL reads %08h after 3 and %08h after FFFFFFFE, expected 3 and 2", list[1].rdata,
                     list[3].rdata));
    wait_config();
    wait_cycles(64);
    chk_bypass_any = 1'b0;
    chk_b1_block = 1'b1;
    ahb_expect(RegCtrl, 32'h2, "CTRL with B1_BLOCK");

    // Block counts
    b1_counts_0_1_8("block count");

    // Mode changes while three bits differ at every comparison
    bits = '{3, 3, 3, 3};
    inject_bits(1, bits, frame);
    b1_meet(frame + 1, B1LeadBefore, 32'h0, 1'b0, "to bit count ahead of a comparison");
    b1_meet(frame + 2, B1LeadAfter, 32'h2, 1'b0, "to block count after a comparison");
    b1_meet(frame + 3, 60, 32'h0, 1'b0, "to bit count 60 words ahead of a comparison");
    b1_meet(frame + 4, 30, 32'h2, 1'b0, "to block count 30 words ahead of a comparison");
    bits = '{3, 3, 3};
    inject_bits(1, bits, frame);
    b1_meet(frame + 1, 10, 32'h0, 1'b0, "to bit count 10 words ahead of a comparison");
    b1_meet(frame + 2, 0, 32'h2, 1'b0, "to block count at a comparison");
    b1_meet(frame + 3, B1LeadBefore, -1, 1'b0, "block count after the changes");

    // B1_CLEAR against a comparison in each mode
    bits = '{3, 3, 3, 3};
    inject_bits(1, bits, frame);
    b1_meet(frame + 1, 30, -1, 1'b1, "B1_CLEAR 30 words ahead of a block count");
    b1_meet(frame + 2, B1LeadAfter, -1, 1'b1, "B1_CLEAR after a block count");
    b1_meet(frame + 3, B1LeadBefore, 32'h0, 1'b0, "to bit count");
    b1_meet(frame + 4, 30, -1, 1'b1, "B1_CLEAR 30 words ahead of a bit count");
    bits = '{3, 3, 3, 3};
    inject_bits(1, bits, frame);
    b1_meet(frame + 1, B1LeadAfter, -1, 1'b1, "B1_CLEAR after a bit count");

    // Mode change and B1_CLEAR in one handshake round
    b1_meet(frame + 2, 60, 32'h2, 1'b1, "to block count with B1_CLEAR 60 words ahead");
    b1_meet(frame + 3, B1LeadBefore, 32'h0, 1'b1, "to bit count with B1_CLEAR ahead");
    b1_meet(frame + 4, B1LeadAfter, 32'h2, 1'b1, "to block count with B1_CLEAR after a comparison");
    bits = '{3};
    inject_bits(1, bits, frame);
    b1_meet(frame + 1, B1LeadBefore, -1, 1'b0, "block count after mode and clear");

    // Back to bit counts
    config_write(RegCtrl, 32'h0);
    chk_b1_block = 1'b0;
    ahb_expect(RegCtrl, 32'h0, "CTRL back to bit counts");
    bits = '{2};
    inject_bits(1, bits, frame);
    wait_output_frame(frame + 1, 16 * 40 + 100);
    expect_b1_errors("bit count after block counts");
  endtask

  task automatic test_reset_lane();
    realtime in_frame;
    int      k;
    int      frame;
    longint  pattern_word;
    realtime reset_time;
    realtime release_time;
    set_lanes_random(320);
    k = 11;

    // The pattern's last bit is bit 31 of its word on lane 11, and its other
    // 31 bits end the word before, so only the first judged window holds it
    // whole
    lane_delay[k] = 32 * $urandom_range(8, 1) + 17;
    bring_up(40, 2);
    wait_lock(6);

    chk_drop_ok = 1'b1;
    frame = lane_frame[k];
    while (lane_frame[k] != frame + 1)
      @(posedge core_clk);
    build_frames(frame + 2);
    pattern_word = (8 * lane_start(frame + 2) + PatternLastBit + lane_delay[k]) / 32;
    wait_lane_words(9 * 40 - 24);
    @(posedge lane_clk[k]);
    #3.1;
    lane_poison[k] = 1'b1;
    lane_reset(k, 1'b0);
    reset_time = $realtime;
    note("lane 11 in reset");
    fork
      begin
        while (lane_rst_n[k] === 1'b0) begin
          @(negedge core_clk);
          if ((dfct_oof & ~(16'h1 << k)) !== '0 || dfct_loc !== '0 || dfct_los !== '0) begin
            fail($sformatf("lane 11 in reset: oof %h loc %h los %h", dfct_oof, dfct_loc, dfct_los));
            break;
          end
        end
      end
      begin
        // The word before the pattern word is clean. Release one period
        // before the edge that takes it, so that the synchronizer releases
        // at the edge that takes the pattern word.
        while (lane_next[k] != pattern_word - 1)
          @(negedge core_clk);
        lane_poison[k] = 1'b0;
        while (lane_next[k] != pattern_word)
          @(negedge core_clk);
        #(lane_period_nominal / 2.0);
        lane_reset(k, 1'b1);
        release_time = $realtime;
      end
    join
    if (dfct_oof[k] !== 1'b1 || dfct_line_oof !== 1'b1)
      fail("lane 11 reset: lane or line not out of frame");
    note($sformatf("lane 11 released after %0.1f lane periods in reset",
                   (release_time - reset_time) / lane_period_nominal));
    expect_reframe(k, release_time - lane_period_nominal, "lane reset", in_frame);
    if (in_frame > release_time + (9 * 40 + 24) * lane_period_nominal)
      fail("lane 11 missed the pattern in its first judged window after release");
    wait_lock(4);
    chk_drop_ok = 1'b0;
    if (chk_lock_frame < frame + 3)
      fail($sformatf("output frame %0d holds words that lane 11 took in reset", chk_lock_frame));
    check_frames(1);
    ahb_expect(RegRowLen, 40, "ROW_LEN after the lane reset");
    expect_b1_errors("after the lane reset");
  endtask

  // Outputs in core reset
  task automatic watch_core_reset();
    wait_cycles(4);
    while (core_rst_n === 1'b0) begin
      expect_defects(16'hFFFF, '0, '0, 1'b1, 1'b0, "core reset");
      if (pp_valid !== 1'b0)
        fail("pp_valid high in core reset");
      @(negedge core_clk);
    end
  endtask

  task automatic test_reset_core();
    ahb_xfer_t list[$];
    bit [31:0] lof_time;
    int        group;
    int        after_fall;
    int        first;
    int        frame;
    realtime   release_time;
    bit        seen_early;
    set_lanes_random(320);
    bring_up(40, 2);
    wait_lock(6);
    wait_output_word(3000);

    // First reset with no write near it, after which the row length must stay 40
    chk_drop_ok = 1'b1;
    core_reset(1'b0);
    note("core reset");
    fork
      watch_core_reset();
      begin
        wait_hclk(4);
        ahb_expect(RegStatus, 32'h1, "STATUS in core reset");
        ahb_expect(RegSticky, 32'h2, "STICKY in core reset");
        wait_cycles(120);
        #0.21;
        core_reset(1'b1);
      end
    join
    wait_lock(4);
    chk_drop_ok = 1'b0;
    check_frames(1);
    expect_b1_errors("after the first core reset");

    // Second reset with reads and writes in reset, then back-to-back
    // accesses across the fall of CORE_IN_RESET
    chk_drop_ok = 1'b1;
    core_reset(1'b0);
    note("core reset with accesses");
    fork
      watch_core_reset();
      begin
        wait_hclk(4);
        ahb_expect(RegSticky, 32'h2, "STICKY in core reset");
        ahb_expect(RegStatus, 32'h1, "STATUS in core reset");
        ahb_expect(RegLaneOof, 32'hFFFF, "LANE_OOF in core reset");
        ahb_expect(RegLaneLos, 32'h0, "LANE_LOS in core reset");
        ahb_expect(RegLaneLoc, 32'h0, "LANE_LOC in core reset");
        ahb_expect(RegB1Errors, 32'h0, "B1_ERRORS in core reset");
        ahb_write(RegRowLen, 57);
        ahb_expect(RegRowLen, 40, "ROW_LEN after a write in core reset");
        ahb_expect(RegSticky, 32'h3, "STICKY after a write in core reset");
        ahb_write(RegSticky, 32'h1);
        ahb_expect(RegSticky, 32'h2, "STICKY after clearing WR_IN_RESET");
        ahb_write(RegCtrl, 32'h1);
        ahb_expect(RegCtrl, 32'h0, "CTRL after a write in core reset");
        ahb_write(RegSticky, 32'h1);
        wait_cycles(50);
        #0.33;
        core_reset(1'b1);
      end
    join_any
    lof_time = LofTimeReset;
    after_fall = 0;
    for (group = 0; group < 40 && after_fall < 2; group++) begin
      list.delete();
      list.push_back(xfer(1'b0, RegSticky));
      list.push_back(xfer(1'b1, RegLofTime, 32'd3_000_000 + group));
      list.push_back(xfer(1'b0, RegStatus));
      list.push_back(xfer(1'b0, RegSticky));
      list.push_back(xfer(1'b0, RegLofTime));
      list.push_back(xfer(1'b1, RegSticky, 32'h1));
      ahb_do(list);
      foreach (list[i])
        expect_okay(list[i], $sformatf("access %0d of group %0d after core reset", i, group));
      if (list[0].rdata[0] !== 1'b0 || list[2].rdata !== 32'h1)
        fail($sformatf("group %0d: STICKY %08h STATUS %08h", group, list[0].rdata, list[2].rdata));
      if (list[0].rdata[1] === 1'b0) begin
        after_fall++;
        if (list[4].rdata !== 32'd3_000_000 + group || list[3].rdata[0] !== 1'b0)
          fail($sformatf("write after CORE_IN_RESET fell: LOF_TIME %0d, STICKY %08h", list[4].rdata,
                         list[3].rdata));
        else if (after_fall == 1)
          note($sformatf("write in the first hclk cycle after CORE_IN_RESET fell took effect (group %0d)", group));
      end else if (list[3].rdata[1] === 1'b1) begin
        if (list[4].rdata !== lof_time || list[3].rdata[0] !== 1'b1)
          fail($sformatf("write in core reset: LOF_TIME %0d, STICKY %08h", list[4].rdata, list[3].rdata));
      end else if (!((list[4].rdata === 32'd3_000_000 + group && list[3].rdata[0] === 1'b0)
                     || (list[4].rdata === lof_time && list[3].rdata[0] === 1'b1))) begin
        fail($sformatf("write as CORE_IN_RESET fell: LOF_TIME %0d, STICKY %08h", list[4].rdata, list[3].rdata));
      end
      lof_time = list[4].rdata;
    end
    if (after_fall < 2)
      fail("CORE_IN_RESET never fell");
    wait_lock(4);
    chk_drop_ok = 1'b0;
    check_frames(1);
    ahb_expect(RegRowLen, 40, "ROW_LEN after core resets");
    ahb_expect(RegCtrl, 0, "CTRL after core resets");
    expect_b1_errors("after the second core reset");

    // Third reset, released 27 lane words before the earliest lane's next
    // frame. The buffers refill once every lane is in frame again, about 19
    // words after the release, and lane 4 then runs at half rate, so the
    // marks of that frame leave every other buffer while lane 4's is still
    // filling. Marks are taken only after every buffer has refilled, so the
    // line may lock on the following frame at the earliest.
    first = 0;
    for (int k = 1; k < Lanes; k++)
      if (k != 4 && lane_delay[k] < lane_delay[first])
        first = k;
    chk_drop_ok = 1'b1;
    wait_lane_frame_start(first);
    frame = lane_frame[first] + 1;
    wait_lane_words(9 * 40 - 27);
    core_reset(1'b0);
    note("core reset ahead of a frame start");
    wait_cycles(20);
    core_reset(1'b1);
    release_time = $realtime;

    // No lane is in frame to the core before its flushed buffer holds 16
    // words again
    seen_early = 1'b0;
    while (dfct_oof !== 16'h0) begin
      @(negedge core_clk);
      if (!seen_early && dfct_oof !== 16'hFFFF && $realtime < release_time + 16 * lane_period_nominal) begin
        fail($sformatf("dfct_oof %h %0.1f lane words after the core reset, before any buffer refilled", dfct_oof,
                       ($realtime - release_time) / lane_period_nominal));
        seen_early = 1'b1;
      end
    end
    lane_period[4] = 2.0 * lane_period_base[4];
    wait_lane_words(34);
    lane_period[4] = lane_period_base[4];
    wait_lock(4);
    chk_drop_ok = 1'b0;
    if (chk_lock_frame <= frame)
      fail($sformatf("the line locked on frame %0d, whose marks came before lane 4's buffer had refilled",
                     chk_lock_frame));
    check_frames(1);
  endtask

  task automatic test_reset_ahb();
    ahb_xfer_t list[$];
    bit [7:0]  flips [$];
    int        bits [$];
    bit [31:0] status;
    int        frame;
    realtime   release_time;
    realtime   rewrite_time;
    realtime   limit;
    set_lanes_random(320);
    bring_up(40, 0);

    // Reset values, with the lanes still hunting
    ahb_expect(RegCtrl, 32'h0, "CTRL reset value");
    ahb_expect(RegRowLen, RowLenService, "ROW_LEN reset value");
    ahb_expect(RegLofTime, LofTimeReset, "LOF_TIME reset value");
    ahb_expect(RegLosWords, LosWordsReset, "LOS_WORDS reset value");
    ahb_expect(RegCmd, 32'h0, "CMD reset value");
    ahb_expect(RegStatus, 32'h1, "STATUS reset value");
    ahb_expect(RegLaneOof, 32'hFFFF, "LANE_OOF reset value");
    ahb_expect(RegLaneLos, 32'h0, "LANE_LOS reset value");
    ahb_expect(RegLaneLoc, 32'h0, "LANE_LOC reset value");
    ahb_expect(RegB1Errors, 32'h0, "B1_ERRORS reset value");
    ahb_expect(RegSticky, 32'h0, "STICKY reset value");
    config_write(RegRowLen, 40);
    config_write(RegCtrl, 32'h3);
    config_write(RegLosWords, 8);
    chk_bypass = 1'b1;
    chk_b1_block = 1'b1;
    wait_lock(6);

    // Two bit errors, one errored block with B1_BLOCK set, counted before
    // hresetn and kept through it. A B1_CLEAR goes first, so that hresetn
    // meets a clear already taken.
    ahb_write(RegCmd, 32'h1);
    wait_config();
    flips = '{8'h81};
    inject_errors(1, 3000, flips, frame);
    wait_output_frame(frame + 1, 16 * 40 + 100);
    expect_b1_errors("before hresetn");

    // hresetn falls in the data phase of a write, just after every lane has
    // begun a frame, so that ROW_LEN 40 is back in the lanes before their
    // next frame starts. Until the reset values are in effect the output may
    // take either descrambler setting, but a frame never outlasts its 40 rows.
    frame = newest_lane_frame();
    while (oldest_lane_frame() <= frame)
      @(posedge core_clk);
    @(posedge hclk);
    chk_bypass_any = 1'b1;
    list.push_back(xfer(1'b1, RegLofTime, 32'd1000));
    fork
      ahb_do(list);
      begin
        @(negedge hclk);
        @(posedge hclk);
        #0.4;
        chk_drop_ok = 1'b1;
        hresetn = 1'b0;
        chk_b1_block = 1'b0;
      end
    join
    wait_hclk(2);
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low in fabric reset");
    wait_hclk(6);
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low in fabric reset");

    // Write in the first hclk cycle after hresetn rises, presented by the
    // master at the falling edge after the release
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    release_time = $realtime;
    list.delete();
    list.push_back(xfer(1'b1, RegLofTime, 32'h002A_BCDE));
    ahb_do(list);
    if (!list[0].done || list[0].error || list[0].waits < 1 || list[0].waits > 3)
      fail($sformatf("first write after hresetn: done %0b error %0b waits %0d", list[0].done, list[0].error,
                     list[0].waits));
    else
      note($sformatf("first write after hresetn completed after %0d wait states", list[0].waits));

    // ROW_LEN 1,080 replaces 40 in the core within 40 hclk of the registers
    // leaving reset, two cycles after the release, and the line drops at once
    limit = release_time + (ConfigHclk + 2) * HclkPeriod + 2.0 * core_period;
    while (chk_synced && $realtime < limit)
      @(negedge core_clk);
    if (chk_synced)
      fail("pp_valid still high 42 hclk after hresetn rose, with ROW_LEN back at 1,080");
    else
      note($sformatf("line dropped %0.1f hclk after hresetn rose", (chk_drop_time - release_time) / HclkPeriod));
    chk_len_force = RowLenService;
    wait_cycles(2);
    if (dfct_line_oof !== 1'b1)
      fail("dfct_line_oof low after the row length changed");

    // Reset values
    ahb_expect(RegLofTime, 32'h002A_BCDE, "LOF_TIME written in the first cycle after hresetn");
    ahb_expect(RegId, IdValue, "ID after hresetn");
    ahb_expect(RegCtrl, 32'h0, "CTRL after hresetn");
    ahb_expect(RegRowLen, RowLenService, "ROW_LEN after hresetn");
    ahb_expect(RegLosWords, LosWordsReset, "LOS_WORDS after hresetn");
    ahb_expect(RegCmd, 32'h0, "CMD after hresetn");
    ahb_expect(RegSticky, 32'h0, "STICKY after hresetn");
    wait_status();
    ahb_read(RegStatus, status);
    if (status[0] !== 1'b1 || status[3] !== 1'b0)
      fail($sformatf("STATUS %08h after the row length changed, expected line OOF and no lock", status));
    if (chk_synced || dfct_line_oof !== 1'b1)
      fail("the line came back before the elastic buffers could refill");

    // ROW_LEN 40 again brings the line back, descrambled, with the B1 count kept
    rewrite_time = $realtime;
    ahb_write(RegRowLen, 40);
    chk_len_force = 0;
    wait_config();
    chk_bypass = 1'b0;
    chk_bypass_any = 1'b0;
    wait_lock(10);
    chk_drop_ok = 1'b0;
    note($sformatf("line back %0.1f lane words after ROW_LEN 40 was written again",
                   (chk_lock_time - rewrite_time) / lane_period_nominal));
    check_frames(1);
    expect_b1_errors("after hresetn");

    // B1_BLOCK is back at 0, so three differing bits count three
    bits = '{3};
    inject_bits(1, bits, frame);
    wait_output_frame(frame + 1, 16 * 40 + 100);
    expect_b1_errors("bit count after hresetn");

    // LOS_WORDS is 192 again
    lane_zeros[2] = 60;
    wait_lane_words(80);

    // ERROR responses
    ahb_expect_error(1'b0, 12'h018, 3'd2, "read of an unmapped address");
    ahb_expect_error(1'b1, 12'h040, 3'd2, "write of an unmapped address");
    ahb_expect_error(1'b0, 12'hFFC, 3'd2, "read of an unmapped address");
    ahb_expect_error(1'b0, 12'h004, 3'd0, "byte read");
    ahb_expect_error(1'b1, 12'h00C, 3'd1, "halfword write");
    ahb_expect_error(1'b0, 12'h00A, 3'd2, "unaligned read");
    ahb_expect_error(1'b1, RegId, 3'd2, "write of ID");
    ahb_expect_error(1'b1, RegStatus, 3'd2, "write of STATUS");
    ahb_expect_error(1'b1, RegLaneOof, 3'd2, "write of LANE_OOF");
    ahb_expect_error(1'b1, RegLaneLos, 3'd2, "write of LANE_LOS");
    ahb_expect_error(1'b1, RegLaneLoc, 3'd2, "write of LANE_LOC");
    ahb_expect_error(1'b1, RegB1Errors, 3'd2, "write of B1_ERRORS");
    ahb_expect(RegId, IdValue, "ID after a write");
    ahb_expect(RegCtrl, 32'h0, "CTRL after a byte read");
    ahb_expect(RegLofTime, 32'h002A_BCDE, "LOF_TIME after a halfword write");

    // Back to back: ERROR then a read, a write then a read of it, an idle
    // cycle with the slave selected, a sequential transfer
    list.delete();
    list.push_back(xfer(1'b1, 12'h03C, 32'h1234));
    list.push_back(xfer(1'b0, RegId));
    list.push_back(xfer(1'b1, RegLofTime, 32'h0030_0001));
    list.push_back(xfer(1'b0, RegLofTime));
    list.push_back(xfer(1'b1, RegLofTime, 32'h0000_0005, 3'd2, 2'b00));
    list.push_back(xfer(1'b0, RegLosWords, 32'h0, 3'd2, 2'b11));
    list.push_back(xfer(1'b0, RegLofTime));
    ahb_do(list);
    expect_error(list[0], "write of an unmapped address followed by a read");
    expect_okay(list[1], "read after an ERROR");
    if (list[1].rdata !== IdValue)
      fail($sformatf("read after an ERROR returned %08h", list[1].rdata));
    expect_okay(list[2], "write");
    expect_okay(list[3], "read after a write");
    if (list[3].rdata !== 32'h0030_0001)
      fail($sformatf("read after a write of the same register returned %08h", list[3].rdata));
    expect_okay(list[5], "sequential read");
    if (list[5].rdata !== LosWordsReset)
      fail($sformatf("sequential read of LOS_WORDS returned %08h", list[5].rdata));
    if (list[6].rdata !== 32'h0030_0001)
      fail($sformatf("an idle transfer wrote LOF_TIME: %08h", list[6].rdata));
    note("ERROR responses and back-to-back transfers checked");

    // Fabric reset of about 75 hclk, with lane 2 reset 4 hclk after the
    // fall, when no snapshot round can still be under way. Reads after the
    // release show either the reset value or a core state at most 40 hclk
    // old, and lane 2 is out of frame in both.
    chk_drop_ok = 1'b1;
    @(posedge hclk);
    #0.4;
    hresetn = 1'b0;
    wait_hclk(4);
    lane_reset(2, 1'b0);
    wait_lane_words(2);
    lane_reset(2, 1'b1);
    wait_hclk(60);
    #0.3;
    hresetn = 1'b1;
    list.delete();
    for (int i = 0; i < 4; i++)
      list.push_back(xfer(1'b0, RegLaneOof));
    ahb_do(list);
    foreach (list[i])
      if (list[i].rdata[2] !== 1'b1)
        fail($sformatf("read %0d of LANE_OOF after hresetn gave %08h, with lane 2 out of frame", i, list[i].rdata));
  endtask

  // Some lanes give `late` words fewer than nominal over `words` nominal
  // periods. A negative count makes them early.
  task automatic drift(bit [15:0] lanes, real late, int words);
    for (int k = 0; k < Lanes; k++)
      if (lanes[k])
        lane_period[k] = lane_period_base[k] * real'(words) / (real'(words) - late);
    wait_lane_words(words);
    for (int k = 0; k < Lanes; k++)
      if (lanes[k])
        lane_period[k] = lane_period_base[k];
  endtask

  task automatic test_wander();
    bit [31:0] status;
    set_lanes_skewed(1280);

    // ROW_LEN 39 reads back as written and is taken as 40
    bring_up(40, 1, 39);
    ahb_expect(RegRowLen, 39, "ROW_LEN written as 39");
    wait_lock_no_alarm(6, "1,280 UI of skew");

    // Two words late on lanes 0 and 4, two words early on lanes 9 and 15, and back
    fork
      drift(16'h0011, 2.0, 128);
      drift(16'h8200, -2.0, 128);
    join
    fork
      drift(16'h0011, -2.0, 128);
      drift(16'h8200, 2.0, 128);
    join
    note($sformatf("wander of two lane words absorbed, %0d words checked", chk_words_done));

    // All lanes 10 words early, then 14 words late. That is two words inside
    // the 12 and 16 that the buffer allows, because the fill that the read
    // side sees ripples by a word and lags the writes, so that some clock
    // phases flush a word early. Then the latest lane reframes alone.
    drift(16'hFFFF, -10.0, 160);
    wait_lane_words(32);
    note($sformatf("all lanes 10 words early, %0d words checked", chk_words_done));
    drift(16'hFFFF, 24.0, 384);
    wait_lane_words(32);
    note($sformatf("all lanes 14 words late, %0d words checked", chk_words_done));
    chk_drop_ok = 1'b1;
    lane_reset(15, 1'b0);
    wait_lane_words(10);
    lane_reset(15, 1'b1);
    wait_drop(100, "lane 15 reset");
    wait_lock_no_alarm(6, "latest lane reframed after all lanes wandered");
    chk_drop_ok = 1'b0;
    check_frames(1);
    wait_status();
    ahb_read(RegStatus, status);
    if (status !== 32'h8)
      fail($sformatf("STATUS %08h after reacquisition", status));
  endtask

  // One lane runs 10% off its clock until its elastic buffer flushes
  task automatic slip_lane(int k, real factor, real words_kept, real words_to_flush, string what);
    realtime start;
    realtime limit;
    real     period;
    real     rate;
    real     words_off;
    chk_drop_ok = 1'b1;
    line_oof_rise = 0;
    wait_lane_frame_start(k);
    period = factor * lane_period_base[k];
    lane_period[k] = period;
    start = $realtime;
    rate = (factor < 1.0) ? 1.0 / period - 1.0 / lane_period_nominal : 1.0 / lane_period_nominal - 1.0 / period;
    limit = start + words_to_flush / rate + 4.0 * period;
    while (chk_synced && $realtime < limit)
      wait_cycles(1);
    lane_period[k] = lane_period_base[k];
    words_off = ($realtime - start) * rate;
    if (chk_synced)
      fail($sformatf("pp_valid still high %0.1f lane words after lane %0d ran %s", ($realtime - start) / period, k,
                     what));
    else if (words_off < words_kept)
      fail($sformatf("pp_valid fell when lane %0d ran %s only %0.1f words off, within the %0.0f that its buffer keeps",
                     k, what, words_off, words_kept));
    else
      note($sformatf("pp_valid fell %0.1f lane words after lane %0d ran %s, %0.1f words off", ($realtime - start) / period,
                     k, what, words_off));
    wait_cycles(6);
    if (line_oof_rise == 0)
      fail($sformatf("line OOF did not rise at the slip of lane %0d", k));
    if (chk_synced)
      wait_drop(144 * 40, "slip");
    wait_lock(5);
    chk_drop_ok = 1'b0;
    check_frames(1);
  endtask

  task automatic test_slip();
    set_lanes_random(320);
    bring_up(40, 1);

    // LOF_TIME 0, so dfct_lof follows line OOF one cycle later through every slip
    lof_allowed = 1'b1;
    config_write(RegLofTime, 0);
    lof_follow = 1'b1;
    wait_lock(6);

    // A 32-entry buffer flushes 12 words ahead of its half fill, or at
    // underflow 16 words behind it. One word either way is allowed for the
    // fill's own ripple, and four lane periods for the flush to reach
    // pp_valid.
    slip_lane(1, 0.9, 11.0, 13.0, "fast");
    expect_b1_errors("after the slip of lane 1");
    slip_lane(0, 1.1, 15.0, 17.0, "slow");
    slip_lane(0, 0.9, 11.0, 13.0, "fast");
    slip_lane(1, 1.1, 15.0, 17.0, "slow");
    slip_lane(14, 0.9, 11.0, 13.0, "fast");
    slip_lane(13, 1.1, 15.0, 17.0, "slow");
    expect_b1_errors("after the slips");
  endtask

  // ==========================================================================
  // Latched loss of frame
  // ==========================================================================

  localparam bit [31:0] LofSeen     = 32'h4;
  localparam bit [31:0] CoreInReset = 32'h2;
  localparam int        LaneDropped = 5;

  int      lof_pulses = 0;
  longint  lof_pulse_first = 0;
  longint  lof_pulse_width = 0;
  realtime lof_pulse_time = 0.0;
  realtime lof_pulse_end_time = 0.0;
  logic    lof_port_last = 1'b0;
  longint  lof_span = 0;

  // Every LOF at the port, with its first cycle and width in core cycles
  always @(negedge core_clk) begin
    if (dfct_lof === 1'b1 && lof_port_last !== 1'b1) begin
      lof_pulses++;
      lof_pulse_first = core_cycle;
      lof_pulse_time = $realtime;
    end
    if (dfct_lof !== 1'b1 && lof_port_last === 1'b1) begin
      lof_pulse_width = core_cycle - lof_pulse_first;
      lof_pulse_end_time = $realtime;
    end
    lof_port_last = dfct_lof;
  end

  // Lane reset of two words, a hundred words into a frame of lane 0. The
  // line then comes back a fixed number of cycles after the reset.
  task automatic drop_line(output longint drop);
    wait_lane_frame_start(0);
    wait_lane_words(100);
    chk_drop_ok = 1'b1;
    drop = core_cycle;
    lane_reset(LaneDropped, 1'b0);
    wait_lane_words(2);
    lane_reset(LaneDropped, 1'b1);
    wait_drop(200, "lane reset");
  endtask

  // Reads STICKY until LOF_SEEN is 1. A read presented 40 hclk or more after
  // the first cycle of the latest LOF must return it. Without a LOF the bit
  // must stay 0 until the core cycle `quiet_until`.
  task automatic poll_lof_seen(int lofs_earlier, longint quiet_until, string what);
    bit [31:0] data;
    realtime   start;
    forever begin
      start = $realtime;
      ahb_read(RegSticky, data);
      if (data[2] === 1'b1) begin
        if (lof_pulses == lofs_earlier)
          fail($sformatf("%s: LOF_SEEN set with no LOF at dfct_lof", what));
        else
          note($sformatf("%s: LOF_SEEN read 1 %0.1f hclk after the first LOF cycle", what,
                         ($realtime - lof_pulse_time) / HclkPeriod));
        return;
      end
      if (lof_pulses > lofs_earlier && start >= lof_pulse_time + ConfigHclk * HclkPeriod) begin
        fail($sformatf("%s: LOF_SEEN still 0 %0.1f hclk after the first LOF cycle", what,
                       (start - lof_pulse_time) / HclkPeriod));
        return;
      end
      if (lof_pulses == lofs_earlier && core_cycle > quiet_until)
        return;
    end
  endtask

  // Clear LOF_SEEN with a read right behind the write
  task automatic clear_lof_seen(bit [31:0] expected, string what);
    ahb_xfer_t list[$];
    list.push_back(xfer(1'b1, RegSticky, LofSeen));
    list.push_back(xfer(1'b0, RegSticky));
    ahb_do(list);
    expect_okay(list[0], what);
    expect_okay(list[1], what);
    if (list[1].rdata !== expected)
      fail($sformatf("%s: STICKY %08h right after the clear, expected %08h", what, list[1].rdata, expected));
  endtask

  // STICKY read 48 times from the first hclk cycle after hresetn rises. The
  // first read waits for the registers to leave reset.
  task automatic read_after_hresetn(ref ahb_xfer_t list[$]);
    list.delete();
    for (int i = 0; i < 48; i++)
      list.push_back(xfer(1'b0, RegSticky));
    ahb_do(list);
    foreach (list[i])
      if (!list[i].done || list[i].error || (i > 0 && list[i].waits != 0) || list[i].waits > 3)
        fail($sformatf("read %0d after hresetn: done %0b error %0b waits %0d", i, list[i].done, list[i].error,
                       list[i].waits));
  endtask

  // A short LOF: LOF_TIME 0 is written so that it reaches the core a few
  // cycles before the line comes back, and dfct_lof then lasts from its
  // arrival to the lock. The arrival moves by a handshake round, so the
  // width varies from run to run.
  task automatic short_lof(int aim, output longint width, output longint delay, input string what);
    longint    drop;
    longint    write;
    int        lofs_earlier;
    bit [31:0] status;
    drop_line(drop);
    wait_status();
    ahb_read(RegStatus, status);
    if (status[1] !== 1'b0)
      fail($sformatf("%s: STATUS %08h before the LOF", what, status));
    lofs_earlier = lof_pulses;
    wait_cycles(int'(drop + lof_span - aim - core_cycle));
    write = core_cycle;
    ahb_write(RegLofTime, 0);
    poll_lof_seen(lofs_earlier, drop + lof_span + 3 * ConfigHclk, what);
    wait_lock(5);
    chk_drop_ok = 1'b0;
    wait_cycles(4);
    if (lof_pulses == lofs_earlier) begin
      width = 0;
      delay = aim;
      note($sformatf("%s: LOF_TIME 0 reached the core after the line came back", what));
    end else begin
      width = lof_pulse_width;
      delay = lof_pulse_first - 1 - write;
      lof_span = lof_pulse_first + lof_pulse_width - 1 - drop;
      note($sformatf("%s: dfct_lof high for %0d core cycles, LOF_TIME 0 in effect %0d cycles after the write", what,
                     width, delay));
      if (lof_pulses != lofs_earlier + 1 || width < 1)
        fail($sformatf("%s: %0d LOFs, the last %0d cycles wide", what, lof_pulses - lofs_earlier, width));
    end
    ahb_write(RegLofTime, LofTimeReset);
  endtask

  // Run alone while developing; the run list takes these cases behind the
  // LOS and LOF test, which leaves LOF_SEEN set
  task automatic test_lof_seen();
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);
    lof_seen_cases(1'b0);
  endtask

  task automatic lof_seen_cases(bit after_lof);
    ahb_xfer_t list[$];
    bit [31:0] data;
    longint    drop;
    longint    width;
    longint    delay;
    longint    shortest;
    int        aim;
    int        lofs_earlier;
    int        first_set;
    realtime   start;
    realtime   sample;
    lof_allowed = 1'b1;

    // The LOF of the test before is latched until cleared. The settings go
    // back to their reset values, so that a dropped line is no LOF.
    if (after_lof) begin
      wait_lock(5);
      config_write(RegLofTime, LofTimeReset);
      config_write(RegLosWords, LosWordsReset);
      ahb_read(RegSticky, data);
      if (data[2] !== 1'b1)
        fail($sformatf("STICKY %08h after the LOF of the LOS and LOF test", data));
      else
        note("LOF_SEEN set by the LOF of the LOS and LOF test");
      clear_lof_seen(32'h0, "clear after the LOS and LOF test");
    end

    // Nothing latched, and writes with nothing held
    expect_locked_status("lof_seen");
    ahb_expect(RegSticky, 32'h0, "STICKY after bring-up");
    ahb_write(RegSticky, 32'h0);
    ahb_expect(RegSticky, 32'h0, "STICKY after a write of 0");
    clear_lof_seen(32'h0, "clear with nothing held");

    // Long LOF with LOF_TIME 0. Clears every other hclk from before the line
    // drops until well into the LOF: one meets the status copy that brings
    // the LOF in, and none after it may clear the bit while the LOF is high.
    config_write(RegLofTime, 0);
    wait_lane_frame_start(0);
    wait_lane_words(100);
    chk_drop_ok = 1'b1;
    drop = core_cycle;
    lofs_earlier = lof_pulses;
    list.delete();
    for (int i = 0; i < 48; i++) begin
      list.push_back(xfer(1'b1, RegSticky, LofSeen));
      list.push_back(xfer(1'b0, RegSticky));
    end
    start = $realtime;
    fork
      ahb_do(list);
      begin
        wait_hclk(12);
        lane_reset(LaneDropped, 1'b0);
        wait_lane_words(2);
        lane_reset(LaneDropped, 1'b1);
      end
    join
    if (lof_pulses != lofs_earlier + 1 || dfct_lof !== 1'b1)
      fail($sformatf("LOF_TIME 0: %0d LOFs after the line dropped, dfct_lof %b", lof_pulses - lofs_earlier, dfct_lof));
    first_set = -1;
    for (int i = 0; i < 48; i++) begin
      sample = start + (2 * i + 2) * HclkPeriod;
      if (list[2 * i + 1].rdata[2] === 1'b1 && first_set < 0)
        first_set = i;
      if (list[2 * i + 1].rdata[2] !== 1'b1 && first_set >= 0)
        fail($sformatf("clear %0d, with the LOF high, cleared LOF_SEEN that clear %0d had left set", i, first_set));
      if (list[2 * i + 1].rdata[2] !== 1'b1 && sample > lof_pulse_time + (ConfigHclk + 2) * HclkPeriod)
        fail($sformatf("clear %0d, %0.1f hclk after the LOF began, left LOF_SEEN at 0", i,
                       (sample - lof_pulse_time) / HclkPeriod));
    end
    if (first_set < 0)
      fail("no read in the clears showed LOF_SEEN");
    else
      note($sformatf("clears met the LOF: LOF_SEEN first stayed set %0.1f hclk after the LOF began",
                     (start + (2 * first_set + 2) * HclkPeriod - lof_pulse_time) / HclkPeriod));

    // Clear and write of 0 while STATUS shows the LOF
    wait_status();
    ahb_read(RegStatus, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS %08h during LOF", data));
    clear_lof_seen(LofSeen, "clear while STATUS shows LOF");
    ahb_write(RegSticky, 32'h0);
    ahb_expect(RegSticky, LofSeen, "STICKY after a write of 0 during LOF");

    // The line comes back and dfct_lof falls a cycle later. LOF_TIME goes
    // back to its reset value, and the status shows neither.
    wait_lock(5);
    chk_drop_ok = 1'b0;
    wait_cycles(4);
    lof_span = lof_pulse_first + lof_pulse_width - 1 - drop;
    note($sformatf("long LOF of %0d cycles, line back %0d cycles after the frame point", lof_pulse_width, lof_span));
    ahb_write(RegLofTime, LofTimeReset);
    wait_config();
    expect_locked_status("after the long LOF");
    ahb_expect(RegSticky, LofSeen, "STICKY after the long LOF");

    // Clear long after the LOF: nothing meets it
    clear_lof_seen(32'h0, "clear after the long LOF");
    wait_status();
    ahb_expect(RegSticky, 32'h0, "STICKY 40 hclk after the clear");

    // Short LOFs that begin and end between two reads of STATUS. The aim
    // follows the latest arrival seen, so that one that comes as late
    // gives a single cycle.
    aim = 28;
    shortest = 0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      short_lof(aim, width, delay, $sformatf("short LOF %0d", attempt));
      if (width > 0 && (shortest == 0 || width < shortest))
        shortest = width;
      wait_status();
      ahb_read(RegStatus, data);
      if (data !== 32'h8)
        fail($sformatf("short LOF %0d: STATUS %08h after the LOF", attempt, data));
      if (width > 0) begin
        ahb_expect(RegSticky, LofSeen, $sformatf("short LOF %0d: STICKY after the LOF", attempt));
        ahb_write(RegSticky, 32'h0);
        ahb_expect(RegSticky, LofSeen, $sformatf("short LOF %0d: STICKY after a write of 0", attempt));
        clear_lof_seen(32'h0, $sformatf("short LOF %0d: clear", attempt));
      end else begin
        ahb_expect(RegSticky, 32'h0, $sformatf("short LOF %0d: STICKY with no LOF", attempt));
      end
      if (width == 1)
        break;
      aim = (delay + 1 > aim) ? int'(delay) + 1 : aim;
      if (width == 0)
        aim = aim + 4;
    end
    wait_config();
    if (shortest == 0)
      fail("no short LOF was made");
    note($sformatf("shortest LOF %0d core cycles", shortest));

    // Core reset with the bit set, 20 hclk after a short LOF ended. The bit
    // keeps its value through the reset, a write of 1 to bit 0 leaves it, and
    // a clear in reset takes it. The line then comes back without a LOF.
    short_lof(aim, width, delay, "LOF before the core reset");
    if (width > 0) begin
      wait_hclk(int'(($realtime < lof_pulse_end_time + 20 * HclkPeriod)
                     ? (lof_pulse_end_time + 20 * HclkPeriod - $realtime) / HclkPeriod : 0));
      chk_drop_ok = 1'b1;
      core_reset(1'b0);
      note("core reset");
      fork
        watch_core_reset();
        begin
          wait_hclk(4);
          ahb_expect(RegSticky, LofSeen | CoreInReset, "STICKY in core reset after a LOF");
          ahb_write(RegRowLen, 40);
          ahb_expect(RegSticky, LofSeen | CoreInReset | 32'h1, "STICKY after a write in core reset");
          ahb_write(RegSticky, 32'h1);
          ahb_expect(RegSticky, LofSeen | CoreInReset, "STICKY after clearing WR_IN_RESET");
          clear_lof_seen(CoreInReset, "clear in core reset");
          wait_cycles(120);
          #0.21;
          core_reset(1'b1);
        end
      join
      lofs_earlier = lof_pulses;
      wait_lock(5);
      chk_drop_ok = 1'b0;
      wait_status();
      ahb_expect(RegSticky, 32'h0, "STICKY after the core reset");
      if (lof_pulses != lofs_earlier)
        fail("dfct_lof rose after the core reset with LOF_TIME at its reset value");
    end else begin
      fail("no LOF before the core reset");
    end

    // A LOF that begins and ends while hresetn is low. The core holds it,
    // and the first status copy after the release sets LOF_SEEN.
    config_write(RegLofTime, 0);
    ahb_write(RegSticky, LofSeen);
    @(posedge hclk);
    #0.4;
    hresetn = 1'b0;
    lofs_earlier = lof_pulses;
    drop_line(drop);
    wait_lock(5);
    chk_drop_ok = 1'b1;
    chk_len_force = RowLenService;
    wait_cycles(8);
    if (lof_pulses != lofs_earlier + 1 || dfct_lof !== 1'b0)
      fail($sformatf("%0d LOFs while hresetn was low, dfct_lof %b", lof_pulses - lofs_earlier, dfct_lof));
    wait_hclk(20);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    start = $realtime;
    read_after_hresetn(list);
    first_set = -1;
    foreach (list[i])
      if (list[i].rdata[2] === 1'b1 && first_set < 0)
        first_set = i;
    if (first_set < 0 || first_set + list[0].waits + 1 > ConfigHclk)
      fail($sformatf("LOF held through hresetn: LOF_SEEN not read as 1 within 40 hclk of the release (first at read %0d)",
                     first_set));
    else
      note($sformatf("LOF held through hresetn: LOF_SEEN first read 1 at read %0d after the release", first_set));
    foreach (list[i])
      if (i > first_set && first_set >= 0 && list[i].rdata[2] !== 1'b1)
        fail($sformatf("LOF held through hresetn: read %0d gave STICKY %08h", i, list[i].rdata));

    // hresetn with the bit set and no LOF held. The reset values reach the
    // core and drop the line, but LOF_TIME is back at its reset value.
    wait_hclk(ConfigHclk + 2);
    ahb_expect(RegSticky, LofSeen, "STICKY before hresetn");
    @(posedge hclk);
    #0.4;
    hresetn = 1'b0;
    wait_hclk(8);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    lofs_earlier = lof_pulses;
    read_after_hresetn(list);
    foreach (list[i])
      if (list[i].rdata !== 32'h0)
        fail($sformatf("read %0d after hresetn gave STICKY %08h", i, list[i].rdata));
    if (lof_pulses != lofs_earlier)
      fail("dfct_lof rose after hresetn");
  endtask

  // ==========================================================================
  // Lowered LOF time, row length change and LOS through clock loss
  // ==========================================================================

  localparam int        ConfigLate = 4;
  localparam int        LofLane    = 3;
  localparam int        LocLane    = 5;
  localparam bit [31:0] A1Word     = 32'hF6F6_F6F6;
  localparam int        OofRise    = 3;
`ifdef BFRM_TOP_DEEP
  localparam int        MarkWindow = 82;
`else
  localparam int        MarkWindow = 42;
`endif

  // End of the data phase of the latest write
  logic    ahb_data_write = 1'b0;
  realtime write_end_time = 0.0;

  always @(posedge hclk)
    if (ahb_hready === 1'b1) begin
      if (ahb_data_write)
        write_end_time = $realtime;
      ahb_data_write <= hresetn & ahb_hsel & ahb_htrans[1] & ahb_hwrite;
    end

  // A core register written is in effect within 40 hclk of the end of the
  // write. The margin covers the register behind the change, the output
  // register and the sampling at the falling edge.
  function automatic realtime core_deadline();
    return write_end_time + ConfigHclk * HclkPeriod + ConfigLate * core_period;
  endfunction

  task automatic wait_line_oof_edge(logic level, string what);
    longint limit;
    limit = core_cycle + 200;
    while ((level ? line_oof_rise : line_oof_fall) == 0 && core_cycle < limit)
      @(posedge core_clk);
    if ((level ? line_oof_rise : line_oof_fall) == 0) begin
      fail($sformatf("%s: dfct_line_oof did not %s", what, level ? "rise" : "fall"));
      finish_run();
    end
  endtask

  // Same tolerance as run los_lof
  task automatic expect_lof_timing(logic level, int lof_time, string what);
    longint oof_edge;
    longint change;
    oof_edge = level ? line_oof_rise : line_oof_fall;
    while (dfct_lof !== level && core_cycle < oof_edge + lof_time + 3)
      @(negedge core_clk);
    @(posedge core_clk);
    change = level ? lof_rise : lof_fall;
    if (dfct_lof !== level)
      fail($sformatf("lof_lowered: %s: dfct_lof still %b %0d cycles after line OOF %s, LOF_TIME %0d", what, dfct_lof,
                     core_cycle - oof_edge, level ? "rose" : "fell", lof_time));
    else if (change < oof_edge + lof_time - 2 || change > oof_edge + lof_time + 2)
      fail($sformatf("lof_lowered: %s: dfct_lof %s %0d cycles after line OOF, LOF_TIME %0d", what,
                     level ? "rose" : "fell", change - oof_edge, lof_time));
    else
      note($sformatf("%s: dfct_lof %s %0d cycles after line OOF", what, level ? "rose" : "fell", change - oof_edge));
  endtask

  // LOF_TIME written below the count of line OOF already made
  task automatic lower_lof_time(logic level, int lof_time, string what);
    longint  oof_edge;
    longint  counted;
    realtime start;
    realtime change;
    oof_edge = level ? line_oof_rise : line_oof_fall;
    if (dfct_lof !== ~level)
      fail($sformatf("lof_lowered: %s: dfct_lof %b before LOF_TIME was lowered", what, dfct_lof));
    counted = core_cycle - oof_edge;
    start = $realtime;
    ahb_write(RegLofTime, lof_time);
    while (dfct_lof !== level && $realtime < core_deadline())
      @(negedge core_clk);
    @(posedge core_clk);
    change = level ? lof_pulse_time : lof_pulse_end_time;
    if (dfct_lof !== level)
      fail($sformatf({"lof_lowered: %s: dfct_lof still %b %0d hclk and %0d core cycles after LOF_TIME %0d was ",
                      "written below the %0d cycles of line OOF %s already counted"}, what, dfct_lof, ConfigHclk,
                     ConfigLate, lof_time, counted, level ? "high" : "low"));
    else if (change < start)
      fail($sformatf("lof_lowered: %s: dfct_lof changed before LOF_TIME %0d was written", what, lof_time));
    else
      note($sformatf("%s: dfct_lof %s %0.1f hclk after LOF_TIME %0d was written below the %0d cycles counted", what,
                     level ? "rose" : "fell", (change - write_end_time) / HclkPeriod, lof_time, counted));
  endtask

  // Core reset, with line OOF counted again from its release
  task automatic restart_core(string what);
    note({what, ": core reset"});
    core_reset(1'b0);
    wait_cycles(20);
    core_reset(1'b1);
  endtask

  task automatic test_lof_lowered();
    longint limit;
    longint drop;
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);
    lof_allowed = 1'b1;

    // Raising: 1,112 written after about 2,465 cycles of line OOF
    config_write(RegLofTime, 100000);
    chk_drop_ok = 1'b1;
    line_oof_rise = 0;
    lane_reset(LofLane, 1'b0);
    wait_line_oof_edge(1'b1, "lane 3 in reset");
    wait_cycles(int'(line_oof_rise + 2465 - core_cycle));
    lower_lof_time(1'b1, 1112, "raising");

    // A LOF missed above is raised by counting line OOF again after a core
    // reset, with lane 3 still in reset
    if (dfct_lof !== 1'b1) begin
      restart_core("no LOF");
      limit = core_cycle + 1112 + 200;
      while (dfct_lof !== 1'b1 && core_cycle < limit)
        @(posedge core_clk);
      if (dfct_lof !== 1'b1) begin
        fail("lof_lowered: no LOF after the core reset with LOF_TIME 1,112");
        finish_run();
      end
    end

    // Clearing: 100,000 written during the LOF, then 203 after about 1,329
    // cycles of the line in frame
    config_write(RegLofTime, 100000);
    if (dfct_lof !== 1'b1)
      fail("lof_lowered: dfct_lof fell with line OOF high when LOF_TIME was raised to 100,000");
    line_oof_fall = 0;
    lane_reset(LofLane, 1'b1);
    wait_lock(6);
    chk_drop_ok = 1'b0;
    wait_line_oof_edge(1'b0, "lane 3 back in frame");
    wait_cycles(int'(line_oof_fall + 1329 - core_cycle));
    lower_lof_time(1'b0, 203, "clearing");

    // A LOF left above is cleared by a core reset and the lock after it
    if (dfct_lof !== 1'b0) begin
      chk_drop_ok = 1'b1;
      restart_core("LOF held");
      wait_lock(6);
      chk_drop_ok = 1'b0;
      limit = core_cycle + 203 + 200;
      while (dfct_lof !== 1'b0 && core_cycle < limit)
        @(posedge core_clk);
      if (dfct_lof !== 1'b0) begin
        fail("lof_lowered: LOF still high after the core reset with LOF_TIME 203");
        finish_run();
      end
    end

    // LOF_TIME kept, then raised and lowered above the count
    config_write(RegLofTime, 1500);
    line_oof_rise = 0;
    drop_line(drop);
    wait_line_oof_edge(1'b1, "line dropped");
    expect_lof_timing(1'b1, 1500, "LOF_TIME 1,500 kept");
    line_oof_fall = 0;
    wait_lock(6);
    chk_drop_ok = 1'b0;
    wait_line_oof_edge(1'b0, "line back");
    expect_lof_timing(1'b0, 1500, "LOF_TIME 1,500 kept");

    line_oof_rise = 0;
    drop_line(drop);
    wait_line_oof_edge(1'b1, "line dropped");
    wait_cycles(int'(line_oof_rise + 300 - core_cycle));
    ahb_write(RegLofTime, 2500);
    expect_lof_timing(1'b1, 2500, "LOF_TIME raised to 2,500 after 300 cycles");
    line_oof_fall = 0;
    wait_lock(6);
    chk_drop_ok = 1'b0;
    wait_line_oof_edge(1'b0, "line back");
    wait_cycles(int'(line_oof_fall + 300 - core_cycle));
    ahb_write(RegLofTime, 2000);
    expect_lof_timing(1'b0, 2000, "LOF_TIME lowered to 2,000 after 300 cycles");

    check_frames(1);
    expect_b1_errors("lof_lowered");
  endtask

  // Word 0 of every frame delivered is A1. Sampled a quarter cycle after
  // the edge, so that a misframed start is reported ahead of the output
  // checker's word compare.
  task automatic watch_frame_starts();
    forever begin
      @(posedge core_clk);
      #(core_period / 4.0);
      if (pp_valid === 1'b1 && pp_sof === 1'b1 && pp_data !== A1Word)
        fail($sformatf("rowlen_change: frame delivered with word 0 %08h, not the A1 bytes, after ROW_LEN changed",
                       pp_data));
    end
  endtask

  function automatic int lane_frame_word(int k);
    longint first_byte;
    first_byte = (32 * lane_next[k] - lane_delay[k]) >>> 3;
    return int'((first_byte - lane_start(lane_frame[k])) / 4);
  endfunction

  function automatic logic [15:0] lanes_low(logic [15:0] bits);
    logic [15:0] low;
    for (int k = 0; k < Lanes; k++)
      low[k] = bits[k] !== 1'b1;
    return low;
  endfunction

  function automatic string lane_names(logic [15:0] lanes);
    string text;
    text = $countones(lanes) == 1 ? "lane" : "lanes";
    for (int k = 0; k < Lanes; k++)
      if (lanes[k])
        text = {text, $sformatf(" %0d", k)};
    return text;
  endfunction

  // Lanes out of frame after ROW_LEN 80 stay out until 40 is written again,
  // each lane reported once
  bit          oof_hold_watch = 1'b0;
  realtime     oof_hold_write = 0.0;
  logic [15:0] oof_hold_lost  = '0;

  always @(negedge core_clk)
    if (oof_hold_watch) begin : hold_check
      logic [15:0] fallen;
      fallen = lanes_low(dfct_oof) & ~oof_hold_lost;
      if (fallen != '0) begin
        oof_hold_lost |= fallen;
        fail($sformatf({"rowlen_change: %s back in frame %0.1f lane words after ROW_LEN 80 was written, ",
                        "sooner than two patterns 720 words apart allow"}, lane_names(fallen),
                       ($realtime - oof_hold_write) / lane_period_nominal));
      end
    end

  task automatic test_rowlen_change();
    realtime     first_end;
    realtime     in_effect;
    realtime     limit;
    realtime     oof_limit;
    logic [15:0] missing;
    int          frame;
    int          earliest;
    int          latest;
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);
    check_frames(1);

    // ROW_LEN 80 from about word 140 of every lane's frame
    frame = newest_lane_frame() + 1;
    while (oldest_lane_frame() != frame)
      @(posedge core_clk);
    wait_lane_words(140);
    earliest = lane_frame_word(0);
    latest = earliest;
    for (int k = 1; k < Lanes; k++) begin
      if (lane_frame_word(k) < earliest)
        earliest = lane_frame_word(k);
      if (lane_frame_word(k) > latest)
        latest = lane_frame_word(k);
    end
    chk_drop_ok = 1'b1;
    fork
      watch_frame_starts();
    join_none
    if (dfct_oof !== 16'h0)
      fail($sformatf("rowlen_change: %s out of frame just before ROW_LEN 80 was written",
                     lane_names(lanes_low(~dfct_oof))));
    ahb_write(RegRowLen, 80);
    first_end = write_end_time;
    while (chk_synced && $realtime < core_deadline())
      @(negedge core_clk);
    if (chk_synced)
      fail("rowlen_change: pp_valid still high 40 hclk after ROW_LEN 80 was written");
    note($sformatf("ROW_LEN 80 written at lane words %0d to %0d of a frame", earliest, latest));

    // Every lane in frame must leave it at the new length. The change is in
    // the lanes within 40 hclk and 8 lane cycles of the write, and dfct_oof
    // rises within 3 lane periods more. The margin is the core's ConfigLate
    // cycles and one lane period for the lane's clock phase.
    oof_limit = core_deadline() + (ConfigLane + OofRise + 1) * lane_period_nominal;
    while (dfct_oof !== 16'hFFFF && $realtime < oof_limit)
      @(negedge core_clk);
    missing = lanes_low(dfct_oof);
    if (missing != '0)
      fail($sformatf({"rowlen_change: %s still in frame %0.1f lane words after ROW_LEN 80 was written, ",
                      "where a change of the row length in effect takes every lane in frame out of frame"},
                     lane_names(missing), ($realtime - first_end) / lane_period_nominal));
    else
      note($sformatf("every lane out of frame %0.1f lane words after ROW_LEN 80 was written",
                     ($realtime - first_end) / lane_period_nominal));
    oof_hold_write = first_end;
    oof_hold_lost = missing;
    oof_hold_watch = 1'b1;

    // ROW_LEN 40 again 400 lane words later. No lane can have confirmed a
    // frame of 80 by then, and the word counts begun at 40 stand past 359.
    #(first_end + 400 * lane_period_nominal - $realtime);
    oof_hold_watch = 1'b0;
    ahb_write(RegRowLen, 40);
    in_effect = write_end_time + ConfigHclk * HclkPeriod + ConfigLate * core_period
                + ConfigLane * lane_period_nominal;
    note($sformatf("ROW_LEN 40 written %0.1f lane words after 80, at word %0d to %0d of the lanes' count",
                   (write_end_time - first_end) / lane_period_nominal,
                   earliest + int'((write_end_time - first_end) / lane_period_nominal),
                   latest + int'((write_end_time - first_end) / lane_period_nominal)));

    // Three lane frames for every lane to frame, three for the deskew to
    // acquire within its alarm window, the mark window, and 38 lane words for
    // the latency
    limit = in_effect + (6 * 9 * 40 + MarkWindow + 38) * lane_period_nominal;
    while (!chk_synced && $realtime < limit)
      @(posedge core_clk);
    if (!chk_synced) begin
      fail($sformatf("rowlen_change: line not acquired within %0.1f us of ROW_LEN 40 in effect again",
                     (limit - in_effect) / 1000.0));
      finish_run();
    end
    note($sformatf("line back %0.1f lane words after ROW_LEN 40 was in effect again",
                   (chk_lock_time - in_effect) / lane_period_nominal));
    chk_drop_ok = 1'b0;
    if (chk_len != 40)
      fail($sformatf("rowlen_change: output frames of row length %0d after ROW_LEN 40", chk_len));
    check_frames(3);
    expect_b1_errors("rowlen_change");
    expect_locked_status("rowlen_change");
  endtask

  bit      los_watch = 1'b0;
  realtime los_stop_edge = 0.0;
  int      los_stop_cycles = 0;

  // LOS of lane 5 held from its rise to the second good pattern after the zeros
  always @(negedge core_clk)
    if (los_watch && dfct_los[LocLane] !== 1'b1) begin
      los_watch = 1'b0;
      if (los_stop_edge > 0.0 && lane_last_edge[LocLane] > los_stop_edge && lane_zeros[LocLane] > 0)
        fail($sformatf({"loc_los: dfct_los[5] fell %0.1f core cycles after lane 5's clock returned from a stop of ",
                        "%0d cycles, with its data still all zeros"},
                       ($realtime - lane_resume_edge[LocLane]) / core_period, los_stop_cycles));
      else if (lane_zeros[LocLane] > 0)
        fail($sformatf("loc_los: dfct_los[5] fell during the all-zeros run, clock stop of %0d cycles",
                       los_stop_cycles));
      else
        fail($sformatf("loc_los: dfct_los[5] fell before the second good pattern after the zeros, clock stop of %0d",
                       los_stop_cycles));
    end

  task automatic loc_los_case(int stop_cycles);
    realtime zero_start;
    realtime stop;
    realtime limit;
    int      frame;

    // Lane 5 all zeros until LOS
    los_stop_edge = 0.0;
    los_stop_cycles = stop_cycles;
    lane_zeros[LocLane] = 1000000;
    zero_start = $realtime;
    limit = zero_start + (LosWordsReset + 8) * lane_period_nominal;
    while (dfct_los[LocLane] !== 1'b1 && $realtime < limit)
      @(negedge core_clk);
    @(posedge core_clk);
    if (dfct_los[LocLane] !== 1'b1) begin
      fail($sformatf("loc_los: dfct_los[5] not raised by %0d all-zeros words", LosWordsReset + 8));
      finish_run();
    end
    if (los_rise_time[LocLane] < zero_start + LosWordsReset * lane_period_nominal
        || los_rise_time[LocLane] > zero_start + (LosWordsReset + 6) * lane_period_nominal)
      fail($sformatf("loc_los: dfct_los[5] rose %0.1f lane words after the run began, LOS_WORDS %0d",
                     (los_rise_time[LocLane] - zero_start) / lane_period_nominal, LosWordsReset));
    los_watch = 1'b1;

    // Clock stopped 100 cycles after LOS rose, back with the data still zeros
    wait_cycles(100);
    stop_lane_clock(LocLane, stop);
    los_stop_edge = stop;
    #(stop_cycles * core_period - ($realtime - stop));
    lane_hold[LocLane] = 1'b0;
    while (lane_last_edge[LocLane] <= stop)
      @(posedge core_clk);
    if (loc_rise_time[LocLane] < stop)
      fail($sformatf("loc_los: dfct_loc[5] did not rise while lane 5's clock was stopped for %0d cycles",
                     stop_cycles));
    note($sformatf("lane 5 clock stopped for %0.1f core cycles with LOS high",
                   (lane_last_edge[LocLane] - stop) / core_period));

    // Zeros for 400 more words or so, ending clear of the pattern
    wait_lane_words(400);
    wait_lane_frame_start(LocLane);
    wait_lane_words(100);
    lane_zeros[LocLane] = 0;
    frame = lane_frame[LocLane];

    // The second good pattern comes within two lane frames, and LOS then
    // clears within 8 lane words
    limit = $realtime + 2 * 9 * 40 * lane_period_nominal;
    while (lane_pattern_frame[LocLane] < frame + 2 && $realtime < limit)
      @(posedge core_clk);
    if (lane_pattern_frame[LocLane] < frame + 2)
      fail("testbench: no second pattern on lane 5 after the all-zeros run");
    los_watch = 1'b0;
    wait_lane_words(8);
    if (dfct_los[LocLane] !== 1'b0)
      fail($sformatf("loc_los: dfct_los[5] still high 8 lane words after the second good pattern, clock stop of %0d",
                     stop_cycles));
    else
      note($sformatf("LOS of lane 5 cleared %0.1f lane words after the second good pattern",
                     (los_fall_time[LocLane] - lane_pattern_time[LocLane]) / lane_period_nominal));
  endtask

  task automatic test_loc_los();
    int stops [3] = '{150, 1000, 2900};
    set_lanes_random(320);
    bring_up(40, 1);
    wait_lock(6);
    ahb_expect(RegLosWords, LosWordsReset, "LOS_WORDS reset value");
    los_allowed[LocLane] = 1'b1;
    chk_drop_ok = 1'b1;
    foreach (stops[i])
      loc_los_case(stops[i]);
    los_allowed = '0;
    wait_lock(6);
    chk_drop_ok = 1'b0;
    check_frames(2);
    expect_b1_errors("loc_los");
    expect_locked_status("loc_los");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int    seed;
    real   watchdog_us;
    real   period;

    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      run_core_clock();
      run_hclk();
      run_lanes();
      run_ahb_master();
    join_none
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    lane_period_nominal = 16.0 * core_period;
    ui = lane_period_nominal / 32.0;

    make_scrambler();
    self_check();
    note($sformatf("test %s, core_clk %0.5f ns, lane clocks %0.5f ns, seed %0d", test_name, core_period,
                   lane_period_nominal, seed));

    case (test_name)
      "inservice": watchdog_us = 450.0;
      "b1_bypass": watchdog_us = 220.0;
      "lof_seen":  watchdog_us = 250.0;
      "los_lof":   watchdog_us = 350.0;
      "loc_los":   watchdog_us = 200.0;
      default:     watchdog_us = 120.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "inservice":  test_inservice();
      "skew":       test_skew();
      "rowlen":     test_rowlen();
      "los_lof": begin
        test_los_lof();
        lof_seen_cases(1'b1);
      end
      "clock_stop": test_clock_stop();
      "b1_bypass":  test_b1_bypass();
      "reset_lane": test_reset_lane();
      "reset_core": test_reset_core();
      "reset_ahb":  test_reset_ahb();
      "wander":     test_wander();
      "slip":       test_slip();
      "lof_seen":   test_lof_seen();
      "lof_lowered":   test_lof_lowered();
      "rowlen_change": test_rowlen_change();
      "loc_los":       test_loc_los();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
