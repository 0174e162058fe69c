// Generalized memory polynomial rows

module basis_generator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  first_sample,
  input  logic [8:0]  rows,
  output logic        done,

  output logic        aligned_read,
  output logic [8:0]  aligned_address,
  input  logic [31:0] aligned_data,
  output logic        act_read,
  output logic [8:0]  act_address,
  input  logic [31:0] act_data,

  output logic        share_multipliers,
  output logic [15:0] shared_a [4],
  output logic [15:0] shared_b [4],
  input  logic [31:0] shared_product [4],

  output logic        element_valid,
  input  logic        element_ready,
  output logic [4:0]  element_index,
  output logic [23:0] element_i,
  output logic [23:0] element_q
);

  localparam logic [4:0]  LAST_INDEX = 5'd16;
  localparam logic [15:0] COPY_OPERAND = 16'd16384;
  localparam logic [15:0] ENVELOPE_MAX = 16'h7fff;

  // Element stages after issue
  localparam int STAGES = 6;
  localparam int DATA_STAGE = 2;
  localparam int PRODUCT_STAGE = 5;

  // Fetch steps, counted from the cycle that requests the read
  localparam logic [3:0] STEP_SQUARE = 4'd6;
  localparam logic [3:0] STEP_SQUARE_OPERAND = 4'd7;
  localparam logic [3:0] STEP_FOURTH = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    STREAM,
    DRAIN
  } state_t;

  // Kept in the binary encoding written here, so that the netlist's state register pairs with the RTL's bit for bit
  (* fsm_encoding = "none" *) state_t state;
  logic [3:0]  fetch_step;
  logic [1:0]  prime_remaining;
  logic [8:0]  rows_remaining;
  logic [8:0]  newest;
  logic [8:0]  read_address;

  logic [3:0][15:0] square;
  logic [2:0][15:0] fourth;
  logic [32:0] square_sum;
  logic [15:0] square_rounded;
  logic [31:0] fourth_sum;

  logic [4:0]  issue_index;
  logic        issue_hold;
  logic [1:0]  issue_delay;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][4:0] stage_index;
  logic [4:0]  data_index;
  logic [4:0]  product_index;
  logic [15:0] data_envelope;

  logic [15:0] operand_i;
  logic [15:0] operand_q;
  logic [15:0] operand_envelope;
  logic [31:0] product_i;
  logic [31:0] product_q;

  logic        out_valid;
  logic        out_last;
  logic [4:0]  out_index;
  logic [23:0] out_i;
  logic [23:0] out_q;

  logic        begin_run;
  logic        fetch_start;
  logic        fetch_end;
  logic        load_square;
  logic        load_square_operand;
  logic        load_desired;
  logic        out_free;
  logic        accept;
  logic        flush;
  logic        commit_last;
  logic        issue;
  logic        copy_element;
  logic [31:0] rounded_i;
  logic [31:0] rounded_q;

  // Decide handshake and replay
  assign begin_run = start && (state == IDLE);
  assign fetch_start = (state == FETCH) && (fetch_step == '0);
  assign fetch_end = (state == FETCH) && (fetch_step == STEP_FOURTH);
  assign load_square = (state == FETCH) && (fetch_step == STEP_SQUARE);
  assign load_square_operand = (state == FETCH) && (fetch_step == STEP_SQUARE_OPERAND);
  assign data_index = stage_index[DATA_STAGE];
  assign product_index = stage_index[PRODUCT_STAGE];
  assign load_desired = stage_valid[DATA_STAGE] && (data_index == LAST_INDEX);
  assign out_free = !out_valid || element_ready;
  assign accept = stage_valid[PRODUCT_STAGE] && out_free;
  assign flush = stage_valid[PRODUCT_STAGE] && !out_free;
  assign commit_last = accept && (product_index == LAST_INDEX);
  assign issue = (state == STREAM) && !issue_hold && !flush;

  // Sequence the fetches and rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_step <= '0;
      prime_remaining <= '0;
      rows_remaining <= '0;
      share_multipliers <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (begin_run && (rows == '0)) || (out_valid && element_ready && out_last);

      unique case (state)
        IDLE: begin
          if (begin_run && (rows != '0)) begin
            state <= FETCH;
            fetch_step <= '0;
            prime_remaining <= 2'd3;
            rows_remaining <= rows;
            share_multipliers <= 1'b1;
          end
        end

        FETCH: begin
          if (fetch_step == STEP_FOURTH) begin
            fetch_step <= '0;
            if (prime_remaining != '0) begin
              prime_remaining <= prime_remaining - 2'd1;
            end else begin
              state <= STREAM;
            end
          end else begin
            fetch_step <= fetch_step + 4'd1;
          end
        end

        STREAM: begin
          if (commit_last) begin
            rows_remaining <= rows_remaining - 9'd1;
            if (rows_remaining == 9'd1) begin
              state <= DRAIN;
              share_multipliers <= 1'b0;
            end else begin
              state <= FETCH;
            end
          end
        end

        DRAIN: begin
          if (out_valid && element_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Track the issue position and replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= '0;
      issue_hold <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (fetch_end) begin
        issue_index <= '0;
        issue_hold <= 1'b0;
      end else if (flush) begin
        issue_index <= product_index;
        issue_hold <= 1'b0;
      end else if (issue) begin
        issue_index <= issue_index + 5'd1;
        issue_hold <= (issue_index == LAST_INDEX);
      end

      stage_valid <= {stage_valid[STAGES-2:0] & {(STAGES-1){!flush}}, issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= issue_index;
    for (int k = 1; k < STAGES; k++) begin
      stage_index[k] <= stage_index[k-1];
    end
  end

  // Read the new sample or an element's sample
  // Every element reads its sample again from memory, so no history of
  // samples is kept.
  always_comb begin
    unique case (issue_index)
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd15: issue_delay = 2'd1;
      5'd2, 5'd5, 5'd8, 5'd11, 5'd14: issue_delay = 2'd2;
      default: issue_delay = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_read <= 1'b0;
      act_read <= 1'b0;
    end else begin
      aligned_read <= fetch_start || (issue && (issue_index != LAST_INDEX));
      act_read <= issue && (issue_index == LAST_INDEX);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      newest <= first_sample - 9'd4;
    end else if (fetch_start) begin
      newest <= newest + 9'd1;
    end

    read_address <= fetch_start ? newest + 9'd1 : newest - 9'(issue_delay);
  end

  assign aligned_address = read_address;
  assign act_address = read_address;

  // Select the envelope of an element
  always_comb begin
    unique case (data_index)
      5'd3, 5'd13: data_envelope = square[0];
      5'd4, 5'd9, 5'd14: data_envelope = square[1];
      5'd5, 5'd10: data_envelope = square[2];
      5'd11: data_envelope = square[3];
      5'd6, 5'd15: data_envelope = fourth[0];
      5'd7, 5'd12: data_envelope = fourth[1];
      5'd8: data_envelope = fourth[2];
      default: data_envelope = COPY_OPERAND;
    endcase
  end

  // Load the multiplier operands
  // The operands load in every cycle without an enable, because each product
  // uses only the value present in the cycle after its load.
  always_ff @(posedge clk) begin
    if (load_square_operand) begin
      operand_i <= square[0];
    end else if (load_desired) begin
      operand_i <= act_data[31:16];
    end else begin
      operand_i <= aligned_data[31:16];
    end

    operand_q <= load_desired ? act_data[15:0] : aligned_data[15:0];
    operand_envelope <= data_envelope;
  end

  // Lend the operands to the shared multipliers
  assign shared_a[0] = operand_i;
  assign shared_b[0] = operand_envelope;
  assign shared_a[1] = operand_q;
  assign shared_b[1] = operand_envelope;
  assign shared_a[2] = operand_i;
  assign shared_b[2] = operand_i;
  assign shared_a[3] = operand_q;
  assign shared_b[3] = operand_q;

  // Round the envelopes of the new sample
  assign square_sum = {1'b0, shared_product[2]} + {1'b0, shared_product[3]} + 33'd16384;
  assign square_rounded = (square_sum[32:30] != '0) ? ENVELOPE_MAX : {1'b0, square_sum[29:15]};
  assign fourth_sum = shared_product[2] + 32'd16384;

  // Shift the envelope history by one sample
  // These groups load through plain enables because the unit has no scan
  // enable to drive a clock gate.
  always_ff @(posedge clk) begin
    if (load_square) begin
      square[3] <= square[2];
      square[2] <= square[1];
      square[1] <= square[0];
      square[0] <= square_rounded;
    end

    if (fetch_end) begin
      fourth[2] <= fourth[1];
      fourth[1] <= fourth[0];
      fourth[0] <= {1'b0, fourth_sum[29:15]};
    end
  end

  // Round to Q1.23
  // No saturation is needed because the envelope operand never exceeds 32767.
  assign product_i = shared_product[0];
  assign product_q = shared_product[1];
  assign copy_element = (product_index <= 5'd2) || (product_index == LAST_INDEX);
  assign rounded_i = product_i + 32'd64;
  assign rounded_q = product_q + 32'd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (accept) begin
      out_valid <= 1'b1;
      out_last <= (product_index == LAST_INDEX) && (rows_remaining == 9'd1);
    end else if (element_ready) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      out_index <= product_index;
      out_i <= copy_element ? product_i[29:6] : rounded_i[30:7];
      out_q <= copy_element ? product_q[29:6] : rounded_q[30:7];
    end
  end

  assign element_valid = out_valid;
  assign element_index = out_index;
  assign element_i = out_i;
  assign element_q = out_q;

endmodule
