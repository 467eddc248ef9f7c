// Unit bench of four lanes and the beat delay against the horizontal formula of the specification.
module lane_tb;

  localparam int LANES = 4;
  localparam int BEATS = 100000;
  localparam int DEPTH = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic                 beat_valid = 1'b0;
  logic [4*48-1:0]      beat_cols = '0;
  logic                 cols_new = 1'b0;
  logic [LANES*4-1:0]   beat_phase = '0;
  logic [5:0]           beat_flags = '0;
  logic [64*12-1:0]     cfg_kernel = '0;
  logic [4:0]           valid_stage;
  logic                 res_valid;
  logic [5:0]           res_flags;
  logic [LANES*32-1:0]  res_data;
  logic                 delay_idle;

  typedef struct {
    int          cycle;
    logic [5:0]  flags;
    logic [LANES*32-1:0] data;
  } beat_t;

  beat_t expected [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int ties = 0;
  int in_range = 0;
  int extreme_weights = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES UNDER TEST
  mwi_beat_delay u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_flags  (beat_flags),
    .valid_stage (valid_stage),
    .res_valid   (res_valid),
    .res_flags   (res_flags),
    .idle        (delay_idle)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mwi_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .valid_stage (valid_stage),
      .beat_cols   (beat_cols),
      .cols_new    (cols_new),
      .beat_phase  (beat_phase[4*lane +: 4]),
      .cfg_kernel  (cfg_kernel),
      .res         (res_data[32*lane +: 32])
    );
  end

  // REFERENCE
  function automatic logic signed [11:0] weight_of(input int phase, input int tap);
    return cfg_kernel[(4*phase+tap)*12 +: 12];
  endfunction

  function automatic logic signed [23:0] column_of(input int tap, input int axis);
    return beat_cols[48*tap+24*axis +: 24];
  endfunction

  // P = (sum_k w[fx][k] * V[cx+k] + 2^13) >>> 14, saturated to signed 16 bit
  function automatic logic [15:0] reference(input int phase, input int axis);
    longint sum;
    longint result;
    sum = 0;
    for (int tap = 0; tap < 4; tap++) begin
      sum += longint'(weight_of(phase, tap)) * longint'(column_of(tap, axis));
    end
    result = (sum + 64'sd8192) >>> 14;
    if (result > 32767) begin
      saturated_high++;
      result = 32767;
    end else if (result < -32768) begin
      saturated_low++;
      result = -32768;
    end else begin
      in_range++;
      if ((sum & 64'h3fff) == 64'h2000) begin
        ties++;
      end
    end
    return 16'(result);
  endfunction

  // STIMULUS
  function automatic logic [23:0] pick_coordinate();
    case ($urandom_range(0, 9))
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return '1;
      3: return 24'($urandom_range(0, 255));
      4, 5: return 24'(int'($urandom_range(0, 1 << 20)) - (1 << 19));
      6, 7, 8: return 24'(int'($urandom_range(0, 1 << 16)) - (1 << 15));
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] pick_weight(input int mode);
    case (mode)
      0: return 12'h800;
      1: return 12'h7ff;
      2: return $urandom_range(0, 1) != 0 ? 12'h800 : 12'h7ff;
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic new_kernel(input int mode);
    for (int phase = 0; phase < 16; phase++) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (mode == 4) begin
          // bilinear table
          cfg_kernel[(4*phase+tap)*12 +: 12] = tap == 1 ? 12'(1024 - 64 * phase) : tap == 2 ? 12'(64 * phase) : 12'd0;
        end else begin
          cfg_kernel[(4*phase+tap)*12 +: 12] = pick_weight(mode);
        end
      end
    end
    if (mode <= 2) begin
      extreme_weights++;
    end
  endtask

  // Set tap 0 of an axis so that the sum of one lane lies exactly halfway between two results
  task automatic make_tie(input int lane, input int axis);
    int phase;
    int tap;
    longint rest;
    longint weight;
    longint inverse;
    longint value;
    phase = int'(beat_phase[4*lane +: 4]);
    tap = -1;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (weight_of(phase, candidate) % 2 != 0) begin
        tap = candidate;
      end
    end
    if (tap < 0) begin
      return;
    end
    rest = 0;
    for (int other = 0; other < 4; other++) begin
      if (other != tap) begin
        rest += longint'(weight_of(phase, other)) * longint'(column_of(other, axis));
      end
    end
    weight = longint'(weight_of(phase, tap));
    inverse = weight;
    for (int step = 0; step < 5; step++) begin
      inverse = (inverse * (2 - weight * inverse)) & 64'h3fff;
    end
    value = ((64'sd8192 - rest) * inverse) & 64'h3fff;
    value += (longint'($urandom_range(0, 1023)) - 512) * 16384;
    beat_cols[48*tap+24*axis +: 24] = 24'(value);
  endtask

  initial begin
    int issued;
    int kernel_mode;
    int kernel_beats;
    logic draining;
    beat_t entry;
    issued = 0;
    kernel_beats = 0;
    draining = 1'b0;
    new_kernel(3);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (issued < BEATS || expected.size() != 0) begin
      @(negedge clk);

      // CHECK
      if (delay_idle != (expected.size() == 0)) begin
        errors++;
        $display("lane_tb: idle %0b at cycle %0d with %0d beats in flight", delay_idle, cycle, expected.size());
      end
      if (res_valid) begin
        if (expected.size() == 0) begin
          errors++;
          $display("lane_tb: result valid at cycle %0d with no beat in flight", cycle);
        end else begin
          entry = expected.pop_front();
          checked++;
          if (cycle != entry.cycle + DEPTH || res_data != entry.data || res_flags != entry.flags) begin
            errors++;
            if (errors <= 10) begin
              $display("lane_tb: beat of cycle %0d seen at cycle %0d: data %h expected %h, flags %h expected %h",
                       entry.cycle, cycle, res_data, entry.data, res_flags, entry.flags);
            end
          end
        end
      end

      // KERNEL CHANGE WHILE IDLE
      // Every 2000 beats issue stops until the pipeline is empty, and a new kernel table is loaded
      if (issued % 2000 == 0 && issued != kernel_beats) begin
        draining = 1'b1;
      end
      if (draining && expected.size() == 0) begin
        kernel_mode = $urandom_range(0, 5);
        new_kernel(kernel_mode);
        kernel_beats = issued;
        draining = 1'b0;
      end

      // NEXT BEAT
      // As in the window, the columns are often kept from one beat to the
      // next, and cols_new is high in each cycle in which they are new
      beat_valid = issued < BEATS && !draining && $urandom_range(0, 4) != 0;
      cols_new = 1'b0;
      if ($urandom_range(0, 1) == 0) begin
        for (int tap = 0; tap < 4; tap++) begin
          beat_cols[48*tap +: 24] = pick_coordinate();
          beat_cols[48*tap+24 +: 24] = pick_coordinate();
        end
        cols_new = 1'b1;
      end
      beat_phase = (LANES*4)'($urandom);
      beat_flags = $urandom_range(0, 2) == 0 ? 6'($urandom) : 6'd0;
      if ($urandom_range(0, 3) == 0) begin
        make_tie($urandom_range(0, LANES - 1), $urandom_range(0, 1));
        cols_new = 1'b1;
      end
      if (beat_valid) begin
        entry.cycle = cycle;
        entry.flags = beat_flags;
        for (int lane = 0; lane < LANES; lane++) begin
          entry.data[32*lane +: 16] = reference(int'(beat_phase[4*lane +: 4]), 0);
          entry.data[32*lane+16 +: 16] = reference(int'(beat_phase[4*lane +: 4]), 1);
        end
        expected.push_back(entry);
        issued++;
      end
    end

    $display("lane_tb: %0d beats, %0d results in range, %0d ties, %0d saturated high, %0d saturated low, %0d extreme kernels",
             checked, in_range, ties, saturated_high, saturated_low, extreme_weights);
    if (ties < 100 || saturated_high == 0 || saturated_low == 0 || extreme_weights == 0 || in_range < BEATS) begin
      errors++;
      $display("lane_tb: a required case was not reached");
    end
    if (errors == 0 && checked == BEATS) begin
      $display("lane_tb: PASS");
    end else begin
      $display("lane_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
