// ============================================================================
// descrambler_gen1.sv
// 8b/10b descrambler and ordered-set tracker
// ============================================================================

module descrambler_gen1 (
  input  logic       clk,
  input  logic       clear,
  input  logic       symbol_valid,
  input  logic [7:0] symbol_data,
  input  logic       symbol_control,
  input  logic       symbol_error,
  input  logic       symbol_violation,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_control,
  output logic       out_error,
  output logic       out_ordered_set,
  output logic       out_eios,
  output logic       out_com,
  output logic       out_skp,
  output logic [1:0] out_resolve_kind
);

  // Control symbols
  localparam logic [7:0] SYMBOL_COM = 8'hBC;
  localparam logic [7:0] SYMBOL_SKP = 8'h1C;
  localparam logic [7:0] SYMBOL_IDL = 8'h7C;
  localparam logic [7:0] SYMBOL_EIE = 8'hFC;
  localparam logic [7:0] SYMBOL_FTS = 8'h3C;
  localparam logic [7:0] SYMBOL_PAD = 8'hF7;

  // Kind of the set that a COM opened, as reported with the next symbol
  localparam logic [1:0] RESOLVE_OTHER = 2'd0;
  localparam logic [1:0] RESOLVE_SKP   = 2'd1;
  localparam logic [1:0] RESOLVE_EIOS  = 2'd2;

  typedef enum logic [2:0] {
    SET_NONE,
    SET_PENDING,
    SET_SKP,
    SET_EIOS,
    SET_EIEOS,
    SET_FTS,
    SET_TRAINING
  } set_kind_t;

  // --------------------------------------------------------------------------
  // Scrambler advance by one symbol
  // --------------------------------------------------------------------------

  function automatic logic [23:0] advance(input logic [15:0] state);
    logic [15:0] shifter;
    logic [7:0]  key;
    shifter = state;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      key[bit_index] = shifter[15];
      shifter = {shifter[14:0], 1'b0} ^ (shifter[15] ? 16'h0039 : 16'h0000);
    end
    return {key, shifter};
  endfunction

  // XOR masks of the one-symbol advance, worked out at elaboration
  function automatic logic [24*16-1:0] advance_masks();
    logic [24*16-1:0] masks;
    logic [23:0]       image;
    masks = '0;
    for (int source = 0; source < 16; source++) begin
      image = advance(16'(1) << source);
      for (int target = 0; target < 24; target++) begin
        masks[16*target + source] = image[target];
      end
    end
    return masks;
  endfunction

  localparam logic [24*16-1:0] ADVANCE_MASKS = advance_masks();

  // --------------------------------------------------------------------------
  // Ordered-set tracking
  // --------------------------------------------------------------------------

  set_kind_t   set_kind;
  logic [4:0]  set_count;
  logic [15:0] lfsr;

  set_kind_t   kind_next;
  logic [4:0]  count_next;
  set_kind_t   symbol_kind;
  logic        is_com;
  logic        is_skp;
  logic        ordered_set;
  logic        skp_drop;
  logic [1:0]  resolve_kind;
  logic [4:0]  set_length;
  logic [23:0] step;
  logic [7:0]  data;

  always_comb begin
    // A symbol with a decode error is taken as data by the scrambler and
    // the set tracking, even when it decodes to COM or SKP
    is_com       = symbol_control & ~symbol_error & (symbol_data == SYMBOL_COM);
    is_skp       = symbol_control & ~symbol_error & (symbol_data == SYMBOL_SKP);
    kind_next    = set_kind;
    count_next   = set_count;
    symbol_kind  = SET_NONE;
    ordered_set  = 1'b0;
    skp_drop     = 1'b0;
    resolve_kind = RESOLVE_OTHER;

    case (set_kind)
      SET_EIOS, SET_FTS: set_length = 5'd4;
      default:           set_length = 5'd16;
    endcase

    if (is_com) begin
      kind_next   = SET_PENDING;
      count_next  = 5'd1;
      symbol_kind = SET_PENDING;
      ordered_set = 1'b1;
    end else if (set_kind == SET_PENDING) begin
      count_next = 5'd2;
      if (symbol_error) begin
        kind_next = SET_NONE;
      end else if (!symbol_control) begin
        kind_next = SET_TRAINING;
      end else begin
        case (symbol_data)
          SYMBOL_SKP: kind_next = SET_SKP;
          SYMBOL_IDL: kind_next = SET_EIOS;
          SYMBOL_EIE: kind_next = SET_EIEOS;
          SYMBOL_FTS: kind_next = SET_FTS;
          SYMBOL_PAD: kind_next = SET_TRAINING;
          default:    kind_next = SET_NONE;
        endcase
      end
      symbol_kind = kind_next;
      ordered_set = kind_next != SET_NONE;
      skp_drop    = kind_next == SET_SKP;
      if (kind_next == SET_SKP) begin
        resolve_kind = RESOLVE_SKP;
      end else if (kind_next == SET_EIOS) begin
        resolve_kind = RESOLVE_EIOS;
      end
    end else if (set_kind == SET_SKP) begin
      if (is_skp) begin
        symbol_kind = SET_SKP;
        ordered_set = 1'b1;
        skp_drop    = 1'b1;
      end else begin
        kind_next = SET_NONE;
      end
    end else if (set_kind != SET_NONE) begin
      symbol_kind = set_kind;
      ordered_set = 1'b1;
      count_next  = set_count + 5'd1;
      if (count_next == set_length) begin
        kind_next = SET_NONE;
      end
    end

    // Descramble data outside ordered sets; a data symbol within a set (TS1,
    // TS2, the EIEOS's last symbol) is sent unscrambled, though the LFSR
    // still advances for it. A code violation stays 00h.
    for (int target = 0; target < 24; target++) begin
      step[target] = ^(lfsr & ADVANCE_MASKS[16*target +: 16]);
    end
    data = symbol_data;
    if (!symbol_control && !symbol_violation && !ordered_set) begin
      data = symbol_data ^ step[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      set_kind  <= SET_NONE;
      set_count <= 5'd0;
      lfsr      <= 16'hFFFF;
      out_valid <= 1'b0;
    end else begin
      out_valid <= symbol_valid;
      if (symbol_valid) begin
        set_kind  <= kind_next;
        set_count <= count_next;
        if (is_com) begin
          lfsr <= 16'hFFFF;
        end else if (!is_skp) begin
          lfsr <= step[15:0];
        end
      end
    end
    out_data         <= data;
    out_control      <= symbol_control;
    out_error        <= symbol_error;
    out_ordered_set  <= ordered_set;
    out_eios         <= symbol_kind == SET_EIOS;
    out_com          <= is_com;
    out_skp          <= skp_drop;
    out_resolve_kind <= resolve_kind;
  end

endmodule
