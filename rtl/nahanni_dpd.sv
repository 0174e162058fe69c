// Nahanni-DPD top level

module nahanni_dpd
  import nahanni_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_obs,
  input  logic        clk_reg,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,
  input  logic        rst_obs_n,
  input  logic        rst_reg_n,

  input  logic [15:0] act_i,
  input  logic [15:0] act_q,
  input  logic        act_valid,
  input  logic        act_trigger,
  input  logic        act_frame,

  output logic [5:0]  coef_index,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_swap,

  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        obs_valid,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  // The scan chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam logic [8:0] BASIS_HISTORY = 9'd3;
  localparam logic [8:0] FIR_HISTORY = 9'd15;

  // Clocks and resets
  logic core_clk;
  logic tx_clk;
  logic obs_clk;
  logic reg_clk;
  logic core_rst_n;
  logic tx_rst_n;
  logic obs_rst_n;
  logic reg_rst_n;

  // Register bus
  logic        bus_request;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] bus_read_data;

  // Configuration and run settings
  logic        cfg_enable;
  logic        cfg_post_filter;
  logic [8:0]  cfg_rows;
  logic [15:0] cfg_delta;
  logic [15:0] cfg_diag_threshold;
  logic [7:0]  cfg_corr_threshold;
  logic [3:0]  cfg_step_shift;
  logic [3:0]  cfg_epochs;
  logic [15:0] cfg_timeout;
  // The sequencer uses the sampled mode itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic        run_post_filter;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  run_rows;
  logic [15:0] run_delta;
  logic [15:0] run_diag_threshold;
  logic [7:0]  run_corr_threshold;
  logic [3:0]  run_step_shift;
  logic [3:0]  run_epochs;

  // Sequence and status
  logic [3:0]  phase;
  logic [2:0]  result;
  logic [15:0] refits;
  logic [15:0] published;
  logic        window_open;
  logic        capture_arm;
  logic        capture_triggered;
  logic        act_done;
  logic        obs_ack;
  logic        obs_done;
  logic        tx_in_reset;
  logic        obs_in_reset;
  logic        align_start;
  logic        align_done;
  logic [1:0]  align_error;
  logic        solve_start;
  logic        solve_done;
  logic        solve_ill_conditioned;
  logic [31:0] solve_cycles;
  logic        equalize_start;
  logic        equalize_done;
  logic        publish;
  logic        publish_done;
  logic        publish_aborted;

  // Register window
  logic        window_read;
  logic [1:0]  window_select;
  logic [8:0]  window_address;
  logic [31:0] window_data;
  logic [4:0]  store_address;
  logic [31:0] store_data;

  // Capture read ports
  logic        act_read;
  logic [8:0]  act_address;
  logic [31:0] act_data;
  logic        obs_read;
  logic [8:0]  obs_address;
  logic [31:0] obs_data;

  // Alignment results and buffers
  logic signed [6:0] peak_lag;
  logic [15:0] peak_fraction;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [8:0]  aligned_first;
  logic [8:0]  aligned_last;
  logic signed [6:0] result_peak_lag;
  logic [15:0] result_peak_fraction;
  logic [15:0] result_gain_i;
  logic [15:0] result_gain_q;
  logic [8:0]  result_aligned_first;
  logic [8:0]  result_aligned_last;
  logic        aligned_read;
  logic [8:0]  aligned_address;
  logic [31:0] aligned_data;
  logic        profile_read;
  logic [5:0]  profile_address;
  logic [63:0] profile_data;
  logic        align_act_read;
  logic [8:0]  align_act_address;
  logic        align_obs_read;
  logic [8:0]  align_obs_address;

  // Shared correlator multipliers
  logic        share_multipliers;
  logic [15:0] shared_a [4];
  logic [15:0] shared_b [4];
  logic [31:0] shared_product [4];

  // Basis rows
  logic [8:0]  basis_first_sample;
  // The solver's done ends the phase, and the rows are all taken by then
  /* verilator lint_off UNUSEDSIGNAL */
  logic        basis_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        basis_aligned_read;
  logic [8:0]  basis_aligned_address;
  logic        basis_act_read;
  logic [8:0]  basis_act_address;
  logic        basis_share_multipliers;
  logic [15:0] basis_shared_a [4];
  logic [15:0] basis_shared_b [4];
  logic        element_valid;
  logic        element_ready;
  logic [4:0]  element_index;
  logic [23:0] element_i;
  logic [23:0] element_q;

  // Solver coefficients
  logic        coefficient_write;
  logic [3:0]  coefficient_index;
  logic [15:0] coefficient_i;
  logic [15:0] coefficient_q;

  // Equalizer
  logic [8:0]  equalizer_first_sample;
  logic        equalizer_aligned_read;
  logic [8:0]  equalizer_aligned_address;
  logic        equalizer_act_read;
  logic [8:0]  equalizer_act_address;
  logic        equalizer_share_multipliers;
  logic [15:0] equalizer_shared_a [4];
  logic [15:0] equalizer_shared_b [4];
  logic        tap_write;
  logic [3:0]  tap_index;
  logic [15:0] tap_i;
  logic [15:0] tap_q;

  assign scan_out = '0;

  // Clock muxes and reset synchronizers
  dpd_clocks u_clocks (
    .clk_core   (clk_core),
    .clk_tx     (clk_tx),
    .clk_obs    (clk_obs),
    .clk_reg    (clk_reg),
    .clk_test   (clk_test),
    .rst_core_n (rst_core_n),
    .rst_tx_n   (rst_tx_n),
    .rst_obs_n  (rst_obs_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .obs_clk    (obs_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .obs_rst_n  (obs_rst_n),
    .reg_rst_n  (reg_rst_n)
  );

  // Register port and register file
  register_port u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_done       (bus_done),
    .bus_read_data  (bus_read_data)
  );

  register_file u_regfile (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_done             (bus_done),
    .bus_read_data        (bus_read_data),
    .cfg_enable           (cfg_enable),
    .cfg_post_filter      (cfg_post_filter),
    .cfg_rows             (cfg_rows),
    .cfg_delta            (cfg_delta),
    .cfg_diag_threshold   (cfg_diag_threshold),
    .cfg_corr_threshold   (cfg_corr_threshold),
    .cfg_step_shift       (cfg_step_shift),
    .cfg_epochs           (cfg_epochs),
    .cfg_timeout          (cfg_timeout),
    .status_phase         (phase),
    .status_result        (result),
    .status_tx_in_reset   (tx_in_reset),
    .status_obs_in_reset  (obs_in_reset),
    .status_refits        (refits),
    .status_published     (published),
    .status_peak_lag      (result_peak_lag),
    .status_peak_fraction (result_peak_fraction),
    .status_gain_i        (result_gain_i),
    .status_gain_q        (result_gain_q),
    .status_aligned_first (result_aligned_first),
    .status_aligned_last  (result_aligned_last),
    .status_solve_cycles  (solve_cycles),
    .window_open          (window_open),
    .window_read          (window_read),
    .window_select        (window_select),
    .window_address       (window_address),
    .window_data          (window_data),
    .store_address        (store_address),
    .store_data           (store_data)
  );

  // Refit sequencer
  refit_control u_control (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .cfg_enable            (cfg_enable),
    .cfg_post_filter       (cfg_post_filter),
    .cfg_rows              (cfg_rows),
    .cfg_delta             (cfg_delta),
    .cfg_diag_threshold    (cfg_diag_threshold),
    .cfg_corr_threshold    (cfg_corr_threshold),
    .cfg_step_shift        (cfg_step_shift),
    .cfg_epochs            (cfg_epochs),
    .cfg_timeout           (cfg_timeout),
    .run_post_filter       (run_post_filter),
    .run_rows              (run_rows),
    .run_delta             (run_delta),
    .run_diag_threshold    (run_diag_threshold),
    .run_corr_threshold    (run_corr_threshold),
    .run_step_shift        (run_step_shift),
    .run_epochs            (run_epochs),
    .capture_arm           (capture_arm),
    .capture_triggered     (capture_triggered),
    .act_done              (act_done),
    .obs_ack               (obs_ack),
    .obs_done              (obs_done),
    .tx_in_reset           (tx_in_reset),
    .obs_in_reset          (obs_in_reset),
    .align_start           (align_start),
    .align_done            (align_done),
    .align_error           (align_error),
    .solve_start           (solve_start),
    .solve_done            (solve_done),
    .solve_ill_conditioned (solve_ill_conditioned),
    .equalize_start        (equalize_start),
    .equalize_done         (equalize_done),
    .publish               (publish),
    .publish_done          (publish_done),
    .publish_aborted       (publish_aborted),
    .phase                 (phase),
    .result                (result),
    .refits                (refits),
    .published             (published),
    .window_open           (window_open)
  );

  // Share the actuator capture port by phase
  always_comb begin
    case (phase)
      PHASE_ALIGN: begin
        act_read = align_act_read;
        act_address = align_act_address;
      end
      PHASE_SOLVE: begin
        act_read = basis_act_read;
        act_address = basis_act_address;
      end
      PHASE_EQUALIZE: begin
        act_read = equalizer_act_read;
        act_address = equalizer_act_address;
      end
      default: begin
        act_read = window_read && (window_select == WINDOW_ACTUATOR);
        act_address = window_address;
      end
    endcase
  end

  // Share the observation capture port by phase
  always_comb begin
    if (phase == PHASE_ALIGN) begin
      obs_read = align_obs_read;
      obs_address = align_obs_address;
    end else begin
      obs_read = window_read && (window_select == WINDOW_OBSERVATION);
      obs_address = window_address;
    end
  end

  // Share the aligned buffer port by phase
  always_comb begin
    case (phase)
      PHASE_SOLVE: begin
        aligned_read = basis_aligned_read;
        aligned_address = basis_aligned_address;
      end
      PHASE_EQUALIZE: begin
        aligned_read = equalizer_aligned_read;
        aligned_address = equalizer_aligned_address;
      end
      default: begin
        aligned_read = window_read && (window_select == WINDOW_ALIGNED);
        aligned_address = window_address;
      end
    endcase
  end

  // Read the profile through the window only
  // Window offset 2(l+32) holds the real part of lag l and the next offset
  // its imaginary part.
  assign profile_read = window_read && (window_select == WINDOW_PROFILE);
  assign profile_address = window_address[6:1];

  // Return the window data
  // The register file holds window_select and window_address until it takes
  // the data, so the selection needs no delay to match the read latency.
  always_comb begin
    case (window_select)
      WINDOW_ALIGNED: window_data = aligned_data;
      WINDOW_ACTUATOR: window_data = act_data;
      WINDOW_OBSERVATION: window_data = obs_data;
      default: window_data = window_address[0] ? profile_data[31:0] : profile_data[63:32];
    endcase
  end

  // Capture buffers
  capture_unit u_capture (
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .obs_clk           (obs_clk),
    .obs_rst_n         (obs_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .act_i             (act_i),
    .act_q             (act_q),
    .act_valid         (act_valid),
    .act_trigger       (act_trigger),
    .obs_i             (obs_i),
    .obs_q             (obs_q),
    .obs_valid         (obs_valid),
    .capture_arm       (capture_arm),
    .capture_triggered (capture_triggered),
    .act_done          (act_done),
    .obs_ack           (obs_ack),
    .obs_done          (obs_done),
    .tx_in_reset       (tx_in_reset),
    .obs_in_reset      (obs_in_reset),
    .act_read          (act_read),
    .act_address       (act_address),
    .act_data          (act_data),
    .obs_read          (obs_read),
    .obs_address       (obs_address),
    .obs_data          (obs_data)
  );

  // Correlation, refinement and alignment
  align_unit u_align (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .start             (align_start),
    .corr_threshold    (run_corr_threshold),
    .done              (align_done),
    .error             (align_error),
    .act_read          (align_act_read),
    .act_address       (align_act_address),
    .act_data          (act_data),
    .obs_read          (align_obs_read),
    .obs_address       (align_obs_address),
    .obs_data          (obs_data),
    .peak_lag          (peak_lag),
    .peak_fraction     (peak_fraction),
    .gain_i            (gain_i),
    .gain_q            (gain_q),
    .aligned_first     (aligned_first),
    .aligned_last      (aligned_last),
    .result_peak_lag      (result_peak_lag),
    .result_peak_fraction (result_peak_fraction),
    .result_gain_i        (result_gain_i),
    .result_gain_q        (result_gain_q),
    .result_aligned_first (result_aligned_first),
    .result_aligned_last  (result_aligned_last),
    .aligned_read      (aligned_read),
    .aligned_address   (aligned_address),
    .aligned_data      (aligned_data),
    .profile_read      (profile_read),
    .profile_address   (profile_address),
    .profile_data      (profile_data),
    .share_multipliers (share_multipliers),
    .shared_a          (shared_a),
    .shared_b          (shared_b),
    .shared_product    (shared_product)
  );

  // Lend the correlator multipliers by phase
  // The operands are selected by the basis generator's flag, which comes
  // straight from a register, to add only one mux level before the multipliers.
  assign share_multipliers = basis_share_multipliers || equalizer_share_multipliers;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shared_a[k] = basis_share_multipliers ? basis_shared_a[k] : equalizer_shared_a[k];
      shared_b[k] = basis_share_multipliers ? basis_shared_b[k] : equalizer_shared_b[k];
    end
  end

  // Basis rows and QR solver, started together
  assign basis_first_sample = aligned_first + BASIS_HISTORY;

  basis_generator u_basis (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start             (solve_start),
    .first_sample      (basis_first_sample),
    .rows              (run_rows),
    .done              (basis_done),
    .aligned_read      (basis_aligned_read),
    .aligned_address   (basis_aligned_address),
    .aligned_data      (aligned_data),
    .act_read          (basis_act_read),
    .act_address       (basis_act_address),
    .act_data          (act_data),
    .share_multipliers (basis_share_multipliers),
    .shared_a          (basis_shared_a),
    .shared_b          (basis_shared_b),
    .shared_product    (shared_product),
    .element_valid     (element_valid),
    .element_ready     (element_ready),
    .element_index     (element_index),
    .element_i         (element_i),
    .element_q         (element_q)
  );

  qr_solver u_solver (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .start             (solve_start),
    .rows              (run_rows),
    .delta             (run_delta),
    .diag_threshold    (run_diag_threshold),
    .done              (solve_done),
    .ill_conditioned   (solve_ill_conditioned),
    .solve_cycles      (solve_cycles),
    .element_valid     (element_valid),
    .element_ready     (element_ready),
    .element_index     (element_index),
    .element_i         (element_i),
    .element_q         (element_q),
    .coefficient_write (coefficient_write),
    .coefficient_index (coefficient_index),
    .coefficient_i     (coefficient_i),
    .coefficient_q     (coefficient_q)
  );

  // LMS equalizer
  assign equalizer_first_sample = aligned_first + FIR_HISTORY;

  equalizer u_equalizer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start             (equalize_start),
    .first_sample      (equalizer_first_sample),
    .rows              (run_rows),
    .step_shift        (run_step_shift),
    .epochs            (run_epochs),
    .done              (equalize_done),
    .aligned_read      (equalizer_aligned_read),
    .aligned_address   (equalizer_aligned_address),
    .aligned_data      (aligned_data),
    .act_read          (equalizer_act_read),
    .act_address       (equalizer_act_address),
    .act_data          (act_data),
    .share_multipliers (equalizer_share_multipliers),
    .shared_a          (equalizer_shared_a),
    .shared_b          (equalizer_shared_b),
    .shared_product    (shared_product),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_i             (tap_i),
    .tap_q             (tap_q)
  );

  // Coefficient store and publish
  coefficient_port u_coef (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .polynomial_write (coefficient_write),
    .polynomial_index (coefficient_index),
    .polynomial_i     (coefficient_i),
    .polynomial_q     (coefficient_q),
    .fir_write        (tap_write),
    .fir_index        (tap_index),
    .fir_i            (tap_i),
    .fir_q            (tap_q),
    .store_address    (store_address),
    .store_data       (store_data),
    .publish          (publish),
    .publish_done     (publish_done),
    .publish_aborted  (publish_aborted),
    .act_frame        (act_frame),
    .coef_index       (coef_index),
    .coef_i           (coef_i),
    .coef_q           (coef_q),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_swap        (coef_swap)
  );

endmodule
