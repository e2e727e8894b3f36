// ============================================================================
// lane_deskew.sv
// Per-lane deskew buffer and pointers
// ============================================================================

module lane_deskew
  import pcie_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  // Flag bits 21:20 of a lane word are used here and not stored, and bits
  // 31:22 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] in_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        discard,
  input  logic        take,
  input  logic        read_enable,
  output logic        word_ready,
  output logic        marker_expired,
  output logic        overflow,
  output logic        presented,
  output logic [63:0] row_data,
  output logic        row_skp
);

  localparam int KEPT_FLAGS = 20;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  // The RAM holds 64 words and a spare register holds one more. The spare is
  // needed at the full skew of 63 words, where the earliest lane writes its
  // next word in the cycle that reads its marker, and a register file must
  // never write the address it reads in the same cycle.

  logic [5:0]            write_pointer;
  logic [5:0]            last_write;
  logic [5:0]            read_pointer;
  logic [6:0]            unread;
  logic                  spare_valid;
  logic [31:0]           spare_data;
  logic [KEPT_FLAGS-1:0] spare_flags;

  logic                  room;
  logic                  write_enable;
  logic [31:0]           write_data;
  logic [KEPT_FLAGS-1:0] write_flags;
  logic [5:0]            read_address;
  logic [6:0]            unread_base;
  logic [6:0]            unread_next;
  logic                  spare_load;
  logic                  spare_next;
  logic                  unread_many;
  logic                  unread_one;

  always_comb begin
    unread_many  = unread > 7'd1;
    unread_one   = unread == 7'd1;
    room         = unread != 7'd64;
    write_enable = (spare_valid | in_valid) & room;
    write_data   = spare_valid ? spare_data : in_data;
    write_flags  = spare_valid ? spare_flags : in_flags[KEPT_FLAGS-1:0];

    // A take points the read side at the word written in the last cycle
    read_address = take ? last_write : read_pointer;
    unread_base  = take ? 7'd1 : unread;
    unread_next  = unread_base + 7'(write_enable) - 7'(read_enable);

    spare_load = in_valid & (spare_valid ? write_enable : ~room);
    spare_next = spare_valid ? (~write_enable | in_valid) : (in_valid & ~room);

    // Readable next cycle, written out to keep the adder off this path
    word_ready = ~discard & ((~take & unread_many) |
                             ((take | unread_one) & (write_enable | ~read_enable)) |
                             (~take & ~unread_many & ~unread_one & write_enable));
    marker_expired = ~discard & ~room;
    overflow       = ~discard & spare_valid & in_valid & ~room;
  end

  // --------------------------------------------------------------------------
  // Presented words
  // --------------------------------------------------------------------------

  // A word written now, or the held COM of the lane's next word, belongs to
  // the next row to be completed when nothing else of this lane waits to be
  // read after this cycle (a lane before its marker keeps nothing). A word of
  // a later row is not reported, as it cannot be the latest of its own row.
  logic caught_up;

  always_comb begin
    caught_up = discard | (~spare_valid & (take ? read_enable
                                                : (~unread_many & (~unread_one | read_enable))));
    presented = caught_up & ((in_valid & ~in_flags[WORD_HELD]) | in_flags[WORD_HELD_COM]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      unread        <= 7'd0;
      spare_valid   <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (discard) begin
        read_pointer <= write_pointer + 6'(write_enable);
        unread       <= 7'd0;
        spare_valid  <= 1'b0;
      end else begin
        read_pointer <= read_address + 6'(read_enable);
        unread       <= unread_next;
        spare_valid  <= spare_next;
      end
    end
    if (write_enable) begin
      last_write <= write_pointer;
    end
    if (spare_load) begin
      spare_data  <= in_data;
      spare_flags <= in_flags[KEPT_FLAGS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // RAM
  // --------------------------------------------------------------------------

  deskew_ram u_ram (
    .wclk  (clk),
    .rclk  (clk),
    .wen   (write_enable),
    .waddr (write_pointer),
    .wdata ({12'd0, write_flags, write_data}),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (row_data)
  );

  // --------------------------------------------------------------------------
  // SKP rows ahead of the read data
  // --------------------------------------------------------------------------

  // Every lane keeps a copy of its SKP marker flags, so that the merge
  // learns from registers, in the cycle that the row is read, that a lane of
  // the row carries a SKP ordered set. Any lane in use may be the one whose
  // set is missing on the others.
  logic [63:0] skp_map;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      skp_map[write_pointer] <= write_flags[WORD_MARKER_LSB +: 2] == MARK_SKP;
    end
    if (read_enable) begin
      row_skp <= skp_map[read_address];
    end
  end

endmodule
