// ===========================================================================
// pcie_rx_tile_tb.sv
// Self-checking top-level testbench of pcie_rx_tile
// ===========================================================================

module pcie_rx_tile_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PHY_LINES_MAX    = 65536;
  localparam int SCRIPT_STEPS_MAX = 1024;
  localparam int RECORDS_MAX      = 32768;

  localparam int STAMP_SPAN       = 64;
  localparam int WATCHDOG_CYCLES  = 5000;
  localparam int RING_TIMEOUT     = 200;
  localparam int RING_LATENCY_MAX = 65;
  localparam int PASS_LATENCY_MAX = 5;
  localparam int RAW_QUIET_CYCLES = 100;
  localparam int END_DRAIN_CYCLES = 100;
  localparam int MEASURE_DRAIN    = 1000;
  localparam int ERRORS_MAX       = 20;

  localparam logic [63:0] TIMEBASE_START = 64'h0000_0001_0000_0000;

  localparam logic [7:0] OP_RING_WRITE    = 8'h01;
  localparam logic [7:0] OP_RING_READ     = 8'h02;
  localparam logic [7:0] OP_CORE_RESET    = 8'h03;
  localparam logic [7:0] OP_FAB_RESET     = 8'h04;
  localparam logic [7:0] OP_RING_RESET    = 8'h05;
  localparam logic [7:0] OP_READY_MODE    = 8'h06;
  localparam logic [7:0] OP_MEASURE_START = 8'h07;
  localparam logic [7:0] OP_MEASURE_STOP  = 8'h08;
  localparam logic [7:0] OP_WAIT_RECORDS  = 8'h09;
  localparam logic [7:0] OP_RING_FRAME    = 8'h0A;
  localparam logic [7:0] OP_RESET_ACCESS  = 8'h0B;
  localparam logic [7:0] OP_RING_PASS     = 8'h0C;
  localparam logic [7:0] OP_RING_TRAILING = 8'h0D;
  localparam logic [7:0] OP_RING_OVERLAP  = 8'h0E;
  localparam logic [7:0] OP_RING_RANGE    = 8'h0F;
  localparam logic [7:0] OP_END           = 8'hFF;

  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_FAB  = 2;
  localparam int DOMAIN_RING = 3;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         core_clk        = 1'b0;
  logic         fab_clk         = 1'b0;
  logic         ts_clk          = 1'b0;
  logic         ring_clk        = 1'b0;
  logic         scan_clk        = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         fab_rst_n       = 1'b0;
  logic         ring_rst_n      = 1'b0;
  logic [255:0] phy_data        = '0;
  logic [15:0]  phy_sync_header = '0;
  logic [7:0]   phy_valid       = '0;
  logic [511:0] rec_data;
  logic         rec_valid;
  logic         rec_ready       = 1'b1;
  logic [63:0]  ts_gray         = TIMEBASE_START ^ (TIMEBASE_START >> 1);
  logic [7:0]   ring_in_data    = '0;
  logic         ring_in_valid   = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [15:0]  scan_in         = '0;
  logic [15:0]  scan_out;

  pcie_rx_tile dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .ts_clk          (ts_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .ring_rst_n      (ring_rst_n),
    .phy_data        (phy_data),
    .phy_sync_header (phy_sync_header),
    .phy_valid       (phy_valid),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .ts_gray         (ts_gray),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string test_name      = "";
  bit    run_finished   = 1'b0;
  int    error_count    = 0;
  int    step_index     = 0;
  int    step_count     = 0;
  int    watchdog_cycle = 0;

  logic [279:0] phy_lines   [PHY_LINES_MAX];
  logic [127:0] script      [SCRIPT_STEPS_MAX];
  logic [511:0] records     [RECORDS_MAX];
  logic [63:0]  record_info [RECORDS_MAX];
  bit           record_taken [RECORDS_MAX];
  int           phy_count     = 0;
  int           record_count  = 0;
  int           last_required = -1;

  int core_cycle       = -1;
  int records_received = 0;
  int expected_index   = 0;
  int records_skipped  = 0;
  int ring_accesses    = 0;
  bit measuring        = 1'b0;
  int measured_records = 0;
  int measure_start    = 0;
  int measure_stop     = 0;

  task automatic finish_run();
    if (run_finished) return;
    run_finished = 1'b1;
    $display("test=%s: %0d of %0d steps, %0d records received, %0d of %0d expected matched (%0d may-be-lost not seen), %0d ring accesses, %0d core cycles, %0d errors",
             test_name, step_index, step_count, records_received, expected_index - records_skipped,
             record_count, records_skipped, ring_accesses, core_cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    if (run_finished) return;
    error_count++;
    $display("ERROR: %s (core cycle %0d, %0t ps)", message, core_cycle, $time);
    if (error_count >= ERRORS_MAX) begin
      $display("ERROR: too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic fail_now(string message);
    if (run_finished) return;
    error_count++;
    $display("ERROR: %s (core cycle %0d, %0t ps)", message, core_cycle, $time);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The core period comes from +period_ns, and every other time of the run
  // scales with it so that the cases keep their cycle alignment.
  real period_scale  = 1.0;
  bit  clocks_ready  = 1'b0;

  // Periods
  int unsigned core_period  = 1000;
  int unsigned fab_period   = 909;
  int unsigned ts_period    = 4000;
  int unsigned ring_period  = 10000;
  int unsigned scan_period  = 10000;

  // First rising edges, spread so that no two clocks share an edge early on
  int unsigned core_first   = 300;
  int unsigned fab_first    = 170;
  int unsigned ts_first     = 1130;
  int unsigned ring_first   = 3700;
  int unsigned scan_first   = 6100;

  // Reset release and core cycle 0
  int unsigned reset_release = 100000;
  int unsigned cycle_zero    = 120000;

  // Input delays after the edge, and output sample leads before it
  int unsigned phy_delay     = 200;
  int unsigned ready_delay   = 200;
  int unsigned ts_delay      = 500;
  int unsigned ring_delay    = 2000;
  int unsigned fab_lead      = 20;
  int unsigned ring_lead     = 100;

  function automatic int unsigned scaled(int unsigned picoseconds);
    return int'($rtoi(real'(picoseconds) * period_scale + 0.5));
  endfunction

  task automatic set_times();
    real period_ns;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        $display("ERROR: +period_ns=%f is not a period", period_ns);
        period_ns = 1.0;
        error_count++;
      end
    end
    period_scale  = period_ns / 1.0;
    core_period   = scaled(core_period);
    fab_period    = scaled(fab_period);
    ts_period     = scaled(ts_period);
    ring_period   = scaled(ring_period);
    scan_period   = scaled(scan_period);
    core_first    = scaled(core_first);
    fab_first     = scaled(fab_first);
    ts_first      = scaled(ts_first);
    ring_first    = scaled(ring_first);
    scan_first    = scaled(scan_first);
    reset_release = scaled(reset_release);
    cycle_zero    = scaled(cycle_zero);
    phy_delay     = scaled(phy_delay);
    ready_delay   = scaled(ready_delay);
    ts_delay      = scaled(ts_delay);
    ring_delay    = scaled(ring_delay);
    fab_lead      = scaled(fab_lead);
    ring_lead     = scaled(ring_lead);
  endtask

  event fab_sample;
  event ring_sample;

  initial begin : core_clock
    wait (clocks_ready);
    #(core_first);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  // Outputs are sampled just ahead of the edge that moves them, as a fabric
  // or ring master register would see them.
  initial begin : fab_clock
    wait (clocks_ready);
    #(fab_first - fab_lead);
    forever begin
      -> fab_sample;
      #(fab_lead);
      fab_clk = 1'b1;
      #(fab_period / 2);
      fab_clk = 1'b0;
      #(fab_period - fab_period / 2 - fab_lead);
    end
  end

  initial begin : ts_clock
    wait (clocks_ready);
    #(ts_first);
    forever begin
      ts_clk = 1'b1;
      #(ts_period / 2);
      ts_clk = 1'b0;
      #(ts_period - ts_period / 2);
    end
  end

  initial begin : ring_clock
    wait (clocks_ready);
    #(ring_first - ring_lead);
    forever begin
      -> ring_sample;
      #(ring_lead);
      ring_clk = 1'b1;
      #(ring_period / 2);
      ring_clk = 1'b0;
      #(ring_period - ring_period / 2 - ring_lead);
    end
  end

  initial begin : scan_clock
    wait (clocks_ready);
    #(scan_first);
    forever begin
      scan_clk = 1'b1;
      #(scan_period / 2);
      scan_clk = 1'b0;
      #(scan_period - scan_period / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Timebase
  // ---------------------------------------------------------------------------

  logic [63:0] ts_count = TIMEBASE_START;

  always @(posedge ts_clk) begin
    #(ts_delay);
    ts_count = ts_count + 64'd1;
    ts_gray  = ts_count ^ (ts_count >> 1);
  end

  // ---------------------------------------------------------------------------
  // Domain edges
  // ---------------------------------------------------------------------------

  event core_tick;
  event fab_tick;
  event ring_tick;

  int  fab_edges          = 0;
  int  ring_edges         = 0;
  int  core_since_release = 0;
  int  fab_since_release  = 0;
  int  fab_since_assert   = 0;
  int  ring_since_release = 0;
  bit  checking           = 1'b0;
  time core_tick_time     = 0;

  logic [63:0] ts_history [$];

  always @(posedge core_clk) begin
    if ($time > time'(cycle_zero)) begin
      core_cycle++;
      checking = 1'b1;
      ts_history.push_back(ts_count);
    end
    core_since_release = core_rst_n ? core_since_release + 1 : 0;
    check_stamps();
    if (checking && core_cycle > watchdog_cycle && !run_finished)
      fail_now($sformatf("watchdog time-out at script step %0d (opcode %h), %0d records received, next expected %0d of %0d",
                         step_index, script[step_index][95:88], records_received, expected_index, record_count));
    core_tick_time = $time;
    -> core_tick;
    #(phy_delay);
    if (core_cycle >= 0 && core_cycle < phy_count) begin
      phy_valid       = phy_lines[core_cycle][279:272];
      phy_sync_header = phy_lines[core_cycle][271:256];
      phy_data        = phy_lines[core_cycle][255:0];
    end else begin
      phy_valid       = '0;
      phy_sync_header = '0;
      phy_data        = '0;
    end
  end

  always @(posedge fab_clk) begin
    fab_edges++;
    fab_since_release = fab_rst_n ? fab_since_release + 1 : 0;
    fab_since_assert  = fab_rst_n ? 0 : fab_since_assert + 1;
    -> fab_tick;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_since_release = ring_rst_n ? ring_since_release + 1 : 0;
    -> ring_tick;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each reset is asserted and released half a period after an edge of its
  // own clock, so the release meets the synchronizer's setup and the next
  // edge counts as edge 1. A core reset can wait some core edges before it
  // falls, so that it meets a ring access that starts in the same cycle.
  bit core_reset_busy        = 1'b0;
  bit fab_reset_busy         = 1'b0;
  bit ring_reset_busy        = 1'b0;
  bit core_reset_seen        = 1'b0;
  bit fab_reset_seen         = 1'b0;
  bit ring_reset_seen        = 1'b0;
  bit fab_reset_since_sample = 1'b0;

  initial begin : power_on_reset
    wait (clocks_ready);
    #(reset_release);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
  end

  event core_reset_start;
  event fab_reset_start;
  event ring_reset_start;
  int   core_reset_cycles = 0;
  int   core_reset_delay  = 0;
  int   fab_reset_cycles  = 0;
  int   ring_reset_cycles = 0;

  always @(core_reset_start) begin
    repeat (core_reset_delay) @(core_tick);
    #(core_period / 2);
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(core_tick);
    #(core_period / 2);
    core_rst_n = 1'b1;
    core_reset_busy = 1'b0;
  end

  always @(fab_reset_start) begin
    @(fab_tick);
    #(fab_period / 2);
    fab_rst_n = 1'b0;
    fab_reset_since_sample = 1'b1;
    repeat (fab_reset_cycles) @(fab_tick);
    #(fab_period / 2);
    fab_rst_n = 1'b1;
    fab_reset_busy = 1'b0;
  end

  always @(ring_reset_start) begin
    @(ring_tick);
    #(ring_period / 2);
    ring_rst_n = 1'b0;
    repeat (ring_reset_cycles) @(ring_tick);
    #(ring_period / 2);
    ring_rst_n = 1'b1;
    ring_reset_busy = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Fabric ready
  // ---------------------------------------------------------------------------

  int          ready_mode   = 0;
  logic [31:0] ready_random = 32'h1;
  bit          ready_forced = 1'b0;

  always @(fab_tick) begin
    logic ready_next;
    ready_next = 1'b1;
    if (ready_mode == 1) begin
      ready_random = ready_random ^ (ready_random << 13);
      ready_random = ready_random ^ (ready_random >> 17);
      ready_random = ready_random ^ (ready_random << 5);
      ready_next   = ready_random[16];
    end else if (ready_mode == 2) begin
      ready_next = 1'b0;
    end

    // Value for edge 5 after the fab reset, the first that the port accepts
    if (ready_forced && fab_since_release == 4) begin
      ready_next   = 1'b1;
      ready_forced = 1'b0;
    end

    #(ready_delay);
    rec_ready = ready_next;
  end

  // ---------------------------------------------------------------------------
  // Record collection and checks
  // ---------------------------------------------------------------------------

  logic         held_valid = 1'b0;
  logic         held_ready = 1'b0;
  logic [511:0] held_data  = '0;

  int          stamp_cycle  [$];
  logic [63:0] stamp_value  [$];
  int          stamp_record [$];

  function automatic string field_note(string name, logic [15:0] got, logic [15:0] expected);
    if (got === expected) return "";
    return $sformatf(" %s %0h/%0h", name, got, expected);
  endfunction

  function automatic string header_notes(logic [15:0] got, logic [15:0] expected);
    string notes;
    notes = {field_note("slots", 16'(got[1:0]), 16'(expected[1:0])),
             field_note("rate", 16'(got[4:2]), 16'(expected[4:2])),
             field_note("width", 16'(got[6:5]), 16'(expected[6:5])),
             field_note("reversal", 16'(got[7]), 16'(expected[7])),
             field_note("overflow", 16'(got[8]), 16'(expected[8])),
             field_note("decode_error", 16'(got[9]), 16'(expected[9])),
             field_note("framing_error", 16'(got[10]), 16'(expected[10])),
             field_note("crc_error", 16'(got[11]), 16'(expected[11])),
             field_note("deskew_error", 16'(got[12]), 16'(expected[12])),
             field_note("padding", 16'(got[13]), 16'(expected[13])),
             field_note("spare", 16'(got[15:14]), 16'(expected[15:14]))};
    return notes;
  endfunction

  function automatic string slot_notes(logic [15:0] got, logic [15:0] expected);
    string notes;
    notes = {field_note("valid", 16'(got[0]), 16'(expected[0])),
             field_note("position", 16'(got[5:1]), 16'(expected[5:1])),
             field_note("dllp", 16'(got[6]), 16'(expected[6])),
             field_note("lcrc_error", 16'(got[7]), 16'(expected[7])),
             field_note("ecrc_present", 16'(got[8]), 16'(expected[8])),
             field_note("ecrc_error", 16'(got[9]), 16'(expected[9])),
             field_note("dllp_crc_error", 16'(got[10]), 16'(expected[10])),
             field_note("nullified", 16'(got[11]), 16'(expected[11])),
             field_note("framing_error", 16'(got[12]), 16'(expected[12])),
             field_note("spare", 16'(got[15:13]), 16'(expected[15:13]))};
    return notes;
  endfunction

  // record_info bit 0 marks a record whose deskew error bit (header bit 12)
  // may be either: the error falls between the earliest and the latest time
  // that the record, or the one before it, can be offered.
  localparam int DESKEW_BIT = 448 + 12;

  function automatic bit record_matches(logic [511:0] got, logic [511:0] expected,
                                        bit loose_deskew);
    logic [511:0] mask;
    mask = '1;
    mask[447:384] = '0;
    if (loose_deskew)
      mask[DESKEW_BIT] = 1'b0;
    return (got & mask) === (expected & mask);
  endfunction

  task automatic report_mismatch(int index, logic [511:0] got, logic [511:0] expected);
    string bytes_differ;
    string flags_differ;
    bytes_differ = "";
    flags_differ = "";
    for (int j = 0; j < 32; j++) begin
      if (got[8*j +: 8] !== expected[8*j +: 8])
        bytes_differ = {bytes_differ, $sformatf(" %0d", j)};
      if (got[256 + 4*j +: 4] !== expected[256 + 4*j +: 4])
        flags_differ = {flags_differ, $sformatf(" %0d", j)};
    end

    $display("ERROR: record %0d mismatch (received record %0d); fields below give got/expected",
             index, records_received - 1);
    if (bytes_differ != "") begin
      $display("  window bytes differ at byte%s", bytes_differ);
      $display("    got      %h", got[255:0]);
      $display("    expected %h", expected[255:0]);
    end
    if (flags_differ != "") begin
      $display("  byte flags differ at byte%s", flags_differ);
      $display("    got      %h", got[383:256]);
      $display("    expected %h", expected[383:256]);
    end
    if (got[463:448] !== expected[463:448])
      $display("  header%s", header_notes(got[463:448], expected[463:448]));
    for (int k = 0; k < 3; k++)
      if (got[464 + 16*k +: 16] !== expected[464 + 16*k +: 16])
        $display("  close slot %0d%s", k, slot_notes(got[464 + 16*k +: 16], expected[464 + 16*k +: 16]));
  endtask

  function automatic int group_run_end(int index);
    int last;
    last = index;
    while (last + 1 < record_count && record_info[last + 1][31:24] == 8'd1)
      last++;
    return last;
  endfunction

  task automatic take_record(logic [511:0] got);
    int skipped_from;
    int last;
    records_received++;
    skipped_from = -1;

    // A group-1 record that is not seen drops the rest of its run
    while (1) begin
      if (expected_index >= record_count) begin
        fail_now($sformatf("record received beyond the %0d expected: %h", record_count, got));
        return;
      end
      if (record_matches(got, records[expected_index], record_info[expected_index][0]))
        break;
      if (record_info[expected_index][31:24] == 8'd1 && skipped_from < 0) begin
        last = group_run_end(expected_index);
        skipped_from = expected_index;
        records_skipped += last - expected_index + 1;
        expected_index = last + 1;
        continue;
      end
      if (skipped_from >= 0)
        $display("ERROR: expected records %0d to %0d may be lost and were passed over", skipped_from, expected_index - 1);
      report_mismatch(expected_index, got, records[expected_index]);
      fail_now($sformatf("record %0d mismatch", expected_index));
      return;
    end

    record_taken[expected_index] = 1'b1;
    if (record_info[expected_index][63:32] != 32'hFFFF_FFFF) begin
      if (int'(record_info[expected_index][63:32]) > core_cycle)
        fail($sformatf("record %0d arrived before core cycle %0d of its first row", expected_index,
                       record_info[expected_index][63:32]));
      stamp_cycle.push_back(int'(record_info[expected_index][63:32]));
      stamp_value.push_back(got[447:384]);
      stamp_record.push_back(expected_index);
    end
    expected_index++;
    if (measuring)
      measured_records++;
  endtask

  // The stamp bound needs the timebase 64 cycles after the first row's last
  // word, which can be later than the record's arrival.
  task automatic check_stamps();
    int          cycle;
    logic [63:0] low;
    logic [63:0] high;
    while (stamp_cycle.size() > 0 && stamp_cycle[0] + STAMP_SPAN <= core_cycle) begin
      cycle = stamp_cycle.pop_front();
      if (cycle < 0) begin
        fail($sformatf("record %0d has stamp cycle %0d before cycle 0", stamp_record[0], cycle));
        void'(stamp_value.pop_front());
        void'(stamp_record.pop_front());
        continue;
      end
      low  = ts_history[cycle];
      high = ts_history[cycle + STAMP_SPAN];
      if (stamp_value[0] < low || stamp_value[0] > high)
        fail($sformatf("record %0d stamp %h outside %h to %h (timebase at cycles %0d and %0d)",
                       stamp_record[0], stamp_value[0], low, high, cycle, cycle + STAMP_SPAN));
      void'(stamp_value.pop_front());
      void'(stamp_record.pop_front());
    end
  endtask

  always @(fab_sample) begin
    logic         valid_now;
    logic         ready_now;
    logic [511:0] data_now;
    valid_now = rec_valid;
    ready_now = rec_ready;
    data_now  = rec_data;

    if (checking && !run_finished) begin
      if ($isunknown(valid_now))
        fail("rec_valid is unknown");

      // Output hold. The fab reset reaches the output register within four
      // fab cycles, so rec_valid may stay high until the fourth edge.
      if (!fab_rst_n) begin
        if (valid_now === 1'b1 && fab_since_assert >= 4)
          fail($sformatf("rec_valid is high %0d fab cycles after fab_rst_n fell", fab_since_assert));
      end else if (!fab_reset_since_sample && held_valid === 1'b1 && held_ready === 1'b0) begin
        if (valid_now !== 1'b1)
          fail("rec_valid fell while rec_ready was low");
        else if (data_now !== held_data)
          fail("rec_data changed while rec_valid was high and rec_ready low");
      end

      if (valid_now === 1'b1 && ready_now === 1'b1 && fab_rst_n)
        take_record(data_now);
    end

    held_valid = valid_now;
    held_ready = ready_now;
    held_data  = data_now;
    if (fab_rst_n)
      fab_reset_since_sample = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  bit          ring_expecting    = 1'b0;
  bit          response_ready    = 1'b0;
  logic [55:0] response_bytes    = '0;
  int          response_length   = 0;
  int          response_edge     = 0;
  logic [63:0] frame_bytes       = '0;
  int          frame_length      = 0;
  int          frame_edge        = 0;
  int          last_request_edge = 0;
  logic [31:0] ring_value        = '0;

  always @(ring_sample) begin
    if (checking && !run_finished) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1) begin
        if (frame_length == 0) begin
          frame_edge = ring_edges + 1;
          if (!ring_expecting)
            fail("ring_out_valid is high with no frame in flight");
        end
        if (frame_length < 8)
          frame_bytes[8*frame_length +: 8] = ring_out_data;
        frame_length++;
      end else if (frame_length > 0) begin
        if (ring_expecting && !response_ready) begin
          response_bytes  = frame_bytes[55:0];
          response_length = frame_length;
          response_edge   = frame_edge;
          response_ready  = 1'b1;
        end else if (ring_expecting) begin
          fail("second ring frame before the first was taken");
        end
        frame_length = 0;
      end
    end
  end

  // Byte k is driven after edge E+k and sampled on edge E+k+1. The first
  // byte waits for edge 5 after a ring reset, the first that accepts one.
  // Trailing bytes follow the frame without a gap.
  task automatic ring_send(logic [55:0] bytes, int length, int trailing = 0);
    for (int k = 0; k < length + trailing; k++) begin
      @(ring_tick);
      while (k == 0 && ring_since_release < 4)
        @(ring_tick);
      #(ring_delay);
      ring_in_valid = 1'b1;
      ring_in_data  = (k < length) ? bytes[8*k +: 8] : 8'hA5 ^ 8'(k);
    end
    @(ring_tick);
    last_request_edge = ring_edges;
    #(ring_delay);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // A trailing run of bytes must be discarded, and so must a copy of the
  // frame sent while the node still holds the first: right after it, or
  // once its response has begun.
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data,
                             logic [31:0] mask, logic [1:0] status, int trailing = 0,
                             bit overlap = 1'b0, bit overlap_late = 1'b0);
    logic [55:0] request;
    logic [31:0] value;
    string       what;
    int          waited;
    int          request_edge;

    // A read carries the complement of the expected value, so that a node
    // which returns the request's data unchanged is caught.
    ring_accesses++;
    what    = $sformatf("ring %s of %h", write ? "write" : "read", address);
    request = {write ? data : ~data, address, write ? 8'h80 : 8'h00, 8'h00};

    response_ready = 1'b0;
    ring_expecting = 1'b1;
    ring_send(request, 7, trailing);
    request_edge = last_request_edge;
    if (overlap_late) begin
      waited = 0;
      while (frame_length < 2 && !response_ready && waited < RING_TIMEOUT) begin
        @(ring_tick);
        waited++;
      end
    end
    if (overlap || overlap_late)
      ring_send(request, 7);
    last_request_edge = request_edge;

    waited = 0;
    while (!response_ready && waited < RING_TIMEOUT) begin
      @(ring_tick);
      waited++;
    end
    ring_expecting = 1'b0;
    if (!response_ready) begin
      fail($sformatf("%s: no response within %0d ring cycles", what, RING_TIMEOUT));
      return;
    end
    response_ready = 1'b0;

    value = response_bytes[55:24];
    ring_value = value;
    if (response_length != 7)
      fail($sformatf("%s: response of %0d bytes", what, response_length));
    if (response_edge - last_request_edge > RING_LATENCY_MAX)
      fail($sformatf("%s: response started %0d ring cycles after the request", what,
                     response_edge - last_request_edge - 1));
    if (response_bytes[7] !== 1'b1)
      fail($sformatf("%s: response without the done bit, hop byte %h", what, response_bytes[7:0]));
    if (response_bytes[9:8] !== status)
      fail($sformatf("%s: status %0b, expected %0b", what, response_bytes[9:8], status));
    if (response_bytes[23:16] !== address)
      fail($sformatf("%s: response address %h", what, response_bytes[23:16]));
    if (!write && (value & mask) !== (data & mask))
      fail($sformatf("%s: read %h, expected %h under mask %h", what, value, data, mask));
    if (write && status == 2'b00 && value !== data)
      fail($sformatf("%s: response data %h, expected the written %h", what, value, data));
    if (overlap || overlap_late)
      repeat (RAW_QUIET_CYCLES) @(ring_tick);
  endtask

  // A frame for another node comes back with its count lowered, or whole
  // when its done bit is set.
  task automatic ring_pass(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                           logic [31:0] data);
    logic [55:0] request;
    logic [55:0] expected;
    string       what;
    int          waited;

    ring_accesses++;
    what     = $sformatf("ring frame with hop byte %h", hop);
    request  = {data, address, command, hop};
    expected = request;
    if (!hop[7])
      expected[6:0] = hop[6:0] - 7'd1;

    response_ready = 1'b0;
    ring_expecting = 1'b1;
    ring_send(request, 7);

    waited = 0;
    while (!response_ready && waited < RING_TIMEOUT) begin
      @(ring_tick);
      waited++;
    end
    ring_expecting = 1'b0;
    if (!response_ready) begin
      fail($sformatf("%s: not passed on within %0d ring cycles", what, RING_TIMEOUT));
      return;
    end
    response_ready = 1'b0;

    if (response_length != 7)
      fail($sformatf("%s: passed on as %0d bytes", what, response_length));
    if (response_edge - last_request_edge > PASS_LATENCY_MAX)
      fail($sformatf("%s: passed on %0d ring cycles after its last byte", what,
                     response_edge - last_request_edge - 1));
    if (response_bytes !== expected)
      fail($sformatf("%s: passed on as %h, expected %h", what, response_bytes, expected));
  endtask

  task automatic ring_frame_raw(logic [7:0] length, logic [31:0] data);
    if (length < 1 || length > 7) begin
      fail($sformatf("raw ring frame of %0d bytes", length));
      return;
    end
    ring_accesses++;
    ring_send({24'h0, data}, int'(length));
    repeat (RAW_QUIET_CYCLES) @(ring_tick);
  endtask

  // A count whose snapshot cycle is known only within bounds
  task automatic ring_read_range(logic [7:0] address, logic [31:0] low, logic [31:0] high);
    int errors_before;
    errors_before = error_count;
    ring_access(1'b0, address, low, '0, 2'b00);
    if (error_count == errors_before && (ring_value < low || ring_value > high))
      fail($sformatf("ring read of %h: read %0d, expected %0d to %0d", address, ring_value, low, high));
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  function automatic bit is_hex(string text);
    byte c;
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every data line is checked before $readmemh, so that a malformed or
  // short file fails the run instead of leaving part of an array unset.
  // Where addresses are allowed, an @ line skips ahead to that index, and
  // the count is the index after the last data line.
  task automatic count_lines(string path, int digits, int limit, output int count,
                             input bit addresses = 1'b0);
    int    file;
    int    line_number;
    int    last;
    int    skip_to;
    string line;
    count = -1;
    file  = $fopen(path, "r");
    if (file == 0) begin
      fail_now($sformatf("%s cannot be read", path));
      return;
    end
    count       = 0;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      last = line.len() - 1;
      while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " " || line[last] == "\t"))
        last--;
      line = line.substr(0, last);
      if (line.len() == 0)
        continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (addresses && line.len() >= 2 && line[0] == "@") begin
        skip_to = line.substr(1, line.len() - 1).atohex();
        if (line.len() > 9 || !is_hex(line.substr(1, line.len() - 1)) || skip_to < count) begin
          $fclose(file);
          fail_now($sformatf("%s line %0d is not an address at or after %0h: %s", path, line_number, count, line));
          return;
        end
        count = skip_to;
        continue;
      end
      if (line.len() != digits || !is_hex(line)) begin
        $fclose(file);
        fail_now($sformatf("%s line %0d is not %0d hex digits: %s", path, line_number, digits, line));
        return;
      end
      count++;
    end
    $fclose(file);
    if (count > limit)
      fail_now($sformatf("%s holds %0d lines, more than %0d", path, count, limit));
  endtask

  // Cases are read from the tree that holds this file, so that a patched
  // copy of the bench finds its own cases and not those of the project root.
  function automatic string cases_folder();
    string bench_file;
    string tail;
    bench_file = `__FILE__;
    tail       = "tb/pcie_rx_tile_tb.sv";
    if (bench_file.len() > tail.len() &&
        bench_file.substr(bench_file.len() - tail.len(), bench_file.len() - 1) == tail)
      return {bench_file.substr(0, bench_file.len() - tail.len() - 1), "tests/cases/"};
    return "tests/cases/";
  endfunction

  task automatic load_case();
    string folder;
    int    info_count;
    folder = {cases_folder(), test_name, "/"};

    count_lines({folder, "phy.hex"}, 70, PHY_LINES_MAX, phy_count, 1'b1);
    if (run_finished) return;
    count_lines({folder, "script.hex"}, 32, SCRIPT_STEPS_MAX, step_count);
    if (run_finished) return;
    count_lines({folder, "records.hex"}, 128, RECORDS_MAX, record_count);
    if (run_finished) return;
    count_lines({folder, "record_info.hex"}, 16, RECORDS_MAX, info_count);
    if (run_finished) return;
    if (info_count != record_count)
      fail_now($sformatf("%0d records but %0d record_info lines", record_count, info_count));
    if (step_count == 0)
      fail_now("script.hex holds no step");
    if (run_finished) return;

    for (int i = 0; i < phy_count; i++)
      phy_lines[i] = '0;
    if (phy_count > 0)
      $readmemh({folder, "phy.hex"}, phy_lines, 0, phy_count - 1);
    $readmemh({folder, "script.hex"}, script, 0, step_count - 1);
    if (record_count > 0) begin
      $readmemh({folder, "records.hex"}, records, 0, record_count - 1);
      $readmemh({folder, "record_info.hex"}, record_info, 0, record_count - 1);
    end

    for (int i = 0; i < record_count; i++) begin
      record_taken[i] = 1'b0;
      if (record_info[i][31:24] > 8'd1 || record_info[i][23:1] != 23'd0)
        fail_now($sformatf("record_info line %0d has group %0d and low bits %h", i,
                           record_info[i][31:24], record_info[i][23:0]));
      if (record_info[i][31:24] == 8'd0)
        last_required = i;
    end

    // Watchdog limit: past the last PHY line and the last scheduled step
    watchdog_cycle = phy_count;
    for (int i = 0; i < step_count; i++)
      if (int'(script[i][127:96]) > watchdog_cycle)
        watchdog_cycle = int'(script[i][127:96]);
    watchdog_cycle += WATCHDOG_CYCLES;
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------

  task automatic reset_access(int domain, logic [7:0] address, logic [31:0] data, logic [31:0] mask,
                              logic [1:0] status);
    case (domain)
      DOMAIN_CORE: begin
        if (!core_reset_seen) begin
          fail("RESET_ACCESS of the core before any core reset");
          return;
        end
        while (core_reset_busy) @(core_tick);
        if (core_since_release > 4) begin
          fail("RESET_ACCESS of the core reached after its first accepting edge");
          return;
        end
        while (core_since_release < 4) @(core_tick);
        $display("core reset released: edge 5 is core cycle %0d", core_cycle + 1);
      end
      DOMAIN_FAB: begin
        if (!fab_reset_seen) begin
          fail("RESET_ACCESS of the fabric before any fab reset");
          return;
        end
        while (fab_reset_busy) @(fab_tick);
        if (fab_since_release > 3) begin
          fail("RESET_ACCESS of the fabric reached after its first accepting edge");
          return;
        end
        ready_forced = 1'b1;
        while (fab_since_release < 5) @(fab_tick);
      end
      DOMAIN_RING: begin
        if (!ring_reset_seen) begin
          fail("RESET_ACCESS of the ring before any ring reset");
          return;
        end
        while (ring_reset_busy) @(ring_tick);
        if (ring_since_release > 3) begin
          fail("RESET_ACCESS of the ring reached after its first accepting edge");
          return;
        end
        while (ring_since_release < 3) @(ring_tick);
        ring_access(1'b0, address, data, mask, status);
      end
      default: fail($sformatf("RESET_ACCESS of unknown domain %0d", domain));
    endcase
  endtask

  // Records are credited to the cycle in which their window's first row was
  // at the pins, so the figure has no error from the pipeline latency or from
  // the fab clock phase at either end of the interval.
  task automatic measure_throughput();
    int last_index;
    int waited;
    int windows;
    last_index = -1;
    for (int i = 0; i < record_count; i++)
      if (int'(record_info[i][63:32]) >= measure_start && int'(record_info[i][63:32]) < measure_stop)
        last_index = i;

    waited = 0;
    while (expected_index <= last_index && waited < MEASURE_DRAIN) begin
      @(core_tick);
      waited++;
    end

    windows = 0;
    for (int i = 0; i <= last_index; i++)
      if (record_taken[i] && int'(record_info[i][63:32]) >= measure_start && int'(record_info[i][63:32]) < measure_stop)
        windows++;
    $display("FIGURE throughput_bytes_per_cycle %0.3f", 32.0 * real'(windows) / real'(measure_stop - measure_start));
    $display("throughput: %0d records of windows presented in core cycles %0d to %0d, %0d records arrived in that time",
             windows, measure_start, measure_stop - 1, measured_records);
  endtask

  task automatic end_run();
    while (expected_index <= last_required) @(core_tick);
    repeat (END_DRAIN_CYCLES) @(core_tick);
    while (stamp_cycle.size() > 0) @(core_tick);

    for (int i = expected_index; i < record_count; i++)
      if (record_info[i][31:24] == 8'd0)
        fail($sformatf("required record %0d was not received", i));
    if (ring_expecting || frame_length > 0)
      fail("ring frame still in flight at the end");
  endtask

  task automatic run_step(logic [127:0] step);
    logic [7:0]  opcode;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] count;
    logic [15:0] extra;
    opcode  = step[95:88];
    address = step[87:80];
    data    = step[79:48];
    count   = step[47:16];
    extra   = step[15:0];

    // Every step starts on a core edge
    if ($time != core_tick_time)
      @(core_tick);
    while (core_cycle < int'(step[127:96]))
      @(core_tick);

    case (opcode)
      OP_RING_WRITE: ring_access(1'b1, address, data, '1, extra[1:0]);
      OP_RING_READ:  ring_access(1'b0, address, data, count, extra[1:0]);

      OP_CORE_RESET: begin
        if (core_reset_busy) begin
          fail("core reset step while a core reset is still applied");
        end else begin
          core_reset_busy   = 1'b1;
          core_reset_seen   = 1'b1;
          core_reset_cycles = int'(count);
          core_reset_delay  = int'(data);
          -> core_reset_start;
        end
      end
      OP_FAB_RESET: begin
        if (fab_reset_busy) begin
          fail("fab reset step while a fab reset is still applied");
        end else begin
          fab_reset_busy   = 1'b1;
          fab_reset_seen   = 1'b1;
          fab_reset_cycles = int'(count);
          -> fab_reset_start;
        end
      end
      OP_RING_RESET: begin
        if (ring_reset_busy) begin
          fail("ring reset step while a ring reset is still applied");
        end else begin
          ring_reset_busy   = 1'b1;
          ring_reset_seen   = 1'b1;
          ring_reset_cycles = int'(count);
          -> ring_reset_start;
        end
      end

      OP_READY_MODE: begin
        if (data > 2)
          fail($sformatf("READY_MODE %0d", data));
        ready_random = (count == 0) ? 32'h1 : count;
        ready_mode   = int'(data);
      end

      OP_MEASURE_START: begin
        measuring        = 1'b1;
        measured_records = 0;
        measure_start    = core_cycle;
      end
      OP_MEASURE_STOP: begin
        if (!measuring || core_cycle <= measure_start) begin
          fail("MEASURE_STOP without a measuring interval");
        end else begin
          measuring    = 1'b0;
          measure_stop = core_cycle;
          measure_throughput();
        end
      end

      OP_WAIT_RECORDS:  while (records_received < int'(count)) @(core_tick);
      OP_RING_FRAME:    ring_frame_raw(address, data);
      OP_RESET_ACCESS:  reset_access(int'(data[1:0]), address, data, count, extra[1:0]);
      OP_RING_PASS:     ring_pass(count[7:0], count[15:8], address, data);
      OP_RING_TRAILING: ring_access(1'b0, address, data, count, extra[1:0], int'(extra[15:8]));
      OP_RING_OVERLAP:  ring_access(1'b0, address, data, count, extra[1:0], 0, extra[15:8] == 8'd0,
                                    extra[15:8] != 8'd0);
      OP_RING_RANGE:    ring_read_range(address, data, count);
      OP_END:           end_run();

      default: fail_now($sformatf("script step %0d has unknown opcode %h", step_index, opcode));
    endcase
  endtask

  initial begin : main
    set_times();
    clocks_ready = 1'b1;

    if (!$value$plusargs("test=%s", test_name) || test_name == "")
      fail_now("no +test=NAME given");
    load_case();

    for (step_index = 0; step_index < step_count && !run_finished; step_index++) begin
      run_step(script[step_index]);
      if (script[step_index][95:88] == OP_END)
        break;
    end
    if (step_index >= step_count)
      fail("script.hex has no END step");
    else
      step_index++;
    finish_run();
  end

endmodule
