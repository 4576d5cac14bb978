// ============================================================================
// cooper_meq_tb.sv  Self-checking top-level testbench of cooper-meq
// ============================================================================

module cooper_meq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, addresses and limits
  // ==========================================================================

  localparam int N          = meq_pkg::NTAPS;
  localparam int LANES      = 12;
  localparam int ACCS       = 8 * N;
  localparam int CENTRE_TAP = N / 2;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDR_TAP_ENABLE   = 16'h0008;
  localparam logic [15:0] ADDR_STEP         = 16'h000C;
  localparam logic [15:0] ADDR_NOISE_START  = 16'h0010;
  localparam logic [15:0] ADDR_RADIUS_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_RADIUS0      = 16'h0018;
  localparam logic [15:0] ADDR_RADIUS1      = 16'h001C;
  localparam logic [15:0] ADDR_RADIUS2      = 16'h0020;
  localparam logic [15:0] ADDR_COMMAND      = 16'h0024;
  localparam logic [15:0] ADDR_SNAP_SLOT    = 16'h0028;
  localparam logic [15:0] ADDR_AUTO_SAVE    = 16'h002C;
  localparam logic [15:0] ADDR_STATUS       = 16'h0030;
  localparam logic [15:0] ADDR_NOISE_X      = 16'h0034;
  localparam logic [15:0] ADDR_NOISE_Y      = 16'h0038;
  localparam logic [15:0] ADDR_SHIFT        = 16'h003C;
  localparam logic [15:0] ADDR_LANE         = 16'h0040;
  localparam logic [15:0] ADDR_ACC          = 16'h0100;
  localparam logic [15:0] ADDR_SRAM         = 16'h1000;
  localparam logic [15:0] ADDR_SRAM_END     = 16'h2000;

  localparam logic [31:0] COMMAND_COMMIT  = 32'h1;
  localparam logic [31:0] COMMAND_SAVE    = 32'h2;
  localparam logic [31:0] COMMAND_RESTORE = 32'h4;

  localparam logic [31:0] ID_VALUE      = 32'h4D51_0100 | 32'(N);
  localparam logic [31:0] ENABLE_MASK   = 32'((1 << N) - 1);
  localparam int          ACC_ONE       = 32'h40000;
  localparam int          RING_FIRST    = 16;

  localparam int MAX_SETUP   = 256;
  localparam int MAX_BEATS   = 4096;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_CHECKS  = 2048;
  localparam int MAX_PHASES  = 4;
  localparam int ERROR_LIMIT = 8;

  // Core edges after the taking edge until the symbols and the accumulators load
  localparam int DATA_EDGES   = 5;
  localparam int UPDATE_EDGES = 9;

  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CFG_PHASE_NS  = 1.3;
  localparam real CORE_SKEW_NS  = 0.1;
  localparam real CFG_SKEW_NS   = 0.5;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         smp_valid;
  logic [575:0] smp_data;
  logic         sym_valid;
  logic [383:0] sym_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  cooper_meq dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and edge counters
  // ==========================================================================

  real    core_period_ns = 0.888889;
  longint core_edge      = 0;
  real    core_edge_ns   = 0.0;
  longint cfg_edge       = 0;

  function automatic real plusarg_period_ns();
    real period;
    period = 0.888889;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // Whole picoseconds, with the high phase one picosecond shorter when odd
  initial begin
    int period_ps;
    int high_ps;
    period_ps = $rtoi(plusarg_period_ns() * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    clk_core  = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_edge    = core_edge + 1;
    core_edge_ns = $realtime;
  end
  always @(posedge clk_cfg)  cfg_edge  = cfg_edge + 1;

  // Processes act shortly after an edge, clear of the edge counters
  task automatic core_tick(input int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(CORE_SKEW_NS);
    end
  endtask

  task automatic cfg_tick(input int count = 1);
    repeat (count) begin
      @(posedge clk_cfg);
      #(CFG_SKEW_NS);
    end
  endtask

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int error_count = 0;
  bit run_over    = 1'b0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT && !run_over) begin
      run_over = 1'b1;
      $display("Stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (!run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [575:0] random_beat();
    logic [575:0] beat;
    for (int word = 0; word < 18; word++) begin
      beat[32*word +: 32] = random_word();
    end
    return beat;
  endfunction

  function automatic logic [575:0] constant_beat(input int real_part, input int imaginary_part);
    logic [575:0] beat;
    for (int sample = 0; sample < 48; sample++) begin
      beat[12*sample +: 6]     = 6'(real_part);
      beat[12*sample + 6 +: 6] = 6'(imaginary_part);
    end
    return beat;
  endfunction

  // Samples from -4 to 3
  function automatic logic [575:0] small_beat();
    logic [575:0] beat;
    beat = random_beat();
    for (int sample = 0; sample < 96; sample++) begin
      beat[6*sample +: 6] = {{3{beat[6*sample + 2]}}, beat[6*sample +: 3]};
    end
    return beat;
  endfunction

  // ==========================================================================
  // Number formats and rounding
  // ==========================================================================

  function automatic int sign_extend20(input logic [31:0] value);
    return int'({{12{value[19]}}, value[19:0]});
  endfunction

  function automatic int round_tap(input int accumulator);
    int tap;
    tap = (accumulator + 2047 + (accumulator >= 0 ? 1 : 0)) >>> 12;
    if (tap > 127) tap = 127;
    if (tap < -128) tap = -128;
    return tap;
  endfunction

  function automatic logic [7:0] round_symbol(input int sum);
    int symbol;
    symbol = (sum + 7 + (sum >= 0 ? 1 : 0)) >>> 4;
    if (symbol > 127) symbol = 127;
    if (symbol < -128) symbol = -128;
    return 8'(symbol);
  endfunction

  function automatic int step_shift(input int estimate, input logic [31:0] step);
    int shift;
    if (estimate == 0) return 15;
    shift = $clog2(estimate + 1) - int'(step[4:0]);
    if (shift < 0) shift = 0;
    if (shift > 15) shift = 15;
    return shift;
  endfunction

  function automatic int sample_value(input logic [575:0] beat, input int polarization,
                                      input int index, input int component);
    logic signed [5:0] sample;
    sample = beat[((polarization * 24 + index) * 2 + component) * 6 +: 6];
    return int'(sample);
  endfunction

  function automatic int symbol_value(input logic [383:0] beat, input int lane,
                                      input int polarization, input int component);
    logic signed [7:0] symbol;
    symbol = beat[((lane * 2 + polarization) * 2 + component) * 8 +: 8];
    return int'(symbol);
  endfunction

  function automatic logic [15:0] sram_address(input int sram, input int word, input int half);
    return ADDR_SRAM + 16'(sram * 2048 + word * 8 + half * 4);
  endfunction

  // ==========================================================================
  // Reference model of the firmware-visible state
  // ==========================================================================

  // Taps are predicted only while adaptation is off.
  int                model_acc    [ACCS];
  int                model_shadow [ACCS];
  logic [8*ACCS-1:0] model_active_taps;
  logic [N-1:0]      model_shadow_enable;
  logic [N-1:0]      model_active_enable;
  logic [31:0]       model_control;
  logic [31:0]       model_tap_enable;
  logic [31:0]       model_step;
  logic [31:0]       model_noise_start;
  logic [31:0]       model_radius_count;
  logic [31:0]       model_radius [3];
  logic [31:0]       model_snap_slot;
  logic [31:0]       model_auto_save;
  int                model_noise_x;
  int                model_noise_y;
  logic [31:0]       model_held_low;
  bit                model_held_known;
  logic [63:0]       model_sram       [2][256];
  bit                model_sram_known [2][256];
  logic [575:0]      model_history;
  int                beats_since_reset;

  initial begin
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 256; word++) begin
        model_sram[sram][word]       = '0;
        model_sram_known[sram][word] = 1'b0;
      end
    end
  end

  function automatic void model_broadcast();
    for (int index = 0; index < ACCS; index++) begin
      model_shadow[index] = round_tap(model_acc[index]);
    end
    model_shadow_enable = model_tap_enable[N-1:0];
  endfunction

  function automatic logic [8*ACCS-1:0] model_shadow_taps();
    logic [8*ACCS-1:0] taps;
    for (int index = 0; index < ACCS; index++) begin
      taps[8*index +: 8] = 8'(model_shadow[index]);
    end
    return taps;
  endfunction

  function automatic void model_commit();
    model_active_taps   = model_shadow_taps();
    model_active_enable = model_shadow_enable;
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < ACCS; index++) begin
      model_acc[index]    = 0;
      model_shadow[index] = 0;
    end
    model_active_taps   = '0;
    model_shadow_enable = '0;
    model_active_enable = '0;
    model_control       = 32'h0;
    model_tap_enable    = 32'h0;
    model_step          = 32'h600;
    model_noise_start   = 32'h1000;
    model_radius_count  = 32'h1;
    model_radius[0]     = 32'h0;
    model_radius[1]     = 32'h0;
    model_radius[2]     = 32'h0;
    model_snap_slot     = 32'h0;
    model_auto_save     = 32'h0;
    model_noise_x       = 32'h1000;
    model_noise_y       = 32'h1000;
    model_held_known    = 1'b0;
    model_history       = '0;
    beats_since_reset   = 0;
  endfunction

  function automatic logic [511:0] model_image(input int sram);
    logic [511:0] image;
    image = '0;
    for (int field = 0; field < 4 * N; field++) begin
      image[20*field +: 20] = 20'(model_acc[sram * 4 * N + field]);
    end
    image[80*N +: 20] = 20'((sram == 0) ? model_noise_x : model_noise_y);
    return image;
  endfunction

  function automatic void model_save();
    logic [511:0] image;
    for (int sram = 0; sram < 2; sram++) begin
      image = model_image(sram);
      for (int word = 0; word < 8; word++) begin
        model_sram[sram][8 * int'(model_snap_slot) + word]       = image[64*word +: 64];
        model_sram_known[sram][8 * int'(model_snap_slot) + word] = 1'b1;
      end
    end
  endfunction

  function automatic bit model_slot_known(input int slot);
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 8; word++) begin
        if (!model_sram_known[sram][8 * slot + word]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_restore();
    logic [511:0] image;
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 8; word++) begin
        image[64*word +: 64] = model_sram[sram][8 * int'(model_snap_slot) + word];
      end
      for (int field = 0; field < 4 * N; field++) begin
        model_acc[sram * 4 * N + field] = sign_extend20(32'(image[20*field +: 20]));
      end
      if (sram == 0) model_noise_x = int'(image[80*N +: 20]);
      else           model_noise_y = int'(image[80*N +: 20]);
    end
    model_broadcast();
    model_commit();
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] offset;
    address = address & 16'hFFFC;
    if (address >= ADDR_SRAM && address < ADDR_SRAM_END) begin
      offset = address - ADDR_SRAM;
      if (!offset[2]) begin
        model_held_low   = data;
        model_held_known = 1'b1;
      end else begin
        model_sram[offset[11]][offset[10:3]]       = {data, model_held_low};
        model_sram_known[offset[11]][offset[10:3]] = model_held_known;
      end
    end else if (address >= ADDR_ACC && address < ADDR_ACC + 16'(4 * ACCS)) begin
      model_acc[(address - ADDR_ACC) >> 2] = sign_extend20(data);
      model_broadcast();
    end else begin
      case (address)
        ADDR_CONTROL:      model_control = data & 32'h1;
        ADDR_TAP_ENABLE: begin
          model_tap_enable = data & ENABLE_MASK;
          model_broadcast();
        end
        ADDR_STEP:         model_step = data & 32'h0F1F;
        ADDR_NOISE_START: begin
          model_noise_start = data & 32'hF_FFFF;
          model_noise_x     = int'(model_noise_start);
          model_noise_y     = int'(model_noise_start);
        end
        ADDR_RADIUS_COUNT: model_radius_count = data & 32'h3;
        ADDR_RADIUS0:      model_radius[0] = data & 32'hFFFF;
        ADDR_RADIUS1:      model_radius[1] = data & 32'hFFFF;
        ADDR_RADIUS2:      model_radius[2] = data & 32'hFFFF;
        ADDR_COMMAND: begin
          if (data[2])      model_restore();
          else if (data[1]) model_save();
          else if (data[0]) model_commit();
        end
        ADDR_SNAP_SLOT:    model_snap_slot = data & 32'h1F;
        ADDR_AUTO_SAVE:    model_auto_save = data & 32'hF;
        default: ;
      endcase
    end
  endfunction

  // STATUS is predicted for runs without automatic saves only
  function automatic void model_read(input logic [15:0] address, output logic [31:0] value,
                                     output bit known);
    logic [15:0] offset;
    known   = 1'b1;
    value   = 32'h0;
    address = address & 16'hFFFC;
    if (address >= ADDR_SRAM && address < ADDR_SRAM_END) begin
      offset = address - ADDR_SRAM;
      known  = model_sram_known[offset[11]][offset[10:3]];
      value  = offset[2] ? model_sram[offset[11]][offset[10:3]][63:32]
                         : model_sram[offset[11]][offset[10:3]][31:0];
    end else if (address >= ADDR_ACC && address < ADDR_ACC + 16'(4 * ACCS)) begin
      value = 32'(model_acc[(address - ADDR_ACC) >> 2]);
    end else begin
      case (address)
        ADDR_ID:           value = ID_VALUE;
        ADDR_CONTROL:      value = model_control;
        ADDR_TAP_ENABLE:   value = model_tap_enable;
        ADDR_STEP:         value = model_step;
        ADDR_NOISE_START:  value = model_noise_start;
        ADDR_RADIUS_COUNT: value = model_radius_count;
        ADDR_RADIUS0:      value = model_radius[0];
        ADDR_RADIUS1:      value = model_radius[1];
        ADDR_RADIUS2:      value = model_radius[2];
        ADDR_SNAP_SLOT:    value = model_snap_slot;
        ADDR_AUTO_SAVE:    value = model_auto_save;
        ADDR_STATUS:       value = 32'(RING_FIRST) << 8;
        ADDR_NOISE_X:      value = 32'(model_noise_x);
        ADDR_NOISE_Y:      value = 32'(model_noise_y);
        ADDR_SHIFT:        value = 32'(step_shift(model_noise_x, model_step))
                                 | (32'(step_shift(model_noise_y, model_step)) << 8);
        ADDR_LANE:         value = 32'(beats_since_reset % LANES);
        default:           value = 32'h0;
      endcase
    end
  endfunction

  // Kept out of line, which Verilator allows only for functions that read
  // no module variable
  function automatic logic [383:0] model_symbols(input logic [575:0] beat,
                                                 input logic [575:0] previous,
                                                 input logic [8*ACCS-1:0] taps,
                                                 input logic [N-1:0] enable);
    /* verilator no_inline_task */
    logic [383:0] symbols;
    int           sum_real;
    int           sum_imaginary;
    int           index;
    int           arm;
    int           tap_real;
    int           tap_imaginary;
    int           sample_real;
    int           sample_imaginary;
    symbols = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int output_polarization = 0; output_polarization < 2; output_polarization++) begin
        sum_real      = 0;
        sum_imaginary = 0;
        for (int k = 0; k < N; k++) begin
          if (enable[k]) begin
            for (int input_polarization = 0; input_polarization < 2; input_polarization++) begin
              index = 2 * lane - k;
              if (index >= 0) begin
                sample_real      = sample_value(beat, input_polarization, index, 0);
                sample_imaginary = sample_value(beat, input_polarization, index, 1);
              end else begin
                sample_real      = sample_value(previous, input_polarization, 24 + index, 0);
                sample_imaginary = sample_value(previous, input_polarization, 24 + index, 1);
              end
              arm           = output_polarization * 2 + input_polarization;
              tap_real      = int'(signed'(taps[8*((arm * N + k) * 2) +: 8]));
              tap_imaginary = int'(signed'(taps[8*((arm * N + k) * 2 + 1) +: 8]));
              sum_real      = sum_real + tap_real * sample_real
                              - tap_imaginary * sample_imaginary;
              sum_imaginary = sum_imaginary + tap_real * sample_imaginary
                              + tap_imaginary * sample_real;
            end
          end
        end
        symbols[((lane * 2 + output_polarization) * 2) * 8 +: 8]     = round_symbol(sum_real);
        symbols[((lane * 2 + output_polarization) * 2 + 1) * 8 +: 8] = round_symbol(sum_imaginary);
      end
    end
    return symbols;
  endfunction

  // ==========================================================================
  // Symbol port monitor
  // ==========================================================================

  logic [383:0] expected_queue  [$];
  logic [383:0] committed_queue [$];
  longint       taken_queue     [$];
  bit           monitor_on     = 1'b0;
  bit           reset_quiet    = 1'b0;
  bit           hold_known     = 1'b0;
  logic [383:0] held_data      = '0;
  longint       output_edges   [$];
  logic [383:0] output_beats   [$];
  int           beats_checked  = 0;
  bit           commit_open    = 1'b0;
  bit           commit_seen    = 1'b0;

  function automatic string lane_text(input logic [383:0] beat, input int lane);
    return $sformatf("X(%0d,%0d) Y(%0d,%0d)",
                     symbol_value(beat, lane, 0, 0), symbol_value(beat, lane, 0, 1),
                     symbol_value(beat, lane, 1, 0), symbol_value(beat, lane, 1, 1));
  endfunction

  function automatic void compare_symbols(input logic [383:0] expected, input logic [383:0] actual,
                                          input int beat_index);
    int    shown;
    string message;
    shown   = 0;
    message = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[32*lane +: 32] !== actual[32*lane +: 32] && shown < 3) begin
        message = {message, $sformatf("\n    lane %0d: expected %s, got %s",
                                      lane, lane_text(expected, lane), lane_text(actual, lane))};
        shown   = shown + 1;
      end
    end
    if (shown > 0) begin
      fail($sformatf("symbol beat %0d at core edge %0d differs%s",
                     beat_index, core_edge, message));
    end
  endfunction

  // While a COMMIT is in flight a beat may use either bank, but once one
  // beat has used the committed taps every later one must
  function automatic void compare_around_commit(input logic [383:0] previous,
                                                input logic [383:0] committed,
                                                input logic [383:0] actual, input int beat_index);
    int    shown;
    string message;
    if (actual === committed) begin
      commit_seen = 1'b1;
    end else if (actual === previous) begin
      if (commit_seen) begin
        fail($sformatf("symbol beat %0d at core edge %0d went back to the taps before the COMMIT",
                       beat_index, core_edge));
      end
    end else begin
      shown   = 0;
      message = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (actual[32*lane +: 32] !== committed[32*lane +: 32] && shown < 3) begin
          message = {message, $sformatf("\n    lane %0d: expected %s before or %s after, got %s",
                                        lane, lane_text(previous, lane), lane_text(committed, lane),
                                        lane_text(actual, lane))};
          shown   = shown + 1;
        end
      end
      fail($sformatf("symbol beat %0d at core edge %0d matches neither bank around a COMMIT%s",
                     beat_index, core_edge, message));
    end
  endfunction

  function automatic void check_symbol_port();
    logic [383:0] expected;
    logic [383:0] committed;
    longint       taken;
    if (sym_valid === 1'b1) begin
      if (reset_quiet) begin
        fail($sformatf("sym_valid high at core edge %0d during a core reset", core_edge));
      end else if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected symbol beat at core edge %0d", core_edge));
      end else begin
        expected  = expected_queue.pop_front();
        committed = committed_queue.pop_front();
        taken     = taken_queue.pop_front();
        if (core_edge - taken != DATA_EDGES) begin
          fail($sformatf("beat taken at core edge %0d left at edge %0d, expected edge %0d",
                         taken, core_edge, taken + DATA_EDGES));
        end
        if (committed === expected) compare_symbols(expected, sym_data, beats_checked);
        else                        compare_around_commit(expected, committed, sym_data, beats_checked);
        beats_checked = beats_checked + 1;
      end
      held_data  = sym_data;
      hold_known = 1'b1;
      output_edges.push_back(core_edge);
      output_beats.push_back(sym_data);
    end else if (sym_valid !== 1'b0) begin
      fail($sformatf("sym_valid unknown at core edge %0d", core_edge));
    end else if (hold_known && sym_data !== held_data) begin
      fail($sformatf("sym_data changed at core edge %0d while sym_valid is low", core_edge));
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitor_on) begin
      check_symbol_port();
    end
  end

  // ==========================================================================
  // Register port requester and monitor
  // ==========================================================================

  bit     cfg_monitor_on  = 1'b0;
  bit     cfg_reset_quiet = 1'b0;
  bit     ack_expected    = 1'b0;
  bit     ack_previous    = 1'b0;
  longint ack_grace_edge  = 0;
  real    worst_access_ns = 0.0;
  int     accesses        = 0;

  always @(negedge clk_cfg) begin
    if (cfg_monitor_on) begin
      if (reg_ack === 1'b1 && !ack_previous) begin
        if (cfg_reset_quiet) begin
          fail($sformatf("reg_ack rose at clk_cfg edge %0d during a configuration reset",
                         cfg_edge));
        end else if (ack_expected) begin
          ack_expected = 1'b0;
        end else if (cfg_edge > ack_grace_edge) begin
          fail($sformatf("stray acknowledge at clk_cfg edge %0d", cfg_edge));
        end
      end
      if (reg_ack === 1'b0 && ack_previous && reg_req && cfg_edge > ack_grace_edge) begin
        fail($sformatf("reg_ack fell at clk_cfg edge %0d while reg_req is high", cfg_edge));
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata 0x%08x at clk_cfg edge %0d while reg_ack is low",
                       reg_rdata, cfg_edge));
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack unknown at clk_cfg edge %0d", cfg_edge));
      end
      ack_previous = (reg_ack === 1'b1);
    end
  end

  bit  core_resetting  = 1'b0;
  real core_release_ns = 0.0;

  // Access bound plus one clk_cfg cycle, because the request
  // is raised just after an edge and taken at the next one
  function automatic real access_limit_ns();
    return 13.0 * CFG_PERIOD_NS + 20.0 * core_period_ns;
  endfunction

  // One process drives the register port. Verilator copies a task into every
  // caller, so callers only post an operation and wait for it.
  localparam int PORT_ACCESS = 0;
  localparam int PORT_CHECK  = 1;
  localparam int PORT_RAISE  = 2;
  localparam int PORT_WAIT   = 3;
  localparam int PORT_FINISH = 4;

  bit          port_busy    = 1'b0;
  int          port_operation;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_data;
  logic [31:0] port_result;
  bit          port_model;

  task automatic port_raise();
    reg_we       = port_write;
    reg_addr     = port_address;
    reg_wdata    = port_data;
    reg_req      = 1'b1;
    ack_expected = 1'b1;
  endtask

  task automatic port_wait_ack();
    real start_ns;
    real elapsed_ns;
    bit  late;
    int  cycles;
    start_ns = $realtime;
    late     = 1'b0;
    cycles   = 0;
    forever begin
      cfg_tick();
      if (reg_ack === 1'b1) break;
      // Held while the core is in reset
      if (core_resetting || $realtime < core_release_ns + 3.0 * core_period_ns) begin
        start_ns = $realtime;
      end
      if (!late && $realtime - start_ns > access_limit_ns()) begin
        late = 1'b1;
        fail($sformatf("access to 0x%04x (write %0d) not acknowledged within %0.1f ns",
                       reg_addr, reg_we, access_limit_ns()));
      end
      cycles = cycles + 1;
      if (cycles > 2000) fatal($sformatf("access to 0x%04x hangs", reg_addr));
    end
    elapsed_ns = $realtime - start_ns;
    if (elapsed_ns > worst_access_ns) worst_access_ns = elapsed_ns;
    accesses    = accesses + 1;
    port_result = reg_rdata;
    if (reg_we && port_result !== 32'h0) begin
      fail($sformatf("write of 0x%04x acknowledged with reg_rdata 0x%08x", reg_addr,
                     port_result));
    end
  endtask

  task automatic port_finish();
    int cycles;
    reg_req = 1'b0;
    cycles  = 0;
    forever begin
      cfg_tick();
      if (reg_ack === 1'b0) break;
      cycles = cycles + 1;
      if (cycles > 2000) fatal($sformatf("reg_ack of 0x%04x does not fall", reg_addr));
    end
  endtask

  initial begin : port_server
    logic [31:0] expected;
    bit          known;
    forever begin
      wait (port_busy);
      case (port_operation)
        PORT_RAISE:  port_raise();
        PORT_WAIT:   port_wait_ack();
        PORT_FINISH: port_finish();
        default: begin
          cfg_tick();
          port_raise();
          port_wait_ack();
          port_finish();
          if (port_write && port_model) model_write(port_address, port_data);
          if (port_operation == PORT_CHECK) begin
            model_read(port_address, expected, known);
            if (known && port_result !== expected) begin
              fail($sformatf("read 0x%04x returned 0x%08x, expected 0x%08x", port_address,
                             port_result, expected));
            end
          end
        end
      endcase
      port_busy = 1'b0;
    end
  end

  task automatic port_call(input int operation, input logic write, input logic [15:0] address,
                           input logic [31:0] data, input bit update_model);
    port_operation = operation;
    port_write     = write;
    port_address   = address;
    port_data      = data;
    port_model     = update_model;
    port_busy      = 1'b1;
    wait (!port_busy);
  endtask

  // Handshake steps, raised just after a clk_cfg edge
  task automatic reg_raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    port_call(PORT_RAISE, write, address, data, 1'b0);
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    port_call(PORT_WAIT, reg_we, reg_addr, reg_wdata, 1'b0);
    data = port_result;
  endtask

  task automatic reg_finish();
    port_call(PORT_FINISH, reg_we, reg_addr, reg_wdata, 1'b0);
  endtask

  // Whole accesses
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    port_call(PORT_ACCESS, 1'b1, address, data, 1'b1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    port_call(PORT_ACCESS, 1'b0, address, 32'h0, 1'b0);
    data = port_result;
  endtask

  task automatic reg_check(input logic [15:0] address);
    port_call(PORT_CHECK, 1'b0, address, 32'h0, 1'b0);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%04x returned 0x%08x, expected 0x%08x", what, address, data,
                     expected));
    end
  endtask

  task automatic check_register_file();
    for (logic [15:0] address = ADDR_ID; address <= ADDR_LANE; address += 4) begin
      reg_check(address);
    end
    for (int index = 0; index < ACCS; index++) begin
      reg_check(ADDR_ACC + 16'(4 * index));
    end
    reg_check(16'h0044);
    reg_check(ADDR_ACC + 16'(4 * ACCS));
  endtask

  task automatic write_sram_word(input int sram, input int word, input logic [63:0] data);
    reg_write(sram_address(sram, word, 0), data[31:0]);
    reg_write(sram_address(sram, word, 1), data[63:32]);
  endtask

  task automatic read_sram_word(input int sram, input int word, output logic [63:0] data);
    reg_read(sram_address(sram, word, 0), data[31:0]);
    reg_read(sram_address(sram, word, 1), data[63:32]);
  endtask

  task automatic read_slot_image(input int sram, input int slot, output logic [511:0] image);
    logic [63:0] data;
    for (int word = 0; word < 8; word++) begin
      read_sram_word(sram, 8 * slot + word, data);
      image[64*word +: 64] = data;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Called at the edge where the synchronized core reset takes effect
  function automatic void core_reset_acted();
    expected_queue.delete();
    committed_queue.delete();
    taken_queue.delete();
    reset_quiet = 1'b1;
    hold_known  = 1'b0;
    model_reset();
  endfunction

  // Pin low after edge R, so the synchronized reset acts at edge R+3. After
  // the release at edge X the first beat is taken at edge X+3.
  task automatic core_reset_pulse(input int low_cycles);
    core_tick();
    rst_core_n     = 1'b0;
    core_resetting = 1'b1;
    core_tick(3);
    core_reset_acted();
    core_tick(low_cycles - 3);
    rst_core_n      = 1'b1;
    core_release_ns = $realtime;
    core_tick(2);
    reset_quiet    = 1'b0;
    core_resetting = 1'b0;
  endtask

  // Pin low after clk_cfg edge R together with the request, which a reset
  // requester also drops. The old handshake may still move up to edge R+2.
  task automatic cfg_reset_pulse(input int low_cycles);
    rst_cfg_n      = 1'b0;
    reg_req        = 1'b0;
    ack_expected   = 1'b0;
    ack_grace_edge = cfg_edge + 2;
    cfg_tick(3);
    cfg_reset_quiet = 1'b1;
    if (reg_ack !== 1'b0) fail("reg_ack not cleared by the configuration reset");
    cfg_tick(low_cycles - 3);
    rst_cfg_n = 1'b1;
    cfg_tick(2);
    cfg_reset_quiet = 1'b0;
  endtask

  task automatic reset_both();
    monitor_on     = 1'b0;
    cfg_monitor_on = 1'b0;
    smp_valid      = 1'b0;
    smp_data       = '0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = 16'h0;
    reg_wdata      = 32'h0;
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    core_resetting = 1'b1;
    cfg_tick(8);

    core_reset_acted();
    output_edges.delete();
    output_beats.delete();
    ack_expected    = 1'b0;
    ack_previous    = (reg_ack === 1'b1);
    ack_grace_edge  = 0;
    cfg_reset_quiet = 1'b1;
    monitor_on      = 1'b1;
    cfg_monitor_on  = 1'b1;

    cfg_tick();
    rst_cfg_n = 1'b1;
    cfg_tick(2);
    cfg_reset_quiet = 1'b0;

    core_tick();
    rst_core_n      = 1'b1;
    core_release_ns = $realtime;
    core_tick(2);
    reset_quiet    = 1'b0;
    core_resetting = 1'b0;
  endtask

  // ==========================================================================
  // Beat driver
  // ==========================================================================

  bit     cross_check          = 1'b0;
  int     model_differences    = 0;
  longint playback_start_edge  = 0;
  real    playback_start_ns    = 0.0;
  real    playback_end_ns      = 0.0;

  // Caller is just after edge K, so the beat is sampled at edge K+1
  task automatic drive_beat(input logic valid, input logic [575:0] data, input bit taken,
                            input bit from_vector, input logic [383:0] vector_symbols);
    logic [383:0] expected;
    logic [383:0] committed;
    smp_valid = valid;
    smp_data  = data;
    if (valid && taken) begin
      expected = model_symbols(data, model_history, model_active_taps, model_active_enable);
      if (from_vector) begin
        if (cross_check && expected !== vector_symbols) begin
          model_differences = model_differences + 1;
          if (model_differences <= 2) begin
            fail($sformatf("vector beat %0d differs from the bench model", beats_since_reset));
          end
        end
        expected = vector_symbols;
      end
      committed = expected;
      if (commit_open) begin
        committed = model_symbols(data, model_history, model_shadow_taps(), model_shadow_enable);
      end
      expected_queue.push_back(expected);
      committed_queue.push_back(committed);
      taken_queue.push_back(core_edge + 1);
      model_history     = data;
      beats_since_reset = beats_since_reset + 1;
    end
  endtask

  task automatic drive_idle();
    smp_valid = 1'b0;
  endtask

  task automatic wait_drained(input int extra_cycles);
    int cycles;
    cycles = 0;
    while (expected_queue.size() != 0 && cycles < 20) begin
      core_tick();
      cycles = cycles + 1;
    end
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d symbol beats never left", expected_queue.size()));
      expected_queue.delete();
      committed_queue.delete();
      taken_queue.delete();
    end
    core_tick(extra_cycles);
  endtask

  // Model beats, served like the register port. Patterns 1 and 2 put 16 on
  // every real or imaginary sample, so the symbols carry sums of whole taps.
  // Pattern 5 keeps sums of full-scale taps clear of the output rails.
  // Pattern 6 is all zeros, which gives zero adaptation errors once the
  // history has cleared.
  bit beat_busy = 1'b0;
  int beat_request_count;
  int beat_pattern;

  initial begin : beat_server
    logic [575:0] beat;
    forever begin
      wait (beat_busy);
      for (int index = 0; index < beat_request_count; index++) begin
        core_tick();
        case (beat_pattern)
          1:       beat = constant_beat(16, 0);
          2:       beat = constant_beat(0, 16);
          3:       beat = (index % 2 == 0) ? constant_beat(-32, -32) : constant_beat(31, 31);
          4:       beat = constant_beat(-1, -1);
          5:       beat = small_beat();
          6:       beat = '0;
          default: beat = random_beat();
        endcase
        drive_beat(1'b1, beat, 1'b1, 1'b0, '0);
      end
      core_tick();
      drive_idle();
      wait_drained(4);
      beat_busy = 1'b0;
    end
  end

  task automatic play_model_beats(input int count, input int pattern);
    beat_request_count = count;
    beat_pattern       = pattern;
    beat_busy          = 1'b1;
    wait (!beat_busy);
  endtask

  // ==========================================================================
  // Vector cases
  // ==========================================================================

  string        case_name;
  logic [31:0]  case_meta    [8];
  logic [47:0]  case_setup   [MAX_SETUP];
  logic [579:0] case_beats   [MAX_BEATS];
  logic [383:0] case_symbols [MAX_SYMBOLS];
  logic [47:0]  case_checks  [MAX_CHECKS];
  int           setup_count;
  int           beat_count;
  int           symbol_count;
  int           check_count;
  int           next_symbol;
  bit           case_adapts;

  task automatic load_case(input string name);
    string base;
    int    valid_lines;
    base      = {"tests/cases/", name};
    case_name = name;
    for (int index = 0; index < 8; index++) begin
      case_meta[index] = 32'hFFFF_FFFF;
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    if (case_meta[7] !== 32'h0 || case_meta[0] === 32'hFFFF_FFFF) begin
      fatal($sformatf("case %s: %s.meta.hex missing or malformed", name, base));
    end
    setup_count  = int'(case_meta[0]);
    beat_count   = int'(case_meta[1]);
    symbol_count = int'(case_meta[2]);
    check_count  = int'(case_meta[3]);
    if (setup_count > MAX_SETUP || beat_count > MAX_BEATS || beat_count == 0 ||
        symbol_count > MAX_SYMBOLS || check_count > MAX_CHECKS || case_meta[6] < 16) begin
      fatal($sformatf("case %s: meta counts out of range", name));
    end

    if (setup_count > 0) begin
      case_setup[setup_count - 1] = '1;
      $readmemh({base, ".setup.hex"}, case_setup);
      if (case_setup[setup_count - 1] === '1) fatal($sformatf("case %s: setup file short", name));
    end
    case_beats[beat_count - 1] = '1;
    $readmemh({base, ".beats.hex"}, case_beats);
    if (case_beats[beat_count - 1][579:577] !== 3'b000) begin
      fatal($sformatf("case %s: beats file short or malformed", name));
    end
    if (symbol_count > 0) begin
      case_symbols[symbol_count - 1] = '1;
      $readmemh({base, ".symbols.hex"}, case_symbols);
      if (case_symbols[symbol_count - 1] === '1) begin
        fatal($sformatf("case %s: symbols file short", name));
      end
    end
    if (check_count > 0) begin
      case_checks[check_count - 1] = '1;
      $readmemh({base, ".checks.hex"}, case_checks);
      if (case_checks[check_count - 1] === '1) fatal($sformatf("case %s: checks file short", name));
    end

    valid_lines = 0;
    for (int line = 0; line < beat_count; line++) begin
      if (case_beats[line][576]) valid_lines = valid_lines + 1;
    end
    if (valid_lines != symbol_count) begin
      fatal($sformatf("case %s: %0d valid beats but %0d symbol beats", name, valid_lines,
                      symbol_count));
    end
    case_adapts = 1'b0;
    for (int index = 0; index < setup_count; index++) begin
      if ((case_setup[index][47:32] & 16'hFFFC) == ADDR_CONTROL && case_setup[index][0]) begin
        case_adapts = 1'b1;
      end
    end
    $display("Case %s: %0d setup writes, %0d lines, %0d symbol beats, %0d checks", name,
             setup_count, beat_count, symbol_count, check_count);
  endtask

  function automatic logic [31:0] setup_value(input logic [15:0] address,
                                              input logic [31:0] initial_value);
    logic [31:0] value;
    value = initial_value;
    for (int index = 0; index < setup_count; index++) begin
      if ((case_setup[index][47:32] & 16'hFFFC) == address) value = case_setup[index][31:0];
    end
    return value;
  endfunction

  function automatic int valid_line(input int beat_index);
    int count;
    count = 0;
    for (int line = 0; line < beat_count; line++) begin
      if (case_beats[line][576]) begin
        if (count == beat_index) return line;
        count = count + 1;
      end
    end
    return -1;
  endfunction

  // Reset, setup writes and the idle cycles before the first beat
  task automatic start_case();
    reset_both();
    next_symbol = 0;
    for (int index = 0; index < setup_count; index++) begin
      reg_write(case_setup[index][47:32], case_setup[index][31:0]);
    end
    cross_check = !case_adapts;
    core_tick(int'(case_meta[6]));
  endtask

  task automatic drive_case_line(input int line, input bit taken, input bit from_vector);
    logic [383:0] symbols;
    symbols = '0;
    if (case_beats[line][576] && taken && from_vector) begin
      if (next_symbol < symbol_count) symbols = case_symbols[next_symbol];
      next_symbol = next_symbol + 1;
    end
    drive_beat(case_beats[line][576], case_beats[line][575:0], taken, from_vector, symbols);
  endtask

  // Line first+n is driven after edge start+n and sampled at edge start+n+1
  task automatic play_line_range(input longint start_edge, input int first_line,
                                 input int end_line);
    core_tick();
    while (core_edge < start_edge) core_tick();
    playback_start_edge = core_edge;
    playback_start_ns   = $realtime - CORE_SKEW_NS;
    for (int line = first_line; line < end_line; line++) begin
      if (line > first_line) core_tick();
      drive_case_line(line, 1'b1, 1'b1);
    end
    core_tick();
    playback_end_ns = $realtime - CORE_SKEW_NS;
    drive_idle();
  endtask

  task automatic play_lines(input longint start_edge);
    play_line_range(start_edge, 0, beat_count);
  endtask

  // Sign-off's power check takes its activity window from these two figures
  task automatic report_load_window();
    $display("FIGURE load_start_ns %0.3f", playback_start_ns);
    $display("FIGURE load_end_ns %0.3f", playback_end_ns);
  endtask

  task automatic run_check_range(input bit skip_snapshots, input int first_check,
                                 input int end_check);
    logic [15:0] address;
    logic [31:0] data;
    for (int index = first_check; index < end_check; index++) begin
      address = case_checks[index][47:32];
      if (skip_snapshots && ((address & 16'hFFFC) == ADDR_STATUS ||
                             (address >= ADDR_SRAM && address < ADDR_SRAM_END))) continue;
      reg_read(address, data);
      if (data !== case_checks[index][31:0]) begin
        fail($sformatf("case %s check %0d: read 0x%04x returned 0x%08x, expected 0x%08x",
                       case_name, index, address, data, case_checks[index][31:0]));
      end
    end
  endtask

  task automatic run_checks(input bit skip_snapshots);
    run_check_range(skip_snapshots, 0, check_count);
  endtask

  task automatic finish_case(input bit skip_snapshots);
    play_lines(0);
    wait_drained(40);
    if (next_symbol != symbol_count) fail("not every vector symbol beat was expected");
    run_checks(skip_snapshots);
  endtask

  task automatic play_case(input string name);
    load_case(name);
    start_case();
    finish_case(1'b0);
  endtask

  // ==========================================================================
  // Vector cases in phases
  // ==========================================================================

  // Each row of NAME.phases.hex holds the setup, line and check counts at
  // the end of a phase. The phases run without a reset between them, and
  // each ends drained with its own checks.
  logic [95:0] case_phases [MAX_PHASES];
  int          phase_count;

  task automatic load_phases(input string name);
    logic [95:0] last;
    for (int phase = 0; phase < MAX_PHASES; phase++) begin
      case_phases[phase] = '1;
    end
    $readmemh({"tests/cases/", name, ".phases.hex"}, case_phases);
    phase_count = 0;
    while (phase_count < MAX_PHASES && case_phases[phase_count] !== '1) begin
      phase_count = phase_count + 1;
    end
    last = (phase_count > 0) ? case_phases[phase_count - 1] : '1;
    if (last !== {case_meta[0], case_meta[1], case_meta[3]}) begin
      fatal($sformatf("case %s: phases file missing or not ending at the case's counts", name));
    end
    for (int phase = 1; phase < phase_count; phase++) begin
      if (case_phases[phase][95:64] < case_phases[phase - 1][95:64] ||
          case_phases[phase][63:32] < case_phases[phase - 1][63:32] ||
          case_phases[phase][31:0] < case_phases[phase - 1][31:0]) begin
        fatal($sformatf("case %s: phase %0d ends before phase %0d", name, phase, phase - 1));
      end
    end
    $display("Case %s: %0d phases", name, phase_count);
  endtask

  int phase_setup_first;
  int phase_line_first;
  int phase_check_first;

  task automatic start_phases(input string name);
    load_case(name);
    load_phases(name);
    reset_both();
    next_symbol       = 0;
    cross_check       = !case_adapts;
    phase_setup_first = 0;
    phase_line_first  = 0;
    phase_check_first = 0;
  endtask

  // The port takes the RESTORE at the first clk_cfg edge after core edge
  // take_edge. The request is raised at the falling edge ahead of it, so it
  // never changes at a rising edge.
  task automatic live_restore(input longint take_edge);
    logic [31:0] data;
    forever begin
      @(negedge clk_cfg);
      if (core_edge_ns + real'(take_edge - core_edge) * core_period_ns
          < $realtime + CFG_PERIOD_NS / 2.0) break;
    end
    reg_raise(1'b1, ADDR_COMMAND, COMMAND_RESTORE);
    reg_wait_ack(data);
    reg_finish();
  endtask

  // A RESTORE goes out beside the traffic of the phase that holds live_line
  task automatic play_phase(input int phase, input int live_line = -1);
    int     setup_end;
    int     line_end;
    int     check_end;
    longint start_edge;
    setup_end = int'(case_phases[phase][95:64]);
    line_end  = int'(case_phases[phase][63:32]);
    check_end = int'(case_phases[phase][31:0]);

    for (int index = phase_setup_first; index < setup_end; index++) begin
      reg_write(case_setup[index][47:32], case_setup[index][31:0]);
    end
    core_tick(int'(case_meta[6]));

    if (live_line >= phase_line_first && live_line < line_end) begin
      start_edge = core_edge + 1;
      fork
        play_line_range(start_edge, phase_line_first, line_end);
        live_restore(start_edge + longint'(live_line - phase_line_first) + 1);
      join
    end else begin
      play_line_range(0, phase_line_first, line_end);
    end
    wait_drained(40);
    run_check_range(1'b0, phase_check_first, check_end);

    phase_setup_first = setup_end;
    phase_line_first  = line_end;
    phase_check_first = check_end;
  endtask

  task automatic play_phases(input string name);
    start_phases(name);
    for (int phase = 0; phase < phase_count; phase++) begin
      play_phase(phase);
    end
    if (next_symbol != symbol_count) fail("not every vector symbol beat was expected");
  endtask

  // ==========================================================================
  // Tests with vector cases alone
  // ==========================================================================

  task automatic test_workload();
    int     first_line;
    int     run_start;
    int     run_length;
    int     best_start;
    int     best_length;
    int     outputs;
    real    symbols_per_cycle;
    longint taken_edge;
    longint window_start;
    longint window_end;
    play_case("workload");
    report_load_window();

    first_line = valid_line(0);
    if (output_edges.size() == 0) begin
      fail("workload: no symbol beat left the block");
      return;
    end
    // The taking edge counts as the first of the six edges
    taken_edge = playback_start_edge + longint'(first_line) + 1;
    $display("FIGURE latency_cycles %0d", output_edges[0] - taken_edge + 1);

    best_start  = 0;
    best_length = 0;
    run_length  = 0;
    run_start   = 0;
    for (int line = 0; line < beat_count; line++) begin
      if (case_beats[line][576]) begin
        if (run_length == 0) run_start = line;
        run_length = run_length + 1;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start  = run_start;
        end
      end else begin
        run_length = 0;
      end
    end
    window_start = playback_start_edge + longint'(best_start + 1 + DATA_EDGES);
    window_end   = window_start + longint'(best_length);
    outputs      = 0;
    foreach (output_edges[index]) begin
      if (output_edges[index] >= window_start && output_edges[index] < window_end) begin
        outputs = outputs + 1;
      end
    end
    symbols_per_cycle = real'(LANES * outputs) / real'(best_length);
    $display("FIGURE symbols_per_cycle %0.2f", symbols_per_cycle);
    if (best_length < 100) fail("workload: less than 100 cycles of full load");
  endtask

  task automatic test_idle();
    load_case("idle");
    start_case();
    held_data  = sym_data;
    hold_known = 1'b1;
    finish_case(1'b0);
    report_load_window();
    if (output_edges.size() != 0) fail("idle: sym_valid rose");
  endtask

  task automatic test_rounding();
    int sweep [8];
    play_case("rounding");
    if (case_adapts) fail("rounding: the case turns adaptation on");
    $display("Bench model agrees with %0d of %0d vector beats", symbol_count - model_differences,
             symbol_count);

    // Tap sweep. Every tap takes each value once, and over the eight values
    // each radix-4 Booth digit of a tap takes all of its codes. The arms are
    // offset by 3, so that the two outputs do not mirror each other.
    sweep = '{-128, 127, 8, 34, 85, -86, -35, -9};
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    for (int step = 0; step < 8; step++) begin
      for (int index = 0; index < ACCS; index++) begin
        reg_write(ADDR_ACC + 16'(4 * index),
                  32'(sweep[(step + index + 3 * (index / (2 * N))) % 8] * 4096));
      end
      reg_write(ADDR_COMMAND, COMMAND_COMMIT);
      play_model_beats(4, 5);
    end
  endtask

  // ==========================================================================
  // Update delay, also with a save in flight
  // ==========================================================================

  function automatic int update_latency(input int error_beat, input int vector_beat);
    int changed_beat;
    if (output_beats.size() < error_beat + 3) begin
      fail("update_delay: too few symbol beats to measure");
      return -1;
    end
    changed_beat = -1;
    for (int index = error_beat + 2; index < output_beats.size(); index++) begin
      if (output_beats[index] !== output_beats[error_beat + 1]) begin
        changed_beat = index;
        break;
      end
    end
    if (changed_beat < 0) begin
      fail("update_delay: no symbol beat changed after the error beat");
      return -1;
    end
    if (changed_beat != vector_beat) begin
      fail($sformatf("update_delay: first changed beat %0d, vectors say %0d", changed_beat,
                     vector_beat));
    end
    return int'(output_edges[changed_beat] - output_edges[error_beat]) - 3;
  endfunction

  // A commanded save lands over the update when a field of an early image
  // word still holds its value from before the update and a field of a later
  // word already holds a newer one. Only fields that the error symbol moves
  // are used, and no update before it moves any accumulator.
  task automatic test_update_delay();
    int           error_beat;
    int           changed_beat;
    int           error_line;
    int           figure;
    int           pass_figure;
    int           before_acc [ACCS];
    bit           moved      [ACCS];
    logic [31:0]  data;
    int           slot;
    int           field;
    int           word;
    int           captured;
    int           last_old_word;
    int           first_new_word;
    int           passes;
    int           in_flight;
    longint       start_edge;
    longint       update_edge;
    logic [511:0] image [2];

    load_case("update_delay");
    error_beat   = int'(case_meta[4]);
    changed_beat = int'(case_meta[5]);
    error_line   = valid_line(error_beat);
    if (error_line < 0) fatal("update_delay: error beat beyond the case");

    // Reference measurement
    start_case();
    finish_case(1'b0);
    figure = update_latency(error_beat, changed_beat);
    $display("FIGURE update_latency_cycles %0d", figure);
    if (figure != 7) fail($sformatf("update delay %0d cycles, expected 7", figure));

    // Fields that adaptation moves
    for (int index = 0; index < ACCS; index++) begin
      before_acc[index] = sign_extend20(setup_value(ADDR_ACC + 16'(4 * index), 32'h0));
      reg_read(ADDR_ACC + 16'(4 * index), data);
      moved[index] = (sign_extend20(data) != before_acc[index]);
    end
    slot = int'(setup_value(ADDR_SNAP_SLOT, 32'h0) & 32'h1F);

    // Commanded save at a fixed time, with the traffic one cycle later on
    // each pass. Automatic saves are turned off, because the command would
    // otherwise wait for one and could only start where one ends.
    passes    = 0;
    in_flight = 0;
    for (int offset = 0; offset < 24 && (in_flight < 2 || passes < 6); offset++) begin
      start_case();
      reg_write(ADDR_AUTO_SAVE, 32'h0);
      start_edge  = core_edge + 8 + offset;
      update_edge = start_edge + error_line + 1 + UPDATE_EDGES;
      fork
        play_lines(start_edge);
        begin
          cfg_tick();
          while (core_edge < update_edge - offset - 12) cfg_tick();
          reg_raise(1'b1, ADDR_COMMAND, COMMAND_SAVE);
          reg_wait_ack(data);
          reg_finish();
        end
      join
      wait_drained(40);
      pass_figure = update_latency(error_beat, changed_beat);
      if (pass_figure != figure) begin
        fail($sformatf("update delay %0d cycles with a save in flight, %0d without", pass_figure,
                       figure));
      end
      passes = passes + 1;

      read_slot_image(0, slot, image[0]);
      read_slot_image(1, slot, image[1]);
      last_old_word  = -1;
      first_new_word = 8;
      for (int index = 0; index < ACCS; index++) begin
        if (!moved[index]) continue;
        field    = index % (4 * N);
        word     = (20 * field) / 64;
        captured = sign_extend20(32'(image[index / (4 * N)][20*field +: 20]));
        if (captured == before_acc[index]) begin
          if (word > last_old_word) last_old_word = word;
        end else if (word < first_new_word) begin
          first_new_word = word;
        end
      end
      if (last_old_word >= first_new_word) begin
        fail($sformatf("saved image has a newer field in word %0d before an older one in word %0d",
                       first_new_word, last_old_word));
      end else if (last_old_word >= 0 && first_new_word < 8) begin
        in_flight = in_flight + 1;
      end
    end
    run_checks(1'b1);
    $display("%0d of %0d passes saved across the update", in_flight, passes);
    if (in_flight == 0) fail("update_delay: no commanded save landed across the update");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  localparam int SAVE_SLOT   = 7;
  localparam int PHASE_HELD  = 0;
  localparam int PHASE_SWEEP = 1;
  localparam int PHASE_ACK   = 2;
  localparam int PHASE_LOWER = 3;

  // Vector traffic with the reset pin low from line reset_line for
  // low_cycles. Beats after the reset are predicted with reset taps.
  task automatic core_reset_in_traffic(input int reset_line, input int low_cycles);
    longint drop_edge;
    longint rise_edge;
    bit     after_reset;
    bit     taken;
    drop_edge   = -1;
    rise_edge   = -1;
    after_reset = 1'b0;
    core_tick();
    playback_start_edge = core_edge;
    for (int line = 0; line < beat_count; line++) begin
      if (line > 0) core_tick();
      if (line == reset_line) begin
        rst_core_n     = 1'b0;
        core_resetting = 1'b1;
        drop_edge      = core_edge;
      end
      if (drop_edge >= 0 && core_edge == drop_edge + 3) begin
        core_reset_acted();
        after_reset = 1'b1;
      end
      if (drop_edge >= 0 && core_edge == drop_edge + low_cycles) begin
        rst_core_n      = 1'b1;
        core_release_ns = $realtime;
        rise_edge       = core_edge;
      end
      if (rise_edge >= 0 && core_edge == rise_edge + 2) begin
        reset_quiet    = 1'b0;
        core_resetting = 1'b0;
      end
      taken = !(drop_edge >= 0 && core_edge + 1 >= drop_edge + 3 &&
                (rise_edge < 0 || core_edge + 1 < rise_edge + 3));
      drive_case_line(line, taken, !after_reset);
    end
    core_tick();
    drive_idle();
  endtask

  task automatic save_reset_trial(input int phase, input int delay, input int trial);
    logic [31:0] marker;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] after_slot;
    logic [31:0] before_slot;
    real         ack_ns;
    int          executions;
    bit          acknowledged;
    marker = 32'hA5A0_0000 | 32'(trial);
    value  = 32'h1_2345 + 32'(trial * 32'h111);

    // Markers, a known accumulator and slot 7
    write_sram_word(0, 0, {32'h5A5A_5A5A, marker});
    write_sram_word(0, 8 * SAVE_SLOT, {32'h5A5A_5A5A, marker});
    reg_write(ADDR_ACC, value);
    reg_write(ADDR_SNAP_SLOT, SAVE_SLOT);
    acknowledged = 1'b0;

    case (phase)
      PHASE_HELD: begin
        fork
          core_reset_pulse(40);
          begin
            core_tick(6);
            cfg_tick();
            reg_raise(1'b1, ADDR_COMMAND, COMMAND_SAVE);
            reg_wait_ack(data);
            ack_ns = $realtime;
            reg_finish();
          end
        join
        if (ack_ns < core_release_ns) fail("SAVE acknowledged while the core was in reset");
      end
      PHASE_SWEEP: begin
        fork
          begin
            cfg_tick();
            reg_raise(1'b1, ADDR_COMMAND, COMMAND_SAVE);
            reg_wait_ack(data);
            reg_finish();
          end
          begin
            wait (reg_req === 1'b1);
            repeat (delay) @(posedge clk_core);
            acknowledged = (reg_ack === 1'b1);
            core_reset_pulse(8);
          end
        join
      end
      PHASE_ACK: begin
        cfg_tick();
        reg_raise(1'b1, ADDR_COMMAND, COMMAND_SAVE);
        reg_wait_ack(data);
        acknowledged = 1'b1;
        fork
          core_reset_pulse(24);
          begin
            repeat (4) begin
              cfg_tick();
              if (reg_ack !== 1'b1) fail("reg_ack fell during a core reset with reg_req high");
            end
            reg_finish();
          end
        join
      end
      default: begin
        cfg_tick();
        reg_raise(1'b1, ADDR_COMMAND, COMMAND_SAVE);
        reg_wait_ack(data);
        acknowledged = 1'b1;
        reg_req      = 1'b0;
        fork
          core_reset_pulse(24);
          begin
            repeat (40) begin
              if (reg_ack === 1'b0) break;
              cfg_tick();
            end
            if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req fell in a core reset");
          end
        join
      end
    endcase

    // Following access and executions
    core_tick(8);
    reg_expect(ADDR_ID, ID_VALUE, "access after a core reset in a SAVE handshake");
    reg_read(sram_address(0, 0, 0), after_slot);
    reg_read(sram_address(0, 8 * SAVE_SLOT, 0), before_slot);
    executions = 0;
    if (after_slot == 32'h0) executions++;
    else if (after_slot != marker) fail($sformatf("slot 0 word 0 holds 0x%08x", after_slot));
    if (before_slot == value) executions++;
    else if (before_slot != marker) fail($sformatf("slot 7 word 0 holds 0x%08x", before_slot));
    if (executions != 1) begin
      fail($sformatf("core reset in SAVE handshake (phase %0d, delay %0d): %0d executions",
                     phase, delay, executions));
    end else if (before_slot == value) begin
      $display("SAVE with a core reset, phase %0d, delay %0d: ran before the reset", phase, delay);
    end else begin
      $display("SAVE with a core reset, phase %0d, delay %0d: ran after the reset", phase, delay);
    end
    if (phase == PHASE_HELD && after_slot != 32'h0) begin
      fail("SAVE held over a core reset did not run after it");
    end
    if (acknowledged && before_slot != value) begin
      fail($sformatf("acknowledged SAVE (phase %0d) not executed before the core reset", phase));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    real         ack_ns;
    int          acc_index;

    // Mid-traffic reset alone
    load_case("workload");
    start_case();
    core_reset_in_traffic(beat_count / 2, 10);
    wait_drained(40);
    check_register_file();

    // Reset in each phase of a SAVE handshake
    save_reset_trial(PHASE_HELD, 0, 0);
    for (int delay = 0; delay <= 26; delay += 2) begin
      save_reset_trial(PHASE_SWEEP, delay, 1 + delay);
    end
    save_reset_trial(PHASE_ACK, 0, 40);
    save_reset_trial(PHASE_LOWER, 0, 41);
    check_register_file();

    // Access taken at the first clk_cfg edge after the reset ends. The core
    // pin is released within one core cycle of the raise, so edge 2 of
    // clk_core falls before the next clk_cfg edge.
    fork
      begin
        core_tick();
        rst_core_n     = 1'b0;
        core_resetting = 1'b1;
        core_tick(3);
        core_reset_acted();
        wait (reg_req === 1'b1);
        core_tick();
        rst_core_n      = 1'b1;
        core_release_ns = $realtime;
        core_tick(2);
        reset_quiet    = 1'b0;
        core_resetting = 1'b0;
      end
      begin
        cfg_tick(3);
        reg_raise(1'b1, ADDR_ACC + 16'(4 * 3), 32'h0_5A5A5);
        reg_wait_ack(data);
        ack_ns = $realtime;
        reg_finish();
      end
    join
    if (ack_ns < core_release_ns) fail("access acknowledged before the core reset ended");
    reg_expect(ADDR_ACC + 16'(4 * 3), 32'h0_5A5A5, "write taken just after a core reset");

    // History cleared by a core reset
    reg_write(ADDR_ACC + 16'(4 * 3), 32'h0);
    play_model_beats(4, 4);
    core_reset_pulse(6);
    acc_index = (0 * N + CENTRE_TAP) * 2;
    reg_write(ADDR_ACC + 16'(4 * acc_index), ACC_ONE);
    acc_index = (3 * N + CENTRE_TAP) * 2;
    reg_write(ADDR_ACC + 16'(4 * acc_index), ACC_ONE);
    reg_write(ADDR_TAP_ENABLE, 32'(1 << CENTRE_TAP));
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    core_tick(16);
    play_model_beats(6, 0);

    // Random taps at every index
    core_reset_pulse(6);
    for (int index = 0; index < ACCS; index++) begin
      reg_write(ADDR_ACC + 16'(4 * index), random_word());
    end
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    core_tick(16);
    play_model_beats(6, 0);
    check_register_file();
  endtask

  // ==========================================================================
  // Configuration reset
  // ==========================================================================

  // The dropped access is either a SNAP_SLOT write, which may complete
  // unacknowledged, or an SRAM read, which with automatic saves running often
  // waits for the SRAMs
  task automatic cfg_reset_trial(input int trial);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] dropped;
    int          delay;
    previous = model_snap_slot;
    dropped  = 32'h10 | 32'(trial % 16);
    delay    = trial % 7;
    cfg_tick();
    if (trial % 2 == 0) reg_raise(1'b1, ADDR_SNAP_SLOT, dropped);
    else                reg_raise(1'b0, sram_address(0, 8 * 2 + trial % 8, 0), 32'h0);
    repeat (delay) cfg_tick();
    cfg_reset_pulse(4);

    // Access at edge 3 after the release
    reg_raise(1'b0, ADDR_SNAP_SLOT, 32'h0);
    reg_wait_ack(data);
    reg_finish();
    if (data == dropped && trial % 2 == 0) begin
      $display("Configuration reset %0d clk_cfg cycles into a write: completed", delay);
    end else if (data == previous && trial % 2 == 0) begin
      $display("Configuration reset %0d clk_cfg cycles into a write: dropped", delay);
    end else if (data == previous) begin
      $display("Configuration reset %0d clk_cfg cycles into an SRAM read", delay);
    end else begin
      fail($sformatf("SNAP_SLOT 0x%08x after a configuration reset, expected 0x%08x", data,
                     previous));
    end
    reg_write(ADDR_SNAP_SLOT, 32'(trial % 16));
    reg_check(ADDR_SNAP_SLOT);
  endtask

  task automatic restore_reset_trial(input int delay, input int trial, input int saved);
    logic [31:0] data;
    int          old_value;
    int          new_value;
    bit          acknowledged;
    old_value = sign_extend20(saved ^ 32'h5_A5A5 ^ trial);
    new_value = sign_extend20(saved ^ 32'hA_5A5A ^ trial);
    reg_write(ADDR_ACC, 32'(old_value));
    cfg_tick();
    reg_raise(1'b1, ADDR_COMMAND, COMMAND_RESTORE);
    acknowledged = 1'b0;
    repeat (delay) begin
      cfg_tick();
      if (reg_ack === 1'b1) acknowledged = 1'b1;
    end
    cfg_reset_pulse(4);

    // Restore outcome, then replay check
    reg_raise(1'b0, ADDR_ACC, 32'h0);
    reg_wait_ack(data);
    reg_finish();
    if (sign_extend20(data) != old_value && sign_extend20(data) != saved) begin
      fail($sformatf("ACC 0 is 0x%08x after a reset in a RESTORE, neither 0x%05x nor 0x%05x",
                     data, old_value & 32'hFFFFF, saved & 32'hFFFFF));
    end
    if (acknowledged && sign_extend20(data) != saved) fail("acknowledged RESTORE not executed");
    if (sign_extend20(data) == saved) begin
      $display("Configuration reset %0d clk_cfg cycles into a RESTORE: completed", delay);
    end else begin
      $display("Configuration reset %0d clk_cfg cycles into a RESTORE: dropped", delay);
    end
    reg_write(ADDR_ACC, 32'(new_value));
    core_tick(40);
    reg_expect(ADDR_ACC, 32'(new_value), "ACC 0 after a reset in a RESTORE (replay)");
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    int          saved;
    bit          traffic_done;
    int          trial;
    int          during_traffic;

    load_case("workload");
    start_case();
    reg_write(ADDR_AUTO_SAVE, 32'h1);
    traffic_done = 1'b0;
    fork
      begin
        play_lines(0);
        traffic_done = 1'b1;
      end
      begin
        trial          = 0;
        during_traffic = 0;
        while (!traffic_done || trial < 8) begin
          if (!traffic_done) during_traffic = during_traffic + 1;
          cfg_reset_trial(trial);
          trial = trial + 1;
        end
        $display("%0d configuration resets, %0d of them started during traffic", trial,
                 during_traffic);
      end
    join
    wait_drained(40);
    reg_write(ADDR_SNAP_SLOT, setup_value(ADDR_SNAP_SLOT, 32'h0));
    run_checks(1'b1);

    // Reset during a RESTORE, with no traffic
    reg_write(ADDR_AUTO_SAVE, 32'h0);
    reg_write(ADDR_SNAP_SLOT, 32'd9);
    reg_write(ADDR_COMMAND, COMMAND_SAVE);
    reg_read(ADDR_ACC, data);
    saved = sign_extend20(data);
    for (int delay = 0; delay <= 9; delay++) begin
      restore_reset_trial(delay, delay, saved);
    end

    // Both reset pins low in scan mode, with the clocks running. An access
    // in flight, the registers and the traffic must all carry on.
    reset_both();
    for (int index = 0; index < ACCS; index++) begin
      reg_write(ADDR_ACC + 16'(4 * index), random_word());
    end
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    reg_write(ADDR_SNAP_SLOT, 32'd11);
    play_model_beats(4, 0);
    scan_mode = 1'b1;
    fork
      reg_write(ADDR_ACC + 16'(4 * 5), 32'h2_5A5A5);
      begin
        wait (reg_req === 1'b1);
        rst_cfg_n  = 1'b0;
        rst_core_n = 1'b0;
      end
    join
    fork
      play_model_beats(24, 0);
      begin
        for (int index = 0; index < ACCS; index++) begin
          reg_check(ADDR_ACC + 16'(4 * index));
        end
        reg_check(ADDR_TAP_ENABLE);
        reg_check(ADDR_SNAP_SLOT);
        reg_write(ADDR_ACC + 16'(4 * 6), 32'h5_A5A5A);
      end
    join
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(8, 0);

    // The synchronizers must settle high before scan_mode falls, or the
    // old low level would reach the design as a reset.
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
    cfg_tick(4);
    scan_mode = 1'b0;
    core_tick(8);
    check_register_file();
    play_model_beats(6, 0);
  endtask

  // ==========================================================================
  // Automatic saves
  // ==========================================================================

  localparam int WINDOW_SLOT  = 2;
  localparam int COMMAND_SLOT = 9;

  // One word of the window slot, both halves written and read back
  task automatic window_round(input int round);
    int sram;
    int word;
    sram = round % 2;
    word = 8 * WINDOW_SLOT + (round / 2) % 8;
    reg_write(sram_address(sram, word, 0), random_word());
    reg_write(sram_address(sram, word, 1), random_word());
    reg_check(sram_address(sram, word, 0));
    reg_check(sram_address(sram, word, 1));
  endtask

  task automatic test_auto_save();
    logic [31:0]  data;
    logic [511:0] image;
    int           rounds;
    int           ring;
    int           slot;
    bit           traffic_done;

    play_case("auto_save");

    // Interval m = 1 under full load, with window traffic to a slot that
    // no save touches
    load_case("workload");
    start_case();
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 8; word++) begin
        write_sram_word(sram, 8 * WINDOW_SLOT + word, {random_word(), random_word()});
      end
    end
    reg_write(ADDR_AUTO_SAVE, 32'h1);
    traffic_done = 1'b0;
    rounds       = 0;
    fork
      begin
        play_lines(0);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          window_round(rounds);
          rounds = rounds + 1;
        end
      end
    join
    wait_drained(40);
    run_checks(1'b1);
    $display("%0d window rounds during m = 1 saves with vector traffic, worst access %0.1f ns",
             rounds, worst_access_ns);
    if (rounds < 2) fail("auto_save: too few window accesses during vector traffic");

    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("STATUS 0x%08x: SKIPPED not set at m = 1", data));
    if (data[0] !== 1'b0) fail($sformatf("STATUS 0x%08x: BUSY after traffic", data));
    if (data[12] !== 1'b1 || (data & 32'hFFFF_E0FC) != 0) begin
      fail($sformatf("STATUS 0x%08x: RING outside the ring or stray bits", data));
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1) fail("STATUS.SKIPPED cleared by a write of 0");
    reg_write(ADDR_STATUS, 32'h2);
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0) fail("STATUS.SKIPPED not cleared by a write of 1");

    // Zero samples with adaptation on. The errors are then zero, so every
    // save takes the image of the accumulators as read back here.
    reg_write(ADDR_CONTROL, 32'h0);
    for (int index = 0; index < ACCS; index++) begin
      reg_read(ADDR_ACC + 16'(4 * index), data);
      model_acc[index] = sign_extend20(data);
    end
    model_broadcast();
    model_commit();
    play_model_beats(2, 6);
    reg_write(ADDR_NOISE_START, 32'h0);
    reg_write(ADDR_SNAP_SLOT, 32'(COMMAND_SLOT));
    reg_write(ADDR_AUTO_SAVE, 32'h1);
    reg_write(ADDR_CONTROL, 32'h1);
    traffic_done = 1'b0;
    rounds       = 0;
    fork
      begin
        play_model_beats(1000, 6);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          if (rounds == 2) reg_write(ADDR_COMMAND, COMMAND_SAVE);
          window_round(rounds);
          rounds = rounds + 1;
        end
      end
    join
    core_tick(24);
    $display("%0d window rounds during m = 1 saves with zero samples", rounds);
    if (rounds < 4) fail("auto_save: too few window accesses during zero samples");

    // Accumulators, commanded save, window slot and the last ring slots
    for (int index = 0; index < ACCS; index++) begin
      reg_check(ADDR_ACC + 16'(4 * index));
    end
    reg_check(ADDR_NOISE_X);
    reg_check(ADDR_NOISE_Y);
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 8; word++) begin
        reg_check(sram_address(sram, 8 * COMMAND_SLOT + word, 0));
        reg_check(sram_address(sram, 8 * COMMAND_SLOT + word, 1));
        reg_check(sram_address(sram, 8 * WINDOW_SLOT + word, 0));
        reg_check(sram_address(sram, 8 * WINDOW_SLOT + word, 1));
      end
    end
    reg_read(ADDR_STATUS, data);
    ring = int'(data[11:8]);
    for (int back = 1; back <= 4; back++) begin
      slot = RING_FIRST + (ring + 16 - back) % 16;
      for (int sram = 0; sram < 2; sram++) begin
        read_slot_image(sram, slot, image);
        if (image !== model_image(sram)) begin
          fail($sformatf("ring slot %0d of SRAM %0d differs from the accumulators", slot, sram));
        end
      end
    end
  endtask

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  task automatic test_registers();
    logic [15:0] address;
    logic [15:0] writable [$];
    logic [15:0] unmapped [$];
    int          slot;
    int          choice;

    reset_both();

    // Reset values
    check_register_file();
    reg_expect(ADDR_ID | 16'h3, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(ADDR_STEP | 16'h2, 32'h600, "STEP with address bits 1:0 set");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND");

    // Read/write masks and aliasing
    writable = '{ADDR_CONTROL, ADDR_TAP_ENABLE, ADDR_STEP, ADDR_NOISE_START, ADDR_RADIUS_COUNT,
                 ADDR_RADIUS0, ADDR_RADIUS1, ADDR_RADIUS2, ADDR_SNAP_SLOT, ADDR_AUTO_SAVE};
    foreach (writable[index]) begin
      reg_write(writable[index], 32'hFFFF_FFFF);
      reg_check(writable[index]);
      reg_write(writable[index], 32'h5A5A_5A5A);
      reg_check(writable[index]);
      reg_write(writable[index], 32'hA5A5_A5A5);
      reg_check(writable[index]);
      reg_write(writable[index] | 16'h1, 32'h0);
      reg_check(writable[index]);
    end
    foreach (writable[index]) begin
      reg_write(writable[index], random_word() & ~32'h1);
    end
    check_register_file();

    // Writes to read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_NOISE_X, 32'h0);
    reg_write(ADDR_NOISE_Y, 32'hFFFF_FFFF);
    reg_write(ADDR_SHIFT, 32'hFFFF_FFFF);
    reg_write(ADDR_LANE, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register_file();

    // NOISE_START and step shifts
    reg_write(ADDR_STEP, 32'h0000_0005);
    reg_write(ADDR_NOISE_START, 32'h1_2345);
    reg_check(ADDR_NOISE_X);
    reg_check(ADDR_NOISE_Y);
    reg_check(ADDR_SHIFT);
    reg_write(ADDR_NOISE_START, 32'h0);
    reg_check(ADDR_NOISE_X);
    reg_check(ADDR_SHIFT);
    reg_write(ADDR_NOISE_START, 32'h1);
    reg_check(ADDR_SHIFT);
    reg_write(ADDR_STEP, 32'h0000_0013);
    reg_write(ADDR_NOISE_START, 32'hFFFF_FFFF);
    reg_check(ADDR_NOISE_X);
    reg_check(ADDR_NOISE_Y);
    reg_check(ADDR_SHIFT);
    reg_write(ADDR_STEP, 32'h0000_0600);
    reg_check(ADDR_SHIFT);
    reg_write(ADDR_NOISE_START, 32'h1000);

    // Accumulator width and aliasing
    for (int index = 0; index < ACCS; index++) begin
      reg_write(ADDR_ACC + 16'(4 * index), random_word());
    end
    reg_write(ADDR_ACC, 32'hFFF8_0000);
    reg_write(ADDR_ACC + 16'h4, 32'h0007_FFFF);
    reg_write(ADDR_ACC + 16'h8, 32'h000A_BCDE);
    reg_write(ADDR_ACC + 16'hC, 32'hABC1_2345);
    for (int index = 0; index < ACCS; index++) begin
      reg_check(ADDR_ACC + 16'(4 * index));
    end

    // Unmapped addresses
    unmapped = '{16'h0044, 16'h0048, 16'h0080, 16'h00FC, ADDR_ACC + 16'(4 * ACCS), 16'h01FC,
                 16'h0200, 16'h0204, 16'h0400, 16'h0800, 16'h0FFC, 16'h2000, 16'h2004, 16'h2108,
                 16'h3000, 16'h4004, 16'h8008, 16'hC000, 16'hFFFC};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_check(unmapped[index]);
    end
    check_register_file();

    // SRAM window halves
    write_sram_word(0, 0, 64'h0123_4567_89AB_CDEF);
    write_sram_word(0, 255, 64'hFEDC_BA98_7654_3210);
    write_sram_word(1, 0, 64'h1111_2222_3333_4444);
    write_sram_word(1, 255, 64'h5555_6666_7777_8888);
    write_sram_word(0, 5, 64'hAAAA_0000_BBBB_0000);
    reg_write(sram_address(0, 5, 0), 32'hCCCC_DDDD);
    reg_check(sram_address(0, 5, 0));
    reg_write(sram_address(0, 9, 1), 32'h9999_0009);
    reg_write(sram_address(1, 9, 1), 32'h9999_1009);
    for (int sram = 0; sram < 2; sram++) begin
      reg_check(sram_address(sram, 0, 0));
      reg_check(sram_address(sram, 0, 1));
      reg_check(sram_address(sram, 9, 0));
      reg_check(sram_address(sram, 9, 1));
      reg_check(sram_address(sram, 255, 0));
      reg_check(sram_address(sram, 255, 1));
    end
    reg_check(sram_address(0, 5, 0));
    reg_check(sram_address(0, 5, 1));

    // Shadow and active banks
    for (int index = 0; index < ACCS; index++) begin
      reg_write(ADDR_ACC + 16'(4 * index), random_word());
    end
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    play_model_beats(4, 0);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(6, 0);
    play_model_beats(2, 1);
    play_model_beats(2, 2);
    play_model_beats(4, 3);
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK & 32'h16);
    play_model_beats(4, 0);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(6, 0);
    reg_write(ADDR_ACC + 16'(4 * (2 * N + 1)), 32'h7FFFF);
    play_model_beats(3, 1);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(3, 1);

    // Tap rounding ties and rails
    begin
      logic [31:0] boundaries [$];
      boundaries = '{32'h007FF, 32'h00800, 32'hFF800, 32'hFF7FF, 32'h7F7FF, 32'h7F800,
                     32'h80000, 32'h80800, 32'h807FF, 32'h017FF, 32'h01800, 32'hFE800};
      for (int index = 0; index < ACCS; index++) begin
        reg_write(ADDR_ACC + 16'(4 * index), boundaries[(index * 7) % boundaries.size()]);
      end
    end
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(2, 1);
    play_model_beats(2, 2);
    play_model_beats(4, 0);

    // SAVE layout and RESTORE
    reg_write(ADDR_NOISE_START, 32'h2_468A);
    reg_write(ADDR_SNAP_SLOT, 32'd13);
    reg_write(ADDR_COMMAND, COMMAND_SAVE);
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 8; word++) begin
        reg_check(sram_address(sram, 8 * 13 + word, 0));
        reg_check(sram_address(sram, 8 * 13 + word, 1));
      end
    end
    for (int sram = 0; sram < 2; sram++) begin
      logic [511:0] image;
      for (int word = 0; word < 16; word++) begin
        image[32*word +: 32] = random_word();
      end
      image[511:80*N+20] = '0;
      for (int word = 0; word < 8; word++) begin
        write_sram_word(sram, 8 * 20 + word, image[64*word +: 64]);
      end
    end
    reg_write(ADDR_SNAP_SLOT, 32'd20);
    reg_write(ADDR_COMMAND, COMMAND_RESTORE);
    check_register_file();
    play_model_beats(6, 0);
    play_model_beats(2, 1);

    // COMMAND precedence
    reg_write(ADDR_ACC + 16'(4 * 1), 32'h3_0000);
    reg_write(ADDR_SNAP_SLOT, 32'd13);
    reg_write(ADDR_COMMAND, COMMAND_SAVE | COMMAND_COMMIT);
    play_model_beats(3, 1);
    reg_check(sram_address(0, 8 * 13, 0));
    reg_check(sram_address(0, 8 * 13, 1));
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(3, 1);
    reg_write(ADDR_ACC + 16'(4 * 2), 32'h2_0000);
    reg_write(ADDR_SNAP_SLOT, 32'd20);
    reg_write(ADDR_COMMAND, COMMAND_RESTORE | COMMAND_SAVE);
    check_register_file();
    play_model_beats(3, 1);
    reg_write(ADDR_ACC + 16'(4 * 2), 32'h1_0000);
    reg_write(ADDR_COMMAND, COMMAND_RESTORE | COMMAND_SAVE | COMMAND_COMMIT);
    check_register_file();
    reg_write(ADDR_ACC + 16'(4 * 4), 32'h1_0000);
    reg_write(ADDR_COMMAND, 32'h0);
    play_model_beats(3, 1);
    reg_write(ADDR_COMMAND, 32'hFFFF_FFF8);
    play_model_beats(3, 1);
    for (int sram = 0; sram < 2; sram++) begin
      for (int word = 0; word < 8; word++) begin
        reg_check(sram_address(sram, 8 * 20 + word, 0));
        reg_check(sram_address(sram, 8 * 20 + word, 1));
      end
    end

    // Random accesses, adaptation off
    for (int step = 0; step < 160; step++) begin
      choice = random_below(12);
      case (choice)
        0, 1:    reg_check(16'(4 * random_below(18)));
        2:       reg_check(ADDR_ACC + 16'(4 * random_below(ACCS)));
        3:       reg_write(ADDR_ACC + 16'(4 * random_below(ACCS)), random_word());
        4:       reg_write(writable[1 + random_below(writable.size() - 1)], random_word());
        5:       reg_write(ADDR_TAP_ENABLE, random_word());
        6:       reg_write(ADDR_COMMAND, COMMAND_COMMIT);
        7: begin
          slot = 24 + random_below(4);
          reg_write(ADDR_SNAP_SLOT, 32'(slot));
          reg_write(ADDR_COMMAND, COMMAND_SAVE);
        end
        8: begin
          if (model_slot_known(int'(model_snap_slot))) reg_write(ADDR_COMMAND, COMMAND_RESTORE);
        end
        9: begin
          address = sram_address(random_below(2), 8 * (24 + random_below(4)) + random_below(8),
                                 random_below(2));
          if (random_below(2) == 0) reg_write(address, random_word());
          else                      reg_check(address);
        end
        default: play_model_beats(1 + random_below(4), random_below(4));
      endcase
    end
    check_register_file();
  endtask

  // ==========================================================================
  // Tap banks across a COMMIT
  // ==========================================================================

  localparam int COMMIT_TRAFFIC = 96;
  localparam int COMMIT_LEAD    = 8;
  localparam int COMMIT_TAIL    = 8;

  // Taps from -16 to 16, which keeps most sums of random beats off the rails
  function automatic logic [31:0] small_tap_accumulator();
    logic [31:0] word;
    word = random_word();
    return {{15{word[16]}}, word[16:0]};
  endfunction

  task automatic load_small_taps();
    for (int index = 0; index < ACCS; index++) begin
      reg_write(ADDR_ACC + 16'(4 * index), small_tap_accumulator());
    end
  endtask

  // Random beats in every cycle, with a COMMIT written once they run
  task automatic commit_in_traffic(input bit taps_change);
    int first_beat;
    int request_beat;
    int done_beat;
    first_beat = beats_since_reset;
    fork
      play_model_beats(COMMIT_TRAFFIC, 0);
      begin
        core_tick(COMMIT_LEAD);
        commit_seen  = 1'b0;
        commit_open  = 1'b1;
        request_beat = beats_since_reset;
        reg_write(ADDR_COMMAND, COMMAND_COMMIT);
        commit_open = 1'b0;
        done_beat   = beats_since_reset;
      end
    join
    $display("COMMIT written from beat %0d to beat %0d of %0d", request_beat - first_beat,
             done_beat - first_beat, COMMIT_TRAFFIC);
    if (beats_since_reset - done_beat < COMMIT_TAIL) begin
      fail("traffic ended too soon after the COMMIT");
    end
    if (taps_change && !commit_seen) fail("no symbol beat took the committed taps");
  endtask

  // No broadcast may come between the core reset and the COMMIT, or it
  // would hide a shadow bank that kept its old taps through the reset
  task automatic test_bank_reset();
    reset_both();

    // Same taps in both banks
    load_small_taps();
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(6, 0);
    core_reset_pulse(6);
    check_register_file();
    commit_in_traffic(1'b0);

    // Taps in the shadow bank alone
    load_small_taps();
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    play_model_beats(6, 0);
    core_reset_pulse(6);
    commit_in_traffic(1'b0);

    // Taps loaded after the reset
    load_small_taps();
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    commit_in_traffic(1'b1);
    check_register_file();
  endtask

  // An index enabled in either bank must keep its window group loading. The
  // first beat after a COMMIT that enables it multiplies its samples, and so
  // does every beat before a COMMIT that disables it.
  task automatic test_shadow_enable();
    reset_both();
    load_small_taps();
    reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
    reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    play_model_beats(6, 0);

    for (int k = 0; k < N; k++) begin
      // Index k off, committed in traffic
      reg_write(ADDR_TAP_ENABLE, ENABLE_MASK & ~(32'h1 << k));
      commit_in_traffic(1'b1);

      // Index k on again, committed in traffic
      reg_write(ADDR_TAP_ENABLE, ENABLE_MASK);
      commit_in_traffic(1'b1);
    end
    check_register_file();
  endtask

  // ==========================================================================
  // Restore during adaptation
  // ==========================================================================

  // The RESTORE is raised so that it cannot reach the core before the edge
  // that takes the last beat of full-load adaptation, and it reaches it a few
  // edges later with updates still in flight. Beats taken after it would
  // depend on that exact edge, which the port does not fix. The restored taps
  // are checked through the symbols.
  task automatic test_restore_live();
    int           slot;
    int           moved;
    logic [31:0]  data;
    logic [31:0]  restored [ACCS];
    logic [511:0] image;

    start_phases("restore_live");
    if (phase_count != 3) fatal("restore_live: the case needs three phases");
    play_phase(0);
    play_phase(1, int'(case_meta[4]));

    // Accumulators and estimates against the slot's own words
    slot = int'(setup_value(ADDR_SNAP_SLOT, 32'h0) & 32'h1F);
    for (int sram = 0; sram < 2; sram++) begin
      read_slot_image(sram, slot, image);
      for (int field = 0; field < 4 * N; field++) begin
        reg_read(ADDR_ACC + 16'(4 * (sram * 4 * N + field)), data);
        restored[sram * 4 * N + field] = data;
        if (data !== 32'(sign_extend20(32'(image[20*field +: 20])))) begin
          fail($sformatf("ACC %0d is 0x%08x after the restore, slot %0d holds 0x%05x",
                         sram * 4 * N + field, data, slot, image[20*field +: 20]));
        end
      end
      reg_read((sram == 0) ? ADDR_NOISE_X : ADDR_NOISE_Y, data);
      if (data !== 32'(image[80*N +: 20])) begin
        fail($sformatf("estimate %0d is 0x%08x after the restore, slot %0d holds 0x%05x", sram,
                       data, slot, image[80*N +: 20]));
      end
    end

    // Adaptation must go on from the restored taps
    play_phase(2);
    moved = 0;
    for (int index = 0; index < ACCS; index++) begin
      reg_read(ADDR_ACC + 16'(4 * index), data);
      if (data !== restored[index]) moved = moved + 1;
    end
    if (moved == 0) fail("restore_live: no accumulator moved after the restore");
    if (next_symbol != symbol_count) fail("not every vector symbol beat was expected");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  // A few times the length of each run, so a hang ends quickly
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
  end

  initial begin : main
    string test_name;
    core_period_ns = plusarg_period_ns();
    smp_valid  = 1'b0;
    smp_data   = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = 16'h0;
    reg_wdata  = 32'h0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    model_reset();
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test=NAME given");
    $display("Run %s, clk_core %0.6f ns, clk_cfg %0.1f ns, N = %0d", test_name, core_period_ns,
             CFG_PERIOD_NS, N);
    case (test_name)
      "registers":                             watchdog_ns = 120000.0;
      "core_reset", "auto_save", "update_delay": watchdog_ns = 60000.0;
      "cfg_reset", "rounding", "restore_live": watchdog_ns = 30000.0;
      default:                                 watchdog_ns = 20000.0;
    endcase

    // Sign-off takes at most twelve runs, so the core_reset and registers
    // runs carry the bank checks too
    case (test_name)
      "workload":      test_workload();
      "half_load": begin
        play_case("half_load");
        report_load_window();
      end
      "idle":          test_idle();
      "update_delay":  test_update_delay();
      "core_reset": begin
        test_core_reset();
        test_bank_reset();
      end
      "cfg_reset":     test_cfg_reset();
      "cold_start":    play_case("cold_start");
      "auto_save":     test_auto_save();
      "rails":         play_phases("rails");
      "registers": begin
        test_registers();
        test_shadow_enable();
      end
      "rounding":      test_rounding();
      "noise_start":   play_case("noise_start");
      "restore_live":  test_restore_live();
      "bank_reset":    test_bank_reset();
      "shadow_enable": test_shadow_enable();
      default:         fatal($sformatf("unknown run %s", test_name));
    endcase

    $display("%0d symbol beats and %0d register accesses checked, worst access %0.1f ns",
             beats_checked, accesses, worst_access_ns);
    if (beats_checked == 0 && test_name != "idle") fail("no symbol beat was checked");
    if (!run_over) begin
      run_over = 1'b1;
      if (error_count == 0) $display("BENCH PASS");
      else                  $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
