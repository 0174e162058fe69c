// Coefficient store, publish handshake and frame-aligned swap

module coefficient_port (
  input  logic        core_clk,
  // The store, the strobes and the transfer flag reset on the clock
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        polynomial_write,
  input  logic [3:0]  polynomial_index,
  input  logic [15:0] polynomial_i,
  input  logic [15:0] polynomial_q,
  input  logic        fir_write,
  input  logic [3:0]  fir_index,
  input  logic [15:0] fir_i,
  input  logic [15:0] fir_q,
  input  logic [4:0]  store_address,
  output logic [31:0] store_data,

  input  logic        publish,
  output logic        publish_done,
  output logic        publish_aborted,

  input  logic        act_frame,
  output logic [5:0]  coef_index,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_swap
);

  localparam int WORDS = 32;

  // Pass-through set: polynomial term 0 and FIR tap h8 at 1.0 in Q2.14
  localparam logic [31:0] UNITY = {16'h4000, 16'h0000};
  localparam int UNITY_TERM = 0;
  localparam int UNITY_TAP = 24;

  typedef enum logic [1:0] {
    PORT_WAIT_LOW,
    PORT_IDLE,
    PORT_SEND,
    PORT_DONE
  } port_state_t;

  // Coefficient store
  // The store has no clock gates because the unit has no scan enable, so
  // each word loads through a plain enable.
  logic [WORDS-1:0][31:0] store;

  for (genvar word = 0; word < WORDS; word++) begin : g_store
    localparam logic [31:0] RESET_WORD = ((word == UNITY_TERM) || (word == UNITY_TAP)) ? UNITY : '0;
    localparam logic [3:0] INDEX = 4'(word % (WORDS / 2));

    logic        load;
    logic [31:0] load_data;

    if (word < WORDS / 2) begin : g_polynomial
      assign load = polynomial_write && (polynomial_index == INDEX);
      assign load_data = {polynomial_i, polynomial_q};
    end else begin : g_fir
      assign load = fir_write && (fir_index == INDEX);
      assign load_data = {fir_i, fir_q};
    end

    // Reset on the clock, since a clear through RESET_B into clk_tx is not timed
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        store[word] <= RESET_WORD;
      end else if (load) begin
        store[word] <= load_data;
      end
    end
  end

  // Read the store for the register file
  always_ff @(posedge core_clk) begin
    store_data <= store[store_address];
  end

  // Check that the store is quiet during a publish
`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (core_rst_n && publish) begin
      assert (!(polynomial_write || fir_write))
        else $error("coefficient store written during a publish");
    end
  end
`endif

  // Register the actuator strobes
  logic ready_seen;
  logic frame_seen;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      ready_seen <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      ready_seen <= coef_ready;
      frame_seen <= act_frame;
    end
  end

  // Decode the transfer
  port_state_t port_state;
  logic [5:0]  next_index;
  logic        all_sent;
  logic        launch;
  logic        swap;
  logic        transfer_done;

  assign all_sent = next_index[5];
  assign launch = publish && (port_state == PORT_SEND) && ready_seen && !all_sent;
  assign swap = publish && (port_state == PORT_SEND) && frame_seen && all_sent;

  // Step the transfer
  // After reset the state waits for publish low, so that a publish that was
  // interrupted by the reset is never resumed.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      port_state <= PORT_WAIT_LOW;
      next_index <= '0;
    end else begin
      if (!publish) begin
        port_state <= PORT_IDLE;
        next_index <= '0;
      end else begin
        case (port_state)
          PORT_IDLE: begin
            port_state <= PORT_SEND;
          end
          PORT_SEND: begin
            if (launch) begin
              next_index <= next_index + 6'd1;
            end
            if (swap) begin
              port_state <= PORT_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Drive the strobes
  // Reset on the clock, as transfer_done is: a word or a swap launched on the
  // edge at which the related reset asserts is shown for the whole cycle, and
  // the swap is then reported as done, where a clear through RESET_B would
  // cut it to a runt just after the edge.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      coef_valid <= 1'b0;
      coef_swap <= 1'b0;
    end else begin
      coef_valid <= launch;
      coef_swap <= swap;
    end
  end

  // Flag the swap for clk_core
  // Reset on the clock, since a clear through RESET_B into clk_core is not timed
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      transfer_done <= 1'b0;
    end else if (!publish) begin
      transfer_done <= 1'b0;
    end else if (swap) begin
      transfer_done <= 1'b1;
    end
  end

  // Load the word under next_index
  // These registers load every cycle, and coef_valid marks the cycles in
  // which they show a word. The store is steady while publish is high.
  logic [31:0] next_word;
  assign next_word = store[next_index[4:0]];

  always_ff @(posedge tx_clk) begin
    coef_index <= {1'b0, next_index[4:0]};
    coef_i <= next_word[31:16];
    coef_q <= next_word[15:0];
  end

  // Report the outcome to clk_core
  // The actuator reset is read directly because clk_tx is related. The done
  // flag is held here, so that a clk_tx reset after the swap is not taken
  // for an abort.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      publish_done <= 1'b0;
      publish_aborted <= 1'b0;
    end else begin
      publish_done <= publish && (publish_done || transfer_done);
      publish_aborted <= publish && !publish_done && !transfer_done && (publish_aborted || !tx_rst_n);
    end
  end

endmodule
