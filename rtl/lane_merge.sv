// ============================================================================
// lane_merge.sv
// Row crossbar and 32-byte window assembly
// ============================================================================

module lane_merge
  import pcie_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         flush_req,
  input  logic [1:0]   cfg_width,
  input  logic         cfg_reverse,
  input  logic [63:0]  timebase,
  input  logic         presented,
  input  logic         row_valid,
  input  logic [7:0]   row_skp,
  input  logic         row_mismatch,
  input  logic         aligned,
  input  logic [511:0] row_data,
  output logic         win_valid,
  output logic [255:0] win_data,
  output logic [95:0]  win_flags,
  output logic [63:0]  win_stamp,
  output logic         win_padded,
  output logic         win_last,
  output logic         win_flush
);

  localparam logic [2:0] PADDING_FLAGS = 3'b011;

  // --------------------------------------------------------------------------
  // Static configuration
  // --------------------------------------------------------------------------

  // One-hot layout, at index 2 * width + reverse
  logic [7:0] layout;
  logic [7:0] in_use;
  logic [1:0] width;
  logic [3:0] rows_per_window;

  always_ff @(posedge clk) begin
    layout <= 8'd1 << {cfg_width, cfg_reverse};
    width  <= cfg_width;
    case (cfg_width)
      WIDTH_X1: begin
        in_use          <= 8'b0000_0001;
        rows_per_window <= 4'd8;
      end
      WIDTH_X2: begin
        in_use          <= 8'b0000_0011;
        rows_per_window <= 4'd4;
      end
      WIDTH_X4: begin
        in_use          <= 8'b0000_1111;
        rows_per_window <= 4'd2;
      end
      default: begin
        in_use          <= 8'b1111_1111;
        rows_per_window <= 4'd1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  logic [3:0] fill;
  logic       last_skp;
  logic       last_eios;
  logic       holds_padding;
  logic       successor_due;
  logic [7:0] idle_count;
  logic       idle_expired;
  logic       frozen;

  logic       accept;
  logic       drop;
  logic       complete;
  logic       timeout;
  logic       end_window;
  logic       emit;
  logic       final_window;
  logic [2:0] phase;
  logic       row_eios;
  logic       row_padded;
  logic       row_skp_any;

  // Row flags of the lanes in use. Lane 0 is in use at every width. A row
  // whose lanes do not all carry the SKP marker fails the marker check, but
  // the window before it must still end there (section 7.3 of the interface
  // specification), so a SKP on any lane in use ends it.
  always_comb begin
    row_skp_any = |(row_skp & in_use);
    row_eios   = row_data[32 + WORD_EIOS];
    row_padded = row_data[32 + WORD_PADDED];
    for (int lane = 1; lane < 8; lane++) begin
      row_eios   = row_eios | (in_use[lane] & row_data[64*lane + 32 + WORD_EIOS]);
      row_padded = row_padded | (in_use[lane] & row_data[64*lane + 32 + WORD_PADDED]);
    end
  end

  // Window ends
  always_comb begin

    drop     = row_mismatch | ~aligned;
    accept   = row_valid & ~drop & ~frozen;
    complete = fill == rows_per_window;
    timeout  = idle_expired & ~row_valid;

    end_window   = (fill != 4'd0) &
                   (complete | last_skp | last_eios | (accept & row_skp_any) | timeout | flush_req);
    emit         = end_window & ~drop & ~frozen;
    final_window = last_eios | timeout | flush_req;

    win_valid  = emit;
    win_last   = emit & final_window;
    win_padded = emit & (~complete | holds_padding);
    win_flush  = ((fill == 4'd0) | drop) & successor_due & (timeout | flush_req | drop);

    phase = emit ? 3'd0 : fill[2:0];
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      fill          <= 4'd0;
      last_skp      <= 1'b0;
      last_eios     <= 1'b0;
      successor_due <= 1'b0;
      idle_count    <= 8'd0;
      idle_expired  <= 1'b0;
      frozen        <= 1'b0;
    end else begin
      if (flush_req) begin
        frozen <= 1'b1;
      end

      if (accept) begin
        fill      <= {1'b0, phase} + 4'd1;
        last_skp  <= row_skp_any;
        last_eios <= row_eios;
      end else if (emit || drop) begin
        fill      <= 4'd0;
        last_skp  <= 1'b0;
        last_eios <= 1'b0;
      end

      if (emit) begin
        successor_due <= ~final_window;
      end else if (win_flush) begin
        successor_due <= 1'b0;
      end

      // The count is 255 in the 256th cycle without a row
      if (accept || timeout || drop || frozen || (fill == 4'd0 && !successor_due)) begin
        idle_count   <= 8'd0;
        idle_expired <= 1'b0;
      end else begin
        idle_count   <= idle_count + 8'd1;
        idle_expired <= idle_count == 8'd254;
      end
    end
    if (accept) begin
      holds_padding <= (phase != 3'd0 & holds_padding) | row_padded;
    end
  end

  // --------------------------------------------------------------------------
  // Window register
  // --------------------------------------------------------------------------

  // The RAM outputs reach this register through one select of at most eight
  // sources, set by the static layout. The group enables come from registered
  // state only, so nothing else lies on the path from the RAM.
  logic [7:0] group_load;
  logic [7:0] group_clear;
  logic [7:0] groups_next;
  logic [7:0] groups_first;

  // Groups of the next row if the window goes on, and if it starts anew
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      case (width)
        WIDTH_X1: groups_next[group] = fill[2:0] == 3'(group);
        WIDTH_X2: groups_next[group] = fill[1:0] == 2'(group / 2);
        WIDTH_X4: groups_next[group] = fill[0] == 1'(group / 4);
        default:  groups_next[group] = 1'b1;
      endcase
    end
    case (width)
      WIDTH_X1: groups_first = 8'b0000_0001;
      WIDTH_X2: groups_first = 8'b0000_0011;
      WIDTH_X4: groups_first = 8'b0000_1111;
      default:  groups_first = 8'b1111_1111;
    endcase
    group_load  = {8{accept}} & (emit ? groups_first : groups_next);
    group_clear = {8{accept & (emit | (fill == 4'd0))}} & ~group_load;
  end

  for (genvar index = 0; index < 32; index++) begin : gen_byte
    logic [7:0] candidate_data  [8];
    logic [2:0] candidate_flags [8];
    logic [7:0] data_select;
    logic [2:0] flags_select;

    // Stream byte n is symbol n / W of logical lane n % W
    for (genvar source = 0; source < 8; source++) begin : gen_source
      localparam int LANES    = 1 << (source / 2);
      localparam int LOGICAL  = index % LANES;
      localparam int SYMBOL   = (index / LANES) % 4;
      localparam int PHYSICAL = (source % 2 == 1) ? LANES - 1 - LOGICAL : LOGICAL;

      assign candidate_data[source]  = layout[source] ? row_data[64*PHYSICAL + 8*SYMBOL +: 8] : 8'd0;
      assign candidate_flags[source] = layout[source] ? row_data[64*PHYSICAL + 32 + 4*SYMBOL +: 3] : 3'd0;
    end

    always_comb begin
      data_select  = 8'd0;
      flags_select = 3'd0;
      for (int source = 0; source < 8; source++) begin
        data_select  = data_select | candidate_data[source];
        flags_select = flags_select | candidate_flags[source];
      end
    end

    always_ff @(posedge clk) begin
      if (group_load[index / 4]) begin
        win_data[8*index +: 8]  <= data_select;
        win_flags[3*index +: 3] <= flags_select;
      end else if (group_clear[index / 4]) begin
        win_data[8*index +: 8]  <= 8'd0;
        win_flags[3*index +: 3] <= PADDING_FLAGS;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stamp
  // --------------------------------------------------------------------------

  // deskew_control registers the read and the row, so a row reaches this
  // register two cycles after the write of the word that completes it, and
  // presented_time is the timebase two cycles after the latest word reported
  // for the next row. A word held for the symbol after its COM is reported
  // with its COM, so its row takes the time kept since then.
  logic [1:0]  presented_delay;
  logic [63:0] presented_time;
  logic [63:0] presented_next;

  assign presented_next = presented_delay[1] ? timebase : presented_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      presented_delay <= 2'b00;
    end else begin
      presented_delay <= {presented_delay[0], presented};
    end
    presented_time <= presented_next;
    if (accept && phase == 3'd0) begin
      win_stamp <= presented_next;
    end
  end

endmodule
