// ============================================================================
// bfrm_host_if.sv : AHB-Lite registers and their clock crossings
// ============================================================================

module bfrm_host_if #(
  // Value of the ID register, which tells the tops apart
  parameter logic [31:0] ID_VALUE = 32'h4246_524D
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
  output logic        cfg_valid,
  output logic [10:0] cfg_row_len,
  output logic [15:0] cfg_los_words,
  output logic [21:0] cfg_lof_time,
  output logic        cfg_descr_bypass,
  output logic        cfg_b1_block,
  output logic        cmd_b1_clear,
  input  logic        sts_line_oof,
  input  logic        sts_lof,
  input  logic        sts_dsk_alarm,
  input  logic        sts_dsk_locked,
  input  logic [15:0] sts_lane_oof,
  input  logic [15:0] sts_lane_los,
  input  logic [15:0] sts_lane_loc,
  input  logic [23:0] sts_b1_errors
);

  logic        hclk_rst_n;
  logic        core_rst_hclk_n;
  logic        core_running;
  logic        core_in_reset;

  logic        write_enable;
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [31:0] read_data;

  logic        descr_bypass;
  logic        b1_block;
  logic [10:0] row_len;
  logic [21:0] lof_time;
  logic [15:0] los_words;
  logic        b1_clear_write;

  logic        cfg_request;
  logic        cfg_acknowledge;
  logic        hold_descr_bypass;
  logic        hold_b1_block;
  logic [10:0] hold_row_len;
  logic [21:0] hold_lof_time;
  logic [15:0] hold_los_words;
  logic        hold_clear_sequence;
  logic        hold_restart;

  logic        sts_request;
  logic        sts_acknowledge;
  logic        snap_line_oof;
  logic        snap_lof;
  logic        snap_dsk_alarm;
  logic        snap_dsk_locked;
  logic [15:0] snap_lane_oof;
  logic [15:0] snap_lane_los;
  logic [15:0] snap_lane_loc;
  logic [23:0] snap_b1_errors;
  logic        snap_lof_seen;
  logic        lof_held;
  logic        lof_seen_set;

  logic        status_line_oof;
  logic        status_lof;
  logic        status_dsk_alarm;
  logic        status_dsk_locked;
  logic [15:0] status_lane_oof;
  logic [15:0] status_lane_los;
  logic [15:0] status_lane_loc;
  logic [23:0] status_b1_errors;

  // ==========================================================================
  // Resets in hclk
  // ==========================================================================

  bfrm_rst_sync u_rst_sync_hclk (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (hclk_rst_n)
  );

  bfrm_rst_sync u_rst_sync_core_hclk (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_hclk_n)
  );

  // The reset synchronizer asserts at once, which is right for a reset but
  // not for a flag that gates register writes. A second synchronizer keeps
  // a write from meeting its edge, and still sets CORE_IN_RESET within two
  // cycles of core_rst_n falling.
  bfrm_sync2 #(
    .WIDTH (1)
  ) u_sync_core_running (
    .clk (hclk),
    .d   (core_rst_hclk_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // ==========================================================================
  // AHB-Lite slave and register file
  // ==========================================================================

  bfrm_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (hclk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .write_enable  (write_enable),
    .write_index   (write_index),
    .read_index    (read_index),
    .read_data     (read_data)
  );

  bfrm_regfile #(
    .ID_VALUE (ID_VALUE)
  ) u_regfile (
    .hclk              (hclk),
    .rst_n             (hclk_rst_n),
    .core_in_reset     (core_in_reset),
    .write_enable      (write_enable),
    .write_index       (write_index),
    .write_data        (ahb_hwdata),
    .read_index        (read_index),
    .read_data         (read_data),
    .status_line_oof   (status_line_oof),
    .status_lof        (status_lof),
    .status_dsk_alarm  (status_dsk_alarm),
    .status_dsk_locked (status_dsk_locked),
    .status_lane_oof   (status_lane_oof),
    .status_lane_los   (status_lane_los),
    .status_lane_loc   (status_lane_loc),
    .status_b1_errors  (status_b1_errors),
    .lof_held          (lof_held),
    .lof_seen_set      (lof_seen_set),
    .descr_bypass      (descr_bypass),
    .b1_block          (b1_block),
    .row_len           (row_len),
    .lof_time          (lof_time),
    .los_words         (los_words),
    .b1_clear_write    (b1_clear_write)
  );

  // ==========================================================================
  // Configuration to the core
  // ==========================================================================

  bfrm_cfg_hclk u_cfg_hclk (
    .hclk                (hclk),
    .rst_n               (hclk_rst_n),
    .descr_bypass        (descr_bypass),
    .b1_block            (b1_block),
    .row_len             (row_len),
    .lof_time            (lof_time),
    .los_words           (los_words),
    .b1_clear_write      (b1_clear_write),
    .acknowledge         (cfg_acknowledge),
    .request             (cfg_request),
    .hold_descr_bypass   (hold_descr_bypass),
    .hold_b1_block       (hold_b1_block),
    .hold_row_len        (hold_row_len),
    .hold_lof_time       (hold_lof_time),
    .hold_los_words      (hold_los_words),
    .hold_clear_sequence (hold_clear_sequence),
    .hold_restart        (hold_restart)
  );

  bfrm_cfg_core u_cfg_core (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .request             (cfg_request),
    .hold_descr_bypass   (hold_descr_bypass),
    .hold_b1_block       (hold_b1_block),
    .hold_row_len        (hold_row_len),
    .hold_lof_time       (hold_lof_time),
    .hold_los_words      (hold_los_words),
    .hold_clear_sequence (hold_clear_sequence),
    .hold_restart        (hold_restart),
    .acknowledge         (cfg_acknowledge),
    .cfg_valid           (cfg_valid),
    .cfg_row_len         (cfg_row_len),
    .cfg_los_words       (cfg_los_words),
    .cfg_lof_time        (cfg_lof_time),
    .cfg_descr_bypass    (cfg_descr_bypass),
    .cfg_b1_block        (cfg_b1_block),
    .cmd_b1_clear        (cmd_b1_clear)
  );

  // ==========================================================================
  // Status from the core
  // ==========================================================================

  bfrm_sts_core u_sts_core (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .request         (sts_request),
    .sts_line_oof    (sts_line_oof),
    .sts_lof         (sts_lof),
    .sts_dsk_alarm   (sts_dsk_alarm),
    .sts_dsk_locked  (sts_dsk_locked),
    .sts_lane_oof    (sts_lane_oof),
    .sts_lane_los    (sts_lane_los),
    .sts_lane_loc    (sts_lane_loc),
    .sts_b1_errors   (sts_b1_errors),
    .acknowledge     (sts_acknowledge),
    .snap_line_oof   (snap_line_oof),
    .snap_lof        (snap_lof),
    .snap_dsk_alarm  (snap_dsk_alarm),
    .snap_dsk_locked (snap_dsk_locked),
    .snap_lane_oof   (snap_lane_oof),
    .snap_lane_los   (snap_lane_los),
    .snap_lane_loc   (snap_lane_loc),
    .snap_b1_errors  (snap_b1_errors),
    .snap_lof_seen   (snap_lof_seen)
  );

  bfrm_sts_hclk u_sts_hclk (
    .hclk              (hclk),
    .rst_n             (hclk_rst_n),
    .core_in_reset     (core_in_reset),
    .acknowledge       (sts_acknowledge),
    .snap_line_oof     (snap_line_oof),
    .snap_lof          (snap_lof),
    .snap_dsk_alarm    (snap_dsk_alarm),
    .snap_dsk_locked   (snap_dsk_locked),
    .snap_lane_oof     (snap_lane_oof),
    .snap_lane_los     (snap_lane_los),
    .snap_lane_loc     (snap_lane_loc),
    .snap_b1_errors    (snap_b1_errors),
    .snap_lof_seen     (snap_lof_seen),
    .request           (sts_request),
    .status_line_oof   (status_line_oof),
    .status_lof        (status_lof),
    .status_dsk_alarm  (status_dsk_alarm),
    .status_dsk_locked (status_dsk_locked),
    .status_lane_oof   (status_lane_oof),
    .status_lane_los   (status_lane_los),
    .status_lane_loc   (status_lane_loc),
    .status_b1_errors  (status_b1_errors),
    .lof_held          (lof_held),
    .lof_seen_set      (lof_seen_set)
  );

endmodule
