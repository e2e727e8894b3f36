// ============================================================================
// pcie_rx_tile.sv
// Eight-lane PCIe receive decode tile
// ============================================================================

module pcie_rx_tile
  import pcie_rx_pkg::*;
#(
  parameter int CLOSES_PER_WINDOW = 2
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         ts_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         ring_rst_n,
  input  logic [255:0] phy_data,
  input  logic [15:0]  phy_sync_header,
  input  logic [7:0]   phy_valid,
  output logic [511:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  input  logic [63:0]  ts_gray,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clock;
  logic fab_clock;
  logic ts_clock;
  logic ring_clock;
  logic core_rst;
  logic fab_rst;
  logic ring_rst;

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_fab_clk_mux (
    .clk_func  (fab_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  clock_mux u_ts_clk_mux (
    .clk_func  (ts_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ts_clock)
  );

  clock_mux u_ring_clk_mux (
    .clk_func  (ring_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  reset_sync u_core_reset (
    .clk         (core_clock),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  reset_sync u_fab_reset (
    .clk         (fab_clock),
    .rst_async_n (fab_rst_n),
    .test_mode   (test_mode),
    .rst         (fab_rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clock),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  assign scan_out = 16'd0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic       cfg_enable;
  logic [2:0] cfg_rate;
  logic [1:0] cfg_width;
  logic       cfg_reverse;
  logic       flush_req;
  logic       restart;
  logic [3:0] lane_count;
  logic [7:0] lane_active;
  logic [2:0] logical_lane [8];

  // Lanes in use and their logical numbers
  assign lane_count = 4'd1 << cfg_width;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_active[lane]  = cfg_enable && (4'(lane) < lane_count);
      logical_lane[lane] = cfg_reverse ? 3'(lane_count - 4'd1 - 4'(lane)) : 3'(lane);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [31:0]  word_data [8];
  logic [31:0]  word_flags [8];
  logic [7:0]   word_valid;
  logic [7:0]   lane_locked;
  logic [23:0]  lane_error_inc;
  logic [7:0]   lane_slip;
  logic [15:0]  lane_marker;
  logic [7:0]   lane_discard;
  logic [7:0]   lane_take;
  logic [7:0]   lane_word_ready;
  logic [7:0]   lane_marker_expired;
  logic [7:0]   lane_overflow;
  logic [7:0]   lane_presented;
  logic         word_presented;
  logic         deskew_read_enable;
  logic [511:0] row_data;
  logic [15:0]  row_marker;
  logic [7:0]   status_locked;
  logic [23:0]  status_errors;
  logic [7:0]   status_slips;
  logic [7:0]   lane_row_skp;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic lane_clock;

    // The gate is also open during the core reset so that a lane that is
    // not in use is still reset.
    clock_gate u_clock_gate (
      .clk         (core_clock),
      .enable      (lane_active[lane] || core_rst),
      .test_enable (scan_en),
      .gclk        (lane_clock)
    );

    lane_front_end #(.LANE(lane)) u_front_end (
      .clk              (lane_clock),
      .rst              (core_rst),
      .restart          (restart),
      .cfg_rate         (cfg_rate),
      .cfg_active       (lane_active[lane]),
      .cfg_logical_lane (logical_lane[lane]),
      .phy_data         (phy_data[32*lane +: 32]),
      .phy_sync_header  (phy_sync_header[2*lane +: 2]),
      .phy_valid        (phy_valid[lane]),
      .word_valid       (word_valid[lane]),
      .word_data        (word_data[lane]),
      .word_flags       (word_flags[lane]),
      .locked           (lane_locked[lane]),
      .error_inc        (lane_error_inc[3*lane +: 3]),
      .slip             (lane_slip[lane])
    );

    lane_deskew u_deskew (
      .clk            (lane_clock),
      .rst            (core_rst),
      .in_valid       (word_valid[lane]),
      .in_data        (word_data[lane]),
      .in_flags       (word_flags[lane]),
      .discard        (lane_discard[lane]),
      .take           (lane_take[lane]),
      .read_enable    (deskew_read_enable),
      .word_ready     (lane_word_ready[lane]),
      .marker_expired (lane_marker_expired[lane]),
      .overflow       (lane_overflow[lane]),
      .presented      (lane_presented[lane]),
      .row_data       (row_data[64*lane +: 64]),
      .row_skp        (lane_row_skp[lane])
    );

    assign lane_marker[2*lane +: 2] = word_flags[lane][WORD_MARKER_LSB +: 2];
    assign row_marker[2*lane +: 2]  = row_data[64*lane + 32 + WORD_MARKER_LSB +: 2];

    // A gated lane holds its outputs, so they are masked for the registers
    assign status_locked[lane]         = lane_active[lane] && lane_locked[lane];
    assign status_errors[3*lane +: 3]  = lane_active[lane] ? lane_error_inc[3*lane +: 3] : 3'd0;
    assign status_slips[lane]          = lane_active[lane] && lane_slip[lane];
  end

  assign word_presented = |(lane_presented & lane_active);

  // ==========================================================================
  // Alignment and merge
  // ==========================================================================

  logic         row_valid;
  logic         row_mismatch;
  logic         aligned;
  logic         deskew_error;
  logic [63:0]  timebase;
  logic         win_valid;
  logic [255:0] win_data;
  logic [95:0]  win_flags;
  logic [63:0]  win_stamp;
  logic         win_padded;
  logic         win_last;
  logic         win_flush;

  deskew_control u_deskew_control (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .restart             (restart),
    .cfg_enable          (cfg_enable),
    .cfg_width           (cfg_width),
    .lane_locked         (lane_locked),
    .lane_word_valid     (word_valid),
    .lane_marker         (lane_marker),
    .lane_word_ready     (lane_word_ready),
    .lane_marker_expired (lane_marker_expired),
    .lane_overflow       (lane_overflow),
    .row_marker          (row_marker),
    .lane_discard        (lane_discard),
    .lane_take           (lane_take),
    .read_enable         (deskew_read_enable),
    .row_valid           (row_valid),
    .row_mismatch        (row_mismatch),
    .aligned             (aligned),
    .deskew_error        (deskew_error)
  );

  lane_merge u_lane_merge (
    .clk          (core_clock),
    .rst          (core_rst),
    .restart      (restart),
    .flush_req    (flush_req),
    .cfg_width    (cfg_width),
    .cfg_reverse  (cfg_reverse),
    .timebase     (timebase),
    .presented    (word_presented),
    .row_valid    (row_valid),
    .row_skp      (lane_row_skp),
    .row_mismatch (row_mismatch),
    .aligned      (aligned),
    .row_data     (row_data),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_flags    (win_flags),
    .win_stamp    (win_stamp),
    .win_padded   (win_padded),
    .win_last     (win_last),
    .win_flush    (win_flush)
  );

  timebase_sync u_timebase_sync (
    .ts_clk   (ts_clock),
    .ts_gray  (ts_gray),
    .core_clk (core_clock),
    .core_rst (core_rst),
    .timebase (timebase)
  );

  // ==========================================================================
  // Framing, checks and records
  // ==========================================================================

  logic [5:0]   tlp_close_inc;
  logic [5:0]   dllp_close_inc;
  logic [5:0]   lcrc_error_inc;
  logic [5:0]   ecrc_error_inc;
  logic [5:0]   dllp_crc_error_inc;
  logic [5:0]   nullified_inc;
  logic [5:0]   framing_error_inc;
  logic         close_overflow;
  logic         fifo_drop;
  logic         rec_wr_valid;
  logic [511:0] rec_wr_data;
  logic         rec_wr_ready;
  logic         frame_valid;
  logic         frame_fresh;
  logic         frame_symbols;
  logic [255:0] frame_data;
  logic [95:0]  frame_flags;
  logic [63:0]  frame_stamp;
  logic         frame_padded;
  logic [31:0]  frame_start;
  logic [31:0]  frame_close;
  logic [31:0]  frame_close_dllp;
  logic [31:0]  frame_close_framing;
  logic [31:0]  frame_close_nullified;
  logic [31:0]  frame_close_ecrc;
  logic [5:0]   frame_errors;
  logic [31:0]  frame_lcrc_mask;
  logic [31:0]  frame_sequence_high;
  logic [31:0]  frame_lcrc_invert;
  logic [31:0]  frame_ecrc_mask;
  logic [31:0]  frame_ecrc_invert;
  logic [31:0]  frame_force_type;
  logic [31:0]  frame_force_poison;
  logic         frame_first_valid;
  logic [4:0]   frame_first_close;
  logic         frame_first_carried;
  logic         frame_second_valid;
  logic [4:0]   frame_second_close;
  logic         frame_open_valid;
  logic         frame_open_carried;
  logic         check_valid;
  logic         check_fresh;
  logic [255:0] check_data;
  logic [95:0]  check_flags;
  logic [63:0]  check_stamp;
  logic         check_padded;
  logic [31:0]  check_start;
  logic [31:0]  check_close;
  logic [31:0]  check_close_dllp;
  logic [31:0]  check_close_framing;
  logic [31:0]  check_close_nullified;
  logic [31:0]  check_close_ecrc;
  logic [31:0]  check_lcrc_error;
  logic [31:0]  check_ecrc_error;
  logic [31:0]  check_dllp_error;
  logic [5:0]   check_errors;

  framer #(.CLOSES_PER_WINDOW(CLOSES_PER_WINDOW)) u_framer (
    .clk                   (core_clock),
    .rst                   (core_rst),
    .restart               (restart),
    .cfg_rate              (cfg_rate),
    .win_valid             (win_valid),
    .win_data              (win_data),
    .win_flags             (win_flags),
    .win_stamp             (win_stamp),
    .win_padded            (win_padded),
    .win_last              (win_last),
    .win_flush             (win_flush),
    .frame_valid           (frame_valid),
    .frame_fresh           (frame_fresh),
    .frame_symbols         (frame_symbols),
    .frame_data            (frame_data),
    .frame_flags           (frame_flags),
    .frame_stamp           (frame_stamp),
    .frame_padded          (frame_padded),
    .frame_start           (frame_start),
    .frame_close           (frame_close),
    .frame_close_dllp      (frame_close_dllp),
    .frame_close_framing   (frame_close_framing),
    .frame_close_nullified (frame_close_nullified),
    .frame_close_ecrc      (frame_close_ecrc),
    .frame_errors          (frame_errors),
    .frame_lcrc_mask       (frame_lcrc_mask),
    .frame_sequence_high   (frame_sequence_high),
    .frame_lcrc_invert     (frame_lcrc_invert),
    .frame_ecrc_mask       (frame_ecrc_mask),
    .frame_ecrc_invert     (frame_ecrc_invert),
    .frame_force_type      (frame_force_type),
    .frame_force_poison    (frame_force_poison),
    .frame_first_valid     (frame_first_valid),
    .frame_first_close     (frame_first_close),
    .frame_first_carried   (frame_first_carried),
    .frame_second_valid    (frame_second_valid),
    .frame_second_close    (frame_second_close),
    .frame_open_valid      (frame_open_valid),
    .frame_open_carried    (frame_open_carried)
  );

  crc_check #(.CLOSES_PER_WINDOW(CLOSES_PER_WINDOW)) u_crc_check (
    .clk                   (core_clock),
    .rst                   (core_rst),
    .frame_valid           (frame_valid),
    .frame_fresh           (frame_fresh),
    .frame_symbols         (frame_symbols),
    .frame_data            (frame_data),
    .frame_flags           (frame_flags),
    .frame_stamp           (frame_stamp),
    .frame_padded          (frame_padded),
    .frame_start           (frame_start),
    .frame_close           (frame_close),
    .frame_close_dllp      (frame_close_dllp),
    .frame_close_framing   (frame_close_framing),
    .frame_close_nullified (frame_close_nullified),
    .frame_close_ecrc      (frame_close_ecrc),
    .frame_errors          (frame_errors),
    .frame_lcrc_mask       (frame_lcrc_mask),
    .frame_sequence_high   (frame_sequence_high),
    .frame_lcrc_invert     (frame_lcrc_invert),
    .frame_ecrc_mask       (frame_ecrc_mask),
    .frame_ecrc_invert     (frame_ecrc_invert),
    .frame_force_type      (frame_force_type),
    .frame_force_poison    (frame_force_poison),
    .frame_first_valid     (frame_first_valid),
    .frame_first_close     (frame_first_close),
    .frame_first_carried   (frame_first_carried),
    .frame_second_valid    (frame_second_valid),
    .frame_second_close    (frame_second_close),
    .frame_open_valid      (frame_open_valid),
    .frame_open_carried    (frame_open_carried),
    .check_valid           (check_valid),
    .check_fresh           (check_fresh),
    .check_data            (check_data),
    .check_flags           (check_flags),
    .check_stamp           (check_stamp),
    .check_padded          (check_padded),
    .check_start           (check_start),
    .check_close           (check_close),
    .check_close_dllp      (check_close_dllp),
    .check_close_framing   (check_close_framing),
    .check_close_nullified (check_close_nullified),
    .check_close_ecrc      (check_close_ecrc),
    .check_lcrc_error      (check_lcrc_error),
    .check_ecrc_error      (check_ecrc_error),
    .check_dllp_error      (check_dllp_error),
    .check_errors          (check_errors)
  );

  record_builder #(.CLOSES_PER_WINDOW(CLOSES_PER_WINDOW)) u_record_builder (
    .clk                   (core_clock),
    .rst                   (core_rst),
    .cfg_rate              (cfg_rate),
    .cfg_width             (cfg_width),
    .cfg_reverse           (cfg_reverse),
    .deskew_error          (deskew_error),
    .check_valid           (check_valid),
    .check_fresh           (check_fresh),
    .check_data            (check_data),
    .check_flags           (check_flags),
    .check_stamp           (check_stamp),
    .check_padded          (check_padded),
    .check_start           (check_start),
    .check_close           (check_close),
    .check_close_dllp      (check_close_dllp),
    .check_close_framing   (check_close_framing),
    .check_close_nullified (check_close_nullified),
    .check_close_ecrc      (check_close_ecrc),
    .check_lcrc_error      (check_lcrc_error),
    .check_ecrc_error      (check_ecrc_error),
    .check_dllp_error      (check_dllp_error),
    .check_errors          (check_errors),
    .rec_wr_valid          (rec_wr_valid),
    .rec_wr_data           (rec_wr_data),
    .rec_wr_ready          (rec_wr_ready),
    .tlp_close_inc         (tlp_close_inc),
    .dllp_close_inc        (dllp_close_inc),
    .lcrc_error_inc        (lcrc_error_inc),
    .ecrc_error_inc        (ecrc_error_inc),
    .dllp_crc_error_inc    (dllp_crc_error_inc),
    .nullified_inc         (nullified_inc),
    .framing_error_inc     (framing_error_inc),
    .close_overflow        (close_overflow),
    .fifo_drop             (fifo_drop)
  );

  record_fifo u_record_fifo (
    .core_clk        (core_clock),
    .core_rst        (core_rst),
    .rec_wr_valid    (rec_wr_valid),
    .rec_wr_data     (rec_wr_data),
    .rec_wr_ready    (rec_wr_ready),
    .fab_clk         (fab_clock),
    .fab_rst         (fab_rst),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  register_ring #(.CLOSES_PER_WINDOW(CLOSES_PER_WINDOW)) u_register_ring (
    .ring_clk           (ring_clock),
    .ring_rst           (ring_rst),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .core_clk           (core_clock),
    .core_rst           (core_rst),
    .cfg_enable         (cfg_enable),
    .cfg_rate           (cfg_rate),
    .cfg_width          (cfg_width),
    .cfg_reverse        (cfg_reverse),
    .flush_req          (flush_req),
    .restart            (restart),
    .lane_locked        (status_locked),
    .lane_error_inc     (status_errors),
    .lane_slip          (status_slips),
    .aligned            (aligned),
    .deskew_error       (deskew_error),
    .close_overflow     (close_overflow),
    .fifo_drop          (fifo_drop),
    .tlp_close_inc      (tlp_close_inc),
    .dllp_close_inc     (dllp_close_inc),
    .lcrc_error_inc     (lcrc_error_inc),
    .ecrc_error_inc     (ecrc_error_inc),
    .dllp_crc_error_inc (dllp_crc_error_inc),
    .nullified_inc      (nullified_inc),
    .framing_error_inc  (framing_error_inc)
  );

endmodule
