// ============================================================================
// register_ring.sv
// Register ring node, configuration and status registers
// ============================================================================

module register_ring #(
  parameter int CLOSES_PER_WINDOW = 2
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cfg_enable,
  output logic [2:0]  cfg_rate,
  output logic [1:0]  cfg_width,
  output logic        cfg_reverse,
  output logic        flush_req,
  output logic        restart,

  input  logic [7:0]  lane_locked,
  input  logic [23:0] lane_error_inc,
  input  logic [7:0]  lane_slip,
  input  logic        aligned,
  input  logic        deskew_error,
  input  logic        close_overflow,
  input  logic        fifo_drop,
  input  logic [5:0]  tlp_close_inc,
  input  logic [5:0]  dllp_close_inc,
  input  logic [5:0]  lcrc_error_inc,
  input  logic [5:0]  ecrc_error_inc,
  input  logic [5:0]  dllp_crc_error_inc,
  input  logic [5:0]  nullified_inc,
  input  logic [5:0]  framing_error_inc
);

  // Handshake operations
  localparam logic [1:0] OP_CONFIG   = 2'd0;
  localparam logic [1:0] OP_CLEAR    = 2'd1;
  localparam logic [1:0] OP_SNAPSHOT = 2'd2;

  // Response status
  localparam logic [1:0] STATUS_DONE     = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;
  localparam logic [1:0] STATUS_NO_REG   = 2'b10;

  // Register word addresses
  localparam logic [5:0] WORD_ID      = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_CLEAR   = 6'd2;

  localparam logic [6:0]  CONTROL_RESET = 7'h30;
  localparam logic [31:0] ID_VALUE      = {24'h505254, 4'h2, 4'(CLOSES_PER_WINDOW)};

  // Node states
  localparam logic [1:0] NODE_RECEIVE = 2'd0;
  localparam logic [1:0] NODE_EXECUTE = 2'd1;
  localparam logic [1:0] NODE_CORE    = 2'd2;
  localparam logic [1:0] NODE_SEND    = 2'd3;

  // Core handshake states
  localparam logic [1:0] CORE_IDLE  = 2'd0;
  localparam logic [1:0] CORE_FLUSH = 2'd1;
  localparam logic [1:0] CORE_ACK   = 2'd2;

  // Crossing between the ring and core domains. The payload registers are
  // written only while request is low and are read by the core only while
  // it sees request high. The snapshot is written only when the core answers
  // a request that it has seen rise, and it is held until the core sees that
  // request fall. The ring loads it on the edge at which it lowers request.
  logic        request;
  logic [1:0]  payload_op;
  logic [4:0]  payload_word;
  logic [6:0]  payload_config;
  logic        acknowledge;
  logic        running;
  logic        needs_config;
  logic [31:0] snapshot;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic [7:0]  in_data;
  logic        in_valid;
  logic        acknowledge_sync;
  logic        running_sync;
  logic        needs_config_sync;

  sync_cell #(.WIDTH(3)) u_core_state_sync (
    .clk (ring_clk),
    .d   ({acknowledge, running, needs_config}),
    .q   ({acknowledge_sync, running_sync, needs_config_sync})
  );

  // Input register
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // Frame buffer
  logic [1:0]  node_state;
  logic [2:0]  receive_count;
  logic        receive_discard;
  logic        store;
  logic        frame_complete;
  logic [7:0]  hop_byte;
  logic [7:0]  command_byte;
  logic [7:0]  address_byte;
  logic [31:0] data_word;

  assign store          = in_valid && !receive_discard && (receive_count != 3'd7) && (node_state == NODE_RECEIVE);
  assign frame_complete = store && (receive_count == 3'd6);

  // A burst that starts while a frame is held is ignored to its end, and
  // bytes beyond the seventh are ignored until valid falls.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !in_valid) begin
      receive_count   <= 3'd0;
      receive_discard <= 1'b0;
    end else begin
      if (receive_count != 3'd7) begin
        receive_count <= receive_count + 3'd1;
      end
      if (receive_count == 3'd0 && node_state != NODE_RECEIVE) begin
        receive_discard <= 1'b1;
      end
    end
  end

  // Register decode
  logic [5:0]  word;
  logic        word_aligned;
  logic        core_word;
  logic        is_write;

  assign word         = address_byte[7:2];
  assign word_aligned = address_byte[1:0] == 2'b00;
  assign core_word    = word_aligned && ((word >= 6'd3 && word <= 6'd13) || (word >= 6'd16 && word <= 6'd23));
  assign is_write     = command_byte[7];

  // Node sequence and core handshake
  logic [6:0]  control;
  logic [1:0]  frame_op;
  logic        request_frame;
  logic [2:0]  send_count;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_state     <= NODE_RECEIVE;
      control        <= CONTROL_RESET;
      request        <= 1'b0;
      request_frame  <= 1'b0;
      send_count     <= 3'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;

      // Store
      if (store) begin
        case (receive_count)
          3'd0:    hop_byte                <= in_data;
          3'd1:    command_byte            <= in_data;
          3'd2:    address_byte            <= in_data;
          3'd3:    data_word[7:0]          <= in_data;
          3'd4:    data_word[15:8]         <= in_data;
          3'd5:    data_word[23:16]        <= in_data;
          default: data_word[31:24]        <= in_data;
        endcase
      end

      case (node_state)
        NODE_RECEIVE: begin
          if (frame_complete) begin
            if (hop_byte[7]) begin
              node_state <= NODE_SEND;
            end else if (hop_byte[6:0] != 7'd0) begin
              hop_byte   <= hop_byte - 8'd1;
              node_state <= NODE_SEND;
            end else begin
              node_state <= NODE_EXECUTE;
            end
          end
        end

        NODE_EXECUTE: begin
          hop_byte[7]       <= 1'b1;
          command_byte[1:0] <= STATUS_DONE;
          node_state        <= NODE_SEND;
          if (!word_aligned) begin
            command_byte[1:0] <= STATUS_NO_REG;
            if (!is_write) begin
              data_word <= 32'd0;
            end
          end else if (word == WORD_ID) begin
            if (!is_write) begin
              data_word <= ID_VALUE;
            end
          end else if (word == WORD_CONTROL) begin
            if (is_write) begin
              control  <= data_word[6:0];
              frame_op <= OP_CONFIG;
              if (running_sync) begin
                node_state <= NODE_CORE;
              end else begin
                command_byte[1:0] <= STATUS_IN_RESET;
              end
            end else begin
              data_word <= {25'd0, control};
            end
          end else if (word == WORD_CLEAR) begin
            if (!is_write) begin
              data_word <= 32'd0;
            end else if (data_word[0]) begin
              frame_op <= OP_CLEAR;
              if (running_sync) begin
                node_state <= NODE_CORE;
              end else begin
                command_byte[1:0] <= STATUS_IN_RESET;
              end
            end
          end else if (core_word) begin
            if (!is_write) begin
              frame_op <= OP_SNAPSHOT;
              if (running_sync) begin
                node_state <= NODE_CORE;
              end else begin
                command_byte[1:0] <= STATUS_IN_RESET;
                data_word         <= 32'd0;
              end
            end
          end else begin
            command_byte[1:0] <= STATUS_NO_REG;
            if (!is_write) begin
              data_word <= 32'd0;
            end
          end
        end

        NODE_SEND: begin
          ring_out_valid <= 1'b1;
          if (send_count == 3'd6) begin
            send_count <= 3'd0;
            node_state <= NODE_RECEIVE;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end

        default: begin
        end
      endcase

      // Core handshake. A frame's operation goes first, then the fetch of
      // the configuration by a core that has left reset. A core that falls
      // back into reset ends the wait with the status for a core in reset.
      if (request) begin
        if (acknowledge_sync) begin
          request <= 1'b0;
          if (request_frame) begin
            node_state <= NODE_SEND;
            if (payload_op == OP_SNAPSHOT) begin
              data_word <= snapshot;
            end
          end
        end else if (!running_sync) begin
          request <= 1'b0;
          if (request_frame) begin
            node_state        <= NODE_SEND;
            command_byte[1:0] <= STATUS_IN_RESET;
            if (payload_op == OP_SNAPSHOT) begin
              data_word <= 32'd0;
            end
          end
        end
      end else if (!acknowledge_sync) begin
        if (node_state == NODE_CORE) begin
          if (running_sync) begin
            request        <= 1'b1;
            request_frame  <= 1'b1;
            payload_op     <= frame_op;
            payload_word   <= word[4:0];
            payload_config <= control;
          end else begin
            node_state        <= NODE_SEND;
            command_byte[1:0] <= STATUS_IN_RESET;
            if (frame_op == OP_SNAPSHOT) begin
              data_word <= 32'd0;
            end
          end
        end else if (running_sync && needs_config_sync) begin
          request        <= 1'b1;
          request_frame  <= 1'b0;
          payload_op     <= OP_CONFIG;
          payload_config <= control;
        end
      end
    end
  end

  // Snapshot steady under the ring's load. The word loaded on acknowledge
  // must be the one present when the first register of the synchronizer
  // sampled acknowledge, two ring edges earlier.
  assert property (@(posedge ring_clk) disable iff (ring_rst)
    request && acknowledge_sync && request_frame && payload_op == OP_SNAPSHOT
      |-> $stable(snapshot) && snapshot == $past(snapshot, 2))
    else $error("snapshot changed between the ring's sample of acknowledge and its load");

  // Output register
  always_ff @(posedge ring_clk) begin
    case (send_count)
      3'd0:    ring_out_data <= hop_byte;
      3'd1:    ring_out_data <= command_byte;
      3'd2:    ring_out_data <= address_byte;
      3'd3:    ring_out_data <= data_word[7:0];
      3'd4:    ring_out_data <= data_word[15:8];
      3'd5:    ring_out_data <= data_word[23:16];
      default: ring_out_data <= data_word[31:24];
    endcase
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic        request_sync;

  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Increment registers
  logic [5:0]  tlp_step;
  logic [5:0]  dllp_step;
  logic [5:0]  lcrc_step;
  logic [5:0]  ecrc_step;
  logic [5:0]  dllp_crc_step;
  logic [5:0]  nullified_step;
  logic [5:0]  framing_step;
  logic        overflow_step;
  logic        drop_step;
  logic        deskew_step;
  logic [23:0] lane_error_step;
  logic [7:0]  lane_slip_step;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tlp_step        <= 6'd0;
      dllp_step       <= 6'd0;
      lcrc_step       <= 6'd0;
      ecrc_step       <= 6'd0;
      dllp_crc_step   <= 6'd0;
      nullified_step  <= 6'd0;
      framing_step    <= 6'd0;
      overflow_step   <= 1'b0;
      drop_step       <= 1'b0;
      deskew_step     <= 1'b0;
      lane_error_step <= 24'd0;
      lane_slip_step  <= 8'd0;
    end else begin
      tlp_step        <= tlp_close_inc;
      dllp_step       <= dllp_close_inc;
      lcrc_step       <= lcrc_error_inc;
      ecrc_step       <= ecrc_error_inc;
      dllp_crc_step   <= dllp_crc_error_inc;
      nullified_step  <= nullified_inc;
      framing_step    <= framing_error_inc;
      overflow_step   <= close_overflow;
      drop_step       <= fifo_drop;
      deskew_step     <= deskew_error;
      lane_error_step <= lane_error_inc;
      lane_slip_step  <= lane_slip;
    end
  end

  // Counters
  logic        clear_counters;
  logic [31:0] tlp_count;
  logic [31:0] dllp_count;
  logic [15:0] lcrc_errors;
  logic [15:0] ecrc_errors;
  logic [15:0] dllp_crc_errors;
  logic [15:0] nullified_count;
  logic [15:0] framing_errors;
  logic [15:0] close_overflows;
  logic [15:0] fifo_drops;
  logic [15:0] deskew_errors;
  logic [15:0] lane_errors [8];
  logic [7:0]  lane_slips [8];

  saturating_counter #(.WIDTH(32), .STEP_WIDTH(6)) u_tlp_count (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (tlp_step), .count (tlp_count)
  );

  saturating_counter #(.WIDTH(32), .STEP_WIDTH(6)) u_dllp_count (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (dllp_step), .count (dllp_count)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(6)) u_lcrc_errors (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (lcrc_step), .count (lcrc_errors)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(6)) u_ecrc_errors (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (ecrc_step), .count (ecrc_errors)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(6)) u_dllp_crc_errors (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (dllp_crc_step), .count (dllp_crc_errors)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(6)) u_nullified (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (nullified_step), .count (nullified_count)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(6)) u_framing_errors (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (framing_step), .count (framing_errors)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_close_overflows (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (overflow_step), .count (close_overflows)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_fifo_drops (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (drop_step), .count (fifo_drops)
  );

  saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_deskew_errors (
    .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (deskew_step), .count (deskew_errors)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    saturating_counter #(.WIDTH(16), .STEP_WIDTH(3)) u_errors (
      .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (lane_error_step[3*lane +: 3]), .count (lane_errors[lane])
    );

    saturating_counter #(.WIDTH(8), .STEP_WIDTH(1)) u_slips (
      .clk (core_clk), .rst (core_rst), .clear (clear_counters), .step (lane_slip_step[lane]), .count (lane_slips[lane])
    );
  end

  // Sticky status
  logic        deskew_sticky;
  logic        overflow_sticky;
  logic        drop_sticky;

  always_ff @(posedge core_clk) begin
    if (core_rst || clear_counters) begin
      deskew_sticky   <= 1'b0;
      overflow_sticky <= 1'b0;
      drop_sticky     <= 1'b0;
    end else begin
      deskew_sticky   <= deskew_sticky || deskew_step;
      overflow_sticky <= overflow_sticky || overflow_step;
      drop_sticky     <= drop_sticky || drop_step;
    end
  end

  // Snapshot selection
  logic [31:0] core_register [32];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      core_register[index] = 32'd0;
    end
    core_register[3]  = {20'd0, drop_sticky, overflow_sticky, deskew_sticky, aligned, lane_locked};
    core_register[4]  = tlp_count;
    core_register[5]  = dllp_count;
    core_register[6]  = {16'd0, lcrc_errors};
    core_register[7]  = {16'd0, ecrc_errors};
    core_register[8]  = {16'd0, dllp_crc_errors};
    core_register[9]  = {16'd0, nullified_count};
    core_register[10] = {16'd0, framing_errors};
    core_register[11] = {16'd0, close_overflows};
    core_register[12] = {16'd0, fifo_drops};
    core_register[13] = {16'd0, deskew_errors};
    for (int lane = 0; lane < 8; lane++) begin
      core_register[16+lane] = {7'd0, lane_locked[lane], lane_slips[lane], lane_errors[lane]};
    end
  end

  // Configuration and handshake
  logic [1:0]  core_state;
  logic [3:0]  flush_count;
  logic        next_enable;
  logic [2:0]  next_rate;
  logic [1:0]  next_width;
  logic        next_reverse;
  logic        offered_enable;
  logic [2:0]  offered_rate;
  logic [1:0]  offered_width;
  logic        offered_reverse;
  logic        link_change;

  // Rate codes 5 to 7 act as 32 GT/s
  assign offered_enable  = payload_config[0];
  assign offered_rate    = (payload_config[3:1] > 3'd4) ? 3'd4 : payload_config[3:1];
  assign offered_width   = payload_config[5:4];
  assign offered_reverse = payload_config[6];
  assign link_change     = (offered_rate != cfg_rate) || (offered_width != cfg_width) || (offered_reverse != cfg_reverse);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state     <= CORE_IDLE;
      acknowledge    <= 1'b0;
      running        <= 1'b0;
      needs_config   <= 1'b1;
      clear_counters <= 1'b0;
      flush_req      <= 1'b0;
      restart        <= 1'b0;
      flush_count    <= 4'd0;
      cfg_enable     <= CONTROL_RESET[0];
      cfg_rate       <= CONTROL_RESET[3:1];
      cfg_width      <= CONTROL_RESET[5:4];
      cfg_reverse    <= CONTROL_RESET[6];
    end else begin
      // Stay out of the handshake after a reset until request has been seen
      // low. A request still high may be one answered before the reset,
      // whose snapshot the ring can be loading, and the ring ends it when it
      // sees running low.
      running        <= running || !request_sync;
      clear_counters <= 1'b0;
      flush_req      <= 1'b0;
      restart        <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_sync && running) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACK;
            case (payload_op)
              OP_SNAPSHOT: begin
                snapshot <= core_register[payload_word];
              end
              OP_CLEAR: begin
                clear_counters <= 1'b1;
              end
              default: begin
                needs_config <= 1'b0;
                next_enable  <= offered_enable;
                next_rate    <= offered_rate;
                next_width   <= offered_width;
                next_reverse <= offered_reverse;
                if (cfg_enable && (!offered_enable || link_change)) begin
                  flush_req   <= 1'b1;
                  flush_count <= 4'd15;
                  core_state  <= CORE_FLUSH;
                end else begin
                  restart     <= offered_enable && !cfg_enable;
                  cfg_enable  <= offered_enable;
                  cfg_rate    <= offered_rate;
                  cfg_width   <= offered_width;
                  cfg_reverse <= offered_reverse;
                end
              end
            endcase
          end
        end

        // The new configuration takes effect with restart, 16 cycles after
        // flush_req, so that the last windows are finished first.
        CORE_FLUSH: begin
          if (flush_count == 4'd0) begin
            restart     <= 1'b1;
            cfg_enable  <= next_enable;
            cfg_rate    <= next_rate;
            cfg_width   <= next_width;
            cfg_reverse <= next_reverse;
            core_state  <= CORE_ACK;
          end else begin
            flush_count <= flush_count - 4'd1;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
