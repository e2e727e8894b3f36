// ============================================================================
// record_builder.sv
// Record assembly, close slots, drops and event counts
// ============================================================================

module record_builder
  import pcie_rx_pkg::*;
#(
  parameter int CLOSES_PER_WINDOW = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   cfg_rate,
  input  logic [1:0]   cfg_width,
  input  logic         cfg_reverse,
  input  logic         deskew_error,

  input  logic         check_valid,
  input  logic         check_fresh,
  input  logic [255:0] check_data,
  input  logic [95:0]  check_flags,
  input  logic [63:0]  check_stamp,
  input  logic         check_padded,
  input  logic [31:0]  check_start,
  input  logic [31:0]  check_close,
  input  logic [31:0]  check_close_dllp,
  input  logic [31:0]  check_close_framing,
  input  logic [31:0]  check_close_nullified,
  input  logic [31:0]  check_close_ecrc,
  input  logic [31:0]  check_lcrc_error,
  input  logic [31:0]  check_ecrc_error,
  input  logic [31:0]  check_dllp_error,
  input  logic [5:0]   check_errors,

  output logic         rec_wr_valid,
  output logic [511:0] rec_wr_data,
  input  logic         rec_wr_ready,

  output logic [5:0]   tlp_close_inc,
  output logic [5:0]   dllp_close_inc,
  output logic [5:0]   lcrc_error_inc,
  output logic [5:0]   ecrc_error_inc,
  output logic [5:0]   dllp_crc_error_inc,
  output logic [5:0]   nullified_inc,
  output logic [5:0]   framing_error_inc,
  output logic         close_overflow,
  output logic         fifo_drop
);

  localparam int SLOTS = CLOSES_PER_WINDOW;

  // --------------------------------------------------------------------------
  // Configuration of the windows in flight
  // --------------------------------------------------------------------------

  // The configuration changes only at a restart, and the first window after
  // it is marked fresh, so it is taken up with that window.
  logic [2:0] active_rate;
  logic [1:0] active_width;
  logic       active_reverse;

  always_ff @(posedge clk) begin
    if (rst || check_valid && check_fresh) begin
      active_rate    <= cfg_rate > RATE_32G ? RATE_32G : cfg_rate;
      active_width   <= cfg_width;
      active_reverse <= cfg_reverse;
    end
  end

  // --------------------------------------------------------------------------
  // Stage R1: close ranks and counts
  // --------------------------------------------------------------------------

  // Closes before each position, saturating at three
  function automatic logic [31:0][1:0] rank_closes(logic [31:0] closes);
    logic [31:0][1:0] rank;
    logic [31:0][1:0] rank_next;
    for (int position = 0; position < 32; position++) begin
      rank[position] = position == 0 ? 2'd0 : {1'b0, closes[position - 1]};
    end
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      rank_next = rank;
      for (int position = distance + 1; position < 32; position++) begin
        logic [2:0] sum;
        sum = {1'b0, rank[position]} + {1'b0, rank[position - distance]};
        rank_next[position] = sum[2] ? 2'd3 : sum[1:0];
      end
      rank = rank_next;
    end
    return rank;
  endfunction

  logic [31:0][1:0] close_rank;
  logic [5:0]       close_count;
  logic [SLOTS-1:0][31:0] slot_select;

  always_comb begin
    close_rank  = rank_closes(check_close);
    close_count = count_ones(check_close);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int position = 0; position < 32; position++) begin
        slot_select[slot][position] = check_close[position] && close_rank[position] == 2'(slot);
      end
    end
  end

  logic                   build_valid;
  logic [SLOTS-1:0][31:0] build_select;
  logic                   build_overflow;
  logic [1:0]             build_slots;
  logic [255:0]           build_data;
  logic [127:0]           build_flags;
  logic [63:0]            build_stamp;
  logic                   build_padded;
  logic                   build_framing_error;
  logic                   build_crc_error;
  logic [31:0]            build_close_dllp;
  logic [31:0]            build_close_framing;
  logic [31:0]            build_close_nullified;
  logic [31:0]            build_close_ecrc;
  logic [31:0]            build_lcrc_error;
  logic [31:0]            build_ecrc_error;
  logic [31:0]            build_dllp_error;
  logic [31:0]            build_close_tlp;
  logic [5:0]             build_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    build_select          <= slot_select;
    build_overflow        <= close_count > 6'(SLOTS);
    build_slots           <= close_count[1:0];
    build_data            <= check_data;
    build_stamp           <= check_stamp;
    for (int position = 0; position < 32; position++) begin
      build_flags[4*position +: 4] <= {check_start[position], check_flags[3*position +: 3]};
    end
    build_padded          <= check_padded;
    build_framing_error   <= check_errors != 6'd0;
    build_crc_error       <= |(check_lcrc_error | check_ecrc_error | check_dllp_error);
    build_close_dllp      <= check_close_dllp;
    build_close_framing   <= check_close_framing;
    build_close_nullified <= check_close_nullified;
    build_close_ecrc      <= check_close_ecrc;
    build_lcrc_error      <= check_lcrc_error;
    build_ecrc_error      <= check_ecrc_error;
    build_dllp_error      <= check_dllp_error;
    build_close_tlp       <= check_close & ~check_close_dllp;
    build_errors          <= check_errors;
  end

  // --------------------------------------------------------------------------
  // Stage R2: close slots and the record
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][15:0] slot_field;
  logic             decode_error;
  logic [15:0]      header;

  always_comb begin
    slot_field = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [4:0] position;
      position = '0;
      for (int index = 0; index < 32; index++) begin
        if (build_select[slot][index]) begin
          position = position | 5'(index);
        end
      end
      slot_field[slot][SLOT_VALID]        = |build_select[slot];
      slot_field[slot][SLOT_POS_LSB +: 5] = position;
      slot_field[slot][SLOT_DLLP]         = |(build_select[slot] & build_close_dllp);
      slot_field[slot][SLOT_LCRC_ERR]     = |(build_select[slot] & build_lcrc_error);
      slot_field[slot][SLOT_ECRC_HAS]     = |(build_select[slot] & build_close_ecrc);
      slot_field[slot][SLOT_ECRC_ERR]     = |(build_select[slot] & build_ecrc_error);
      slot_field[slot][SLOT_DLLP_ERR]     = |(build_select[slot] & build_dllp_error);
      slot_field[slot][SLOT_NULLIFIED]    = |(build_select[slot] & build_close_nullified);
      slot_field[slot][SLOT_FRAMING]      = |(build_select[slot] & build_close_framing);
    end
    decode_error = 1'b0;
    for (int position = 0; position < 32; position++) begin
      decode_error = decode_error || build_flags[4*position + FLAG_ERROR];
    end

    header                     = '0;
    header[1:0]                = build_slots;
    header[HDR_RATE_LSB +: 3]  = active_rate;
    header[HDR_WIDTH_LSB +: 2] = active_width;
    header[HDR_REVERSE]        = active_reverse;
    header[HDR_DECODE_ERR]     = decode_error;
    header[HDR_FRAMING_ERR]    = build_framing_error;
    header[HDR_CRC_ERR]        = build_crc_error;
    header[HDR_PADDED]         = build_padded;
  end

  // --------------------------------------------------------------------------
  // Record offer and drops
  // --------------------------------------------------------------------------

  logic         offer_overflow;
  logic         window_dropped;
  logic         overflow_pending;
  logic         deskew_pending;
  logic [511:0] record_body;
  logic         record_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_wr_valid   <= 1'b0;
      offer_overflow <= 1'b0;
    end else begin
      rec_wr_valid   <= build_valid && !build_overflow;
      offer_overflow <= build_valid && build_overflow;
    end
  end

  always_ff @(posedge clk) begin
    record_body                       <= '0;
    record_body[255:0]                <= build_data;
    record_body[REC_FLAGS_LSB +: 128] <= build_flags;
    record_body[REC_STAMP_LSB +: 64]  <= build_stamp;
    record_body[REC_HEADER_LSB +: 16] <= header;
    for (int slot = 0; slot < SLOTS; slot++) begin
      record_body[REC_SLOTS_LSB + REC_SLOT_BITS*slot +: REC_SLOT_BITS] <= slot_field[slot];
    end
  end

  // The overflow and deskew bits cover drops and errors up to the offer itself
  always_comb begin
    rec_wr_data                                   = record_body;
    rec_wr_data[REC_HEADER_LSB + HDR_OVERFLOW]    = overflow_pending;
    rec_wr_data[REC_HEADER_LSB + HDR_DESKEW_ERR]  = deskew_pending;
  end

  assign record_taken   = rec_wr_valid && rec_wr_ready;
  assign window_dropped = rec_wr_valid && !rec_wr_ready || offer_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_pending <= 1'b0;
      deskew_pending   <= 1'b0;
      close_overflow   <= 1'b0;
      fifo_drop        <= 1'b0;
    end else begin
      overflow_pending <= window_dropped || overflow_pending && !record_taken;
      deskew_pending   <= deskew_error || deskew_pending && !record_taken;
      close_overflow   <= offer_overflow;
      fifo_drop        <= rec_wr_valid && !rec_wr_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Event counts, at most three per cycle each
  // --------------------------------------------------------------------------

  logic [5:0] count_tlp;
  logic [5:0] count_dllp;
  logic [5:0] count_lcrc;
  logic [5:0] count_ecrc;
  logic [5:0] count_dllp_crc;
  logic [5:0] count_nullified;
  logic [5:0] count_framing;

  assign count_tlp       = build_valid ? count_ones(build_close_tlp)       : 6'd0;
  assign count_dllp      = build_valid ? count_ones(build_close_dllp)      : 6'd0;
  assign count_lcrc      = build_valid ? count_ones(build_lcrc_error)      : 6'd0;
  assign count_ecrc      = build_valid ? count_ones(build_ecrc_error)      : 6'd0;
  assign count_dllp_crc  = build_valid ? count_ones(build_dllp_error)      : 6'd0;
  assign count_nullified = build_valid ? count_ones(build_close_nullified) : 6'd0;
  assign count_framing   = build_valid ? build_errors                      : 6'd0;

  count_register u_tlp_count       (.clk(clk), .rst(rst), .add(count_tlp),       .step(tlp_close_inc));
  count_register u_dllp_count      (.clk(clk), .rst(rst), .add(count_dllp),      .step(dllp_close_inc));
  count_register u_lcrc_count      (.clk(clk), .rst(rst), .add(count_lcrc),      .step(lcrc_error_inc));
  count_register u_ecrc_count      (.clk(clk), .rst(rst), .add(count_ecrc),      .step(ecrc_error_inc));
  count_register u_dllp_crc_count  (.clk(clk), .rst(rst), .add(count_dllp_crc),  .step(dllp_crc_error_inc));
  count_register u_nullified_count (.clk(clk), .rst(rst), .add(count_nullified), .step(nullified_inc));
  count_register u_framing_count   (.clk(clk), .rst(rst), .add(count_framing),   .step(framing_error_inc));

endmodule
