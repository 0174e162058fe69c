// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_obs = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_test = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_tx_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [15:0] act_i = '0;
  logic [15:0] act_q = '0;
  logic        act_valid = 1'b0;
  logic        act_trigger = 1'b0;
  logic        act_frame = 1'b0;
  logic        coef_ready = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        obs_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  wire [5:0]  coef_index;
  wire [15:0] coef_i;
  wire [15:0] coef_q;
  wire        coef_valid;
  wire        coef_swap;
  wire [31:0] reg_rdata;
  wire        reg_ack;
  wire [CHAINS-1:0] scan_out;

  nahanni_dpd dut (
    .clk_core    (clk_core),
    .clk_tx      (clk_tx),
    .clk_obs     (clk_obs),
    .clk_reg     (clk_reg),
    .clk_test    (clk_test),
    .rst_core_n  (rst_core_n),
    .rst_tx_n    (rst_tx_n),
    .rst_obs_n   (rst_obs_n),
    .rst_reg_n   (rst_reg_n),
    .act_i       (act_i),
    .act_q       (act_q),
    .act_valid   (act_valid),
    .act_trigger (act_trigger),
    .act_frame   (act_frame),
    .coef_index  (coef_index),
    .coef_i      (coef_i),
    .coef_q      (coef_q),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_swap   (coef_swap),
    .obs_i       (obs_i),
    .obs_q       (obs_q),
    .obs_valid   (obs_valid),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run the functional clocks unrelated to clk_test
  // The clock muxes must block them in test mode, so any flop still on a functional clock corrupts its chain.
  always #4.1665 clk_core = ~clk_core;
  always #8.333 clk_tx = ~clk_tx;
  always #8.3335 clk_obs = ~clk_obs;
  always #12.5 clk_reg = ~clk_reg;

  logic [31:0] chain_length [0:CHAINS-1];
  logic [31:0] generator [0:CHAINS-1];
  logic [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  int          mismatches [0:CHAINS-1];
  int          unknowns [0:CHAINS-1];
  int          first_error [0:CHAINS-1];
  string       lengths_file;
  string       streams_file;
  int          longest;
  int          pattern_bits;
  int          cycles;
  int          checked;
  int          failed_chains;
  int          streams;

  // Step each chain's own xorshift generator
  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: FAIL, no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, chain_length);

    // Size the pattern from the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] === 32'bx || chain_length[chain] == 0) begin
        $display("scan shift: FAIL, no length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
      generator[chain] = 32'h9e37_79b9 * (chain + 1);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    pattern_bits = 2 * (longest + 10);
    cycles = pattern_bits + longest;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL, %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan shift: test_mode 1, scan_en 1, resets released, clk_test at %0.1f ns", SHIFT_PERIOD);
    $display("scan shift: %0d pattern bits a chain, %0d shift cycles, longest chain %0d flops",
             pattern_bits, cycles, longest);
    $fflush();

    // Shift, driving scan_in with the clock low and sampling scan_out half a period after each rising edge
    // Each chain's bit toggles with a probability of 1/4 rather than 1/2. The glitches of the zero-delay logic
    // behind the flops set the Icarus run time, and this takes a third off it while every chain still sees
    // hundreds of transitions.
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        generator[chain] = step(generator[chain]);
        sent[cycle][chain] = (cycle == 0 ? 1'b0 : sent[cycle - 1][chain]) ^ (generator[chain][31:30] == 2'b11);
      end
      scan_in = sent[cycle];
      #(SHIFT_PERIOD / 2) clk_test = 1'b1;
      #(SHIFT_PERIOD / 2) clk_test = 1'b0;
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] - 1) begin
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          if (scan_out[chain] !== sent[cycle - chain_length[chain] + 1][chain]) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
        $fflush();
      end
    end

    // Keep the streams for the diagnosis of a failing chain
    if ($value$plusargs("streams=%s", streams_file)) begin
      streams = $fopen(streams_file, "w");
      for (int cycle = 0; cycle < cycles; cycle++) $fdisplay(streams, "%b %b", sent[cycle], seen[cycle]);
      $fclose(streams);
    end

    // Report every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = cycles - chain_length[chain] + 1;
      if (mismatches[chain] == 0 && checked >= pattern_bits) begin
        $display("scan shift: chain %2d %4d flops, %0d bits checked PASS", chain, chain_length[chain], checked);
      end else begin
        failed_chains++;
        $display("scan shift: chain %2d %4d flops, %0d bits checked, %0d wrong, %0d unknown, first at cycle %0d FAIL",
                 chain, chain_length[chain], checked, mismatches[chain], unknowns[chain], first_error[chain]);
      end
    end
    if (failed_chains == 0) $display("scan shift: PASS");
    else $display("scan shift: FAIL, %0d chains", failed_chains);
    $finish;
  end

endmodule
