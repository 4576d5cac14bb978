// ============================================================================
// scan_shift_tb.sv  Shift-mode flush of every scan chain of a netlist
// ============================================================================

// Times are in ps, the SDF's unit. Icarus ignores the SDF's TIMESCALE and
// reads INTERCONNECT delays in the units of the module that calls
// $sdf_annotate, IOPATH delays in those of the cell.
`timescale 1ps/1fs

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5ns clk = ~clk;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
`ifdef TOP_LEVEL
  cooper_meq dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_data   ('0),
    .sym_valid  (),
    .sym_data   (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  meq_tile dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .win_valid  (1'b0),
    .win_data   ('0),
    .tap_load   (1'b0),
    .tap_commit (1'b0),
    .tap_data   ('0),
    .tap_enable ('0),
    .sym_valid  (),
    .sym_data   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Delays of the layout
  // ==========================================================================
  // +sdf names the level's SDF. At the top, +tile_sdf names the tile's,
  // which scan_sdf.vh applies to every tile instance.
  string sdf_file;
  string tile_sdf;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("SCAN SIM FAIL: no +sdf file");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
`ifdef TOP_LEVEL
    if (!$value$plusargs("tile_sdf=%s", tile_sdf)) begin
      $display("SCAN SIM FAIL: no +tile_sdf file");
      $finish;
    end
`endif
`include "scan_sdf.vh"
  end

  // Time since the last rising edge of the bench clock, at 5 ns + n * 10 ns
  function automatic realtime since_edge();
    return $realtime - 5ns - 10ns * $floor(($realtime - 5ns) / 10ns);
  endfunction

  // Scan outputs change a clock-to-output delay after the edge. Without
  // delays they would change with the edge.
  realtime least_delay = 10ns;
  realtime most_delay  = 0;

  always @(scan_out) begin
    realtime delay;
    if ($realtime > 20ns) begin
      delay = since_edge();
      if (delay < least_delay) begin
        least_delay = delay;
      end
      if (delay > most_delay) begin
        most_delay = delay;
      end
    end
  end

  // Clock arrival at the flops named in scan_probes.vh, which scan_sim.py
  // compares with the SDF
  localparam int MAX_PROBES = 64;
  string   probe_name  [MAX_PROBES];
  realtime probe_clock [MAX_PROBES];

`include "scan_probes.vh"

  // ==========================================================================
  // Chain lengths and pattern
  // ==========================================================================
  // +lengths names a file of one hexadecimal flop count a chain, in chain
  // order. +seed changes the pattern.
  logic [31:0]       lengths [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                seed;
  string             lengths_file;

  initial begin
    int          longest;
    logic [31:0] word;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SIM FAIL: no +lengths file");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = 'x;
    end
    $readmemh(lengths_file, lengths);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(lengths[c]) || lengths[c] == 0) begin
        $display("SCAN SIM FAIL: no length for chain %0d in %s", c, lengths_file);
        $finish;
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end

    // The shift runs for twice the longest chain, so every chain unloads at
    // least one full load of the pattern.
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SIM FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        word = $random(seed);
        pattern[n][c] = word[16];
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge. A bit driven
  // at falling edge n leaves a chain of L flops at falling edge n + L, and
  // inverted when L is odd, because every SDFH stage drives QN.
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    logic expected;
    int   failed;

    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_bad[c]  = -1;
    end
    #1ns;

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n % 500 == 0) begin
        $display("cycle %0d of %0d", n, cycles);
        $fflush;
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= lengths[c]) begin
          expected = pattern[n - lengths[c]][c] ^ lengths[c][0];
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = n;
            end
          end
        end
      end
      scan_in <= pattern[n];
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("PASS  chain %2d  %5d flops  %-8s  %5d bits compared", c, lengths[c],
                 lengths[c][0] ? "inverts" : "direct", cycles - lengths[c]);
      end else begin
        failed++;
        $display("FAIL  chain %2d  %5d flops  %-8s  %5d of %0d bits wrong, first at cycle %0d",
                 c, lengths[c], lengths[c][0] ? "inverts" : "direct", mismatches[c],
                 cycles - lengths[c], first_bad[c]);
      end
    end
    $display("%0d chains, %0d shift cycles at 10 ns", CHAINS, cycles);
    $display("scan outputs change %0.1f to %0.1f ps after the clock edge", least_delay, most_delay);
    for (int p = 0; p < MAX_PROBES; p++) begin
      if (probe_name[p] != "") begin
        $display("clock  %s  %0.3f ps", probe_name[p], probe_clock[p]);
      end
    end
    if (failed > 0) begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
    end else if (least_delay < 1.0 || most_delay < least_delay) begin
      $display("SCAN SIM FAIL: scan outputs change with the clock edge, so no delays were applied");
    end else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

endmodule
