// Cubic Lagrange interpolator in Farrow form

module farrow_interpolator (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                shift,
  input  logic [31:0]         sample,
  input  logic [15:0]         fraction,
  input  logic                load_sixth,
  input  logic [15:0]         sixth,

  input  logic                first_step,
  output logic [15:0]         step_a [4],
  output logic [15:0]         step_b [4],
  input  logic [31:0]         product [4],
  output logic [31:0]         point
);

  logic [5:0][31:0] window;
  logic [15:0] mu;
  logic [15:0] mu_sixth;
  logic        window_clock;
  logic        sixth_clock;

  // Shift one sample in per interpolated point
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window[0] <= sample;
    for (int k = 1; k < 6; k++) begin
      window[k] <= window[k-1];
    end
  end

  // Hold mu/6 for the run
  clock_gate u_sixth_gate (
    .clk       (clk),
    .enable    (load_sixth),
    .scan_en   (scan_en),
    .gated_clk (sixth_clock)
  );

  always_ff @(posedge sixth_clock) begin
    mu_sixth <= sixth;
  end

  assign mu = {1'b0, fraction[15:1]};

  // Interpolate each part, the first two products on multiplier part and the third on part + 2
  for (genvar part = 0; part < 2; part++) begin : g_part
    localparam int HIGH = 31 - 16 * part;

    logic signed [15:0] tap [6];
    logic signed [19:0] cubic_step;
    logic signed [19:0] cubic_sum;
    logic signed [19:0] square_step;
    logic signed [19:0] square;
    logic signed [19:0] linear;
    logic signed [32:0] square_sum;
    logic signed [15:0] square_operand;
    logic signed [31:0] linear_sum;
    logic signed [30:0] point_sum;
    logic signed [17:0] rounded;

    for (genvar k = 0; k < 6; k++) begin : g_tap
      assign tap[k] = window[k][HIGH -: 16];
    end

    // Form six times the Lagrange coefficients, each when the window holds its four taps
    assign cubic_step = 20'(tap[2]) - 20'(tap[1]);
    assign cubic_sum = 20'(tap[0]) - 20'(tap[3]) + cubic_step + (cubic_step <<< 1);
    assign square_step = 20'(tap[4]) + 20'(tap[2]) - (20'(tap[3]) <<< 1);

    // Add each rounding constant here, so that a single adder follows each multiplier
    always_ff @(posedge clk) begin
      square <= square_step + (square_step <<< 1) + 20'sd8;
      linear <= (20'(tap[3]) <<< 2) + (20'(tap[3]) <<< 1) - (20'(tap[5]) <<< 1)
                - (20'(tap[4]) <<< 1) - 20'(tap[4]) - 20'(tap[2]) + 20'sd8;
    end

    // Round the first product and hold it a cycle for its slot
    assign square_sum = (33'(square) <<< 12) + 33'(signed'(product[part]));

    always_ff @(posedge clk) begin
      square_operand <= square_sum[31:16];
    end

    assign step_a[part] = first_step ? cubic_sum[18:3] : square_operand;
    assign step_b[part] = mu;

    // Round the second product straight into the operand register
    assign linear_sum = (32'(linear) <<< 11) + product[part];
    assign step_a[part + 2] = linear_sum[30:15];
    assign step_b[part + 2] = mu_sixth;

    // Round the third product and saturate to Q1.15
    assign point_sum = {{2{tap[5][15]}}, tap[5], 13'h1000} + 31'(product[part + 2]);
    assign rounded = point_sum[30:13];

    always_ff @(posedge clk) begin
      if (rounded > 18'sd32767) begin
        point[HIGH -: 16] <= 16'sh7fff;
      end else if (rounded < -18'sd32768) begin
        point[HIGH -: 16] <= 16'sh8000;
      end else begin
        point[HIGH -: 16] <= rounded[15:0];
      end
    end
  end

endmodule
