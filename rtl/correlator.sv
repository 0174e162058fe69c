// Complex multiply-accumulate on four multipliers

module correlator (
  input  logic               clk,
  input  logic               scan_en,

  input  logic [1:0]         mode,
  input  logic [31:0]        word_v,
  input  logic [31:0]        word_w,
  input  logic [15:0]        step_a [4],
  input  logic [15:0]        step_b [4],
  input  logic               subtract0,
  input  logic               subtract1,

  input  logic               enable0,
  input  logic               first0,
  input  logic               enable1,
  input  logic               first1,
  input  logic               halve0,
  input  logic               halve1,

  output logic signed [31:0] product0,
  output logic signed [32:0] sum0,
  output logic signed [32:0] sum1,
  output logic signed [41:0] total0,
  output logic signed [41:0] total1,

  input  logic               share_multipliers,
  input  logic [15:0]        shared_a [4],
  input  logic [15:0]        shared_b [4],
  output logic [31:0]        shared_product [4]
);

  localparam logic [1:0] MODE_CROSS = 2'd0;
  localparam logic [1:0] MODE_ENERGY = 2'd1;
  localparam logic [1:0] MODE_POWER = 2'd2;
  localparam logic [1:0] MODE_FARROW = 2'd3;

  logic [3:0][15:0] operand_a;
  logic [3:0][15:0] operand_b;
  logic [15:0] multiplier_a [4];
  logic [15:0] multiplier_b [4];
  logic signed [31:0] product [4];
  logic        total0_clock;
  logic        total1_clock;

  // Select the operand pairs
  always_ff @(posedge clk) begin
    case (mode)
      MODE_ENERGY: begin
        operand_a[0] <= word_w[31:16];
        operand_b[0] <= word_w[31:16];
        operand_a[1] <= word_w[15:0];
        operand_b[1] <= word_w[15:0];
        operand_a[2] <= word_v[31:16];
        operand_b[2] <= word_v[31:16];
        operand_a[3] <= word_v[15:0];
        operand_b[3] <= word_v[15:0];
      end
      MODE_POWER: begin
        operand_a[0] <= word_w[31:16];
        operand_b[0] <= word_w[31:16];
        operand_a[1] <= word_w[15:0];
        operand_b[1] <= word_w[15:0];
        operand_a[2] <= '0;
        operand_b[2] <= '0;
        operand_a[3] <= '0;
        operand_b[3] <= '0;
      end
      MODE_FARROW: begin
        for (int k = 0; k < 4; k++) begin
          operand_a[k] <= step_a[k];
          operand_b[k] <= step_b[k];
        end
      end
      default: begin
        operand_a[0] <= word_v[31:16];
        operand_b[0] <= word_w[31:16];
        operand_a[1] <= word_v[15:0];
        operand_b[1] <= word_w[15:0];
        operand_a[2] <= word_v[15:0];
        operand_b[2] <= word_w[31:16];
        operand_a[3] <= word_v[31:16];
        operand_b[3] <= word_w[15:0];
      end
    endcase
  end

  // Multiply, or lend the multipliers to the equalizer
  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    assign multiplier_a[k] = share_multipliers ? shared_a[k] : operand_a[k];
    assign multiplier_b[k] = share_multipliers ? shared_b[k] : operand_b[k];

    pipelined_multiplier u_multiplier (
      .clk     (clk),
      .a       (multiplier_a[k]),
      .b       (multiplier_b[k]),
      .product (product[k])
    );

    assign shared_product[k] = product[k];
  end

  assign product0 = product[0];

  // Add the product pairs
  always_ff @(posedge clk) begin
    sum0 <= subtract0 ? 33'(product[0]) - 33'(product[1]) : 33'(product[0]) + 33'(product[1]);
    sum1 <= subtract1 ? 33'(product[2]) - 33'(product[3]) : 33'(product[2]) + 33'(product[3]);
  end

  // Accumulate, or halve during normalization
  clock_gate u_total0_gate (
    .clk       (clk),
    .enable    (enable0 | halve0),
    .scan_en   (scan_en),
    .gated_clk (total0_clock)
  );

  always_ff @(posedge total0_clock) begin
    if (halve0) begin
      total0 <= total0 >>> 1;
    end else if (first0) begin
      total0 <= 42'(sum0);
    end else begin
      total0 <= total0 + 42'(sum0);
    end
  end

  clock_gate u_total1_gate (
    .clk       (clk),
    .enable    (enable1 | halve1),
    .scan_en   (scan_en),
    .gated_clk (total1_clock)
  );

  always_ff @(posedge total1_clock) begin
    if (halve1) begin
      total1 <= total1 >>> 1;
    end else if (first1) begin
      total1 <= 42'(sum1);
    end else begin
      total1 <= total1 + 42'(sum1);
    end
  end

endmodule
