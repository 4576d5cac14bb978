// ============================================================================
// meq_tile_gating_tb.sv  Clock gates of the lane tile, edge by edge
// ============================================================================

module meq_tile_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import meq_pkg::*;

  localparam real PERIOD_NS     = 0.888889;
  localparam real SKEW_NS       = 0.1;
  localparam int  RANDOM_CYCLES = 2000;
  localparam int  ERROR_LIMIT   = 8;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic                     clk_core = 1'b0;
  logic                     rst_core_n;
  logic                     win_valid;
  logic [WINDOW_BITS-1:0]   win_data;
  logic                     tap_load;
  logic                     tap_commit;
  logic [TAP_DATA_BITS-1:0] tap_data;
  logic [NTAPS-1:0]         tap_enable;
  logic                     sym_valid;
  logic [TILE_SYM_BITS-1:0] sym_data;
  logic [3:0]               scan_out;

  meq_tile dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .tap_load   (tap_load),
    .tap_commit (tap_commit),
    .tap_data   (tap_data),
    .tap_enable (tap_enable),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // ==========================================================================
  // Gated clock pulses
  // ==========================================================================

  int shadow_pulses = 0;
  int active_pulses = 0;
  int window_pulses [NTAPS];

  initial begin
    for (int k = 0; k < NTAPS; k++) window_pulses[k] = 0;
  end

  always @(posedge dut.u_bank.shadow_clock) shadow_pulses++;
  always @(posedge dut.u_bank.active_clock) active_pulses++;

  for (genvar k = 0; k < NTAPS; k++) begin : g_count
    always @(posedge dut.g_window[k].window_clock) window_pulses[k]++;
  end

  // ==========================================================================
  // Expected banks and checks
  // ==========================================================================

  // Enables of both banks as the inputs set them, unknown until a reset edge
  logic [NTAPS-1:0] shadow_enable;
  logic [NTAPS-1:0] active_enable;
  bit               banks_known = 1'b0;
  bit               shadow_zero = 1'b0;
  bit               taps_zero   = 1'b0;
  bit               zero_flags [$];
  int               error_count = 0;
  int               edges_checked = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("GATING FAIL");
      $finish;
    end
  endfunction

  // Called after each edge with the pulse counts from before it. The inputs
  // still hold the values that the edge took.
  function automatic void check_edge(input int shadow_before, input int active_before,
                                     input int window_before [NTAPS]);
    bit expect_pulse;
    if (banks_known) begin
      expect_pulse = tap_load | ~rst_core_n;
      if ((shadow_pulses - shadow_before) != int'(expect_pulse)) begin
        fail($sformatf("shadow bank clock pulsed %0d times, expected %0d (load %b, reset_n %b)",
                       shadow_pulses - shadow_before, expect_pulse, tap_load, rst_core_n));
      end
      expect_pulse = tap_commit | ~rst_core_n;
      if ((active_pulses - active_before) != int'(expect_pulse)) begin
        fail($sformatf("active bank clock pulsed %0d times, expected %0d (commit %b, reset_n %b)",
                       active_pulses - active_before, expect_pulse, tap_commit, rst_core_n));
      end
      for (int k = 0; k < NTAPS; k++) begin
        expect_pulse = win_valid & (shadow_enable[k] | active_enable[k]);
        if ((window_pulses[k] - window_before[k]) != int'(expect_pulse)) begin
          fail($sformatf("window group %0d clock pulsed %0d times, expected %0d (valid %b, shadow %b, active %b)",
                         k, window_pulses[k] - window_before[k], expect_pulse, win_valid,
                         shadow_enable[k], active_enable[k]));
        end
      end
      edges_checked++;
    end

    // Bank state after the edge
    if (!rst_core_n) begin
      shadow_enable = '0;
      active_enable = '0;
      banks_known   = 1'b1;
      shadow_zero   = 1'b1;
      taps_zero     = 1'b1;
      zero_flags.delete();
    end else begin
      if (tap_commit) begin
        active_enable = shadow_enable;
        taps_zero     = shadow_zero;
      end
      if (tap_load) begin
        shadow_enable = tap_enable;
        shadow_zero   = 1'b0;
      end
      if (win_valid) zero_flags.push_back(taps_zero);
    end
  endfunction

  // One edge with the inputs given
  task automatic edge_with(input bit reset_n, input bit valid, input bit load, input bit commit,
                           input logic [NTAPS-1:0] enable);
    int shadow_before;
    int active_before;
    int window_before [NTAPS];
    rst_core_n = reset_n;
    win_valid  = valid;
    tap_load   = load;
    tap_commit = commit;
    tap_enable = enable;
    for (int word = 0; word < WINDOW_BITS / 32; word++) win_data[32*word +: 32] = $urandom;
    for (int word = 0; word < TAP_DATA_BITS / 32; word++) tap_data[32*word +: 32] = $urandom;
    shadow_before = shadow_pulses;
    active_before = active_pulses;
    window_before = window_pulses;
    @(posedge clk_core);
    #(SKEW_NS);
    check_edge(shadow_before, active_before, window_before);
  endtask

  task automatic traffic(input int cycles);
    repeat (cycles) edge_with(1'b1, 1'b1, 1'b0, 1'b0, '0);
  endtask

  task automatic reset_pulse(input int cycles);
    repeat (cycles) edge_with(1'b0, 1'b1, 1'b0, 1'b0, '0);
  endtask

  // A beat multiplied by taps that a reset cleared, and that no load has
  // refilled since, gives zero symbols
  int  zero_beats = 0;
  bit  zero_flag;

  always @(negedge clk_core) begin
    if (sym_valid === 1'b1 && banks_known) begin
      if (zero_flags.size() == 0) begin
        fail("symbol beat without a window beat");
      end else begin
        zero_flag = zero_flags.pop_front();
        if (zero_flag) begin
          if (sym_data !== '0) begin
            fail($sformatf("symbol 0x%08x from taps that a reset cleared", sym_data));
          end
          zero_beats++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    win_valid  = 1'b0;
    win_data   = '0;
    tap_load   = 1'b0;
    tap_commit = 1'b0;
    tap_data   = '0;
    tap_enable = '0;

    // Reset with loads and commits in flight
    edge_with(1'b0, 1'b1, 1'b1, 1'b1, '1);
    reset_pulse(3);

    // No index enabled since the reset
    traffic(16);

    // Reset after a load, then a COMMIT without one
    edge_with(1'b1, 1'b1, 1'b1, 1'b0, '1);
    edge_with(1'b1, 1'b1, 1'b0, 1'b1, '1);
    traffic(8);
    edge_with(1'b1, 1'b1, 1'b1, 1'b0, '1);
    traffic(4);
    reset_pulse(3);
    traffic(4);
    edge_with(1'b1, 1'b1, 1'b0, 1'b1, '0);
    traffic(16);
    if (zero_beats == 0) fail("no symbol after the COMMIT that followed a reset");

    // Each index enabled in the shadow bank alone, committed in traffic, then
    // enabled in the active bank alone
    for (int k = 0; k < NTAPS; k++) begin
      reset_pulse(2);
      edge_with(1'b1, 1'b1, 1'b1, 1'b0, NTAPS'(1) << k);
      traffic(6);
      edge_with(1'b1, 1'b1, 1'b0, 1'b1, '0);
      edge_with(1'b1, 1'b1, 1'b1, 1'b0, '0);
      traffic(6);
      edge_with(1'b1, 1'b1, 1'b0, 1'b1, '0);
      traffic(4);
    end

    // Random inputs, with a reset now and then
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      edge_with(($urandom_range(63) != 0), $urandom_range(1), ($urandom_range(3) == 0),
                ($urandom_range(3) == 0), NTAPS'($urandom));
    end

    $display("%0d edges checked, %0d zero symbol beats", edges_checked, zero_beats);
    if (error_count == 0) $display("GATING PASS");
    else                  $display("GATING FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RANDOM_CYCLES + 1000));
    fail("watchdog");
    $display("GATING FAIL");
    $finish;
  end

endmodule
