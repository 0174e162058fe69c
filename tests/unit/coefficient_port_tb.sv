// Coefficient port testbench

`timescale 1ps / 1ps

module coefficient_port_tb;

  localparam int CORE_HALF = 4167;
  localparam int TX_HALF = 2 * CORE_HALF;
  localparam int RESET_LENGTH = 200000;
  localparam int WORDS = 32;
  localparam int EDGES = 1 << 16;
  localparam int PUBLISH_LIMIT = 4000;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(TX_HALF) clk_tx = ~clk_tx;
  always #8331 clk_obs = ~clk_obs;
  always #12500 clk_reg = ~clk_reg;
  always #20000 clk_test = ~clk_test;

  // Resets
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic core_clk;
  logic tx_clk;
  logic core_rst_n;
  logic tx_rst_n;

  dpd_clocks u_clocks (
    .clk_core   (clk_core),
    .clk_tx     (clk_tx),
    .clk_obs    (clk_obs),
    .clk_reg    (clk_reg),
    .clk_test   (clk_test),
    .rst_core_n (rst_core_n),
    .rst_tx_n   (rst_tx_n),
    .rst_obs_n  (1'b1),
    .rst_reg_n  (1'b1),
    .test_mode  (1'b0),
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .obs_clk    (),
    .reg_clk    (),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .obs_rst_n  (),
    .reg_rst_n  ()
  );

  // Unit under test
  logic        polynomial_write = 1'b0;
  logic [3:0]  polynomial_index = '0;
  logic [15:0] polynomial_i = '0;
  logic [15:0] polynomial_q = '0;
  logic        fir_write = 1'b0;
  logic [3:0]  fir_index = '0;
  logic [15:0] fir_i = '0;
  logic [15:0] fir_q = '0;
  logic [4:0]  store_address = '0;
  logic [31:0] store_data;
  logic        publish;
  logic        publish_done;
  logic        publish_aborted;
  logic        act_frame = 1'b0;
  logic [5:0]  coef_index;
  logic [15:0] coef_i;
  logic [15:0] coef_q;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic        coef_swap;

  coefficient_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .polynomial_write (polynomial_write),
    .polynomial_index (polynomial_index),
    .polynomial_i     (polynomial_i),
    .polynomial_q     (polynomial_q),
    .fir_write        (fir_write),
    .fir_index        (fir_index),
    .fir_i            (fir_i),
    .fir_q            (fir_q),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t ns] ERROR %s", $time / 1000, message);
  endtask

  // Hold publish in a clk_core register, as refit control does
  logic publish_request = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      publish <= 1'b0;
    end else begin
      publish <= publish_request;
    end
  end

  // Expected store content
  logic [31:0] expected_store [WORDS];

  task automatic reset_expected();
    for (int index = 0; index < WORDS; index++) begin
      expected_store[index] = ((index == 0) || (index == 24)) ? 32'h4000_0000 : 32'h0;
    end
  endtask

  // Actuator model
  // ready_mode 0 holds coef_ready high, 1 drives it at random. frame_mode 0
  // sends act_frame every 20 to 40 cycles, 1 sends it so that the last word
  // goes out at E1, 2 so that the last word goes out at E2.
  int   ready_mode = 0;
  int   frame_mode = 0;
  logic ready_log [EDGES];
  logic frame_log [EDGES];
  logic publish_log [EDGES];
  int   tx_edge = 0;
  int   next_word = 0;
  int   last_launch = -1;
  bit   set_complete = 1'b0;
  bit   swapped = 1'b0;
  bit   stale = 1'b0;
  int   frame_wait = 30;
  int   words_seen = 0;
  int   swaps_seen = 0;
  int   targeted_frame = -1;
  int   swap_edge = -1;
  logic tx_rst_last = 1'b0;

  always @(posedge tx_clk) begin
    bit expect_swap;

    ready_log[tx_edge] = coef_ready;
    frame_log[tx_edge] = act_frame;
    publish_log[tx_edge] = publish;

    // A word or a swap launched at the edge at which the reset asserts is
    // shown for the whole cycle, so the first edge in reset checks it as
    // usual; from the second edge on the port must be quiet.
    if (!tx_rst_n && !tx_rst_last) begin
      if (coef_valid || coef_swap) fail("coefficient port active in reset");
    end else begin
      // Check the word launched at the previous edge
      if (coef_valid) begin
        if (!ready_log[tx_edge - 2]) fail($sformatf("word launched without ready at edge %0d", tx_edge - 1));
        if (stale) fail("word sent for a publish interrupted by a reset");
        if (set_complete) fail("word sent after the last word");
        if (coef_index != 6'(next_word)) fail($sformatf("word index %0d, expected %0d", coef_index, next_word));
        if ({coef_i, coef_q} !== expected_store[next_word[4:0]]) begin
          fail($sformatf("word %0d is %08x, expected %08x", next_word, {coef_i, coef_q}, expected_store[next_word[4:0]]));
        end
        words_seen++;
        next_word++;
        if (next_word == WORDS) begin
          set_complete = 1'b1;
          last_launch = tx_edge - 1;
        end
      end

      // Check the swap launched at the previous edge
      expect_swap = (tx_edge >= 2) && frame_log[tx_edge - 2] && set_complete && (last_launch <= tx_edge - 2)
                    && !swapped && publish_log[tx_edge - 1] && !stale;
      if (coef_swap != expect_swap) begin
        fail($sformatf("coef_swap %b at edge %0d, expected %b", coef_swap, tx_edge - 1, expect_swap));
      end
      if ((frame_mode == 2) && (targeted_frame >= 0) && (tx_edge == targeted_frame + 3) && !coef_swap) begin
        $display("[%0t ns]   no swap at E2 of the frame launched at edge %0d, last word at edge %0d", $time / 1000, targeted_frame, last_launch);
      end
      if (coef_swap) begin
        swapped = 1'b1;
        swaps_seen++;
        swap_edge = tx_edge - 1;
        if ((tx_edge - 3) == targeted_frame) begin
          $display("[%0t ns]   swap at E2 of the frame launched at edge %0d, last word at edge %0d", $time / 1000, targeted_frame, last_launch);
        end else begin
          $display("[%0t ns]   swap at edge %0d, frame launched at edge %0d, last word at edge %0d", $time / 1000, tx_edge - 1, tx_edge - 3, last_launch);
        end
      end

      // Forget the transfer once publish reads low
      if (!publish) begin
        next_word = 0;
        set_complete = 1'b0;
        swapped = 1'b0;
        stale = 1'b0;
      end
    end

    // Drop the transfer in reset
    if (!tx_rst_n) begin
      next_word = 0;
      set_complete = 1'b0;
      swapped = 1'b0;
      stale = 1'b1;
    end
    tx_rst_last = tx_rst_n;

    // Drive coef_ready
    if (ready_mode == 1) begin
      coef_ready <= ($urandom_range(99) < 50);
    end else begin
      coef_ready <= 1'b1;
    end

    // Drive act_frame
    act_frame <= 1'b0;
    if ((frame_mode == 1) && coef_valid && (coef_index == 6'd29) && (targeted_frame < 0)) begin
      act_frame <= 1'b1;
      targeted_frame = tx_edge;
      frame_wait = 25;
    end else if ((frame_mode == 2) && coef_valid && (coef_index == 6'd28) && (targeted_frame < 0)) begin
      act_frame <= 1'b1;
      targeted_frame = tx_edge;
      frame_wait = 25;
    end else if (frame_wait == 0) begin
      act_frame <= 1'b1;
      frame_wait = $urandom_range(40, 20);
    end else begin
      frame_wait--;
    end

    tx_edge++;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Write one store word from the solver or the equalizer side
  task automatic write_word(input int index, input logic [31:0] value);
    @(posedge core_clk);
    #1000;
    if (index < 16) begin
      polynomial_write = 1'b1;
      polynomial_index = 4'(index);
      {polynomial_i, polynomial_q} = value;
    end else begin
      fir_write = 1'b1;
      fir_index = 4'(index - 16);
      {fir_i, fir_q} = value;
    end
    @(posedge core_clk);
    #1000;
    polynomial_write = 1'b0;
    fir_write = 1'b0;
    expected_store[index] = value;
  endtask

  // Read the whole store through the register file port
  task automatic check_store(input string label);
    int mismatches;
    mismatches = 0;
    for (int index = 0; index <= WORDS; index++) begin
      @(posedge core_clk);
      #1000;
      if ((index > 0) && (store_data !== expected_store[index - 1])) begin
        fail($sformatf("store word %0d reads %08x, expected %08x", index - 1, store_data, expected_store[index - 1]));
        mismatches++;
      end
      if (index < WORDS) store_address = 5'(index);
    end
    if (mismatches == 0) $display("[%0t ns]   store matches (%s)", $time / 1000, label);
  endtask

  // Publish and wait for done or aborted
  task automatic publish_set(input string label, output bit done, output bit aborted);
    int waited;
    $display("[%0t ns] %s", $time / 1000, label);
    waited = 0;
    while ((publish_done || publish_aborted) && (waited < 20)) begin
      @(posedge core_clk);
      waited++;
    end
    targeted_frame = -1;
    words_seen = 0;
    swaps_seen = 0;
    @(posedge core_clk);
    #1000;
    publish_request = 1'b1;
    waited = 0;
    while (!publish_done && !publish_aborted && (waited < PUBLISH_LIMIT)) begin
      @(posedge core_clk);
      waited++;
    end
    done = publish_done;
    aborted = publish_aborted;
    core_cycles(4);
    if (done && ((words_seen != WORDS) || (swaps_seen != 1))) begin
      fail($sformatf("publish done after %0d words and %0d swaps", words_seen, swaps_seen));
    end
  endtask

  // Lower publish for at least one clk_tx cycle
  task automatic end_publish();
    @(posedge core_clk);
    #1000;
    publish_request = 1'b0;
    core_cycles(4);
    if (publish_done || publish_aborted) fail("publish_done or publish_aborted high after publish fell");
  endtask

  initial begin
    bit done;
    bit aborted;
    int count;

    reset_expected();
    $display("[0 ns] reset clk_core and clk_tx");
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    core_cycles(10);
    check_store("reset content");

    // Swap at E2 when the last word goes at E1
    ready_mode = 0;
    frame_mode = 1;
    publish_set("publish, last word at E1", done, aborted);
    if (!done) fail("publish not done");
    if (swap_edge != targeted_frame + 2) fail("swap not at E2 of the targeted frame");
    end_publish();

    // Wait for the next frame when the last word goes at E2
    for (int index = 0; index < WORDS; index++) begin
      write_word(index, $urandom);
    end
    check_store("after writes");
    frame_mode = 2;
    publish_set("publish, last word at E2", done, aborted);
    if (!done) fail("publish not done");
    if (swap_edge <= targeted_frame + 2) fail("swap taken at the frame whose E2 saw the last word");
    end_publish();

    // Random back-pressure and frames
    ready_mode = 1;
    frame_mode = 0;
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < WORDS; index++) begin
        if ($urandom_range(1)) write_word(index, $urandom);
      end
      publish_set($sformatf("publish %0d under random back-pressure", round + 1), done, aborted);
      if (!done) fail("publish not done");
      end_publish();
    end

    // Reset clk_tx alone during a publish
    $display("[%0t ns] rst_tx_n alone during a publish", $time / 1000);
    words_seen = 0;
    @(posedge core_clk);
    #1000;
    publish_request = 1'b1;
    count = 0;
    while ((words_seen < 12) && (count < PUBLISH_LIMIT)) begin
      @(posedge core_clk);
      count++;
    end
    rst_tx_n = 1'b0;
    count = 0;
    while (!publish_aborted && (count < 100)) begin
      @(posedge core_clk);
      count++;
    end
    if (!publish_aborted) fail("publish_aborted not raised by rst_tx_n");
    else $display("[%0t ns]   publish_aborted after %0d clk_core cycles", $time / 1000, count);
    #(RESET_LENGTH);
    rst_tx_n = 1'b1;
    core_cycles(100);
    if (publish_done) fail("publish_done after rst_tx_n");
    if (!publish_aborted) fail("publish_aborted fell while publish is high");
    end_publish();
    ready_mode = 0;
    publish_set("publish after rst_tx_n", done, aborted);
    if (!done) fail("publish after rst_tx_n not done");
    end_publish();

    // Reset clk_tx alone after the swap
    publish_set("rst_tx_n alone after the swap", done, aborted);
    if (!done) fail("publish not done");
    rst_tx_n = 1'b0;
    #(RESET_LENGTH);
    rst_tx_n = 1'b1;
    core_cycles(4);
    if (!publish_done || publish_aborted) fail("outcome changed by rst_tx_n after the swap");
    end_publish();

    // Reset clk_core alone during a publish
    $display("[%0t ns] rst_core_n alone during a publish", $time / 1000);
    ready_mode = 1;
    @(posedge core_clk);
    #1000;
    publish_request = 1'b1;
    count = 0;
    while ((words_seen < 20) && (count < PUBLISH_LIMIT)) begin
      @(posedge core_clk);
      count++;
    end
    publish_request = 1'b0;
    rst_core_n = 1'b0;
    reset_expected();
    count = swaps_seen;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    core_cycles(10);
    if (swaps_seen != count) fail("swap launched after rst_core_n");
    check_store("reset content after rst_core_n");
    publish_set("publish after rst_core_n", done, aborted);
    if (!done) fail("publish after rst_core_n not done");
    end_publish();

    if (errors == 0) begin
      $display("PASS coefficient_port");
    end else begin
      $display("FAIL coefficient_port (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(1000000000);
    $display("FAIL coefficient_port (time-out)");
    $finish;
  end

endmodule
