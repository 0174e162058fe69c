// Correlator, peak refinement, Farrow interpolator and gain normalizer

module align_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        start,
  input  logic [7:0]  corr_threshold,
  output logic        done,
  output logic [1:0]  error,

  output logic        act_read,
  output logic [8:0]  act_address,
  input  logic [31:0] act_data,
  output logic        obs_read,
  output logic [8:0]  obs_address,
  input  logic [31:0] obs_data,

  output logic signed [6:0] peak_lag,
  output logic [15:0] peak_fraction,
  output logic [15:0] gain_i,
  output logic [15:0] gain_q,
  output logic [8:0]  aligned_first,
  output logic [8:0]  aligned_last,

  // The same values as the register file shows them, loaded once when the alignment ends
  output logic signed [6:0] result_peak_lag,
  output logic [15:0] result_peak_fraction,
  output logic [15:0] result_gain_i,
  output logic [15:0] result_gain_q,
  output logic [8:0]  result_aligned_first,
  output logic [8:0]  result_aligned_last,

  input  logic        aligned_read,
  input  logic [8:0]  aligned_address,
  output logic [31:0] aligned_data,
  input  logic        profile_read,
  input  logic [5:0]  profile_address,
  output logic [63:0] profile_data,

  input  logic        share_multipliers,
  input  logic [15:0] shared_a [4],
  input  logic [15:0] shared_b [4],
  output logic [31:0] shared_product [4]
);

  typedef enum logic [4:0] {
    IDLE,
    ENERGY,
    NORMALIZE,
    CORRELATE,
    EXPONENT,
    POWER,
    CHECK,
    THRESHOLD,
    COMPARE,
    FRACTION,
    RATE,
    GAIN_POWER,
    GAIN_CROSS,
    DIVIDE_I,
    DIVIDE_Q,
    SCALE,
    FINISH
  } phase_t;

  localparam logic [1:0] MODE_CROSS = 2'd0;
  localparam logic [1:0] MODE_ENERGY = 2'd1;
  localparam logic [1:0] MODE_POWER = 2'd2;
  localparam logic [1:0] MODE_FARROW = 2'd3;

  localparam int CORRELATION_PRODUCTS = 64 * 448;
  localparam int ACT_OFFSET = 7;
  localparam int STREAM_LATENCY = 9;

  phase_t      phase;
  phase_t      next_phase;
  logic [14:0] step;
  logic        busy;
  logic        stream;
  logic [1:0]  slot;
  logic [1:0]  next_slot;
  logic        stream_end;

  logic [8:0]  sample;
  logic [5:0]  lag;
  logic [9:0]  stream_count;

  logic        issue_act;
  logic        issue_obs;
  logic        issue_profile;
  logic [8:0]  next_act_address;
  logic [8:0]  next_obs_address;
  logic [5:0]  next_profile_address;
  logic        next_first0;
  logic        next_first1;
  logic        next_enable0;
  logic        next_enable1;
  logic        next_last;

  logic [4:0]  flags;
  logic [4:0]  flags_delay [7];
  logic        profile_issue;
  logic [5:0]  profile_issue_address;
  logic        profile_issue_delay [2];

  logic [1:0]  mode;
  logic [31:0] word_v;
  logic [31:0] word_w;
  logic signed [31:0] product0;
  logic signed [32:0] sum0;
  logic signed [32:0] sum1;
  logic signed [41:0] total0;
  logic signed [41:0] total1;
  logic        halve0;
  logic        halve1;

  logic [31:0] leading_word;
  logic [5:0]  peak_index;
  logic [15:0] actuator_energy;
  logic [15:0] observation_energy;
  logic        compare_load;
  logic        compare_busy;
  logic        compare_pass;
  logic [32:0] numerator;
  logic        numerator_negative;
  logic [33:0] denominator;

  logic        divider_start;
  logic        divider_load;
  logic [45:0] divider_dividend;
  logic [45:0] divider_divisor;
  logic [4:0]  divider_bits;
  logic        divider_busy;
  logic        divider_finished;
  logic [16:0] quotient;
  logic        power_zero;

  logic [15:0] step_a [4];
  logic [15:0] step_b [4];
  logic [31:0] point;
  logic [31:0] scaled;

  logic        profile_write;
  logic [5:0]  profile_write_address;
  logic        aligned_write;
  logic [8:0]  aligned_write_address;

  assign busy = phase != IDLE;
  assign stream = phase == GAIN_POWER || phase == GAIN_CROSS || phase == SCALE;
  assign stream_count = 10'(aligned_last) - 10'(aligned_first) + 10'd1;
  assign stream_end = slot == 2'd0 && step[9:0] == stream_count + 10'(STREAM_LATENCY);

  // Step through the phases
  always_comb begin
    next_phase = phase;
    case (phase)
      IDLE: begin
        if (start) begin
          next_phase = ENERGY;
        end
      end
      ENERGY: begin
        if (step == 15'd519) begin
          next_phase = NORMALIZE;
        end
      end
      NORMALIZE: begin
        if (!halve0 && !halve1) begin
          next_phase = CORRELATE;
        end
      end
      CORRELATE: begin
        if (step == 15'(CORRELATION_PRODUCTS + 8)) begin
          next_phase = EXPONENT;
        end
      end
      EXPONENT: begin
        if (step == 15'd67) begin
          next_phase = POWER;
        end
      end
      POWER: begin
        if (step == 15'd71) begin
          next_phase = CHECK;
        end
      end
      CHECK: begin
        if (peak_index == 6'd0 || peak_index == 6'd63) begin
          next_phase = FINISH;
        end else begin
          next_phase = THRESHOLD;
        end
      end
      THRESHOLD: begin
        if (step == 15'd6) begin
          next_phase = COMPARE;
        end
      end
      COMPARE: begin
        if (!compare_busy) begin
          if (compare_pass) begin
            next_phase = FRACTION;
          end else begin
            next_phase = FINISH;
          end
        end
      end
      FRACTION: begin
        if (divider_finished) begin
          next_phase = RATE;
        end
      end
      RATE: begin
        if (divider_finished) begin
          next_phase = GAIN_POWER;
        end
      end
      GAIN_POWER: begin
        if (stream_end) begin
          next_phase = GAIN_CROSS;
        end
      end
      GAIN_CROSS: begin
        if (stream_end) begin
          next_phase = DIVIDE_I;
        end
      end
      DIVIDE_I: begin
        if (divider_finished) begin
          next_phase = DIVIDE_Q;
        end
      end
      DIVIDE_Q: begin
        if (divider_finished) begin
          next_phase = SCALE;
        end
      end
      SCALE: begin
        if (stream_end) begin
          next_phase = FINISH;
        end
      end
      default: begin
        next_phase = IDLE;
      end
    endcase
  end

  // Count cycles, or whole samples of three cycles while streaming
  logic step_clock;

  assign next_slot = next_phase != phase || slot == 2'd2 ? 2'd0 : slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      slot <= '0;
      done <= 1'b0;
    end else begin
      phase <= next_phase;
      slot <= next_slot;
      done <= phase == FINISH;
    end
  end

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (next_phase != phase || !stream || slot == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= next_phase != phase ? 15'd0 : step + 15'd1;
    end
  end

  // Walk the correlation window and lags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 9'd32;
      lag <= '0;
    end else if (phase != CORRELATE) begin
      sample <= 9'd32;
      lag <= '0;
    end else begin
      sample <= sample == 9'd479 ? 9'd32 : sample + 9'd1;
      if (sample == 9'd479) begin
        lag <= lag + 6'd1;
      end
    end
  end

  // Choose the reads and their accumulator flags
  always_comb begin
    issue_act = 1'b0;
    issue_obs = 1'b0;
    issue_profile = 1'b0;
    next_act_address = '0;
    next_obs_address = '0;
    next_profile_address = step[5:0];
    next_first0 = 1'b0;
    next_first1 = 1'b0;
    next_enable0 = 1'b0;
    next_enable1 = 1'b0;
    next_last = 1'b0;
    case (phase)
      ENERGY: begin
        issue_act = step < 15'd512;
        issue_obs = step < 15'd512;
        next_act_address = step[8:0];
        next_obs_address = step[8:0];
        next_enable0 = step >= 15'd32 && step <= 15'd479;
        next_first0 = step == 15'd32;
        next_enable1 = step < 15'd512;
        next_first1 = step == 15'd0;
      end
      CORRELATE: begin
        issue_act = step < 15'(CORRELATION_PRODUCTS);
        issue_obs = issue_act;
        next_act_address = sample;
        next_obs_address = sample + {3'b0, lag} - 9'd32;
        next_enable0 = issue_act;
        next_enable1 = issue_act;
        next_first0 = sample == 9'd32;
        next_first1 = sample == 9'd32;
        next_last = issue_act && sample == 9'd479;
      end
      EXPONENT, POWER: begin
        issue_profile = step < 15'd64;
        next_enable0 = issue_profile && phase == POWER;
      end
      GAIN_POWER, GAIN_CROSS, SCALE: begin
        issue_obs = slot == 2'd0 && step[9:0] < stream_count + 10'd3;
        issue_act = slot == 2'd1 && step[9:0] >= 10'(ACT_OFFSET) && step[9:0] < stream_count + 10'(ACT_OFFSET);
        next_obs_address = aligned_first + 9'(peak_lag) - 9'd1 + step[8:0];
        next_act_address = aligned_first + step[8:0] - 9'(ACT_OFFSET);
        next_enable0 = issue_act && phase != SCALE;
        next_enable1 = issue_act && phase == GAIN_CROSS;
        next_first0 = step[9:0] == 10'(ACT_OFFSET);
        next_first1 = step[9:0] == 10'(ACT_OFFSET);
        next_last = issue_act && phase == SCALE;
      end
      default: begin
      end
    endcase
  end

  // Register the read requests at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_read <= 1'b0;
      obs_read <= 1'b0;
      act_address <= '0;
      obs_address <= '0;
      profile_issue <= 1'b0;
      profile_issue_address <= '0;
      flags <= '0;
    end else begin
      act_read <= issue_act;
      obs_read <= issue_obs;
      act_address <= next_act_address;
      obs_address <= next_obs_address;
      profile_issue <= issue_profile;
      profile_issue_address <= next_profile_address;
      flags <= {next_last, next_first1, next_enable1, next_first0, next_enable0};
    end
  end

  // Delay the flags to the accumulators and the write ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        flags_delay[k] <= '0;
      end
      profile_issue_delay[0] <= 1'b0;
      profile_issue_delay[1] <= 1'b0;
    end else begin
      flags_delay[0] <= flags;
      for (int k = 1; k < 7; k++) begin
        flags_delay[k] <= flags_delay[k-1];
      end
      profile_issue_delay[0] <= profile_issue;
      profile_issue_delay[1] <= profile_issue_delay[0];
    end
  end

  // Register the operand mode a cycle ahead, because it selects every operand bit. The interpolator
  // takes two of every three cycles while streaming.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_CROSS;
    end else begin
      case (next_phase)
        ENERGY: mode <= MODE_ENERGY;
        POWER: mode <= MODE_POWER;
        GAIN_POWER: mode <= next_slot == 2'd1 ? MODE_POWER : MODE_FARROW;
        GAIN_CROSS, SCALE: mode <= next_slot == 2'd1 ? MODE_CROSS : MODE_FARROW;
        default: mode <= MODE_CROSS;
      endcase
    end
  end

  // Select the multiplier words
  always_comb begin
    word_v = '0;
    word_w = '0;
    case (phase)
      ENERGY: begin
        word_v = obs_data;
        word_w = act_data;
      end
      CORRELATE: begin
        word_v = obs_data;
        word_w = act_data;
      end
      POWER: begin
        word_w = leading_word;
      end
      THRESHOLD: begin
        if (step == 15'd0) begin
          word_v = {actuator_energy, 16'd0};
          word_w = {observation_energy, 16'd0};
        end else begin
          word_v = {1'b0, product0[29:15], 16'd0};
          word_w = {8'd0, corr_threshold, 16'd0};
        end
      end
      GAIN_POWER: begin
        word_w = point;
      end
      GAIN_CROSS: begin
        word_v = act_data;
        word_w = point;
      end
      SCALE: begin
        word_v = {gain_i, gain_q};
        word_w = point;
      end
      default: begin
      end
    endcase
  end

  // Register the post-adder signs, constant within a phase
  logic subtract0;
  logic subtract1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract0 <= 1'b0;
      subtract1 <= 1'b0;
    end else begin
      subtract0 <= phase == SCALE;
      subtract1 <= phase == CORRELATE || phase == GAIN_CROSS;
    end
  end

  // Correlate on the four shared multipliers
  correlator u_correlator (
    .clk               (clk),
    .scan_en           (scan_en),
    .mode              (mode),
    .word_v            (word_v),
    .word_w            (word_w),
    .step_a            (step_a),
    .step_b            (step_b),
    .subtract0         (subtract0),
    .subtract1         (subtract1),
    .enable0           (flags_delay[5][0]),
    .first0            (flags_delay[5][1]),
    .enable1           (flags_delay[5][2]),
    .first1            (flags_delay[5][3]),
    .halve0            (halve0),
    .halve1            (halve1),
    .product0          (product0),
    .sum0              (sum0),
    .sum1              (sum1),
    .total0            (total0),
    .total1            (total1),
    .share_multipliers (share_multipliers),
    .shared_a          (shared_a),
    .shared_b          (shared_b),
    .shared_product    (shared_product)
  );

  // Find the peak and test it against the energies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_load <= 1'b0;
    end else begin
      compare_load <= phase == THRESHOLD && step == 15'd5;
    end
  end

  peak_refiner u_refiner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .exponent_clear     (phase == EXPONENT && step == 15'd0),
    .exponent_merge     (phase == EXPONENT && profile_issue_delay[1]),
    .exponent_load      (phase == EXPONENT && step == 15'd67),
    .profile_word       (profile_data),
    .leading_word       (leading_word),
    .peak_clear         (phase == POWER && step == 15'd0),
    .peak_valid         (phase == POWER && flags_delay[5][0]),
    .power              (sum0[31:0]),
    .peak_index         (peak_index),
    .energy_clear       (phase == ENERGY),
    .energy_normalize   (phase == NORMALIZE),
    .energy_store       (phase == NORMALIZE && !halve0 && !halve1),
    .total0             (total0),
    .total1             (total1),
    .halve0             (halve0),
    .halve1             (halve1),
    .actuator_energy    (actuator_energy),
    .observation_energy (observation_energy),
    .compare_load       (compare_load),
    .target             (product0[22:0]),
    .compare_busy       (compare_busy),
    .compare_pass       (compare_pass),
    .numerator          (numerator),
    .numerator_negative (numerator_negative),
    .denominator        (denominator)
  );

  // Divide for the fraction, the rate and the gain
  always_comb begin
    divider_start = step == 15'd0 && (phase == FRACTION || phase == RATE || phase == DIVIDE_I || phase == DIVIDE_Q);
    divider_load = 1'b0;
    divider_dividend = '0;
    divider_divisor = '0;
    divider_bits = 5'd17;
    case (phase)
      FRACTION: begin
        divider_load = step == 15'd0;
        divider_dividend = 46'(numerator);
        divider_divisor = 46'(denominator);
        divider_bits = 5'd16;
      end
      RATE: begin
        divider_load = step == 15'd0;
        divider_dividend = 46'(peak_fraction) + 46'd1;
        divider_divisor = 46'd3 << 16;
        divider_bits = 5'd17;
      end
      GAIN_POWER: begin
        divider_load = stream_end;
        divider_divisor = 46'(total0) << 3;
      end
      DIVIDE_I: begin
        divider_dividend = total0[41] ? 46'(-total0) : 46'(total0);
      end
      DIVIDE_Q: begin
        divider_dividend = total1[41] ? 46'(-total1) : 46'(total1);
      end
      default: begin
      end
    endcase
  end

  serial_divider #(
    .WIDTH         (46),
    .QUOTIENT_BITS (17)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_divisor (divider_load),
    .divisor_in   (divider_divisor),
    .start        (divider_start),
    .dividend     (divider_dividend),
    .bits         (divider_bits),
    .busy         (divider_busy),
    .finished     (divider_finished),
    .quotient     (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_zero <= 1'b0;
    end else if (divider_load && phase == GAIN_POWER) begin
      power_zero <= total0 == '0;
    end
  end

  // Hold the peak position
  logic        peak_clock;
  logic [22:0] position;
  logic [16:0] delta;

  assign delta = numerator_negative ? -{1'b0, quotient[15:0]} : {1'b0, quotient[15:0]};
  assign position = {7'(peak_index) - 7'd32, 16'd0} + 23'(signed'(delta));

  clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (start || phase == CHECK || (phase == FRACTION && divider_finished)),
    .scan_en   (scan_en),
    .gated_clk (peak_clock)
  );

  always_ff @(posedge peak_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_lag <= '0;
      peak_fraction <= '0;
    end else if (phase == CHECK) begin
      peak_lag <= 7'(peak_index) - 7'd32;
      peak_fraction <= '0;
    end else if (phase == FRACTION) begin
      peak_lag <= position[22:16];
      peak_fraction <= position[15:0];
    end else begin
      peak_lag <= '0;
      peak_fraction <= '0;
    end
  end

  // Set the aligned range from the peak
  logic range_clock;
  logic signed [10:0] range_first;
  logic signed [10:0] range_last;

  assign range_first = 11'sd1 - 11'(peak_lag);
  assign range_last = 11'sd509 - 11'(peak_lag);

  clock_gate u_range_gate (
    .clk       (clk),
    .enable    (start || (phase == RATE && step == 15'd0)),
    .scan_en   (scan_en),
    .gated_clk (range_clock)
  );

  always_ff @(posedge range_clock or negedge rst_n) begin
    if (!rst_n) begin
      aligned_first <= '0;
      aligned_last <= '0;
    end else if (phase == RATE) begin
      aligned_first <= range_first < 11'sd0 ? 9'd0 : range_first[8:0];
      aligned_last <= range_last > 11'sd511 ? 9'd511 : range_last[8:0];
    end else begin
      aligned_first <= '0;
      aligned_last <= '0;
    end
  end

  // Interpolate on the correlator's multipliers
  farrow_interpolator u_farrow (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (stream && slot == 2'd0),
    .sample     (obs_data),
    .fraction   (peak_fraction),
    .load_sixth (phase == RATE && divider_finished),
    .sixth      (quotient[15:0]),
    .first_step (slot == 2'd2),
    .step_a     (step_a),
    .step_b     (step_b),
    .product    (shared_product),
    .point      (point)
  );

  // Round the gain and scale the interpolated samples
  gain_normalizer u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (start && !busy),
    .load_i     (phase == DIVIDE_I && divider_finished),
    .load_q     (phase == DIVIDE_Q && divider_finished),
    .quotient   (quotient),
    .negative   (phase == DIVIDE_I ? total0[41] : total1[41]),
    .power_zero (power_zero),
    .gain_i     (gain_i),
    .gain_q     (gain_q),
    .sum0       (sum0),
    .sum1       (sum1),
    .scaled     (scaled)
  );

  // Hold the results for the register file
  // The working registers above clear at the start and load piece by piece,
  // so the register file reads this copy, which loads in the FINISH cycle,
  // together with done, when every working value is final.
  logic result_clock;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (phase == FINISH),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_peak_lag <= '0;
      result_peak_fraction <= '0;
      result_gain_i <= '0;
      result_gain_q <= '0;
      result_aligned_first <= '0;
      result_aligned_last <= '0;
    end else begin
      result_peak_lag <= peak_lag;
      result_peak_fraction <= peak_fraction;
      result_gain_i <= gain_i;
      result_gain_q <= gain_q;
      result_aligned_first <= aligned_first;
      result_aligned_last <= aligned_last;
    end
  end

  // Report the outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (phase == IDLE && start) begin
      error <= '0;
    end else if (phase == CHECK && next_phase == FINISH) begin
      error <= 2'd1;
    end else if (phase == COMPARE && next_phase == FINISH) begin
      error <= 2'd2;
    end
  end

  // Write the profile and the aligned samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_write <= 1'b0;
      profile_write_address <= '0;
      aligned_write <= 1'b0;
      aligned_write_address <= '0;
    end else begin
      profile_write <= flags_delay[5][4] && phase == CORRELATE;
      profile_write_address <= lag - 6'd1;
      aligned_write <= flags_delay[5][4] && phase == SCALE;
      aligned_write_address <= aligned_first + step[8:0] - 9'(STREAM_LATENCY);
    end
  end

  // Share the memories with the readers outside while idle
  logic        profile_enable;
  logic [5:0]  profile_memory_address;
  logic        aligned_enable;
  logic [8:0]  aligned_memory_address;

  assign profile_enable = busy ? profile_issue || profile_write : profile_read;
  assign profile_memory_address = busy ? (profile_write ? profile_write_address : profile_issue_address)
                                       : profile_address;
  assign aligned_enable = busy ? aligned_write : aligned_read;
  assign aligned_memory_address = busy ? aligned_write_address : aligned_address;

  sram_1p_64x64 u_profile (
    .clk        (clk),
    .enable     (profile_enable),
    .write      (busy && profile_write),
    .address    (profile_memory_address),
    .write_data ({total0[40:9], total1[40:9]}),
    .read_data  (profile_data),
    .test_mode  (test_mode)
  );

  sram_1p_512x32 u_aligned (
    .clk        (clk),
    .enable     (aligned_enable),
    .write      (busy && aligned_write),
    .address    (aligned_memory_address),
    .write_data (scaled),
    .read_data  (aligned_data),
    .test_mode  (test_mode)
  );

endmodule
