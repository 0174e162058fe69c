// Givens rotation unit

module rotation_unit #(
  parameter int UNIT = 0,
  parameter int UNITS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               solve_start,
  input  logic [8:0]         rows_total,
  input  logic [1:0]         frame_phase,

  input  logic               load,
  input  logic signed [23:0] load_i,
  input  logic signed [23:0] load_q,
  output logic               load_ready,

  input  logic [8:0]         rotation_rows [16],
  input  logic [23:0]        factor_diag [16],
  input  logic signed [7:0]  factor_exponent [16],
  input  logic [3:0]         factor_norm [16],

  output logic               vector_request,
  input  logic               vector_grant,
  output logic signed [15:0] vector_r,
  output logic [7:0]         vector_r_low,
  output logic signed [9:0]  vector_r_exponent,
  output logic signed [15:0] vector_x_i,
  output logic signed [15:0] vector_x_q,
  output logic signed [9:0]  vector_x_exponent,
  input  logic               coefficients_valid,
  input  logic signed [15:0] c,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  input  logic signed [9:0]  s_exponent,
  input  logic               diag_valid,
  input  logic signed [33:0] diag_factor_part,
  input  logic signed [33:0] diag_row_part,

  output logic               diag_commit,
  output logic [3:0]         diag_row,
  output logic [23:0]        diag_value,
  output logic signed [7:0]  diag_exponent,
  output logic               norm_commit,
  output logic [3:0]         norm_row,
  output logic [3:0]         norm_value,
  output logic [8:0]         norm_rows_done,

  output logic               read_enable,
  output logic               read_bank,
  output logic [7:0]         read_address,
  input  logic [47:0]        bank_data [2],
  output logic               write_enable,
  output logic               write_bank,
  output logic [7:0]         write_address,
  output logic [47:0]        write_data,

  input  logic               borrow,
  input  logic [3:0]         borrow_row,
  output logic [23:0]        borrow_diag,
  output logic signed [7:0]  borrow_exponent,
  output logic [3:0]         borrow_norm,
  input  logic signed [15:0] borrow_a [4],
  input  logic signed [15:0] borrow_b [4],
  output logic signed [32:0] product_sum_i,
  output logic signed [32:0] product_sum_q
);

  // Signed elements of the packed register arrays below; a packed array's element keeps the sign of its named type
  typedef logic signed [15:0] operand_t;
  typedef logic signed [9:0]  exponent_t;

  localparam logic signed [9:0] EXPONENT_FLOOR = -10'sd256;
  localparam int LOW_BITS = 11;

  // Norm of a 24-bit value, limited to 8
  function automatic logic [3:0] norm24(input logic signed [23:0] value);
    logic [23:0] magnitude;
    logic [3:0]  count;
    magnitude = value[23] ? ~value : value;
    count = 4'd8;
    for (int b = 15; b < 23; b++) begin
      if (magnitude[b]) begin
        count = 4'(22 - b);
      end
    end
    return count;
  endfunction

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // Rounded 16-bit operand of a row element
  function automatic logic signed [15:0] row_operand(input logic signed [23:0] mantissa,
                                                     input logic [3:0] norm);
    logic signed [24:0] shifted;
    logic signed [16:0] rounded;
    shifted = 25'(mantissa <<< norm) + 25'sd128;
    rounded = 17'(shifted >>> 8);
    return (rounded > 17'sd32767) ? 16'sd32767 : rounded[15:0];
  endfunction

  // Align a product sum to half a result LSB; every shift is at least 7, and the fine shift takes the rest
  function automatic logic signed [25:0] align(input logic signed [32:0] value, input logic [4:0] fine);
    logic signed [25:0] coarse;
    coarse = value[32:7];
    return coarse >>> fine;
  endfunction

  function automatic logic [4:0] fine_shift(input logic signed [10:0] fine);
    return (fine > 11'sd31) ? 5'd31 : fine[4:0];
  endfunction

  // Add through a parallel-prefix carry network, because a 33-bit ripple carry takes most of a cycle
  function automatic logic signed [32:0] prefix_add(input logic [32:0] a, input logic [32:0] b,
                                                     input logic carry_in);
    logic [32:0] half;
    logic [32:0] carry_generate;
    logic [32:0] carry_propagate;
    half = a ^ b;
    carry_generate = a & b;
    carry_propagate = half;
    for (int d = 1; d < 33; d *= 2) begin
      for (int i = 32; i >= d; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - d]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - d];
      end
    end
    return half ^ {carry_generate[31:0] | (carry_propagate[31:0] & {32{carry_in}}), carry_in};
  endfunction

  function automatic logic signed [10:0] max11(input logic signed [10:0] a, input logic signed [10:0] b);
    return (a > b) ? a : b;
  endfunction

  // Round a half-LSB sum to 24 bits, from the upper parts and the registered low sum with its carry
  function automatic logic signed [23:0] round24(input logic signed [25-LOW_BITS:0] a,
                                                 input logic signed [25-LOW_BITS:0] b,
                                                 input logic [LOW_BITS:0] low);
    logic signed [26-LOW_BITS:0] upper;
    logic signed [26:0]          sum;
    upper = (27-LOW_BITS)'(a) + (27-LOW_BITS)'(b) + (27-LOW_BITS)'(low[LOW_BITS]);
    sum = {upper, low[LOW_BITS-1:0]};
    if (sum[26:24] == 3'b001 || sum[26:24] == 3'b010 || sum[26:24] == 3'b011) begin
      return 24'sd8388607;
    end else if (sum[26:24] == 3'b100 || sum[26:24] == 3'b101 || sum[26:24] == 3'b110) begin
      return -24'sd8388608;
    end
    return sum[24:1];
  endfunction

  function automatic logic signed [9:0] max10(input logic signed [9:0] a, input logic signed [9:0] b);
    return (a > b) ? a : b;
  endfunction

  // Row element store: rounded operands and their exponent
  wire signed [15:0]  element_i [17];
  wire signed [15:0]  element_q [17];
  wire signed [9:0]   element_exponent [17];
  logic [16:0]        slot_free;

  // Loading
  logic [4:0]         load_element;
  logic [8:0]         rows_loaded;
  logic [4:0]         stored_element;
  logic [8:0]         rows_stored;
  logic signed [9:0]  load_largest [2];
  logic               row_write;

  // Loads wait while a rotated element takes the normalizer
  assign load_ready = slot_free[load_element] && !row_write;

  // Vectoring state
  logic [8:0]         vector_row;
  logic [8:0]         vector_ordinal;
  logic               element_ready;
  logic               coefficients_pending;
  logic [3:0]         coefficients_age;
  logic               vector_busy;
  logic [3:0]         vector_busy_count;
  logic               vector_go;
  logic signed [9:0]  vector_factor_exponent;
  logic signed [9:0]  vector_element_exponent;
  logic [3:0]         vector_norm;

  // Issue state
  logic [8:0]         issue_row;
  logic [8:0]         issue_ordinal;
  logic [3:0]         issue_k;
  logic [4:0]         issue_j;
  logic               issue_go;
  logic               issue_first;
  logic [3:0]         writes_pending;

  // Vectoring operands, selected by a one-hot copy of vector_k
  // Rotation k - 1 leaves element k in a register of its own, so only element 0 comes from the store. The
  // back-substitution selects its factor rows here while it borrows the unit.
  logic [3:0]         vector_k;
  logic [15:0]        vector_select;
  logic [15:0]        diag_select;
  logic [23:0]        vector_diag;
  logic [23:0]        vector_diag_shifted;
  logic signed [7:0]  vector_diag_exponent;
  logic [3:0]         vector_diag_norm;
  logic [8:0]         vector_rows_done;
  logic signed [15:0] leading_i;
  logic signed [15:0] leading_q;
  logic signed [9:0]  leading_exponent;

  always_comb begin
    vector_x_i = vector_select[0] ? element_i[0] : leading_i;
    vector_x_q = vector_select[0] ? element_q[0] : leading_q;
    vector_x_exponent = vector_select[0] ? element_exponent[0] : leading_exponent;
    diag_select = borrow ? (16'd1 << borrow_row) : vector_select;
    vector_diag = '0;
    vector_diag_exponent = '0;
    vector_diag_norm = '0;
    vector_rows_done = '0;
    for (int k = 0; k < 16; k++) begin
      vector_diag |= {24{diag_select[k]}} & factor_diag[k];
      vector_diag_exponent |= {8{diag_select[k]}} & factor_exponent[k];
      vector_diag_norm |= {4{diag_select[k]}} & factor_norm[k];
      vector_rows_done |= {9{vector_select[k]}} & rotation_rows[k];
    end
    vector_diag_shifted = vector_diag << vector_diag_norm;
    vector_r = $signed({1'b0, vector_diag_shifted[22:8]});
    vector_r_low = vector_diag_shifted[7:0];
    vector_r_exponent = 10'(vector_diag_exponent) - 10'($signed({6'd0, vector_diag_norm}));
  end

  assign borrow_diag = vector_diag;
  assign borrow_exponent = vector_diag_exponent;
  assign borrow_norm = vector_diag_norm;

  // Compare with the rows done a cycle late; the result is stale only while vector_busy holds the request off
  logic rows_ready;

  always_ff @(posedge clk) begin
    rows_ready <= (vector_rows_done >= vector_row);
  end

  always_comb begin
    vector_request = (vector_row < rows_total) && !vector_busy && !coefficients_pending && rows_ready;
    if (vector_k == 4'd0) begin
      vector_request = vector_request && ((rows_stored > vector_ordinal)
                                          || (rows_stored == vector_ordinal && stored_element != 5'd0));
    end else begin
      vector_request = vector_request && element_ready;
    end
    vector_go = vector_request && vector_grant;
  end

  // Hold off the next vectoring while the shared unit keeps this one's inputs
  assign vector_busy = (vector_busy_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_busy_count <= '0;
    end else if (vector_go) begin
      vector_busy_count <= 4'd14;
    end else if (vector_busy) begin
      vector_busy_count <= vector_busy_count - 4'd1;
    end
  end

  // Hold the rotation coefficients until the first element of the rotation
  logic               pending_clk;
  logic               held_clk;
  logic signed [15:0] pending_c;
  logic signed [15:0] pending_s_i;
  logic signed [15:0] pending_s_q;
  logic signed [9:0]  pending_s_exponent;
  logic [31:0]        held_diag_factor_part;
  logic signed [32:0] held_diag_row_part;

  clock_gate u_pending_gate (.clk(clk), .enable(coefficients_valid), .scan_en(scan_en), .gated_clk(pending_clk));
  clock_gate u_held_gate (.clk(clk), .enable(diag_valid), .scan_en(scan_en), .gated_clk(held_clk));

  always_ff @(posedge pending_clk) begin
    pending_c <= c;
    pending_s_i <= s_i;
    pending_s_q <= s_q;
    pending_s_exponent <= s_exponent;
  end

  always_ff @(posedge held_clk) begin
    held_diag_factor_part <= diag_factor_part[31:0];
    held_diag_row_part <= diag_row_part[32:0];
  end

  // Issue decision
  always_comb begin
    issue_first = (issue_j == 5'(issue_k) + 5'd1);
    issue_go = (issue_row < rows_total) && (frame_phase == 2'(UNIT));
    if (issue_first) begin
      issue_go = issue_go && coefficients_pending && (coefficients_age >= 4'd10);
    end
    if (issue_first && issue_k == 4'd0) begin
      issue_go = issue_go && (rows_stored > issue_ordinal);
      if (UNITS % 2 == 1) begin
        issue_go = issue_go && (writes_pending == 4'd0);
      end
    end
  end

  // Element tag, one a pipeline stage
  typedef struct packed {
    logic [3:0] k;
    logic [4:0] j;
    logic       first;
    logic       last;
  } tag_t;

  tag_t [11:0] tag;
  logic [3:0]  tag_k [12];
  logic [4:0]  tag_j [12];
  logic        tag_first [12];
  logic        tag_last [12];
  logic [11:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:0], issue_go};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= {issue_k, issue_j, issue_first, issue_j == 5'd16};
    for (int n = 1; n < 12; n++) begin
      tag[n] <= tag[n - 1];
    end
  end

  // Take each stage's rotation parity, which selects its context entry
  for (genvar n = 0; n < 12; n++) begin : g_tag_fields
    tag_t stage;
    assign stage = tag[n];
    assign tag_k[n] = stage.k;
    assign tag_j[n] = stage.j;
    assign tag_first[n] = stage.first;
    assign tag_last[n] = stage.last;
  end

  assign read_enable = issue_go;
  assign read_bank = issue_row[0];
  assign read_address = {issue_k, 4'(issue_j - 5'd1)};

  // Rotation context, two entries by the parity of k, because the elements of two rotations can be in flight
  wire [8:0]          context_row [2];
  wire                context_ordinal [2];
  wire signed [9:0]   context_factor_exponent [2];
  wire signed [9:0]   context_element_exponent [2];
  wire [3:0]          context_norm [2];
  wire signed [9:0]   context_s_exponent [2];
  wire signed [9:0]   context_bound [2];
  wire signed [9:0]   context_bound_up [2];
  wire signed [9:0]   context_result_exponent [2];
  wire [4:0]          context_factor_shift [2];
  logic [1:0]         context_clk;
  logic [1:0]         context_s_clk;
  logic [1:0]         context_result_clk;
  logic signed [9:0]  factor_result;
  logic [4:0]         factor_fine;
  logic signed [9:0]  first_s_exponent;

  assign first_s_exponent = coefficients_valid ? s_exponent : pending_s_exponent;

  for (genvar e = 0; e < 2; e++) begin : g_context
    clock_gate u_gate (
      .clk       (clk),
      .enable    (issue_go && issue_first && issue_k[0] == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (context_clk[e])
    );

    clock_gate u_s_gate (
      .clk       (clk),
      .enable    (valid[1] && tag_first[1] && tag_k[1][0] == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (context_s_clk[e])
    );

    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (valid[5] && tag_first[5] && tag_k[5][0] == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (context_result_clk[e])
    );

    logic [8:0]        row;
    logic              ordinal;
    logic signed [9:0] factor_exponent;
    logic signed [9:0] element_exponent;
    logic [3:0]        norm;
    logic signed [9:0] s_exponent_held;
    logic signed [9:0] bound;
    logic signed [9:0] bound_up;
    logic signed [9:0] result_exponent;
    logic [4:0]        factor_shift;

    always_ff @(posedge context_clk[e]) begin
      row <= issue_row;
      ordinal <= issue_ordinal[0];
      factor_exponent <= vector_factor_exponent;
      element_exponent <= vector_element_exponent;
      norm <= vector_norm;
    end

    // Keep Er + S + 1 and Er + S + 2, the bound that every rotated row exponent is compared with
    always_ff @(posedge context_s_clk[e]) begin
      s_exponent_held <= first_s_exponent;
      bound <= factor_exponent + first_s_exponent + 10'sd1;
      bound_up <= factor_exponent + first_s_exponent + 10'sd2;
    end

    always_ff @(posedge context_result_clk[e]) begin
      result_exponent <= factor_result;
      factor_shift <= factor_fine;
    end

    assign context_row[e] = row;
    assign context_ordinal[e] = ordinal;
    assign context_factor_exponent[e] = factor_exponent;
    assign context_element_exponent[e] = element_exponent;
    assign context_norm[e] = norm;
    assign context_s_exponent[e] = s_exponent_held;
    assign context_bound[e] = bound;
    assign context_bound_up[e] = bound_up;
    assign context_result_exponent[e] = result_exponent;
    assign context_factor_shift[e] = factor_shift;
  end

  // Read the factor word and the row element
  logic               operand_clk;
  logic               first_clk;
  logic               context_1;
  logic [47:0]        factor_word;
  logic signed [23:0] factor_shifted_i;
  logic signed [23:0] factor_shifted_q;
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;
  logic [7:0]         low_i;
  logic [7:0]         low_q;
  logic [7:0]         low_delayed_i;
  logic [7:0]         low_delayed_q;
  logic signed [15:0] row_operand_i;
  logic signed [15:0] row_operand_q;
  exponent_t [6:2]   row_exponent;
  logic signed [9:0]  row_exponent_up;

  assign context_1 = tag_k[1][0];

  always_comb begin
    factor_word = (context_row[context_1] == 9'd0) ? 48'd0 : bank_data[context_row[context_1][0]];
    factor_shifted_i = $signed(factor_word[47:24]) <<< context_norm[context_1];
    factor_shifted_q = $signed(factor_word[23:0]) <<< context_norm[context_1];
  end

  clock_gate u_operand_gate (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gated_clk(operand_clk));

  // Decode the row element read a cycle early
  logic [16:0]        read_select;
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;
  logic signed [9:0]  read_exponent;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 17; e++) begin
      read_select[e] <= (tag_j[0] == 5'(e));
    end
  end

  always_comb begin
    read_i = '0;
    read_q = '0;
    read_exponent = '0;
    for (int e = 0; e < 17; e++) begin
      read_i |= {16{read_select[e]}} & element_i[e];
      read_q |= {16{read_select[e]}} & element_q[e];
      read_exponent |= {10{read_select[e]}} & element_exponent[e];
    end
  end

  always_ff @(posedge operand_clk) begin
    high_i <= factor_shifted_i[23:8];
    high_q <= factor_shifted_q[23:8];
    low_i <= factor_shifted_i[7:0];
    low_q <= factor_shifted_q[7:0];
    row_operand_i <= read_i;
    row_operand_q <= read_q;
  end

  always_ff @(posedge clk) begin
    low_delayed_i <= low_i;
    low_delayed_q <= low_q;
    row_exponent[2] <= read_exponent;
    for (int n = 3; n <= 6; n++) begin
      row_exponent[n] <= row_exponent[n - 1];
    end
    row_exponent_up <= row_exponent[3] + 10'sd1;
  end

  // Take the rotation coefficients with the first element
  logic signed [15:0] rotation_c;
  logic signed [15:0] rotation_s_i;
  logic signed [15:0] rotation_s_q;
  logic signed [15:0] first_s_i;
  logic signed [15:0] first_s_q;
  logic signed [15:0] first_s_negated;

  clock_gate u_first_gate (.clk(clk), .enable(valid[1] && tag_first[1]), .scan_en(scan_en), .gated_clk(first_clk));

  always_ff @(posedge first_clk) begin
    rotation_c <= coefficients_valid ? c : pending_c;
    rotation_s_i <= first_s_i;
    rotation_s_q <= first_s_q;
  end

  always_comb begin
    first_s_i = rotation_s_i;
    first_s_q = rotation_s_q;
    if (tag_first[1]) begin
      first_s_i = coefficients_valid ? s_i : pending_s_i;
      first_s_q = coefficients_valid ? s_q : pending_s_q;
    end
    first_s_negated = -first_s_i;
  end

  // Multipliers, three cycles an element
  // Register every operand a cycle ahead of its product cycle, because the first multiplier stage fills the cycle.
  // The factor products take -s_i, so that every cycle's sums are p0 + p1 and p2 - p3. The negation is exact,
  // because s_i never reaches -32768.
  logic               multiplier_clk;
  operand_t [3:0]    operand_a;
  operand_t [3:0]    operand_b;
  logic signed [31:0] product [4];

  clock_gate u_multiplier_gate (
    .clk       (clk),
    .enable    (borrow || valid[1] || valid[2] || valid[3]),
    .scan_en   (scan_en),
    .gated_clk (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    if (borrow) begin
      for (int k = 0; k < 4; k++) begin
        operand_a[k] <= borrow_a[k];
        operand_b[k] <= borrow_b[k];
      end
    end else if (valid[1]) begin
      operand_a[0] <= first_s_negated;
      operand_b[0] <= factor_shifted_i[23:8];
      operand_a[1] <= first_s_q;
      operand_b[1] <= factor_shifted_q[23:8];
      operand_a[2] <= first_s_negated;
      operand_b[2] <= factor_shifted_q[23:8];
      operand_a[3] <= first_s_q;
      operand_b[3] <= factor_shifted_i[23:8];
    end else if (valid[2]) begin
      operand_a[0] <= rotation_c;
      operand_b[0] <= row_operand_i;
      operand_a[1] <= rotation_c;
      operand_b[1] <= row_operand_q;
      operand_a[2] <= rotation_c;
      operand_b[2] <= high_i;
      operand_a[3] <= rotation_c;
      operand_b[3] <= high_q;
    end else begin
      operand_a[0] <= rotation_s_i;
      operand_b[0] <= row_operand_i;
      operand_a[1] <= rotation_s_q;
      operand_b[1] <= row_operand_q;
      operand_a[2] <= rotation_s_i;
      operand_b[2] <= row_operand_q;
      operand_a[3] <= rotation_s_q;
      operand_b[3] <= row_operand_i;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    pipelined_multiplier u_multiplier (
      .clk     (clk),
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .product (product[m])
    );
  end

  // Product sums, the factor part of a' in one cycle and the row part of R' two cycles later
  logic               update_clk;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [32:0] updated_factor_i;
  logic signed [32:0] updated_factor_q;

  always_ff @(posedge clk) begin
    sum_i <= prefix_add(33'(product[0]), 33'(product[1]), 1'b0);
    sum_q <= prefix_add(33'(product[2]), ~33'(product[3]), 1'b1);
  end

  assign product_sum_i = sum_i;
  assign product_sum_q = sum_q;

  // Hold the factor part of the update for two cycles, until its align slot
  clock_gate u_update_gate (.clk(clk), .enable(valid[5]), .scan_en(scan_en), .gated_clk(update_clk));

  always_ff @(posedge update_clk) begin
    updated_factor_i <= 33'(product[2]) + 33'($signed({1'b0, low_delayed_i, 7'd0}));
    updated_factor_q <= 33'(product[3]) + 33'($signed({1'b0, low_delayed_q, 7'd0}));
  end

  // Exponents of the row element and of the factor row
  logic               context_4;
  logic               context_5;
  logic               context_6;
  exponent_t [7:5]   row_result;
  logic signed [9:0]  row_largest;
  logic signed [9:0]  entering_largest;
  logic signed [10:0] row_gap;
  logic signed [10:0] row_lead;
  logic               row_bigger;

  assign context_4 = tag_k[4][0];
  assign context_5 = tag_k[5][0];
  assign context_6 = tag_k[6][0];

  always_comb begin
    row_gap = 11'(context_bound[context_4]) - 11'(row_exponent[4]);
    row_lead = 11'(row_exponent_up) - 11'(context_bound[context_4]);
    row_bigger = row_gap[10];
  end

  always_ff @(posedge clk) begin
    row_result[5] <= row_bigger ? row_exponent_up : context_bound_up[context_4];
    row_result[6] <= row_result[5];
    row_result[7] <= row_result[6];
  end

  // Terms of the factor exponent, taken once for the first element of a rotation
  logic               first_term_clk;
  logic signed [10:0] first_floor;
  logic signed [10:0] first_offset;
  logic signed [10:0] first_factor_offset;
  logic signed [10:0] first_diag_floor;
  logic signed [10:0] first_diag_offset;

  clock_gate u_first_term_gate (.clk(clk), .enable(valid[2] && tag_first[2]), .scan_en(scan_en), .gated_clk(first_term_clk));

  always_ff @(posedge first_term_clk) begin
    first_floor <= 11'(context_factor_exponent[tag_k[2][0]]) + 11'sd1;
    first_offset <= 11'(context_s_exponent[tag_k[2][0]]) + 11'sd2;
    first_factor_offset <= 11'(context_s_exponent[tag_k[2][0]]) + 11'sd1 - 11'(context_factor_exponent[tag_k[2][0]]);
    first_diag_floor <= 11'(context_factor_exponent[tag_k[2][0]]) - 11'(context_element_exponent[tag_k[2][0]])
                        - 11'(context_s_exponent[tag_k[2][0]]);
    first_diag_offset <= 11'sd1 - 11'(context_element_exponent[tag_k[2][0]]);
  end

  // Form E' and the fine shifts of the diagonal from the largest entering row exponent
  logic [4:0] diag_row_fine;

  always_comb begin
    entering_largest = (tag_k[5] == 4'd0) ? load_largest[context_ordinal[context_5]] : row_largest;
    factor_result = 10'(max11(first_floor, 11'(entering_largest) + first_offset));
    factor_fine = fine_shift(max11(11'sd0, 11'(entering_largest) + first_factor_offset));
    diag_row_fine = fine_shift(max11(first_diag_floor, 11'(entering_largest) + first_diag_offset));
  end

  // Align both parts, I and Q, in three slots: row elements, then the diagonal, then factor elements
  // Each operand has its own copy of the slot selects, and I and Q their own fine shifts, to keep the fanout low.
  // The copies differ only in terms that are never true together, because elements issue at least three cycles
  // apart, so synthesis cannot merge them.
  (* keep *) logic [1:0] select_diag;
  (* keep *) logic [3:0] select_update;
  (* keep *) logic [1:0][4:0] factor_shift;
  (* keep *) logic [1:0][4:0] row_shift;
  logic signed [9:0]  row_base;
  logic signed [32:0] factor_source_i;
  logic signed [32:0] factor_source_q;
  logic signed [32:0] row_source_i;
  logic signed [32:0] row_source_q;

  always_ff @(posedge clk) begin
    row_base <= row_exponent[5] + context_s_exponent[context_5] + 10'sd1;
    select_diag <= {valid[5] && !valid[4], valid[5]};
    select_update <= {valid[6] && !valid[4], valid[6] && !valid[7], valid[6] && !valid[5], valid[6]};
    if (valid[4]) begin
      factor_shift[0] <= row_bigger ? fine_shift(row_lead) : 5'd1;
      row_shift[0] <= row_bigger ? 5'd0 : fine_shift(row_gap);
    end else if (valid[5]) begin
      factor_shift[0] <= factor_fine;
      row_shift[0] <= diag_row_fine;
    end else begin
      factor_shift[0] <= context_factor_shift[context_6];
      row_shift[0] <= fine_shift(11'(context_result_exponent[context_6]) - 11'(row_base));
    end
    if (valid[5]) begin
      factor_shift[1] <= factor_fine;
      row_shift[1] <= diag_row_fine;
    end else if (valid[4]) begin
      factor_shift[1] <= row_bigger ? fine_shift(row_lead) : 5'd1;
      row_shift[1] <= row_bigger ? 5'd0 : fine_shift(row_gap);
    end else begin
      factor_shift[1] <= context_factor_shift[context_6];
      row_shift[1] <= fine_shift(11'(context_result_exponent[context_6]) - 11'(row_base));
    end
  end

  always_comb begin
    factor_source_i = select_diag[0] ? 33'($signed({1'b0, held_diag_factor_part}))
                      : select_update[0] ? updated_factor_i : sum_i;
    row_source_i = select_diag[1] ? held_diag_row_part : select_update[1] ? sum_i : 33'(product[0]);
    factor_source_q = select_update[2] ? updated_factor_q : sum_q;
    row_source_q = select_update[3] ? sum_q : 33'(product[1]);
  end

  // Add the low bits of both parts with the rounding bit while aligning, and the rest in the next cycle
  logic signed [25:0]          aligned_factor_i;
  logic signed [25:0]          aligned_factor_q;
  logic signed [25:0]          aligned_row_i;
  logic signed [25:0]          aligned_row_q;
  logic signed [25-LOW_BITS:0] upper_factor_i;
  logic signed [25-LOW_BITS:0] upper_factor_q;
  logic signed [25-LOW_BITS:0] upper_row_i;
  logic signed [25-LOW_BITS:0] upper_row_q;
  logic [LOW_BITS:0]           low_sum_i;
  logic [LOW_BITS:0]           low_sum_q;
  logic signed [23:0]          combined_i;
  logic signed [23:0]          combined_q;
  logic [3:0]                  combined_norm;
  logic signed [9:0]           rotated_exponent;

  always_comb begin
    aligned_factor_i = align(factor_source_i, factor_shift[0]);
    aligned_row_i = align(row_source_i, row_shift[0]);
    aligned_factor_q = align(factor_source_q, factor_shift[1]);
    aligned_row_q = align(row_source_q, row_shift[1]);
  end

  always_ff @(posedge clk) begin
    upper_factor_i <= aligned_factor_i[25:LOW_BITS];
    upper_row_i <= aligned_row_i[25:LOW_BITS];
    low_sum_i <= (LOW_BITS+1)'(aligned_factor_i[LOW_BITS-1:0]) + (LOW_BITS+1)'(aligned_row_i[LOW_BITS-1:0]) + 1'b1;
    upper_factor_q <= aligned_factor_q[25:LOW_BITS];
    upper_row_q <= aligned_row_q[25:LOW_BITS];
    low_sum_q <= (LOW_BITS+1)'(aligned_factor_q[LOW_BITS-1:0]) + (LOW_BITS+1)'(aligned_row_q[LOW_BITS-1:0]) + 1'b1;
    combined_i <= round24(upper_factor_i, upper_row_i, low_sum_i);
    combined_q <= round24(upper_factor_q, upper_row_q, low_sum_q);
  end

  assign combined_norm = min4(norm24(combined_i), norm24(combined_q));
  assign rotated_exponent = row_result[7] - 10'($signed({6'd0, combined_norm}));

  // Normalize rotated and loaded elements into operands, over two cycles
  logic               normalize_clk;
  logic signed [23:0] normalize_i;
  logic signed [23:0] normalize_q;
  logic [3:0]         normalize_norm;
  logic signed [9:0]  normalize_exponent;
  logic               store_load;
  logic               store_first;
  logic [16:0]        write_select;
  logic [16:0]        store_select;
  logic signed [15:0] normalized_i;
  logic signed [15:0] normalized_q;
  logic signed [9:0]  normalized_exponent;

  clock_gate u_normalize_gate (.clk(clk), .enable(load || row_write), .scan_en(scan_en), .gated_clk(normalize_clk));

  // Find the norm of the element
  always_ff @(posedge normalize_clk) begin
    if (row_write) begin
      normalize_i <= combined_i;
      normalize_q <= combined_q;
      normalize_norm <= combined_norm;
      normalize_exponent <= row_result[7];
    end else begin
      normalize_i <= load_i;
      normalize_q <= load_q;
      normalize_norm <= min4(norm24(load_i), norm24(load_q));
      normalize_exponent <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_load <= 1'b0;
      store_first <= 1'b0;
      store_select <= '0;
    end else begin
      store_load <= load;
      store_first <= row_write && tag_first[7];
      for (int e = 0; e < 17; e++) begin
        store_select[e] <= (load && load_element == 5'(e)) || write_select[e];
      end
    end
  end

  // Round the operands
  always_comb begin
    normalized_i = row_operand(normalize_i, normalize_norm);
    normalized_q = row_operand(normalize_q, normalize_norm);
    normalized_exponent = normalize_exponent - 10'($signed({6'd0, normalize_norm}));
  end

  // Factor row norm, commits and write
  logic               write_clk;
  logic [3:0]         factor_norm_running;

  always_ff @(posedge clk) begin
    if (valid[8] && tag_first[8]) begin
      factor_norm_running <= norm24(combined_i);
    end else if (valid[9]) begin
      factor_norm_running <= min4(factor_norm_running, combined_norm);
    end
  end

  clock_gate u_write_gate (.clk(clk), .enable(valid[9]), .scan_en(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    write_data <= {combined_i, combined_q};
  end

  assign diag_commit = valid[8] && tag_first[8];
  assign diag_row = tag_k[8];
  assign diag_value = combined_i;
  assign diag_exponent = context_result_exponent[tag_k[8][0]][7:0];

  assign norm_commit = valid[10] && tag_last[10];
  assign norm_row = tag_k[10];
  assign norm_value = factor_norm_running;
  assign norm_rows_done = context_row[tag_k[10][0]] + 9'd1;

  assign write_enable = valid[11];
  assign write_bank = ~context_row[tag_k[11][0]][0];
  assign write_address = {tag_k[11], 4'(tag_j[11] - 5'd1)};

  // Row element store, loading and control, with the write decoded a cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
      write_select <= '0;
    end else begin
      row_write <= valid[6] && (tag_k[6] != 4'd15);
      for (int e = 0; e < 17; e++) begin
        write_select[e] <= valid[6] && (tag_k[6] != 4'd15) && (tag_j[6] == 5'(e));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
      load_element <= '0;
      rows_loaded <= '0;
      stored_element <= '0;
      rows_stored <= '0;
      vector_k <= '0;
      element_ready <= 1'b0;
      coefficients_pending <= 1'b0;
      coefficients_age <= '0;
      issue_row <= 9'(UNIT);
      issue_ordinal <= '0;
      issue_k <= '0;
      issue_j <= 5'd1;
      writes_pending <= '0;
      row_largest <= EXPONENT_FLOOR;
      load_largest[0] <= EXPONENT_FLOOR;
      load_largest[1] <= EXPONENT_FLOOR;
    end else if (solve_start) begin
      slot_free <= '1;
      load_element <= '0;
      rows_loaded <= '0;
      stored_element <= '0;
      rows_stored <= '0;
      vector_k <= '0;
      element_ready <= 1'b0;
      coefficients_pending <= 1'b0;
      coefficients_age <= '0;
      issue_row <= 9'(UNIT);
      issue_ordinal <= '0;
      issue_k <= '0;
      issue_j <= 5'd1;
      writes_pending <= '0;
      row_largest <= EXPONENT_FLOOR;
    end else begin
      // Load the next row
      if (load) begin
        slot_free[load_element] <= 1'b0;
        if (load_element == 5'd16) begin
          load_element <= '0;
          rows_loaded <= rows_loaded + 9'd1;
        end else begin
          load_element <= load_element + 5'd1;
        end
      end

      // Store the loaded element a cycle later
      if (store_load) begin
        if (stored_element == 5'd0) begin
          load_largest[rows_stored[0]] <= normalized_exponent;
        end else begin
          load_largest[rows_stored[0]] <= max10(load_largest[rows_stored[0]], normalized_exponent);
        end
        if (stored_element == 5'd16) begin
          stored_element <= '0;
          rows_stored <= rows_stored + 9'd1;
        end else begin
          stored_element <= stored_element + 5'd1;
        end
      end

      // Start a vectoring
      if (coefficients_age != 4'd15) begin
        coefficients_age <= coefficients_age + 4'd1;
      end
      if (vector_go) begin
        slot_free[5'(vector_k)] <= 1'b1;
        element_ready <= 1'b0;
        coefficients_pending <= 1'b1;
        coefficients_age <= '0;
        if (vector_k == 4'd15) begin
          vector_k <= '0;
        end else begin
          vector_k <= vector_k + 4'd1;
        end
      end

      // Issue an element
      if (issue_go) begin
        if (issue_first) begin
          coefficients_pending <= 1'b0;
        end
        if (issue_j == 5'd16) begin
          if (issue_k == 4'd15) begin
            issue_k <= '0;
            issue_j <= 5'd1;
            issue_row <= issue_row + 9'(UNITS);
            issue_ordinal <= issue_ordinal + 9'd1;
          end else begin
            issue_k <= issue_k + 4'd1;
            issue_j <= 5'(issue_k) + 5'd2;
          end
        end else begin
          issue_j <= issue_j + 5'd1;
        end
      end
      writes_pending <= writes_pending + 4'(issue_go) - 4'(valid[11]);

      // Free the last element once the last rotation has read it
      if (valid[1] && tag_k[1] == 4'd15) begin
        slot_free[16] <= 1'b1;
      end

      // Track the largest row exponent entering the next rotation
      if (valid[5] && tag_first[5]) begin
        row_largest <= EXPONENT_FLOOR;
      end else if (row_write) begin
        row_largest <= max10(row_largest, rotated_exponent);
      end

      // Mark the next vectoring element
      if (store_first) begin
        element_ready <= 1'b1;
      end
    end
  end

  // Advance the vectoring position, with the increments ahead of the grant
  logic vector_advance_clk;

  clock_gate u_advance_gate (
    .clk       (clk),
    .enable    (solve_start || vector_go),
    .scan_en   (scan_en),
    .gated_clk (vector_advance_clk)
  );

  always_ff @(posedge vector_advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_row <= 9'(UNIT);
      vector_ordinal <= '0;
      vector_select <= 16'd1;
    end else if (solve_start) begin
      vector_row <= 9'(UNIT);
      vector_ordinal <= '0;
      vector_select <= 16'd1;
    end else begin
      vector_select <= {vector_select[14:0], vector_select[15]};
      if (vector_k == 4'd15) begin
        vector_row <= vector_row + 9'(UNITS);
        vector_ordinal <= vector_ordinal + 9'd1;
      end
    end
  end

  // Row element writes and loads
  logic [16:0] element_clk;

  for (genvar e = 0; e < 17; e++) begin : g_element
    clock_gate u_gate (
      .clk       (clk),
      .enable    (store_select[e]),
      .scan_en   (scan_en),
      .gated_clk (element_clk[e])
    );

    logic signed [15:0] stored_i;
    logic signed [15:0] stored_q;
    logic signed [9:0]  stored_exponent;

    always_ff @(posedge element_clk[e]) begin
      stored_i <= normalized_i;
      stored_q <= normalized_q;
      stored_exponent <= normalized_exponent;
    end

    assign element_i[e] = stored_i;
    assign element_q[e] = stored_q;
    assign element_exponent[e] = stored_exponent;
  end

  // Keep the first rotated element of each rotation for the next vectoring
  logic leading_clk;

  clock_gate u_leading_gate (.clk(clk), .enable(store_first), .scan_en(scan_en), .gated_clk(leading_clk));

  always_ff @(posedge leading_clk) begin
    leading_i <= normalized_i;
    leading_q <= normalized_q;
    leading_exponent <= normalized_exponent;
  end

  // Vectoring context
  logic vector_clk;

  clock_gate u_vector_gate (.clk(clk), .enable(vector_go), .scan_en(scan_en), .gated_clk(vector_clk));

  always_ff @(posedge vector_clk) begin
    vector_factor_exponent <= vector_r_exponent;
    vector_element_exponent <= vector_x_exponent;
    vector_norm <= vector_diag_norm;
  end

endmodule
