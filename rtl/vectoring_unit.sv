// Givens vectoring

module vectoring_unit #(
  parameter int UNITS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [1:0]         start_unit,
  input  logic signed [15:0] diag_high [UNITS],
  input  logic [7:0]         diag_low [UNITS],
  input  logic signed [9:0]  diag_exponent [UNITS],
  input  logic signed [15:0] element_i [UNITS],
  input  logic signed [15:0] element_q [UNITS],
  input  logic signed [9:0]  element_exponent [UNITS],
  output logic               ready,

  output logic               coefficients_valid,
  output logic [1:0]         coefficients_unit,
  output logic signed [15:0] c,
  output logic signed [15:0] s_i,
  output logic signed [15:0] s_q,
  output logic signed [9:0]  s_exponent,
  output logic               diag_valid,
  output logic [1:0]         diag_unit,
  output logic signed [33:0] diag_factor_part,
  output logic signed [33:0] diag_row_part
);

  // Signed element of the packed operand registers below; a packed array's element keeps the sign of its named type
  typedef logic signed [15:0] operand_t;

  // Stage n does the work of cycle n + 1 after start
  logic [15:0] stage;
  logic [15:0][1:0] stage_unit;
  logic [1:0]  quadrature_unit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[14:0], start};
    end
  end

  // Keep a second copy of the unit select for the Q shift, cleared without a start so that it stays distinct
  always_ff @(posedge clk) begin
    quadrature_unit <= start ? start_unit : 2'd0;
    stage_unit[0] <= start_unit;
    for (int n = 1; n < 16; n++) begin
      stage_unit[n] <= stage_unit[n - 1];
    end
  end

  // Refuse a start whose multiplier cycles (stages 1, 6, 9 and 12) meet those of one in flight
  assign ready = !(stage[2] || stage[4] || stage[5] || stage[7] || stage[10]);

  assign coefficients_valid = stage[12];
  assign coefficients_unit = stage_unit[12];
  assign diag_valid = stage[15];
  assign diag_unit = stage_unit[15];

  // Inputs of each unit, held for the whole vectoring
  wire signed [15:0]  unit_r [UNITS];
  wire [7:0]          unit_r_low [UNITS];
  wire signed [9:0]   unit_r_exponent [UNITS];
  wire signed [15:0]  unit_x_i [UNITS];
  wire signed [15:0]  unit_x_q [UNITS];
  wire signed [9:0]   unit_x_exponent [UNITS];
  wire signed [9:0]   unit_common [UNITS];
  wire [3:0]          unit_half_shift [UNITS];
  wire                unit_zero [UNITS];
  wire [3:0]          unit_r_shift [UNITS];
  wire [3:0]          unit_x_shift [UNITS];

  // Align to the common exponent
  logic signed [15:0] r;
  logic signed [9:0]  r_exponent;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [9:0]  x_exponent;
  logic [3:0]         r_shift;
  logic [3:0]         x_shift;
  logic [3:0]         x_shift_q;
  logic signed [15:0] aligned_r;
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;

  // Each unit forms its own shift counts, so that only the 4-bit counts pass the unit select
  always_comb begin
    r = unit_r[stage_unit[0]];
    r_exponent = unit_r_exponent[stage_unit[0]];
    x_i = unit_x_i[stage_unit[0]];
    x_q = unit_x_q[stage_unit[0]];
    x_exponent = unit_x_exponent[stage_unit[0]];
    r_shift = unit_r_shift[stage_unit[0]];
    x_shift = unit_x_shift[stage_unit[0]];
    x_shift_q = unit_x_shift[quadrature_unit];
    aligned_r = r >>> r_shift;
    aligned_i = x_i >>> x_shift;
    aligned_q = x_q >>> x_shift_q;
  end

  // Shared multipliers, operands registered one cycle ahead of their stage
  operand_t [2:0] operand_a;
  operand_t [2:0] operand_b;
  logic signed [31:0] product [3];
  logic signed [15:0] power_operand;
  logic signed [15:0] newton;
  logic signed [15:0] c_next;
  logic signed [15:0] s_i_next;
  logic signed [15:0] s_q_next;
  logic signed [15:0] newton_r;
  logic signed [15:0] newton_x_i;
  logic signed [15:0] newton_x_q;
  logic signed [15:0] final_r;
  logic signed [15:0] final_x_i;
  logic signed [15:0] final_x_q;
  logic [15:0]        cube_value;

  always_comb begin
    newton_r = unit_r[stage_unit[8]];
    newton_x_i = unit_x_i[stage_unit[8]];
    newton_x_q = unit_x_q[stage_unit[8]];
    final_r = unit_r[stage_unit[11]];
    final_x_i = unit_x_i[stage_unit[11]];
    final_x_q = unit_x_q[stage_unit[11]];
  end

  always_ff @(posedge clk) begin
    operand_a[0] <= ({16{stage[0]}} & aligned_r)
                  | ({16{stage[5]}} & power_operand)
                  | ({16{stage[8]}} & newton_r)
                  | ({16{stage[11]}} & c_next);
    operand_b[0] <= ({16{stage[0]}} & aligned_r)
                  | ({16{stage[5]}} & cube_value)
                  | ({16{stage[8]}} & newton)
                  | ({16{stage[11]}} & final_r);
    operand_a[1] <= ({16{stage[0]}} & aligned_i)
                  | ({16{stage[8]}} & newton_x_i)
                  | ({16{stage[11]}} & s_i_next);
    operand_b[1] <= ({16{stage[0]}} & aligned_i)
                  | ({16{stage[8]}} & newton)
                  | ({16{stage[11]}} & final_x_i);
    operand_a[2] <= ({16{stage[0]}} & aligned_q)
                  | ({16{stage[8]}} & newton_x_q)
                  | ({16{stage[11]}} & s_q_next);
    operand_b[2] <= ({16{stage[0]}} & aligned_q)
                  | ({16{stage[8]}} & newton)
                  | ({16{stage[11]}} & final_x_q);
  end

  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    pipelined_multiplier u_multiplier (
      .clk     (clk),
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .product (product[m])
    );
  end

  // Sum the squares through a carry-save step, the low half in the product cycle and the high half after it
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [16:0] power_low;
  logic [15:0] sum_high;
  logic [15:0] carry_high;
  logic [31:0] power_next;
  logic [31:0] power;

  always_comb begin
    square_sum = product[0] ^ product[1] ^ product[2];
    square_carry = ((product[0] & product[1]) | (product[0] & product[2]) | (product[1] & product[2])) << 1;
  end

  always_ff @(posedge clk) begin
    power_low <= 17'(square_sum[15:0]) + 17'(square_carry[15:0]);
    sum_high <= square_sum[31:16];
    carry_high <= square_carry[31:16];
  end

  assign power_next = {sum_high + carry_high + 16'(power_low[16]), power_low[15:0]};

  // Count the leading zeros with the high half, then normalize by an even shift in the next cycle
  logic [4:0]  leading_zeros;
  logic [3:0]  half_shift;
  logic [31:0] normalized;
  logic [14:0] root_input;

  always_comb begin
    leading_zeros = 5'd31;
    for (int b = 0; b < 32; b++) begin
      if (power_next[b]) begin
        leading_zeros = 5'(31 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    power <= power_next;
    half_shift <= leading_zeros[4:1];
  end

  always_comb begin
    normalized = power << {half_shift, 1'b0};
    root_input = normalized[31:17];
  end

  assign power_operand = {1'b0, root_input};

  // Keep each unit's inputs and intermediate values until the vectoring ends
  logic [UNITS-1:0] input_clk;
  logic [UNITS-1:0] common_clk;
  logic [UNITS-1:0] shift_clk;

  for (genvar u = 0; u < UNITS; u++) begin : g_context
    clock_gate u_input_gate (
      .clk       (clk),
      .enable    (start && start_unit == 2'(u)),
      .scan_en   (scan_en),
      .gated_clk (input_clk[u])
    );

    clock_gate u_common_gate (
      .clk       (clk),
      .enable    (stage[0] && stage_unit[0] == 2'(u)),
      .scan_en   (scan_en),
      .gated_clk (common_clk[u])
    );

    clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (stage[5] && stage_unit[5] == 2'(u)),
      .scan_en   (scan_en),
      .gated_clk (shift_clk[u])
    );

    logic signed [15:0] held_r;
    logic [7:0]         held_r_low;
    logic signed [9:0]  held_r_exponent;
    logic signed [15:0] held_x_i;
    logic signed [15:0] held_x_q;
    logic signed [9:0]  held_x_exponent;
    logic signed [9:0]  held_common;
    logic [3:0]         held_half_shift;
    logic               held_zero;

    always_ff @(posedge input_clk[u]) begin
      held_r <= diag_high[u];
      held_r_low <= diag_low[u];
      held_r_exponent <= diag_exponent[u];
      held_x_i <= element_i[u];
      held_x_q <= element_q[u];
      held_x_exponent <= element_exponent[u];
    end

    always_ff @(posedge common_clk[u]) begin
      held_common <= (x_exponent > r_exponent) ? x_exponent : r_exponent;
    end

    always_ff @(posedge shift_clk[u]) begin
      held_half_shift <= half_shift;
      held_zero <= (power == 32'd0);
    end

    assign unit_r[u] = held_r;
    assign unit_r_low[u] = held_r_low;
    assign unit_r_exponent[u] = held_r_exponent;
    assign unit_x_i[u] = held_x_i;
    assign unit_x_q[u] = held_x_q;
    assign unit_x_exponent[u] = held_x_exponent;
    assign unit_common[u] = held_common;
    assign unit_half_shift[u] = held_half_shift;
    assign unit_zero[u] = held_zero;

    logic signed [10:0] gap;

    always_comb begin
      gap = 11'(held_x_exponent) - 11'(held_r_exponent);
    end

    assign unit_r_shift[u] = gap[10] ? 4'd0 : (gap > 11'sd15) ? 4'd15 : gap[3:0];
    assign unit_x_shift[u] = !gap[10] ? 4'd0 : (gap < -11'sd15) ? 4'd15 : 4'(-gap);
  end

  // Look up the seed
  logic [15:0] seed_value;
  logic [1:0][15:0] seed;
  logic signed [33:0] seed_term;

  reciprocal_root_table u_table (
    .index (root_input[14:7]),
    .seed  (seed_value),
    .cube  (cube_value)
  );

  // Delay the seed to the Newton step, so that a later start cannot overwrite it
  always_ff @(posedge clk) begin
    seed[0] <= seed_value;
    seed[1] <= seed[0];
    seed_term <= 34'($signed({1'b0, seed[1]})) * 34'sd24576 + 34'sd8192;
  end

  // Take the Newton step
  logic signed [33:0] newton_sum;
  logic signed [33:0] newton_shifted;

  always_comb begin
    newton_sum = seed_term - 34'(product[0]);
    newton_shifted = newton_sum >>> 14;
    newton = (newton_shifted > 34'sd32767) ? 16'sd32767 : newton_shifted[15:0];
  end

  // Shift counts of c and the exponent of s, one stage ahead
  logic signed [9:0]  c_gap;
  logic [4:0]         c_right;
  logic [4:0]         c_right_high;
  logic               c_round;
  logic               zero;
  logic signed [9:0]  s_exponent_next;

  always_comb begin
    c_gap = 10'sd15 - 10'($signed({6'd0, unit_half_shift[stage_unit[10]]}))
            + unit_common[stage_unit[10]] - unit_r_exponent[stage_unit[10]];
  end

  always_ff @(posedge clk) begin
    c_round <= (c_gap != 10'sd0);
    // Keep a second copy of the shift for the high half, cleared outside its stage so that it stays distinct
    c_right <= (c_gap > 10'sd31) ? 5'd30 : (c_gap == 10'sd0) ? 5'd0 : 5'(c_gap - 10'sd1);
    c_right_high <= !stage[10] ? 5'd0 : (c_gap > 10'sd31) ? 5'd30 : (c_gap == 10'sd0) ? 5'd0 : 5'(c_gap - 10'sd1);
    zero <= unit_zero[stage_unit[10]];
    s_exponent_next <= 10'($signed({6'd0, unit_half_shift[stage_unit[10]]})) + unit_x_exponent[stage_unit[10]]
                       - unit_common[stage_unit[10]];
  end

  // Form c and s, shifting before the rounding add: (p + 2^(u-1)) >> u = ((p >> (u-1)) + 1) >> 1
  logic signed [32:0] c_partial;
  logic signed [32:0] c_partial_high;
  logic [16:0]        c_sum;
  logic               c_over;
  logic signed [17:0] s_i_partial;
  logic signed [17:0] s_q_partial;

  always_comb begin
    c_partial = c_round ? (33'(product[0]) >>> c_right) : (33'(product[0]) <<< 1);
    c_partial_high = c_round ? (33'(product[0]) >>> c_right_high) : (33'(product[0]) <<< 1);
    // Increment with a carry per bit from the AND of the bits below, which synthesis builds as a tree
    for (int b = 0; b < 17; b++) begin
      c_sum[b] = c_partial[b] ^ (c_round && (b == 0 || &(c_partial[15:0] | ~((17'd1 << b) - 17'd1))));
    end
    c_over = !c_partial_high[32] && ((c_partial_high[31:16] != 16'd0) || (c_round && c_partial[15:0] == 16'hffff));
    s_i_partial = 18'((product[1] >>> 14) + 32'sd1);
    s_q_partial = 18'((product[2] >>> 14) + 32'sd1);
    if (zero) begin
      c_next = 16'sd32767;
      s_i_next = '0;
      s_q_next = '0;
    end else begin
      c_next = c_over ? 16'sd32767 : c_sum[16:1];
      s_i_next = s_i_partial[16:1];
      s_q_next = s_q_partial[16:1];
    end
  end

  always_ff @(posedge clk) begin
    c <= c_next;
    s_i <= s_i_next;
    s_q <= s_q_next;
    s_exponent <= zero ? 10'sd0 : s_exponent_next;
  end

  // Diagonal products
  always_ff @(posedge clk) begin
    diag_factor_part <= 34'(product[0]) + 34'($signed({1'b0, unit_r_low[stage_unit[14]], 7'd0}));
    diag_row_part <= 34'(product[1]) + 34'(product[2]);
  end

endmodule
