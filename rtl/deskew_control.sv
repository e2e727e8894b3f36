// ============================================================================
// deskew_control.sv
// Lane alignment and row read release
// ============================================================================

module deskew_control
  import pcie_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_width,
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  lane_word_valid,
  input  logic [15:0] lane_marker,
  input  logic [7:0]  lane_word_ready,
  input  logic [7:0]  lane_marker_expired,
  input  logic [7:0]  lane_overflow,
  input  logic [15:0] row_marker,
  output logic [7:0]  lane_discard,
  output logic [7:0]  lane_take,
  output logic        read_enable,
  output logic        row_valid,
  output logic        row_mismatch,
  output logic        aligned,
  output logic        deskew_error
);

  // --------------------------------------------------------------------------
  // Lanes in use
  // --------------------------------------------------------------------------

  logic [7:0] in_use;

  always_ff @(posedge clk) begin
    case (cfg_width)
      WIDTH_X1: in_use <= 8'b0000_0001;
      WIDTH_X2: in_use <= 8'b0000_0011;
      WIDTH_X4: in_use <= 8'b0000_1111;
      default:  in_use <= 8'b1111_1111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Markers offered at the front-end outputs
  // --------------------------------------------------------------------------

  // The markers are taken from the words that are being written in this
  // cycle, so that a row can be read in the next one and the whole RAM depth
  // serves skew.

  logic [7:0] taken;
  logic       lanes_aligned;
  logic       type_set;
  logic [1:0] marker_type;

  logic       all_locked;
  logic [7:0] offered;
  logic [1:0] first_type;
  logic [7:0] take_now;

  // A fall of the lanes' lock restarts the alignment at once, so that a
  // marker in a word written from the next cycle on, once the lock stands
  // again, is taken (interface specification, section 6). A lane's lock
  // falls in the cycle that writes its last word, so the row that this word
  // completes is still read in the next cycle, and its window leaves the
  // merge three cycles after the fall. For those three cycles the merge is
  // kept aligned and a new alignment may take markers but not complete, so
  // that no row of it reaches the merge before the window still being
  // filled at the fall is dropped there.
  logic       lock_now;
  logic       lock_past;
  logic       lock_fall;
  logic [2:0] hold;
  logic       holding;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_past <= 1'b0;
    end else begin
      lock_past <= lock_now;
    end
  end

  always_comb begin
    lock_now   = &(lane_locked | ~in_use);
    lock_fall  = lock_past & ~lock_now;
    holding    = |hold;
    all_locked = cfg_enable & lock_now;
    for (int lane = 0; lane < 8; lane++) begin
      offered[lane] = in_use[lane] & lane_word_valid[lane] & ~taken[lane] &
                      (lane_marker[2*lane +: 2] != MARK_NONE);
    end
  end

  // Lowest offering lane, as a tree
  always_comb begin
    logic [7:0] valid;
    logic [1:0] kind [8];
    for (int lane = 0; lane < 8; lane++) begin
      valid[lane] = offered[lane];
      kind[lane]  = lane_marker[2*lane +: 2];
    end
    for (int level = 0; level < 3; level++) begin
      for (int node = 0; node < 4; node++) begin
        if (node < (4 >> level)) begin
          kind[node]  = valid[2*node] ? kind[2*node] : kind[2*node+1];
          valid[node] = valid[2*node] | valid[2*node+1];
        end
      end
    end
    first_type = kind[0];
  end

  // The first marker taken sets the type, and the lowest lane wins a tie.
  // Without a type, a lane takes its marker when it has the type of the
  // lowest offering lane, compared pairwise to keep the tree off this path.
  always_comb begin
    logic [7:0] lowest;
    logic       lower_offered;
    logic       same_as_lowest;
    lower_offered = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      lowest[lane]  = offered[lane] & ~lower_offered;
      lower_offered = lower_offered | offered[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      same_as_lowest = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (other <= lane) begin
          same_as_lowest = same_as_lowest |
                           (lowest[other] & (lane_marker[2*other +: 2] == lane_marker[2*lane +: 2]));
        end
      end
      if (type_set) begin
        take_now[lane] = lane_marker[2*lane +: 2] == marker_type;
      end else begin
        take_now[lane] = same_as_lowest;
      end
      take_now[lane] = take_now[lane] & ~lanes_aligned & all_locked & offered[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  logic all_taken;
  logic expired;
  logic overflowed;
  logic ready_now;
  logic mismatch_now;
  logic fault;
  logic row_kill;
  logic kill;
  logic hold_start;
  logic [2:0] hold_next;
  logic aligned_next;

  // All lanes taken, worked out apart from take_now to keep the type select
  // off this path. With no type set, every lane in use must offer in this
  // cycle, lane 0 among them, so lane 0 gives the type. A new alignment
  // does not complete while the rows of one that a fall ended are held.
  always_comb begin
    all_taken = ~lanes_aligned & all_locked & ~holding;
    for (int lane = 0; lane < 8; lane++) begin
      if (type_set) begin
        if (in_use[lane] && !taken[lane] &&
            !(offered[lane] && lane_marker[2*lane +: 2] == marker_type)) begin
          all_taken = 1'b0;
        end
      end else begin
        if (in_use[lane] && !(offered[lane] && lane_marker[2*lane +: 2] == lane_marker[1:0])) begin
          all_taken = 1'b0;
        end
      end
    end
  end

  // Rows read together must carry the same marker on every lane
  always_comb begin
    mismatch_now = 1'b0;
    for (int lane = 1; lane < 8; lane++) begin
      if (in_use[lane] && row_marker[2*lane +: 2] != row_marker[1:0]) begin
        mismatch_now = 1'b1;
      end
    end
  end

  // A lane reports expiry in the cycle after its 63rd further word, by which
  // time an alignment made in that word's cycle has already been registered.
  // The rows held after a fall of the lock are still checked, and a fault
  // among them is reported and ends them, but leaves the new alignment.
  always_comb begin
    expired    = |(lane_marker_expired & in_use);
    overflowed = |(lane_overflow & in_use);
    ready_now  = &(lane_word_ready | ~in_use);
    fault      = (lanes_aligned | holding) ? (row_mismatch | overflowed) : expired;
    row_kill   = restart | ~cfg_enable | fault;
    kill       = restart | ~cfg_enable | lock_fall | (fault & ~holding);
    hold_start = lanes_aligned & lock_fall & ~row_kill;
    hold_next  = (restart | ~cfg_enable) ? 3'd0 : {hold[1:0], hold_start};
    if (kill) begin
      aligned_next = 1'b0;
    end else if (lanes_aligned) begin
      aligned_next = 1'b1;
    end else begin
      aligned_next = all_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_aligned <= 1'b0;
      hold          <= 3'd0;
      aligned       <= 1'b0;
      taken         <= 8'd0;
      type_set      <= 1'b0;
      lane_take     <= 8'd0;
      read_enable   <= 1'b0;
      row_valid     <= 1'b0;
      row_mismatch  <= 1'b0;
      deskew_error  <= 1'b0;
    end else begin
      deskew_error  <= fault & cfg_enable & ~restart;
      row_valid     <= read_enable & ~row_kill;
      row_mismatch  <= row_valid & ~row_kill & mismatch_now;
      lanes_aligned <= aligned_next;
      hold          <= hold_next;
      aligned       <= aligned_next | (|hold_next);
      if (kill) begin
        taken       <= 8'd0;
        type_set    <= 1'b0;
        lane_take   <= 8'd0;
        // The row that the last word before a fall of the lock completes
        read_enable <= hold_start & ready_now;
      end else if (lanes_aligned) begin
        lane_take   <= 8'd0;
        read_enable <= ready_now;
      end else begin
        // At alignment every lane holds at least its marker, so a row is ready
        taken       <= taken | take_now;
        lane_take   <= take_now;
        read_enable <= all_taken;
        type_set    <= type_set | (all_locked & (|offered));
      end
    end

    // Follows the first offered marker until a lane takes one
    if (!type_set) begin
      marker_type <= first_type;
    end
  end

  assign lane_discard = ~taken;

endmodule
