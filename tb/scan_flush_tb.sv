// ============================================================================
// scan_flush_tb.sv
// Scan shift flush of every chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 16,
  parameter int MARGIN = 100
);

  logic               core_clk        = 1'b0;
  logic               fab_clk         = 1'b0;
  logic               ts_clk          = 1'b0;
  logic               ring_clk        = 1'b0;
  logic               scan_clk        = 1'b0;
  logic               core_rst_n      = 1'b1;
  logic               fab_rst_n       = 1'b1;
  logic               ring_rst_n      = 1'b1;
  logic [255:0]       phy_data        = '0;
  logic [15:0]        phy_sync_header = '0;
  logic [7:0]         phy_valid       = '0;
  logic [511:0]       rec_data;
  logic               rec_valid;
  logic               rec_ready       = 1'b0;
  logic [63:0]        ts_gray         = '0;
  logic [7:0]         ring_in_data    = '0;
  logic               ring_in_valid   = 1'b0;
  logic [7:0]         ring_out_data;
  logic               ring_out_valid;
  logic               scan_en         = 1'b1;
  logic               test_mode       = 1'b1;
  logic [CHAINS-1:0]  scan_in         = '0;
  logic [CHAINS-1:0]  scan_out;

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

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length    [CHAINS];
  int inverting [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    parity;
    int    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_flush: FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_flush: FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("scan_flush: FAIL bad row %0d %0d %0d in %s", chain, flops, parity, path);
        $finish;
      end
      length[chain]    = flops;
      inverting[chain] = parity;
      if (flops > longest) longest = flops;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("scan_flush: FAIL %s holds %0d chains, %0d expected", path, rows, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("scan_flush: FAIL %s has no row for chain %0d", path, chain);
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets a sequence of its own, so crossed chains are seen.
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] sent     [$];
  logic [CHAINS-1:0] received [$];

  function automatic logic next_bit(int chain);
    state[chain] = {state[chain][30:0], 1'b0} ^ (state[chain][31] ? 32'h04C1_1DB7 : 32'h0);
    return state[chain][0];
  endfunction

  // Drive on the falling edge, sample before the rising edge
  int cycles;

  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
      sent.push_back(scan_in);
      #4.5;
      received.push_back(scan_out);
      #0.5 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The bit sent in cycle c is expected at scan_out in cycle c + length.
  function automatic int mismatches(int chain, int delay, int parity);
    int                count = 0;
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      output_word = received[cycle];
      input_word  = sent[cycle - delay];
      if (output_word[chain] !== (input_word[chain] ^ parity[0])) count++;
    end
    return count;
  endfunction

  // A failing chain is searched for the delay that would have matched.
  function automatic string diagnose(int chain);
    int                unknown = 0;
    int                found   = -1;
    logic [CHAINS-1:0] output_word;

    // The search ends on a flag rather than a return, because Icarus 13
    // crashes on a return from inside these loops.
    for (int delay = 0; delay <= cycles - MARGIN / 2 && found < 0; delay++) begin
      for (int parity = 0; parity < 2 && found < 0; parity++) begin
        if (mismatches(chain, delay, parity) == 0) found = 2 * delay + parity;
      end
    end
    if (found >= 0) begin
      return $sformatf("matches at %0d cycles %s", found / 2, found % 2 ? "inverted" : "true");
    end

    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      output_word = received[cycle];
      if ($isunknown(output_word[chain])) unknown++;
    end
    return $sformatf("matches at no delay, %0d unknown bits", unknown);
  endfunction

  initial begin
    int failed;
    int errors;
    failed = 0;
    read_chains();
    cycles = longest + MARGIN;
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain], inverting[chain]);
      if (errors == 0) begin
        $display("chain %2d  %5d cycles  %s  pass", chain, length[chain],
                 inverting[chain] ? "inverted" : "true    ");
      end else begin
        failed++;
        $display("chain %2d  %5d cycles  %s  FAIL %0d of %0d bits wrong, %s", chain, length[chain],
                 inverting[chain] ? "inverted" : "true    ", errors, cycles - length[chain], diagnose(chain));
      end
    end

    if (failed == 0) begin
      $display("scan_flush: PASS %0d chains flushed in %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_flush: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
