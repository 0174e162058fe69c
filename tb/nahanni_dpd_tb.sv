// Nahanni-DPD top-level testbench

`timescale 1ns/1ps

module nahanni_dpd_tb;

  // Register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ROWS = 10'h003;
  localparam logic [9:0] ADDR_DELTA = 10'h004;
  localparam logic [9:0] ADDR_DIAG_THRESHOLD = 10'h005;
  localparam logic [9:0] ADDR_CORR_THRESHOLD = 10'h006;
  localparam logic [9:0] ADDR_LMS = 10'h007;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h008;
  localparam logic [9:0] ADDR_WINDOW_SELECT = 10'h009;
  localparam logic [9:0] ADDR_PEAK = 10'h010;
  localparam logic [9:0] ADDR_GAIN = 10'h011;
  localparam logic [9:0] ADDR_ALIGNED_RANGE = 10'h012;
  localparam logic [9:0] ADDR_SOLVE_CYCLES = 10'h013;
  localparam logic [9:0] ADDR_REFIT_COUNT = 10'h014;
  localparam logic [9:0] ADDR_COEFFICIENT = 10'h040;
  localparam logic [9:0] ADDR_WINDOW = 10'h200;
  localparam logic [31:0] ID_VALUE = 32'h4450_0100;
  localparam logic [31:0] UNITY = 32'h4000_0000;

  // Phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ARMED = 1;
  localparam int PHASE_CAPTURE = 2;
  localparam int PHASE_ALIGN = 3;
  localparam int PHASE_SOLVE = 4;
  localparam int PHASE_EQUALIZE = 5;
  localparam int PHASE_PUBLISH = 6;
  localparam int PHASE_CANCEL = 7;

  // Results
  localparam int RESULT_NONE = 0;
  localparam int RESULT_PUBLISHED = 1;
  localparam int RESULT_ALIGN_ERROR = 2;
  localparam int RESULT_WEAK = 3;
  localparam int RESULT_ILL_CONDITIONED = 4;
  localparam int RESULT_TIMEOUT = 5;
  localparam int RESULT_PARTNER_RESET = 6;

  // Windows
  localparam int WINDOW_ALIGNED = 0;
  localparam int WINDOW_ACTUATOR = 1;
  localparam int WINDOW_OBSERVATION = 2;
  localparam int WINDOW_PROFILE = 3;

  // Case file layout
  localparam int EXPECT_RESULT = 0;
  localparam int EXPECT_PEAK = 1;
  localparam int EXPECT_GAIN = 2;
  localparam int EXPECT_RANGE = 3;
  localparam int EXPECT_PROFILE = 4;
  localparam int EXPECT_STORE = 132;
  localparam int EXPECT_ALIGNED = 164;
  localparam int EXPECT_REFITS = 676;
  localparam int EXPECT_WORDS = 677;

  // Actuator model patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_PULSES = 3;
  localparam int READY_HOLD = 4;
  localparam int FRAMES_NONE = 0;
  localparam int FRAMES_PERIODIC = 1;
  localparam int FRAMES_PROBE = 2;
  localparam int FRAMES_AT_WORD = 3;

  // Each reset is held for the specification's minimum
  localparam real RESET_NS = 200.0;

  // Test clock, 25 MHz
  localparam real TEST_CLOCK_NS = 40.0;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_obs = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Actuator tap and coefficient port
  logic [15:0] act_i = '0;
  logic [15:0] act_q = '0;
  logic        act_valid = 1'b0;
  logic        act_trigger = 1'b0;
  logic        act_frame;
  logic [5:0]  coef_index;
  logic [15:0] coef_i;
  logic [15:0] coef_q;
  logic        coef_valid;
  logic        coef_ready;
  logic        coef_swap;

  // Observation input
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        obs_valid = 1'b0;

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  // Test ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  // Actuator model controls
  logic        actuator_checking = 1'b0;
  int          actuator_seed = 0;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          frame_mode = FRAMES_PERIODIC;
  int          frame_interval_min = 24;
  int          frame_interval_max = 96;
  int          probe_offset = 0;
  int          frame_word = 29;
  int          cut_requests = 0;
  logic        publish_allowed = 1'b0;
  logic [31:0] expected_set [32];
  int          words_seen;
  int          sets_completed;
  int          sets_matched;
  int          swaps_seen;
  int          frames_sent;
  int          sets_dropped;
  int          actuator_errors;
  int          probe_delta;

  actuator_model actuator (
    .clk_tx             (clk_tx),
    .rst_core_n         (rst_core_n),
    .rst_tx_n           (rst_tx_n),
    .coef_index         (coef_index),
    .coef_i             (coef_i),
    .coef_q             (coef_q),
    .coef_valid         (coef_valid),
    .coef_swap          (coef_swap),
    .coef_ready         (coef_ready),
    .act_frame          (act_frame),
    .checking           (actuator_checking),
    .seed               (actuator_seed),
    .ready_mode         (ready_mode),
    .ready_percent      (ready_percent),
    .frame_mode         (frame_mode),
    .frame_interval_min (frame_interval_min),
    .frame_interval_max (frame_interval_max),
    .probe_offset       (probe_offset),
    .frame_word         (frame_word),
    .cut_requests       (cut_requests),
    .publish_allowed    (publish_allowed),
    .expected_set       (expected_set),
    .words_seen         (words_seen),
    .sets_completed     (sets_completed),
    .sets_matched       (sets_matched),
    .swaps_seen         (swaps_seen),
    .frames_sent        (frames_sent),
    .sets_dropped       (sets_dropped),
    .errors             (actuator_errors),
    .probe_delta        (probe_delta)
  );

  // Run settings
  string       test_name = "short";
  int          seed = 1;
  real         core_period = 8.333;
  real         obs_period = 16.667;
  real         obs_phase = 3.217;
  real         reg_period = 25.0;
  real         reg_phase = 1.731;
  real         watchdog_ns = 8.0e6;
  logic        settings_done = 1'b0;
  logic        obs_clock_on = 1'b1;
  int          errors = 0;
  int unsigned random_state = 1;

  // Bench random numbers, independent of the simulator's generator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Reporting
  task automatic finish_bench();
    int total;
    total = errors + actuator_errors;
    $display("%0t summary: %0d words, %0d sets (%0d matched), %0d swaps, %0d sets dropped, %0d frames",
             $time, words_seen, sets_completed, sets_matched, swaps_seen, sets_dropped, frames_sent);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  task automatic fail(string text);
    errors++;
    $display("%0t BENCH FAIL %s: %s", $time, test_name, text);
  endtask

  task automatic check_word(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) fail($sformatf("%s is %08h, expected %08h", what, seen, expected));
  endtask

  // Clocks

  // Generate clk_core and clk_tx together, so that their rising edges fall in one time step
  initial begin : core_clock
    real high_time;
    wait (settings_done);
    high_time = $floor(core_period * 500.0) / 1000.0;
    while (!test_mode) begin
      clk_core = 1'b1;
      clk_tx = !clk_tx;
      #(high_time);
      clk_core = 1'b0;
      #(core_period - high_time);
    end
  end

  initial begin : observation_clock
    wait (settings_done);
    #(obs_phase);
    while (!test_mode) begin
      if (obs_clock_on) clk_obs = 1'b1;
      #(obs_period / 2.0);
      clk_obs = 1'b0;
      #(obs_period / 2.0);
    end
  end

  initial begin : register_clock
    wait (settings_done);
    #(reg_phase);
    while (!test_mode) begin
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Drive the functional clock pins with the inverse of clk_test in test mode
  // The bench then drives and samples the ports at the falling edge of clk_test, and a domain
  // left on its functional clock moves its outputs at that edge, where the check below sees it.
  initial begin : test_clock
    wait (settings_done);
    while (test_mode) begin
      clk_test = 1'b1;
      {clk_core, clk_tx, clk_obs, clk_reg} = 4'b0000;
      #(TEST_CLOCK_NS / 2.0);
      clk_test = 1'b0;
      {clk_core, clk_tx, clk_obs, clk_reg} = 4'b1111;
      #(TEST_CLOCK_NS / 2.0);
    end
  end

  // Register port

  logic        reg_checking = 1'b0;
  logic        reg_ack_before = 1'b0;
  logic        reg_req_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  int          reg_reset_samples = 0;
  int          reg_accesses = 0;
  realtime     reg_ack_rise_time = 0;

  // Check the four-phase handshake at every clk_reg edge
  always @(posedge clk_reg) begin
    if (reg_checking) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (!rst_reg_n) begin
        reg_reset_samples++;
        if (reg_reset_samples >= 2 && reg_ack === 1'b1) begin
          fail("reg_ack high while rst_reg_n is asserted");
        end
      end else begin
        if (reg_ack === 1'b1 && !reg_ack_before && !reg_req_before) begin
          fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b1 && !reg_ack_before) reg_ack_rise_time = $realtime;
        if (reg_ack === 1'b0 && reg_ack_before && reg_req_before && reg_reset_samples == 0) begin
          fail("reg_ack fell while reg_req was still high");
        end
        if (reg_ack === 1'b1 && reg_ack_before && reg_rdata !== reg_rdata_before) begin
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_rdata_before, reg_rdata));
        end
        if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
          fail("reg_rdata unknown while reg_ack is high");
        end
        reg_reset_samples = 0;
      end
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    reg_rdata_before = reg_rdata;
  end

  // Check that every output moves only at a rising edge of clk_test in test mode
  // Changes while a reset pin is low are left out, because resets then act at once.
  always @(reg_ack, reg_rdata, coef_valid, coef_swap, coef_index, coef_i, coef_q, scan_out) begin
    if (test_mode && settings_done && clk_test !== 1'b1 && rst_core_n && rst_tx_n && rst_obs_n && rst_reg_n) begin
      fail($sformatf("output changed with clk_test low: reg_ack %b, reg_rdata %08h, coef_valid %b, coef_swap %b",
                     reg_ack, reg_rdata, coef_valid, coef_swap));
    end
  end

  // Serve register accesses from one process, so that the access sequence exists once
  logic        server_write = 1'b0;
  logic [9:0]  server_address = '0;
  logic [31:0] server_data = '0;
  logic        server_drop_on_reset = 1'b1;
  logic [31:0] server_read_data = '0;
  int          server_status = 0;
  int          server_requests = 0;
  int          server_done = 0;

  // Sample the port at the falling edge of clk_reg
  // Sampling half a cycle after reg_ack moves lets the request fall a cycle sooner. In test mode every output moves
  // at that falling edge, so the rising edge is kept there.
  task automatic wait_port_sample();
    if (test_mode) @(posedge clk_reg);
    else @(negedge clk_reg);
  endtask

  initial begin : register_server
    int cycles;
    forever begin
      wait (server_requests != server_done);
      server_read_data = '0;
      server_status = 0;

      // Wait for the previous acknowledge to fall
      @(posedge clk_reg);
      cycles = 0;
      while (reg_ack === 1'b1 && cycles < 400) begin
        @(posedge clk_reg);
        cycles++;
      end

      // Raise the request and hold it until reg_ack
      reg_write <= server_write;
      reg_addr <= server_address;
      reg_wdata <= server_data;
      reg_req <= 1'b1;
      cycles = 0;
      forever begin
        wait_port_sample();
        cycles++;
        if (reg_ack === 1'b1) break;
        if (server_drop_on_reset && !rst_reg_n) begin
          server_status = 2;
          break;
        end
        if (cycles > 400) begin
          server_status = 1;
          break;
        end
      end
      server_read_data = reg_rdata;
      reg_req <= 1'b0;

      // Wait for reg_ack to fall
      cycles = 0;
      while (server_status == 0 && cycles < 400) begin
        wait_port_sample();
        cycles++;
        if (reg_ack !== 1'b1) break;
      end
      if (server_status == 0 && cycles >= 400) begin
        fail($sformatf("reg_ack stuck high after access to %03h", server_address));
      end
      if (server_status == 1) begin
        fail($sformatf("no reg_ack within 400 clk_reg cycles for %s of %03h",
                       server_write ? "write" : "read", server_address));
      end
      reg_accesses++;
      server_done = server_requests;
    end
  end

  // Carry out one access; status is 0 when acknowledged, 1 on a time-out, 2 when cut by rst_reg_n
  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int status,
                            input bit drop_on_reset = 1'b1);
    if (server_requests != server_done) fail("bench started two register accesses at once");
    server_write = write;
    server_address = address;
    server_data = data;
    server_drop_on_reset = drop_on_reset;
    server_requests++;
    wait (server_done == server_requests);
    read_data = server_read_data;
    status = server_status;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    int status;
    reg_access(1'b0, address, '0, data, status);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    reg_access(1'b1, address, data, unused, status);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check_word($sformatf("%s (%03h)", what, address), data, expected);
  endtask

  task automatic read_status(output int phase, output int result, output logic [31:0] word);
    reg_read(ADDR_STATUS, word);
    phase = int'(word[3:0]);
    result = int'(word[6:4]);
  endtask

  int          wait_target = 0;
  real         wait_timeout = 0.0;
  string       wait_what = "";

  task automatic wait_phase(input int target, input real timeout_ns, input string what);
    wait_target = target;
    wait_timeout = timeout_ns;
    wait_what = what;
    call_check(DO_WAIT_PHASE);
  endtask

  task automatic wait_phase_body();
    int target;
    real timeout_ns;
    string what;
    realtime start;
    int phase;
    int result;
    logic [31:0] word;
    target = wait_target;
    timeout_ns = wait_timeout;
    what = wait_what;
    start = $realtime;
    forever begin
      read_status(phase, result, word);
      if (phase == target) return;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("phase %0d not reached within %0.0f ns (%s), STATUS %08h", target, timeout_ns, what, word));
        return;
      end
      #(300.0);
    end
  endtask

  // Actuator stream

  logic [31:0] act_samples [512];
  int          act_requests = 0;
  int          act_started = 0;
  int          act_served = 0;
  logic        act_streaming = 1'b0;
  int          act_sent = 0;
  int          act_gap_percent = 0;
  logic        act_with_sample = 1'b0;
  int          act_extra_trigger = -1;
  int          trigger_count = 0;
  realtime     trigger_time = 0;

  always @(posedge clk_tx) begin
    logic [31:0] junk;
    junk = next_random();
    act_trigger <= 1'b0;
    if (!act_streaming && act_started != act_requests) begin
      // Launch the trigger, with sample 0 or with act_valid low
      act_started = act_requests;
      act_streaming = 1'b1;
      act_trigger <= 1'b1;
      trigger_count++;
      trigger_time = $realtime;
      if (act_with_sample) begin
        act_valid <= 1'b1;
        {act_i, act_q} <= act_samples[0];
        act_sent = 1;
      end else begin
        act_valid <= 1'b0;
        {act_i, act_q} <= junk;
        act_sent = 0;
      end
    end else if (act_streaming && act_sent < 512) begin
      // Stream the samples with gaps
      if (random_range(0, 99) < act_gap_percent) begin
        act_valid <= 1'b0;
        {act_i, act_q} <= junk;
      end else begin
        act_valid <= 1'b1;
        {act_i, act_q} <= act_samples[act_sent];
        act_sent++;
      end
      if (act_sent == act_extra_trigger) begin
        act_trigger <= 1'b1;
        act_extra_trigger = -1;
      end
    end else begin
      // Keep the tap busy between captures
      if (act_streaming) begin
        act_streaming = 1'b0;
        act_served = act_started;
      end
      act_valid <= junk[31];
      {act_i, act_q} <= {junk[15:0], junk[31:16]};
    end
  end

  // Observation stream

  logic [31:0] obs_samples [512];
  int          obs_requests = 0;
  int          obs_started = 0;
  int          obs_served = 0;
  int          obs_trigger_mark = 0;
  int          obs_state = 0;
  int          obs_wait = 0;
  int          obs_sent = 0;
  int          obs_delay = 12;
  int          obs_gap_percent = 0;
  logic        obs_hold = 1'b0;

  always @(posedge clk_obs) begin
    logic [31:0] junk;
    junk = next_random();
    case (obs_state)
      // Idle: wait for a request and its trigger
      0: begin
        obs_valid <= obs_hold ? 1'b0 : junk[30];
        {obs_i, obs_q} <= junk;
        if (obs_started != obs_requests && trigger_count != obs_trigger_mark) begin
          obs_started = obs_requests;
          obs_wait = obs_delay;
          obs_sent = 0;
          obs_state = 1;
        end
      end
      // Hold obs_valid low after the trigger
      1: begin
        obs_valid <= 1'b0;
        {obs_i, obs_q} <= junk;
        obs_wait--;
        if (obs_wait <= 0) obs_state = 2;
      end
      // Stream the samples with gaps
      2: begin
        if (random_range(0, 99) < obs_gap_percent) begin
          obs_valid <= 1'b0;
          {obs_i, obs_q} <= junk;
        end else begin
          obs_valid <= 1'b1;
          {obs_i, obs_q} <= obs_samples[obs_sent];
          obs_sent++;
          if (obs_sent == 512) obs_state = 3;
        end
      end
      default: begin
        obs_valid <= obs_hold ? 1'b0 : junk[30];
        {obs_i, obs_q} <= junk;
        obs_served = obs_started;
        obs_state = 0;
      end
    endcase
  end

  // Quiet the observation input, then launch the trigger and both streams
  task automatic start_capture(input bit with_observation);
    obs_hold = 1'b1;
    #(3.0 * obs_period + 1.0);
    if (with_observation) begin
      obs_trigger_mark = trigger_count;
      obs_requests++;
    end
    act_requests++;
  endtask

  task automatic wait_streams(input real timeout_ns);
    realtime start;
    start = $realtime;
    while ((act_served != act_requests || obs_served != obs_requests) && $realtime - start < timeout_ns) begin
      #(100.0);
    end
    if (act_served != act_requests) fail("actuator stream did not finish");
    if (obs_served != obs_requests) fail("observation stream did not finish");
  endtask

  // Resets

  localparam int RESET_CORE = 1;
  localparam int RESET_TX = 2;
  localparam int RESET_OBS = 4;
  localparam int RESET_REG = 8;
  localparam int RESET_ALL = 15;

  function automatic string reset_names(int which);
    string text;
    text = "";
    if ((which & RESET_CORE) != 0) text = {text, " rst_core_n"};
    if ((which & RESET_TX) != 0) text = {text, " rst_tx_n"};
    if ((which & RESET_OBS) != 0) text = {text, " rst_obs_n"};
    if ((which & RESET_REG) != 0) text = {text, " rst_reg_n"};
    return text;
  endfunction

  task automatic assert_resets(input int which);
    if ((which & RESET_CORE) != 0) rst_core_n = 1'b0;
    if ((which & RESET_TX) != 0) rst_tx_n = 1'b0;
    if ((which & RESET_OBS) != 0) rst_obs_n = 1'b0;
    if ((which & RESET_REG) != 0) rst_reg_n = 1'b0;
  endtask

  task automatic release_resets(input int which);
    if ((which & RESET_CORE) != 0) rst_core_n = 1'b1;
    if ((which & RESET_TX) != 0) rst_tx_n = 1'b1;
    if ((which & RESET_OBS) != 0) rst_obs_n = 1'b1;
    if ((which & RESET_REG) != 0) rst_reg_n = 1'b1;
  endtask

  // Pulse resets for the minimum time, then make an access in the first clk_reg cycle after the release
  task automatic pulse_resets(input int which, input string where);
    logic [31:0] data;
    $display("%0t reset:%s for %0.0f ns, %s", $time, reset_names(which), RESET_NS, where);
    assert_resets(which);
    #(RESET_NS);
    release_resets(which);
    if ((which & RESET_CORE) != 0) reset_model_state();
    reg_read(ADDR_ID, data);
    check_word($sformatf("ID read in the first cycle after%s", reset_names(which)), data, ID_VALUE);
  endtask

  // Cases and expected state

  logic [31:0] case_act [512];
  logic [31:0] case_obs [512];
  logic [31:0] case_config [7];
  logic [31:0] case_expect [EXPECT_WORDS];
  string       case_name = "";

  logic [31:0] store_model [32];
  int          ended_model = 0;
  int          published_model = 0;
  logic [31:0] control_model = '0;
  logic [31:0] peak_model = '0;
  logic [31:0] gain_model = '0;
  logic [31:0] range_model = '0;
  int          last_solve_cycles = 0;
  logic [31:0] aligned_model [512];
  logic        aligned_known [512];

  function automatic logic [31:0] pass_through_word(int index);
    return (index == 0 || index == 24) ? UNITY : 32'h0;
  endfunction

  task automatic reset_model_state();
    for (int k = 0; k < 32; k++) store_model[k] = pass_through_word(k);
    for (int k = 0; k < 512; k++) aligned_known[k] = 1'b0;
    ended_model = 0;
    published_model = 0;
    control_model = '0;
    peak_model = '0;
    gain_model = '0;
    range_model = '0;
  endtask

  task automatic load_file(input string path, output logic present);
    int handle;
    handle = $fopen(path, "r");
    present = handle != 0;
    if (handle != 0) $fclose(handle);
    if (!present) fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case(input string name);
    logic present;
    string base;
    base = {"tests/cases/", name, "/"};
    case_name = name;
    for (int k = 0; k < EXPECT_WORDS; k++) case_expect[k] = 32'hdead_beef;
    load_file({base, "act.hex"}, present);
    if (present) $readmemh({base, "act.hex"}, case_act);
    load_file({base, "obs.hex"}, present);
    if (present) $readmemh({base, "obs.hex"}, case_obs);
    load_file({base, "config.hex"}, present);
    if (present) $readmemh({base, "config.hex"}, case_config);
    load_file({base, "expect.hex"}, present);
    if (present) $readmemh({base, "expect.hex"}, case_expect);
    if (case_expect[EXPECT_REFITS] === 32'hdead_beef) fail($sformatf("case %s expect.hex is short", name));
    for (int k = 0; k < 512; k++) begin
      act_samples[k] = case_act[k];
      obs_samples[k] = case_obs[k];
    end
  endtask

  // Record the words that a refit writes into the aligned buffer, aligned_first to aligned_last only
  task automatic note_alignment();
    int first;
    int last;
    first = int'(case_expect[EXPECT_RANGE][8:0]);
    last = int'(case_expect[EXPECT_RANGE][24:16]);
    for (int k = first; k <= last; k++) begin
      aligned_model[k] = case_expect[EXPECT_ALIGNED + k];
      aligned_known[k] = 1'b1;
    end
  endtask

  // Profile word of lag offset l+32, real part first
  function automatic logic [31:0] expected_profile(int offset);
    return case_expect[EXPECT_PROFILE + offset];
  endfunction

  logic        config_enable = 1'b0;

  task automatic write_config(input logic enable);
    config_enable = enable;
    call_check(DO_WRITE_CONFIG);
  endtask

  task automatic write_config_body();
    logic enable;
    enable = config_enable;
    reg_write_word(ADDR_ROWS, case_config[1]);
    reg_write_word(ADDR_DELTA, case_config[2]);
    reg_write_word(ADDR_DIAG_THRESHOLD, case_config[3]);
    reg_write_word(ADDR_CORR_THRESHOLD, case_config[4]);
    reg_write_word(ADDR_LMS, case_config[5]);
    reg_write_word(ADDR_TIMEOUT, case_config[6]);
    control_model = {case_config[0][31:1], enable};
    reg_write_word(ADDR_CONTROL, control_model);
  endtask

  // Refit checks

  string       coefficients_where = "";

  task automatic check_coefficients(input string where);
    coefficients_where = where;
    call_check(DO_CHECK_COEFFICIENTS);
  endtask

  task automatic check_coefficients_body();
    string where;
    logic [31:0] data;
    where = coefficients_where;
    for (int k = 0; k < 32; k++) begin
      reg_read(ADDR_COEFFICIENT + 10'(k), data);
      check_word($sformatf("COEFFICIENT %0d %s", k, where), data, store_model[k]);
    end
  endtask

  task automatic check_counts(input string where);
    logic [31:0] data;
    reg_read(ADDR_REFIT_COUNT, data);
    check_word($sformatf("REFIT_COUNT %s", where), data, {16'(published_model), 16'(ended_model)});
  endtask

  // Read a window while the engine is idle and compare it with the case
  int          window_select = 0;
  bit          window_full = 1'b0;
  int          window_first = 0;
  int          window_last = 0;

  task automatic check_window(input int select, input bit full, input int first, input int last);
    window_select = select;
    window_full = full;
    window_first = first;
    window_last = last;
    call_check(DO_CHECK_WINDOW);
  endtask

  task automatic check_window_body();
    int select;
    bit full;
    int first;
    int last;
    logic [31:0] data;
    logic [31:0] expected;
    int address;
    int count;
    string names [4];
    select = window_select;
    full = window_full;
    first = window_first;
    last = window_last;
    names = '{"aligned buffer", "actuator capture", "observation capture", "profile"};
    reg_write_word(ADDR_WINDOW_SELECT, 32'(select));
    count = full ? last - first + 1 : 20;
    for (int n = 0; n < count; n++) begin
      if (full) begin
        address = first + n;
      end else if (n == 0) begin
        address = first;
      end else if (n == 1) begin
        address = last;
      end else begin
        address = random_range(first, last);
      end
      if (select == WINDOW_ALIGNED && !aligned_known[address]) continue;
      reg_read(ADDR_WINDOW + 10'(address), data);
      case (select)
        WINDOW_ALIGNED: expected = aligned_model[address];
        WINDOW_ACTUATOR: expected = act_samples[address];
        WINDOW_OBSERVATION: expected = obs_samples[address];
        default: expected = address < 128 ? expected_profile(address) : 32'h0;
      endcase
      check_word($sformatf("%s word %0d", names[select], address), data, expected);
    end
  endtask

  task automatic check_windows(input bit full, input int result);
    int first;
    int last;
    logic [31:0] data;
    reg_write_word(ADDR_CONTROL, {control_model[31:1], 1'b0});
    wait_phase(PHASE_IDLE, 20000.0, "window read");
    check_window(WINDOW_ACTUATOR, full, 0, 511);
    check_window(WINDOW_OBSERVATION, full, 0, 511);
    if (result >= RESULT_PUBLISHED && result <= RESULT_ILL_CONDITIONED) begin
      check_window(WINDOW_PROFILE, full, 0, 127);
      check_window(WINDOW_PROFILE, 1'b0, 128, 511);
    end

    // Check the aligned buffer over every word that some refit since the last core reset wrote
    first = 512;
    last = -1;
    for (int k = 0; k < 512; k++) begin
      if (aligned_known[k] && first == 512) first = k;
      if (aligned_known[k]) last = k;
    end
    if (last >= first) check_window(WINDOW_ALIGNED, full, first, last);
    reg_write_word(ADDR_WINDOW_SELECT, 32'h0);
  endtask

  // Check the order of the phases seen while a refit runs
  function automatic int phase_rank(int phase);
    case (phase)
      PHASE_ARMED: return 0;
      PHASE_CAPTURE: return 1;
      PHASE_ALIGN: return 2;
      PHASE_SOLVE, PHASE_EQUALIZE: return 3;
      PHASE_PUBLISH: return 4;
      PHASE_CANCEL: return 5;
      default: return -1;
    endcase
  endfunction

  // Wait for REFIT_COUNT to move on, checking the phases on the way
  int          end_before = 0;
  real         end_timeout = 0.0;
  logic        end_post_filter = 1'b0;
  int          end_expected = 0;

  task automatic wait_refit_end(input int ended_before, input real timeout_ns, input logic post_filter,
                              input int expected_result, output int ended_after);
    end_before = ended_before;
    end_timeout = timeout_ns;
    end_post_filter = post_filter;
    end_expected = expected_result;
    call_check(DO_WAIT_REFIT_END);
    ended_after = end_after;
  endtask

  task automatic wait_refit_end_body();
    int ended_before;
    real timeout_ns;
    logic post_filter;
    int expected_result;
    realtime start;
    logic [31:0] status_word;
    logic [31:0] count_word;
    int phase;
    int result;
    int rank;
    int last_rank;
    int last_phase;
    ended_before = end_before;
    timeout_ns = end_timeout;
    post_filter = end_post_filter;
    expected_result = end_expected;
    start = $realtime;
    last_rank = 0;
    last_phase = PHASE_ARMED;
    end_after = ended_before;
    forever begin
      read_status(phase, result, status_word);
      reg_read(ADDR_REFIT_COUNT, count_word);
      if (int'(count_word[15:0]) != ended_before) begin
        end_after = int'(count_word[15:0]);
        return;
      end

      // Judge the phase only while the count shows the refit still running
      rank = phase_rank(phase);
      if (rank < 0 || rank < last_rank) begin
        fail($sformatf("phase %0d after phase %0d during a refit", phase, last_phase));
      end
      if (phase == PHASE_SOLVE && post_filter) fail("phase SOLVE in post-filter mode");
      if (phase == PHASE_EQUALIZE && !post_filter) fail("phase EQUALIZE in normal mode");
      if (phase == PHASE_PUBLISH && expected_result != RESULT_PUBLISHED && expected_result != RESULT_PARTNER_RESET) begin
        fail($sformatf("phase PUBLISH in a refit that should end with result %0d", expected_result));
      end
      if (rank > last_rank) last_rank = rank;
      last_phase = phase;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("refit did not end within %0.0f ns, STATUS %08h", timeout_ns, status_word));
        return;
      end
      #(700.0);
    end
  endtask

  int          end_after = 0;
  int          refit_result = 0;

  // Refit options
  logic        option_full_windows = 1'b0;
  logic        option_sample_windows = 1'b1;
  logic        option_with_observation = 1'b1;
  int          option_mode_write = -1;
  int          option_rows_write = -1;
  logic        option_count_check = 1'b0;
  logic        option_window_probe = 1'b0;
  logic        option_align_poll = 1'b0;

  // Poll PEAK, GAIN and ALIGNED_RANGE from the trigger until the refit leaves ALIGN
  // Every read must give the value from before the refit or its final one. A wrong value is reported
  // when it first shows, because a register cleared for the whole of ALIGN would otherwise fill the log.
  int          poll_reads = 0;
  int          poll_align_reads = 0;
  int          poll_wrong_reads = 0;

  task automatic poll_alignment_registers(input logic [31:0] earlier [3], input logic [31:0] later [3]);
    string names [3];
    logic [31:0] shown [3];
    logic [31:0] data;
    logic [31:0] status_word;
    int phase;
    int result;
    bit running;
    realtime start;
    names = '{"PEAK", "GAIN", "ALIGNED_RANGE"};
    shown = earlier;
    poll_reads = 0;
    poll_align_reads = 0;
    poll_wrong_reads = 0;
    running = 1'b0;
    start = $realtime;
    forever begin
      read_status(phase, result, status_word);
      if (phase == PHASE_CAPTURE || phase == PHASE_ALIGN) running = 1'b1;
      else if (running) return;
      if ($realtime - start > 400000.0) begin
        fail($sformatf("refit did not leave ALIGN within 400 us, STATUS %08h", status_word));
        return;
      end
      for (int k = 0; k < 3; k++) begin
        reg_read(ADDR_PEAK + 10'(k), data);
        poll_reads++;
        if (phase == PHASE_ALIGN) poll_align_reads++;
        if (data !== earlier[k] && data !== later[k]) begin
          poll_wrong_reads++;
          if (data !== shown[k]) begin
            fail($sformatf("%s read %08h with STATUS at phase %0d, neither %08h from before the refit nor %08h after it",
                           names[k], data, phase, earlier[k], later[k]));
          end
        end
        shown[k] = data;
      end
    end
  endtask

  // Run one refit of the loaded case and check it against the model

  task automatic run_refit(output int result_seen);
    call_refit(DO_RUN_REFIT);
    result_seen = refit_result;
  endtask

  task automatic run_refit_body();
    logic [31:0] count_word;
    logic [31:0] status_word;
    logic [31:0] data;
    logic [31:0] store_after [32];
    logic post_filter;
    int expected_result;
    int ended_before;
    int ended_after;
    int published_before;
    int sets_before;
    int swaps_before;
    int words_before;
    int matched_before;
    int phase;
    int rows;
    real timeout_ns;

    expected_result = int'(case_expect[EXPECT_RESULT]);
    post_filter = case_config[0][1];
    rows = int'(case_config[1][8:0]);
    timeout_ns = 400000.0 + 3000.0 * rows * core_period / 8.333;
    $display("%0t refit: case %s, %0d rows, %s mode, result %0d expected", $time, case_name, rows,
             post_filter ? "post-filter" : "normal", expected_result);

    // Configure and wait for the engine to arm
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 50000.0, "arm before trigger");
    reg_read(ADDR_REFIT_COUNT, count_word);
    ended_before = int'(count_word[15:0]);
    published_before = int'(count_word[31:16]);
    check_word("REFIT_COUNT before the trigger", count_word, {16'(published_model), 16'(ended_model)});

    // Work out the store after the refit: the mode's half is replaced only by a published refit
    for (int k = 0; k < 32; k++) store_after[k] = store_model[k];
    if (expected_result == RESULT_PUBLISHED) begin
      for (int k = 0; k < 16; k++) begin
        if (post_filter) store_after[16 + k] = case_expect[EXPECT_STORE + 16 + k];
        else store_after[k] = case_expect[EXPECT_STORE + k];
      end
    end
    for (int k = 0; k < 32; k++) expected_set[k] = store_after[k];
    publish_allowed = expected_result == RESULT_PUBLISHED;
    sets_before = sets_completed;
    matched_before = sets_matched;
    swaps_before = swaps_seen;
    words_before = words_seen;

    // Capture
    start_capture(option_with_observation);
    if (option_align_poll) begin
      logic [31:0] earlier [3];
      logic [31:0] later [3];
      earlier = '{peak_model, gain_model, range_model};
      later = earlier;
      if (expected_result >= RESULT_PUBLISHED && expected_result <= RESULT_ILL_CONDITIONED) begin
        later = '{case_expect[EXPECT_PEAK], case_expect[EXPECT_GAIN], case_expect[EXPECT_RANGE]};
      end
      poll_alignment_registers(earlier, later);
    end

    // Write during the refit, which must act only on the next one
    if (option_mode_write >= 0 || option_rows_write >= 0) begin
      #(2000.0);
      if (option_rows_write >= 0) begin
        reg_write_word(ADDR_ROWS, 32'(option_rows_write));
        reg_expect(ADDR_ROWS, 32'(option_rows_write), "ROWS written during a refit");
      end
      if (option_mode_write >= 0) begin
        control_model = 32'(option_mode_write);
        reg_write_word(ADDR_CONTROL, control_model);
        reg_expect(ADDR_CONTROL, control_model, "CONTROL written during a refit");
      end
    end
    if (option_window_probe) begin
      reg_write_word(ADDR_WINDOW_SELECT, 32'(WINDOW_ACTUATOR));
      for (int k = 0; k < 12; k++) begin
        reg_read(ADDR_WINDOW + 10'(random_range(0, 511)), data);
        check_word("actuator window read during a capture", data, 32'h0);
      end
      reg_write_word(ADDR_WINDOW_SELECT, 32'h0);
    end
    wait_streams(60000.0);
    obs_hold = 1'b0;

    // Wait for the end and check the result
    wait_refit_end(ended_before, timeout_ns, post_filter, expected_result, ended_after);
    read_status(phase, refit_result, status_word);
    if (refit_result != expected_result) begin
      fail($sformatf("case %s ended with result %0d, expected %0d", case_name, refit_result, expected_result));
    end
    if (ended_after != ended_before + 1) begin
      fail($sformatf("refits ended went from %0d to %0d", ended_before, ended_after));
    end
    ended_model++;
    if (expected_result == RESULT_PUBLISHED) published_model++;
    if (expected_result == RESULT_PUBLISHED || expected_result == RESULT_ILL_CONDITIONED) note_alignment();
    for (int k = 0; k < 32; k++) store_model[k] = store_after[k];
    check_counts("after the refit");

    // Check the delay, gain and aligned range, which every refit that finishes its alignment phase writes
    if (expected_result >= RESULT_PUBLISHED && expected_result <= RESULT_ILL_CONDITIONED) begin
      peak_model = case_expect[EXPECT_PEAK];
      gain_model = case_expect[EXPECT_GAIN];
      range_model = case_expect[EXPECT_RANGE];
    end
    reg_expect(ADDR_PEAK, peak_model, "PEAK");
    reg_expect(ADDR_GAIN, gain_model, "GAIN");
    reg_expect(ADDR_ALIGNED_RANGE, range_model, "ALIGNED_RANGE");
    reg_read(ADDR_SOLVE_CYCLES, data);
    last_solve_cycles = int'(data);
    $display("%0t refit: result %0d, SOLVE_CYCLES %0d", $time, refit_result, data);
    if (option_count_check) check_word("refits ended since reset", 32'(ended_model), case_expect[EXPECT_REFITS]);
    if (!post_filter && (expected_result == RESULT_PUBLISHED || expected_result == RESULT_ILL_CONDITIONED)
        && data == 32'h0) begin
      fail("SOLVE_CYCLES is 0 after a solve");
    end

    // Check the store and the published set
    check_coefficients("after the refit");
    if (expected_result == RESULT_PUBLISHED) begin
      if (sets_completed != sets_before + 1) fail($sformatf("%0d sets published, expected one", sets_completed - sets_before));
      if (sets_matched != matched_before + 1) fail("published set differs from the model");
      if (swaps_seen != swaps_before + 1) fail($sformatf("%0d swaps after the refit, expected one", swaps_seen - swaps_before));
    end else begin
      if (words_seen != words_before) fail($sformatf("%0d coefficient words shown by a refit with result %0d",
                                                     words_seen - words_before, expected_result));
      if (swaps_seen != swaps_before) fail("swap after a refit that published nothing");
    end
    publish_allowed = 1'b0;

    // Check the memories through the window
    if (option_full_windows || option_sample_windows) begin
      check_windows(option_full_windows, expected_result);
    end
  endtask

  // Load and run a case, checking its result
  task automatic run_case(input string name);
    int result;
    load_case(name);
    run_refit(result);
  endtask

  // Power-up

  task automatic power_up();
    logic [31:0] data;
    assert_resets(RESET_ALL);
    #(300.0);
    release_resets(RESET_CORE | RESET_TX);
    #(1.3);
    release_resets(RESET_OBS);
    #(2.9);
    release_resets(RESET_REG);
    reset_model_state();
    #(100.0);
    actuator_checking = 1'b1;
    reg_checking = 1'b1;
    if ($isunknown({coef_valid, coef_swap, reg_ack})) fail("control output unknown after reset");
    reg_read(ADDR_ID, data);
    check_word("ID after power-up", data, ID_VALUE);
  endtask

  // Tests

  task automatic test_workload();
    int result;
    int rows;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    act_gap_percent = 10;
    obs_gap_percent = 10;
    option_full_windows = 1'b1;
    option_count_check = 1'b1;
    load_case("workload");
    run_refit(result);
    rows = int'(case_config[1][8:0]);
    $display("FIGURE solve_cycles %0d", last_solve_cycles);
    $display("FIGURE row_cycles %0d", (last_solve_cycles + rows / 2) / rows);
  endtask

  task automatic test_short();
    int result;
    logic [31:0] data;

    // Plain refit, every window word checked
    option_full_windows = 1'b1;
    option_count_check = 1'b1;
    run_case("short");
    option_count_check = 1'b0;

    // Gaps, back-pressure, a trigger carrying sample 0 and a trigger during the capture
    option_full_windows = 1'b0;
    ready_mode = READY_BURSTS;
    act_gap_percent = 25;
    obs_gap_percent = 30;
    act_with_sample = 1'b1;
    act_extra_trigger = 100;
    frame_interval_min = 3;
    frame_interval_max = 40;
    run_case("short");
    act_with_sample = 1'b0;

    // Trigger while idle, which must be ignored and leave the capture buffer alone
    $display("%0t short: trigger while idle", $time);
    reg_write_word(ADDR_CONTROL, 32'h0);
    control_model = '0;
    wait_phase(PHASE_IDLE, 20000.0, "disable");
    for (int k = 0; k < 512; k++) act_samples[k] = 32'h7777_0000 | k;
    start_capture(1'b1);
    wait_streams(60000.0);
    obs_hold = 1'b0;
    #(2000.0);
    reg_read(ADDR_STATUS, data);
    check_word("STATUS after a trigger while idle", data & 32'hf, PHASE_IDLE);
    check_counts("after a trigger while idle");
    for (int k = 0; k < 512; k++) begin
      act_samples[k] = case_act[k];
      obs_samples[k] = case_obs[k];
    end
    check_window(WINDOW_ACTUATOR, 1'b0, 0, 511);

    // Enable cleared during a refit: the refit and its publish finish, then the engine stays idle
    $display("%0t short: enable cleared during a refit", $time);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    option_mode_write = int'(case_config[0] & 32'hfffffffe);
    option_sample_windows = 1'b0;
    run_refit(result);
    option_mode_write = -1;
    reg_read(ADDR_STATUS, data);
    check_word("phase after a refit with enable cleared", data & 32'hf, PHASE_IDLE);
  endtask

  task automatic test_mode_sequence();
    logic [31:0] next_control;

    // Switch the mode and ROWS during each refit; each refit must keep what it started with
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    act_gap_percent = 5;
    obs_gap_percent = 5;
    option_count_check = 1'b1;
    load_case("mode_sequence/step2");
    next_control = case_config[0] | 32'h1;
    load_case("mode_sequence/step1");
    option_mode_write = int'(next_control);
    option_rows_write = 448;
    run_case_loaded();

    load_case("mode_sequence/step3");
    next_control = case_config[0] | 32'h1;
    load_case("mode_sequence/step2");
    option_mode_write = int'(next_control);
    option_rows_write = 16;

    // Write an epoch count of 0, which must count as 1
    if (case_config[5][11:8] == 4'd1) case_config[5][11:8] = 4'd0;
    ready_mode = READY_BURSTS;
    run_case_loaded();

    option_mode_write = -1;
    option_rows_write = -1;
    ready_mode = READY_PULSES;
    load_case("mode_sequence/step3");
    run_case_loaded();
  endtask

  task automatic run_case_loaded();
    int result;
    run_refit(result);
  endtask

  logic [31:0] rows_cases [10] = '{32'd0, 32'd15, 32'd16, 32'd17, 32'd300, 32'd447, 32'd448, 32'd449,
                                   32'h1ff, 32'hffff_fe10};
  logic [31:0] rows_expect [10] = '{32'd16, 32'd16, 32'd16, 32'd17, 32'd300, 32'd447, 32'd448, 32'd448,
                                    32'd448, 32'd16};

  task automatic test_registers();
    logic [31:0] data;
    logic [9:0] address;
    int phase;
    int result;
    logic [9:0] rw_addresses [8];
    logic [31:0] rw_masks [8];
    logic [31:0] rw_fields [8];
    logic [9:0] unmapped [12];

    // Reset values
    $display("%0t registers: reset values", $time);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset");
    reg_expect(ADDR_ROWS, 32'd448, "ROWS reset");
    reg_expect(ADDR_CORR_THRESHOLD, 32'd64, "CORR_THRESHOLD reset");
    reg_expect(ADDR_LMS, 32'h104, "LMS reset");
    reg_expect(ADDR_TIMEOUT, 32'h4000, "TIMEOUT reset");
    reg_expect(ADDR_WINDOW_SELECT, 32'h0, "WINDOW_SELECT reset");
    reg_expect(ADDR_PEAK, 32'h0, "PEAK reset");
    reg_expect(ADDR_GAIN, 32'h0, "GAIN reset");
    reg_expect(ADDR_ALIGNED_RANGE, 32'h0, "ALIGNED_RANGE reset");
    reg_expect(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES reset");
    reg_expect(ADDR_REFIT_COUNT, 32'h0, "REFIT_COUNT reset");
    reg_expect(ADDR_DELTA, 32'd16, "DELTA reset");
    reg_expect(ADDR_DIAG_THRESHOLD, 32'd64, "DIAG_THRESHOLD reset");
    check_coefficients("after reset");

    // Read-write fields
    $display("%0t registers: fields", $time);
    rw_addresses = '{ADDR_CONTROL, ADDR_ROWS, ADDR_DELTA, ADDR_DIAG_THRESHOLD, ADDR_CORR_THRESHOLD,
                     ADDR_LMS, ADDR_TIMEOUT, ADDR_WINDOW_SELECT};
    rw_masks = '{32'h2, 32'h1c0, 32'hffff, 32'hffff, 32'hff, 32'hf0f, 32'hffff, 32'h3};
    rw_fields = '{32'h3, 32'h1ff, 32'hffff, 32'hffff, 32'hff, 32'hf0f, 32'hffff, 32'h3};
    for (int k = 0; k < 8; k++) begin
      // Keep enable clear, so the engine stays idle
      data = k == 0 ? 32'hffff_fffe : 32'hffff_ffff;
      reg_write_word(rw_addresses[k], data);
      reg_expect(rw_addresses[k], rw_masks[k], "all ones written");
      data = k == 0 ? 32'h5a5a_a5a4 : 32'h5a5a_a5a5;
      reg_write_word(rw_addresses[k], data);
      reg_expect(rw_addresses[k], data & rw_fields[k], "pattern written");
      reg_write_word(rw_addresses[k], 32'h0);
      reg_expect(rw_addresses[k], k == 1 ? 32'd16 : 32'h0, "zero written");
    end

    // ROWS clamping
    foreach (rows_cases[k]) begin
      reg_write_word(ADDR_ROWS, rows_cases[k]);
      reg_expect(ADDR_ROWS, rows_expect[k], $sformatf("ROWS with %08h written", rows_cases[k]));
    end

    // Read-only registers ignore writes
    $display("%0t registers: read-only and unmapped", $time);
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    for (int k = 0; k < 5; k++) begin
      reg_write_word(ADDR_PEAK + 10'(k), 32'hffff_ffff);
      reg_expect(ADDR_PEAK + 10'(k), 32'h0, "read-only register after a write");
    end
    for (int k = 0; k < 32; k += 7) begin
      reg_write_word(ADDR_COEFFICIENT + 10'(k), 32'h1234_5678);
    end
    check_coefficients("after writes to COEFFICIENT");

    // Unmapped addresses read 0 and do not alias mapped registers
    unmapped = '{10'h00a, 10'h00f, 10'h015, 10'h03f, 10'h060, 10'h07f, 10'h081, 10'h101,
                 10'h103, 10'h141, 10'h1ff, 10'h021};
    reg_write_word(ADDR_CORR_THRESHOLD, 32'd64);
    reg_write_word(ADDR_ROWS, 32'd448);
    reg_write_word(ADDR_CONTROL, 32'h0);
    for (int k = 0; k < 12; k++) begin
      reg_write_word(unmapped[k], 32'hffff_ffff);
      reg_expect(unmapped[k], 32'h0, "unmapped address");
    end
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    reg_expect(ADDR_ROWS, 32'd448, "ROWS after unmapped writes");
    reg_expect(ADDR_CORR_THRESHOLD, 32'd64, "CORR_THRESHOLD after unmapped writes");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
    check_coefficients("after unmapped writes");

    // A refit fills the memories and changes the store
    load_case("short");
    option_sample_windows = 1'b1;
    run_case_loaded();

    // Windows read 0 while the engine is armed or busy
    $display("%0t registers: windows closed while not idle", $time);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_phase(PHASE_ARMED, 20000.0, "enable");
    for (int select = 0; select < 4; select++) begin
      reg_write_word(ADDR_WINDOW_SELECT, 32'(select));
      for (int k = 0; k < 4; k++) begin
        address = ADDR_WINDOW + 10'(random_range(0, 127));
        reg_read(address, data);
        check_word($sformatf("window %0d read while armed", select), data, 32'h0);
      end
    end
    option_window_probe = 1'b1;
    option_sample_windows = 1'b0;
    run_case_loaded();
    option_window_probe = 1'b0;

    // The store returns to pass-through with a core reset
    $display("%0t registers: store after a core reset", $time);
    pulse_resets(RESET_CORE, "store check");
    check_coefficients("after a core reset");
    reg_expect(ADDR_REFIT_COUNT, 32'h0, "REFIT_COUNT after a core reset");
    reg_expect(ADDR_PEAK, 32'h0, "PEAK after a core reset");
    reg_expect(ADDR_ROWS, 32'd448, "ROWS after a core reset");
  endtask

  task automatic test_errors();
    string names [2];
    int result;
    logic [31:0] data;
    names = '{"end_peak", "noise_only"};

    // Run the alignment errors from a fresh core reset, as the model starts
    // zeros and ill_conditioned run once each further down, after a published refit, where more of their checks bite.
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    option_count_check = 1'b1;
    foreach (names[k]) begin
      pulse_resets(RESET_CORE, {"before ", names[k]});
      run_case(names[k]);
    end
    option_count_check = 1'b0;

    // Time out a capture after a published refit, which must leave the delay, gain and range alone
    $display("%0t errors: capture timeout after a published refit", $time);
    pulse_resets(RESET_CORE, "before short");
    run_case("short");
    load_case("short");
    case_config[6] = 32'd2000;
    case_expect[EXPECT_RESULT] = RESULT_TIMEOUT;
    option_with_observation = 1'b0;
    option_sample_windows = 1'b0;
    run_refit(result);
    option_with_observation = 1'b1;
    option_sample_windows = 1'b1;

    // Stop at refinement, which keeps the store and clears the gain and range
    run_case("zeros");

    // Check that the engine arms again and the next refit matches
    run_case("short");

    // Follow with a narrower aligned range, which must leave the words below it as they were
    option_full_windows = 1'b1;
    run_case("ill_conditioned");
  endtask

  task automatic test_swap();
    int deltas_seen [int];
    int offsets [4];
    int result;

    // Place the frame around the launch of the last word
    frame_mode = FRAMES_PROBE;
    frame_interval_min = 10;
    frame_interval_max = 30;
    offsets = '{1, 0, -1, 2};
    option_sample_windows = 1'b0;
    load_case("short");
    foreach (offsets[k]) begin
      probe_offset = offsets[k];
      run_refit(result);
      deltas_seen[probe_delta] = 1;
      $display("%0t swap: offset %0d gave the last word %0d edges after E1", $time, offsets[k], probe_delta);
    end
    if (!deltas_seen.exists(0)) fail("no refit launched the last word exactly at E1");
    if (!deltas_seen.exists(1)) fail("no refit launched the last word exactly at E2");
    if (!deltas_seen.exists(-1)) fail("no refit launched the last word at E0");

    // Dense frames while the set is incomplete, with random back-pressure
    $display("%0t swap: frames every few cycles under back-pressure", $time);
    frame_mode = FRAMES_PERIODIC;
    frame_interval_min = 1;
    frame_interval_max = 6;
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    run_refit(result);

    // Frames only after the set is complete
    $display("%0t swap: set complete long before the frame", $time);
    frame_interval_min = 400;
    frame_interval_max = 900;
    ready_mode = READY_ALWAYS;
    option_sample_windows = 1'b1;
    run_refit(result);
  endtask

  task automatic partner_reset_status_check(input int which, input int status_bit);
    logic [31:0] data;
    int phase;
    int result;

    // Hold one partner reset long enough to read STATUS inside it
    $display("%0t resets: STATUS bit %0d during%s", $time, status_bit, reset_names(which));
    assert_resets(which);
    #(400.0);
    reg_read(ADDR_STATUS, data);
    if (!data[status_bit]) fail($sformatf("STATUS %08h does not show%s in reset", data, reset_names(which)));
    if (which == RESET_TX) begin
      // A trigger while clk_tx is in reset is not accepted
      start_capture(1'b0);
      #(200.0);
    end
    #(400.0);
    release_resets(which);
    #(600.0);
    reg_read(ADDR_STATUS, data);
    if (data[9:8] != 2'b00) fail($sformatf("STATUS %08h still shows a partner in reset", data));
    wait_streams(60000.0);
    obs_hold = 1'b0;
    wait_phase(PHASE_ARMED, 20000.0, "after a partner reset");
    #(3000.0);
    read_status(phase, result, data);
    if (phase != PHASE_ARMED) fail($sformatf("phase %0d after a trigger during rst_tx_n, expected ARMED", phase));
    check_counts("after a trigger during rst_tx_n");
  endtask

  // Start a refit and pulse a reset at a chosen point; the outcome is checked here
  int          abort_which = 0;
  string       abort_point = "";

  task automatic abort_refit(input int which, input string point);
    abort_which = which;
    abort_point = point;
    call_refit(DO_ABORT_REFIT);
  endtask

  task automatic abort_refit_body();
    int which;
    string point;
    logic [31:0] data;
    logic [31:0] status_word;
    int phase;
    int result;
    int ended;
    int words_before;
    int swaps_before;
    int dropped_before;
    realtime start;

    which = abort_which;
    point = abort_point;
    load_case("short");
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 50000.0, "arm before trigger");
    for (int k = 0; k < 32; k++) begin
      expected_set[k] = store_model[k];
      if (k < 16) expected_set[k] = case_expect[EXPECT_STORE + k];
    end
    publish_allowed = 1'b1;
    swaps_before = swaps_seen;
    dropped_before = sets_dropped;
    if (point == "publish") begin
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      frame_mode = FRAMES_NONE;
    end
    start_capture(1'b1);

    // Reach the point
    case (point)
      "capture": begin
        if ((which & RESET_OBS) != 0) wait (obs_started == obs_requests && obs_sent >= 200);
        else wait (act_started == act_requests && act_sent >= 200);
      end
      "align": begin
        wait_streams(60000.0);
        wait_phase(PHASE_ALIGN, 50000.0, "align");
        #(random_range(1000, 20000) * 1.0);
        read_status(phase, result, status_word);
        if (phase != PHASE_ALIGN) $display("%0t note: phase %0d, not ALIGN, just before the reset", $time, phase);
      end
      default: begin
        wait_streams(60000.0);
        words_before = words_seen;
        start = $realtime;
        while (words_seen < words_before + 8 && $realtime - start < 600000.0) #(1000.0);
        if (words_seen < words_before + 8) fail("publish did not start");
        ready_mode = READY_HOLD;
        #(random_range(50, 400) * 1.0);
      end
    endcase
    if (which == RESET_OBS && point == "publish") cut_requests++;
    pulse_resets(which, {"mid-", point});
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    frame_mode = FRAMES_PERIODIC;
    wait_streams(60000.0);
    obs_hold = 1'b0;

    // Check the outcome
    if ((which & RESET_CORE) != 0) begin
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");
      check_counts("after a core reset");
      check_coefficients("after a core reset");
    end else begin
      wait_refit_end(ended_model, 600000.0, 1'b0, RESULT_PARTNER_RESET, ended);
      read_status(phase, result, status_word);
      if (result != RESULT_PARTNER_RESET) fail($sformatf("refit cut by%s mid-%s ended with result %0d, expected 6",
                                                          reset_names(which), point, result));
      ended_model++;
      check_counts($sformatf("after%s mid-%s", reset_names(which), point));
      if (point != "capture") begin
        note_alignment();
        peak_model = case_expect[EXPECT_PEAK];
        gain_model = case_expect[EXPECT_GAIN];
        range_model = case_expect[EXPECT_RANGE];
        reg_expect(ADDR_PEAK, peak_model, "PEAK after a partner reset");
        reg_expect(ADDR_GAIN, gain_model, "GAIN after a partner reset");
        reg_expect(ADDR_ALIGNED_RANGE, range_model, "ALIGNED_RANGE after a partner reset");
      end
      if (point == "publish") begin
        for (int k = 0; k < 16; k++) store_model[k] = case_expect[EXPECT_STORE + k];
      end
      check_coefficients($sformatf("after%s mid-%s", reset_names(which), point));
    end
    if (point == "publish" && which != RESET_OBS && sets_dropped == dropped_before) begin
      fail($sformatf("publish was not cut short by%s", reset_names(which)));
    end
    #(3000.0);
    if (swaps_seen != swaps_before) fail($sformatf("swap after a publish cut by%s", reset_names(which)));
    publish_allowed = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int status;

    // Each reset alone in mid-capture, each followed by a capture that must be complete and fresh
    option_sample_windows = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    abort_refit(RESET_TX, "capture");
    fresh_capture_check("after rst_tx_n in mid-capture");
    abort_refit(RESET_OBS, "capture");
    fresh_capture_check("after rst_obs_n in mid-capture");
    abort_refit(RESET_CORE, "capture");
    fresh_capture_check("after rst_core_n in mid-capture");

    // Each reset alone in mid-align and mid-publish
    abort_refit(RESET_CORE, "align");
    abort_refit(RESET_TX, "align");
    abort_refit(RESET_OBS, "align");
    abort_refit(RESET_TX, "publish");
    abort_refit(RESET_OBS, "publish");
    abort_refit(RESET_CORE, "publish");

    // rst_reg_n alone in mid-access
    $display("%0t resets: rst_reg_n during a write", $time);
    reg_write_word(ADDR_TIMEOUT, 32'h1111);
    fork
      begin
        reg_access(1'b1, ADDR_TIMEOUT, 32'h2222, data, status);
        if (status != 2 && status != 0) fail("write cut by rst_reg_n neither completed nor was cut");
      end
      begin
        repeat (2) @(posedge clk_reg);
        #(3.0);
        assert_resets(RESET_REG);
      end
    join
    #(RESET_NS - 3.0);
    release_resets(RESET_REG);
    reg_read(ADDR_TIMEOUT, data);
    if (data != 32'h1111 && data != 32'h2222) fail($sformatf("TIMEOUT is %08h after a write cut by rst_reg_n", data));

    // A request while clk_reg is in reset is not accepted
    $display("%0t resets: request while rst_reg_n is asserted", $time);
    assert_resets(RESET_REG);
    @(posedge clk_reg);
    reg_write <= 1'b1;
    reg_addr <= ADDR_TIMEOUT;
    reg_wdata <= 32'h3333;
    reg_req <= 1'b1;
    repeat (6) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) fail("reg_ack while rst_reg_n is asserted");
    end
    reg_req <= 1'b0;
    #(RESET_NS - 150.0);
    release_resets(RESET_REG);
    reg_read(ADDR_TIMEOUT, data);
    if (data == 32'h3333) fail("write accepted while rst_reg_n was asserted");

    // STATUS shows a partner in reset, and the tap takes no trigger in reset
    control_model = 32'h1;
    reg_write_word(ADDR_CONTROL, control_model);
    wait_phase(PHASE_ARMED, 20000.0, "before the partner reset checks");
    partner_reset_status_check(RESET_TX, 8);
    partner_reset_status_check(RESET_OBS, 9);

    // All resets together from a random point of a refit
    $display("%0t resets: all together from a random state", $time);
    load_case("short");
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 50000.0, "arm");
    publish_allowed = 1'b1;
    for (int k = 0; k < 32; k++) expected_set[k] = k < 16 ? case_expect[EXPECT_STORE + k] : store_model[k];
    ready_mode = READY_BURSTS;
    start_capture(1'b1);
    #(random_range(100, 330000) * 1.0);
    pulse_resets(RESET_ALL, "random state");
    wait_streams(60000.0);
    obs_hold = 1'b0;
    publish_allowed = 1'b0;
    check_registers_after_reset();
    run_case("short");
  endtask

  task automatic check_registers_after_reset();
    call_refit(DO_REGISTERS_AFTER_RESET);
  endtask

  task automatic check_registers_after_reset_body();
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_REFIT_COUNT, 32'h0, "REFIT_COUNT after reset");
    reg_expect(ADDR_ROWS, 32'd448, "ROWS after reset");
    reg_expect(ADDR_PEAK, 32'h0, "PEAK after reset");
    check_coefficients("after reset");
  endtask

  // Capture distinct data and check through the window that both buffers hold exactly it
  int          capture_checks = 0;
  string       fresh_where = "";

  task automatic fresh_capture_check(input string where);
    fresh_where = where;
    call_refit(DO_FRESH_CAPTURE);
  endtask

  task automatic fresh_capture_check_body();
    string where;
    logic [31:0] data;
    logic [31:0] status_word;
    int phase;
    int result;
    where = fresh_where;
    capture_checks++;
    load_case("short");
    for (int k = 0; k < 512; k++) begin
      act_samples[k] = {16'(capture_checks * 613 + k), 16'(k ^ 16'h5a5a)};
      obs_samples[k] = {16'(capture_checks * 419 + k) ^ 16'h8000, 16'(~k)};
    end
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 60000.0, {"arm for a fresh capture ", where});

    // Start the observation samples after the actuator samples, so that an early completion shows as a phase change
    obs_delay = 400;
    start_capture(1'b1);
    while (obs_served != obs_requests) begin
      read_status(phase, result, status_word);
      if (obs_served != obs_requests && phase != PHASE_CAPTURE && act_served == act_requests) begin
        fail($sformatf("phase %0d before the observation samples ended (%s)", phase, where));
        break;
      end
    end
    obs_delay = 12;
    wait_streams(60000.0);
    obs_hold = 1'b0;
    wait_phase(PHASE_ALIGN, 30000.0, {"capture complete ", where});

    // Stop the refit with a core reset and read the buffers back
    assert_resets(RESET_CORE);
    #(RESET_NS);
    release_resets(RESET_CORE);
    reset_model_state();
    check_window(WINDOW_ACTUATOR, 1'b0, 0, 511);
    check_window(WINDOW_OBSERVATION, 1'b0, 0, 511);
    reg_write_word(ADDR_WINDOW_SELECT, 32'h0);
  endtask

  // Outcome of a refit that a partner reset may or may not have caught
  string       partner_where = "";
  bit          partner_may_be_lost = 1'b0;
  bit          partner_allow_timeout = 1'b0;

  task automatic expect_partner_outcome(input string where, input bit may_be_lost, input bit allow_timeout = 1'b0);
    partner_where = where;
    partner_may_be_lost = may_be_lost;
    partner_allow_timeout = allow_timeout;
    call_check(DO_PARTNER_OUTCOME);
  endtask

  task automatic expect_partner_outcome_body();
    string where;
    bit may_be_lost;
    logic [31:0] data;
    logic [31:0] status_word;
    int ended;
    int phase;
    int result;
    realtime start;
    where = partner_where;
    may_be_lost = partner_may_be_lost;
    start = $realtime;
    forever begin
      reg_read(ADDR_REFIT_COUNT, data);
      read_status(phase, result, status_word);
      if (int'(data[15:0]) != ended_model) break;
      if (may_be_lost && phase == PHASE_ARMED && $realtime - start > 4000.0) break;
      if ($realtime - start > 500000.0) begin
        fail($sformatf("refit did not end after a reset %s, STATUS %08h", where, status_word));
        break;
      end
      #(500.0);
    end
    ended = int'(data[15:0]);
    if (ended == ended_model + 1) begin
      if (result != RESULT_PARTNER_RESET && !(partner_allow_timeout && result == RESULT_TIMEOUT)) begin
        fail($sformatf("result %0d after a reset %s, expected 6", result, where));
      end
      if (result == RESULT_TIMEOUT) $display("%0t crossing: %s ended with a capture timeout", $time, where);
      ended_model++;
    end else if (ended != ended_model || !may_be_lost) begin
      fail($sformatf("refits ended is %0d after a reset %s, expected %0d", ended, where, ended_model + 1));
    end
  endtask

  task automatic test_crossing_resets();
    string where;
    realtime edge_time;
    int timeout_cycles;
    logic [31:0] status_word;
    int phase;
    int result;
    logic followed_to_end;
    followed_to_end = 1'b0;

    option_sample_windows = 1'b0;
    load_case("short");
    publish_allowed = 1'b0;
    fresh_capture_check("at the start");

    // Capture start, rst_obs_n stepped over clk_obs cycles after the trigger
    for (int step = 0; step < 6; step++) begin
      where = $sformatf("rst_obs_n %0d clk_obs cycles after the trigger", step);
      load_case("short");
      write_config(1'b1);
      wait_phase(PHASE_ARMED, 60000.0, where);
      start_capture(1'b0);
      wait (trigger_count == act_requests);
      @(posedge clk_tx);
      repeat (step) @(posedge clk_obs);
      #(1.0);
      pulse_resets(RESET_OBS, where);
      wait_streams(60000.0);
      obs_hold = 1'b0;
      expect_partner_outcome(where, 1'b0);
      fresh_capture_check(where);
    end

    // Capture start, rst_tx_n stepped over clk_tx cycles around the trigger
    for (int step = -1; step < 4; step++) begin
      where = $sformatf("rst_tx_n %0d clk_tx cycles after the trigger", step);
      load_case("short");
      write_config(1'b1);
      wait_phase(PHASE_ARMED, 60000.0, where);
      start_capture(1'b1);
      wait (trigger_count == act_requests);
      if (step < 0) begin
        #(1.0);
      end else begin
        repeat (step + 1) @(posedge clk_tx);
        #(1.0);
      end
      pulse_resets(RESET_TX, where);
      wait_streams(60000.0);
      obs_hold = 1'b0;
      expect_partner_outcome(where, 1'b1);
      fresh_capture_check(where);
    end

    // Observation completion, rst_obs_n stepped over clk_obs cycles after the last sample
    for (int step = 0; step < 6; step++) begin
      where = $sformatf("rst_obs_n %0d clk_obs cycles after the last sample", step);
      load_case("short");
      write_config(1'b1);
      wait_phase(PHASE_ARMED, 60000.0, where);
      start_capture(1'b1);
      wait (obs_started == obs_requests && obs_sent == 512);
      repeat (step + 1) @(posedge clk_obs);
      #(1.0);
      pulse_resets(RESET_OBS, where);
      wait_streams(60000.0);
      obs_hold = 1'b0;

      // Follow the first refit that took its capture to its end, and cut later ones short
      #(2000.0);
      read_status(phase, result, status_word);
      if (phase == PHASE_ALIGN && followed_to_end) begin
        pulse_resets(RESET_CORE, "to cut a refit short");
      end else begin
        if (phase == PHASE_ALIGN) followed_to_end = 1'b1;
        expect_partner_outcome(where, 1'b0);
      end
      fresh_capture_check(where);
    end

    // Observation completion, rst_core_n stepped over clk_core cycles after the last sample
    for (int step = 0; step < 10; step++) begin
      where = $sformatf("rst_core_n %0d clk_core cycles after the last observation sample", step);
      load_case("short");
      write_config(1'b1);
      wait_phase(PHASE_ARMED, 60000.0, where);
      start_capture(1'b1);
      wait (obs_started == obs_requests && obs_sent == 512);
      @(posedge clk_obs);
      repeat (step) @(posedge clk_core);
      #(1.0);
      pulse_resets(RESET_CORE, where);
      wait_streams(60000.0);
      obs_hold = 1'b0;
      check_registers_after_reset();
      fresh_capture_check(where);
    end

    // Cancellation after a capture timeout, rst_obs_n stepped over clk_obs cycles
    timeout_cycles = 1500;
    for (int step = -2; step < 5; step++) begin
      where = $sformatf("rst_obs_n %0d clk_obs cycles after the capture timeout", step);
      load_case("short");
      case_config[6] = 32'(timeout_cycles);
      write_config(1'b1);
      wait_phase(PHASE_ARMED, 60000.0, where);
      start_capture(1'b0);
      wait (trigger_count == act_requests);
      edge_time = trigger_time + (timeout_cycles + 4) * core_period;
      if (edge_time > $realtime) #(edge_time - $realtime);
      @(posedge clk_obs);
      repeat (step + 2) @(posedge clk_obs);
      #(1.0);
      pulse_resets(RESET_OBS, where);
      wait_streams(60000.0);
      obs_hold = 1'b0;
      expect_partner_outcome(where, 1'b0, 1'b1);
      fresh_capture_check(where);
    end

    // Register handshake, rst_reg_n stepped over clk_reg cycles of a write
    for (int step = 0; step < 8; step++) begin
      logic [31:0] data;
      int status;
      where = $sformatf("rst_reg_n %0d clk_reg cycles into a write", step);
      reg_write_word(ADDR_DELTA, 32'h0101);
      fork
        reg_access(1'b1, ADDR_DELTA, 32'(16'h0200 + step), data, status);
        begin
          @(posedge clk_reg);
          repeat (step) @(posedge clk_reg);
          #(2.0);
          $display("%0t reset: rst_reg_n, %s", $time, where);
          assert_resets(RESET_REG);
        end
      join
      #(RESET_NS - 2.0);
      release_resets(RESET_REG);
      reg_read(ADDR_DELTA, data);
      if (data != 32'h0101 && data != 32'(16'h0200 + step)) begin
        fail($sformatf("DELTA is %08h after %s", data, where));
      end
      reg_write_word(ADDR_DELTA, 32'h0303);
      reg_expect(ADDR_DELTA, 32'h0303, {"DELTA write after ", where});
    end

    // Register handshake, rst_core_n stepped over clk_core cycles of a write and a read
    for (int step = 0; step < 24; step++) begin
      logic [31:0] data;
      int status;
      logic write;
      write = step % 2 == 0;
      where = $sformatf("rst_core_n %0d clk_core cycles into a %s", step / 2, write ? "write" : "read");
      reg_write_word(ADDR_TIMEOUT, 32'h0777);
      fork
        reg_access(write, ADDR_TIMEOUT, 32'h0999, data, status);
        begin
          @(posedge clk_reg);
          repeat (step / 2) @(posedge clk_core);
          #(1.0);
          $display("%0t reset: rst_core_n, %s", $time, where);
          assert_resets(RESET_CORE);
          #(RESET_NS);
          release_resets(RESET_CORE);
        end
      join
      reset_model_state();
      if (status != 0) fail($sformatf("access not acknowledged after %s", where));
      if (!write && data != 32'h0777 && data != 32'h4000) fail($sformatf("read gave %08h after %s", data, where));
      reg_read(ADDR_TIMEOUT, data);
      if (write && data != 32'h0999 && data != 32'h4000) fail($sformatf("TIMEOUT is %08h after %s", data, where));
      if (!write && data != 32'h4000) fail($sformatf("TIMEOUT is %08h after %s", data, where));
    end

    // A full refit at the end must match the model
    load_case("short");
    run_case_loaded();
  endtask

  task automatic test_obs_stall();
    logic [31:0] status_word;
    int phase;
    int result;
    int ended;

    // Stop clk_obs in mid-capture, so that the capture times out
    $display("%0t obs_stall: clk_obs stopped in mid-capture", $time);
    load_case("short");
    case_config[6] = 32'd4000;
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 50000.0, "arm");
    start_capture(1'b1);
    wait (obs_started == obs_requests && obs_sent >= 200);
    obs_clock_on = 1'b0;
    expect_timeout_in_cancel("clk_obs stopped in mid-capture");

    // A second trigger in CANCEL is ignored
    $display("%0t obs_stall: second trigger while clk_obs is stopped", $time);
    for (int k = 0; k < 512; k++) act_samples[k] = 32'h3c3c_0000 | k;
    act_requests++;
    #(4000.0 * core_period + 20000.0);
    read_status(phase, result, status_word);
    if (phase != PHASE_CANCEL) fail($sformatf("phase %0d after a second trigger with clk_obs stopped", phase));
    check_counts("after a second trigger with clk_obs stopped");

    // Resume clk_obs; the late samples of the old capture must not be taken for the next one
    $display("%0t obs_stall: clk_obs resumes", $time);
    obs_clock_on = 1'b1;
    wait_streams(60000.0);
    obs_hold = 1'b0;
    wait_phase(PHASE_ARMED, 20000.0, "arm after clk_obs resumes");
    obs_gap_percent = 20;
    act_gap_percent = 15;
    option_full_windows = 1'b1;
    run_case("short");
    option_full_windows = 1'b0;

    // Stop clk_obs at the trigger and restart it while the capture waits; the late capture is refused
    $display("%0t obs_stall: clk_obs restarted 2 us after the trigger", $time);
    load_case("short");
    case_config[6] = 32'd4000;
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 50000.0, "arm");
    obs_clock_on = 1'b0;
    #(100.0);
    start_capture(1'b1);
    wait (trigger_count == act_requests);
    #(2000.0);
    obs_clock_on = 1'b1;
    wait_refit_end(ended_model, 200000.0, 1'b0, RESULT_TIMEOUT, ended);
    read_status(phase, result, status_word);
    if (result != RESULT_TIMEOUT) fail($sformatf("result %0d after an observation start 2 us late, expected 5", result));
    ended_model++;
    check_counts("after a late observation start");
    wait_streams(60000.0);
    obs_hold = 1'b0;
    wait_phase(PHASE_ARMED, 20000.0, "arm after a late observation start");

    // Stop clk_obs before the trigger, then leave CANCEL through rst_obs_n
    $display("%0t obs_stall: clk_obs stopped before the trigger", $time);
    load_case("short");
    case_config[6] = 32'd4000;
    write_config(1'b1);
    wait_phase(PHASE_ARMED, 50000.0, "arm");
    obs_clock_on = 1'b0;
    #(100.0);
    start_capture(1'b1);
    expect_timeout_in_cancel("clk_obs stopped before the trigger");
    $display("%0t obs_stall: rst_obs_n while clk_obs is stopped", $time);
    assert_resets(RESET_OBS);
    #(1000.0);
    read_status(phase, result, status_word);
    if (phase == PHASE_CANCEL) fail("phase CANCEL kept after rst_obs_n was asserted");
    obs_clock_on = 1'b1;
    #(RESET_NS);
    release_resets(RESET_OBS);
    wait_streams(60000.0);
    obs_hold = 1'b0;
    check_counts("after rst_obs_n with clk_obs stopped");
    run_case("short");
  endtask

  // Wait for a capture timeout with clk_obs stopped, which must leave the engine in CANCEL
  task automatic expect_timeout_in_cancel(input string where);
    logic [31:0] status_word;
    int phase;
    int result;
    int ended;
    wait_refit_end(ended_model, 200000.0, 1'b0, RESULT_TIMEOUT, ended);
    read_status(phase, result, status_word);
    if (result != RESULT_TIMEOUT) fail($sformatf("result %0d with %s, expected 5", result, where));
    ended_model++;
    check_counts({"after the capture timeout with ", where});
    #(2000.0);
    read_status(phase, result, status_word);
    if (phase != PHASE_CANCEL) fail($sformatf("phase %0d after a timeout with %s, expected CANCEL", phase, where));
  endtask

  task automatic test_core_reset_access();
    logic [31:0] data;
    int status;
    realtime released;

    // A read issued during a core reset is held and answered after it
    $display("%0t core_reset_access: read held by a core reset", $time);
    reg_write_word(ADDR_ROWS, 32'd100);
    assert_resets(RESET_CORE);
    released = 1.0e9;
    #(20.0);
    fork
      begin
        reg_access(1'b0, ADDR_ROWS, '0, data, status);
        if (reg_ack_rise_time < released) fail("register read acknowledged while rst_core_n was asserted");
        check_word("ROWS read during a core reset", data, 32'd448);
      end
      begin
        #(RESET_NS - 20.0);
        released = $realtime;
        release_resets(RESET_CORE);
      end
    join
    reset_model_state();

    // A write issued during a core reset lands after it
    $display("%0t core_reset_access: write held by a core reset", $time);
    assert_resets(RESET_CORE);
    released = 1.0e9;
    #(30.0);
    fork
      begin
        reg_access(1'b1, ADDR_ROWS, 32'd200, data, status);
        if (reg_ack_rise_time < released) fail("register write acknowledged while rst_core_n was asserted");
      end
      begin
        #(RESET_NS - 30.0);
        released = $realtime;
        release_resets(RESET_CORE);
      end
    join
    reg_expect(ADDR_ROWS, 32'd200, "ROWS written during a core reset");

    // Accesses in flight at each point of the handshake
    for (int step = 0; step < 12; step++) begin
      logic write;
      write = step % 2 == 1;
      reg_write_word(ADDR_LMS, 32'h0305);
      fork
        reg_access(write, ADDR_LMS, 32'h0a0b, data, status);
        begin
          @(posedge clk_reg);
          #(step * 9.0 + 1.0);
          assert_resets(RESET_CORE);
          #(RESET_NS);
          release_resets(RESET_CORE);
        end
      join
      if (status != 0) fail($sformatf("access %0d not acknowledged after a core reset", step));
      if (!write && data != 32'h0305 && data != 32'h0104) fail($sformatf("LMS read %08h in flight over a core reset", data));
      reg_read(ADDR_LMS, data);
      if (write && data != 32'h0a0b && data != 32'h0104) fail($sformatf("LMS is %08h after a write in flight over a core reset", data));
    end
    reset_model_state();

    // Check that a refit still matches the model
    run_case("short");
  endtask

  task automatic test_random();
    int seeds;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    for (int draw = 0; draw < seeds; draw++) begin
      // Restart the draws from the next seed
      if (draw > 0) begin
        random_state = 32'(seed + draw) * 32'h9e37_79b9 + 32'h7f4a_7c15;
        if (random_state == 0) random_state = 1;
        $display("%0t random: draws of seed %0d", $time, seed + draw);
      end
      test_random_draw();
    end
  endtask

  task automatic test_random_draw();
    string names [6];
    string points [3];
    int pick;
    names = '{"short", "short", "end_peak", "noise_only", "ill_conditioned", "zeros"};
    points = '{"capture", "align", "publish"};
    obs_period = 16.667 * (1.0 + (random_range(0, 60) - 30) / 10000.0);
    for (int round = 0; round < 4; round++) begin
      ready_mode = random_range(0, 3);
      ready_percent = random_range(10, 100);
      frame_mode = FRAMES_PERIODIC;
      frame_interval_min = random_range(1, 20);
      frame_interval_max = frame_interval_min + random_range(0, 200);
      act_gap_percent = random_range(0, 40);
      obs_gap_percent = random_range(0, 40);
      act_with_sample = random_range(0, 1) == 1;
      act_extra_trigger = random_range(0, 1) == 1 ? random_range(1, 511) : -1;
      option_sample_windows = random_range(0, 1) == 1;
      pick = random_range(0, 5);
      $display("%0t random: round %0d, case %s, ready %0d/%0d%%, frames %0d..%0d, gaps %0d%%/%0d%%",
               $time, round, names[pick], ready_mode, ready_percent, frame_interval_min, frame_interval_max,
               act_gap_percent, obs_gap_percent);
      run_case(names[pick]);

      // Follow with one reset alone, in a refit or with the engine at rest
      case (random_range(0, 6))
        0: abort_refit(RESET_TX, points[random_range(0, 2)]);
        1: abort_refit(RESET_OBS, points[random_range(0, 2)]);
        2: abort_refit(RESET_CORE, points[random_range(0, 2)]);
        3: pulse_resets(RESET_TX, "random");
        4: pulse_resets(RESET_OBS, "random");
        5: pulse_resets(RESET_REG, "random");
        default: begin
          pulse_resets(RESET_CORE, "random");
          check_registers_after_reset();
        end
      endcase
    end
    act_with_sample = 1'b0;
    run_case("short");
  endtask

  // Test mode: every domain on clk_test, resets straight from their pins, memories disabled
  task automatic test_test_clock();
    logic [31:0] data;
    logic [9:0] rw_addresses [8];
    logic [31:0] rw_fields [8];
    int words_before;

    // Read the reset values through the register port
    $display("%0t test_clock: registers on clk_test", $time);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL reset in test mode");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset in test mode");
    reg_expect(ADDR_ROWS, 32'd448, "ROWS reset in test mode");
    reg_expect(ADDR_LMS, 32'h104, "LMS reset in test mode");
    reg_expect(ADDR_TIMEOUT, 32'h4000, "TIMEOUT reset in test mode");
    reg_expect(ADDR_REFIT_COUNT, 32'h0, "REFIT_COUNT reset in test mode");
    check_coefficients("after reset in test mode");

    // Write and read back every read-write field
    rw_addresses = '{ADDR_CONTROL, ADDR_ROWS, ADDR_DELTA, ADDR_DIAG_THRESHOLD, ADDR_CORR_THRESHOLD,
                     ADDR_LMS, ADDR_TIMEOUT, ADDR_WINDOW_SELECT};
    rw_fields = '{32'h2, 32'h1ff, 32'hffff, 32'hffff, 32'hff, 32'hf0f, 32'hffff, 32'h3};
    for (int k = 0; k < 8; k++) begin
      data = 32'h5a5a_a5a4 | (k == 0 ? 32'h0 : 32'h1);
      reg_write_word(rw_addresses[k], data);
      reg_expect(rw_addresses[k], data & rw_fields[k], "pattern written in test mode");
    end
    foreach (rows_cases[k]) begin
      reg_write_word(ADDR_ROWS, rows_cases[k]);
      reg_expect(ADDR_ROWS, rows_expect[k], $sformatf("ROWS with %08h written in test mode", rows_cases[k]));
    end
    reg_write_word(ADDR_CONTROL, 32'h0);
    reg_write_word(ADDR_CORR_THRESHOLD, 32'd64);
    reg_write_word(ADDR_LMS, 32'h104);
    reg_write_word(ADDR_TIMEOUT, 32'h4000);
    reg_write_word(ADDR_WINDOW_SELECT, 32'h0);

    // Show the clk_tx and clk_obs domains in reset, each from its pin
    $display("%0t test_clock: partner resets", $time);
    for (int which = RESET_TX; which <= RESET_OBS; which *= 2) begin
      assert_resets(which);
      #(RESET_NS);
      reg_read(ADDR_STATUS, data);
      check_word($sformatf("STATUS during%s in test mode", reset_names(which)), data & 32'h300,
                 which == RESET_TX ? 32'h100 : 32'h200);
      release_resets(which);
      #(RESET_NS);
      reg_read(ADDR_STATUS, data);
      check_word($sformatf("STATUS after%s in test mode", reset_names(which)), data, 32'h0);
    end

    // Capture through both taps, which must complete and move the engine on to ALIGN
    $display("%0t test_clock: capture", $time);
    load_case("short");
    words_before = words_seen;
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_phase(PHASE_ARMED, 5000.0, "enable in test mode");
    start_capture(1'b1);
    #(20.0 * TEST_CLOCK_NS);
    reg_read(ADDR_STATUS, data);
    check_word("phase during a capture in test mode", data & 32'hf, PHASE_CAPTURE);
    wait_streams(60000.0);
    obs_hold = 1'b0;
    wait_phase(PHASE_ALIGN, 5000.0, "capture end in test mode");

    // Abandon the refit with a core reset, which must leave the reset values and nothing shown
    reg_write_word(ADDR_CONTROL, 32'h0);
    pulse_resets(RESET_CORE, "test mode");
    check_registers_after_reset();
    if (words_seen != words_before) fail("coefficient words shown in test mode");
  endtask

  // Poll PEAK, GAIN and ALIGNED_RANGE through ALIGN in back-to-back refits
  // The second refit starts from non-zero values, so that a register cleared during ALIGN shows.
  task automatic test_align_registers();
    int result;
    option_align_poll = 1'b1;
    option_sample_windows = 1'b0;
    load_case("short");
    for (int refit = 1; refit <= 2; refit++) begin
      run_refit(result);
      $display("%0t align_registers: refit %0d, %0d reads of PEAK, GAIN and ALIGNED_RANGE, %0d in ALIGN, %0d wrong",
               $time, refit, poll_reads, poll_align_reads, poll_wrong_reads);
      if (poll_align_reads == 0) fail($sformatf("no read in ALIGN during refit %0d", refit));
    end
    option_align_poll = 1'b0;
  endtask

  // Time of the last swap sampled
  realtime     swap_time = 0;

  always @(posedge clk_tx) begin
    if (coef_swap === 1'b1) swap_time = $realtime;
  end

  // Step the fall of rst_tx_n over the clk_tx cycles around the swap
  // Edges are counted from F, the edge that launches word 0. With coef_ready always high, word 31 leaves
  // at F+31, and the frame launched when word 29 is seen makes F+31 its E1 and F+32 its E2. rst_tx_n is
  // sampled at the first edge after its fall and reaches the port's registers at the next one.
  task automatic test_swap_reset();
    int cycles [7];
    real fractions [7];
    string where;
    string seen;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status_word;
    logic post_filter;
    realtime word_time;
    real tx_period;
    int phase;
    int result;
    int ended;
    int swaps_before;
    int published;
    bit swapped;

    cycles = '{29, 30, 30, 30, 31, 32, 33};
    fractions = '{0.5, 0.05, 0.5, 0.95, 0.5, 0.5, 0.5};
    tx_period = 2.0 * core_period;
    ready_mode = READY_ALWAYS;
    frame_mode = FRAMES_AT_WORD;
    frame_word = 29;
    option_sample_windows = 1'b0;
    load_case("short");
    post_filter = case_config[0][1];
    foreach (cycles[k]) begin
      where = $sformatf("rst_tx_n falling %0.2f of a cycle after F+%0d", fractions[k], cycles[k]);

      // Arm, expecting the case's half of the set
      write_config(1'b1);
      wait_phase(PHASE_ARMED, 50000.0, where);
      reg_read(ADDR_REFIT_COUNT, count_before);
      for (int n = 0; n < 32; n++) begin
        expected_set[n] = (n >= 16) == post_filter ? case_expect[EXPECT_STORE + n] : store_model[n];
      end
      publish_allowed = 1'b1;
      swaps_before = swaps_seen;

      // Find F at the first word seen, then assert rst_tx_n inside the chosen cycle
      start_capture(1'b1);
      @(posedge clk_tx iff coef_valid === 1'b1);
      word_time = $realtime - tx_period;
      repeat (cycles[k] - 1) @(posedge clk_tx);
      #(fractions[k] * tx_period);
      pulse_resets(RESET_TX, where);
      wait_streams(60000.0);
      obs_hold = 1'b0;

      // Require a swap with result 1, or no swap with result 6
      wait_refit_end(ended_model, 600000.0, post_filter, RESULT_PARTNER_RESET, ended);
      read_status(phase, result, status_word);
      reg_read(ADDR_REFIT_COUNT, count_after);
      swapped = swaps_seen != swaps_before;
      published = int'(count_after[31:16]) - int'(count_before[31:16]);
      seen = swapped ? $sformatf("swap seen at F+%0d", int'((swap_time - word_time) / tx_period)) : "no swap seen";
      $display("%0t swap_reset: %s: %s, result %0d, refits published %0d to %0d", $time, where, seen, result,
               count_before[31:16], count_after[31:16]);
      if (swapped && (result != RESULT_PUBLISHED || published != 1)) begin
        fail($sformatf("%s with %s, but result %0d and %0d refits published", seen, where, result, published));
      end
      if (!swapped && (result != RESULT_PARTNER_RESET || published != 0)) begin
        fail($sformatf("%s with %s, but result %0d and %0d refits published", seen, where, result, published));
      end
      ended_model++;
      if (result == RESULT_PUBLISHED) published_model++;
      check_counts(where);
      for (int n = 0; n < 32; n++) store_model[n] = expected_set[n];
      publish_allowed = 1'b0;
    end
    check_coefficients("after the rst_tx_n steps");
  endtask

  // Run each test from a process of its own, which keeps each one's code apart
  // A run may name several tests joined by '+', which then run one after another in that order
  string       test_list [$];
  logic        test_started = 1'b0;
  int          tests_finished = 0;

  function automatic int test_position(input string name);
    foreach (test_list[k]) begin
      if (test_list[k] == name) return k;
    end
    return -1;
  endfunction

  function automatic void split_test_names(input string text, output string names [$]);
    int first;
    names.delete();
    first = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == "+") begin
        names.push_back(text.substr(first, k - 1));
        first = k + 1;
      end
    end
  endfunction

  initial begin : run_workload
    int position;
    wait (test_started);
    position = test_position("workload");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_workload();
      tests_finished++;
    end
  end

  initial begin : run_short
    int position;
    wait (test_started);
    position = test_position("short");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_short();
      tests_finished++;
    end
  end

  initial begin : run_mode_sequence
    int position;
    wait (test_started);
    position = test_position("mode_sequence");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_mode_sequence();
      tests_finished++;
    end
  end

  initial begin : run_registers
    int position;
    wait (test_started);
    position = test_position("registers");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_registers();
      tests_finished++;
    end
  end

  initial begin : run_errors
    int position;
    wait (test_started);
    position = test_position("errors");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_errors();
      tests_finished++;
    end
  end

  initial begin : run_swap
    int position;
    wait (test_started);
    position = test_position("swap");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_swap();
      tests_finished++;
    end
  end

  initial begin : run_resets
    int position;
    wait (test_started);
    position = test_position("resets");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_resets();
      tests_finished++;
    end
  end

  initial begin : run_crossing_resets
    int position;
    wait (test_started);
    position = test_position("crossing_resets");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_crossing_resets();
      tests_finished++;
    end
  end

  initial begin : run_obs_stall
    int position;
    wait (test_started);
    position = test_position("obs_stall");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_obs_stall();
      tests_finished++;
    end
  end

  initial begin : run_core_reset_access
    int position;
    wait (test_started);
    position = test_position("core_reset_access");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_core_reset_access();
      tests_finished++;
    end
  end

  initial begin : run_test_clock
    int position;
    wait (test_started);
    position = test_position("test_clock");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_test_clock();
      tests_finished++;
    end
  end

  initial begin : run_random
    int position;
    wait (test_started);
    position = test_position("random");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_random();
      tests_finished++;
    end
  end

  initial begin : run_align_registers
    int position;
    wait (test_started);
    position = test_position("align_registers");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_align_registers();
      tests_finished++;
    end
  end

  initial begin : run_swap_reset
    int position;
    wait (test_started);
    position = test_position("swap_reset");
    if (position >= 0) begin
      wait (tests_finished == position);
      test_swap_reset();
      tests_finished++;
    end
  end

  // Procedure servers

  // Every task call is inlined when the bench is built, so each long procedure runs once in a server
  // process and its callers only post a request. Checks serve refits, so they have a server of their own.
  localparam int DO_WAIT_PHASE = 1;
  localparam int DO_WRITE_CONFIG = 2;
  localparam int DO_CHECK_COEFFICIENTS = 3;
  localparam int DO_CHECK_WINDOW = 4;
  localparam int DO_WAIT_REFIT_END = 5;
  localparam int DO_PARTNER_OUTCOME = 6;
  localparam int DO_RUN_REFIT = 11;
  localparam int DO_ABORT_REFIT = 12;
  localparam int DO_FRESH_CAPTURE = 13;
  localparam int DO_REGISTERS_AFTER_RESET = 14;

  int          check_code = 0;
  int          check_requests = 0;
  int          check_done = 0;
  int          refit_code = 0;
  int          refit_requests = 0;
  int          refit_done = 0;

  task automatic call_check(input int code);
    if (check_requests != check_done) fail("bench overlapped two checks");
    check_code = code;
    check_requests++;
    wait (check_done == check_requests);
  endtask

  task automatic call_refit(input int code);
    if (refit_requests != refit_done) fail("bench overlapped two refits");
    refit_code = code;
    refit_requests++;
    wait (refit_done == refit_requests);
  endtask

  initial begin : check_server
    forever begin
      wait (check_requests != check_done);
      case (check_code)
        DO_WAIT_PHASE: wait_phase_body();
        DO_WRITE_CONFIG: write_config_body();
        DO_CHECK_COEFFICIENTS: check_coefficients_body();
        DO_CHECK_WINDOW: check_window_body();
        DO_WAIT_REFIT_END: wait_refit_end_body();
        DO_PARTNER_OUTCOME: expect_partner_outcome_body();
        default: fail($sformatf("unknown check %0d", check_code));
      endcase
      check_done = check_requests;
    end
  end

  initial begin : refit_server
    forever begin
      wait (refit_requests != refit_done);
      case (refit_code)
        DO_RUN_REFIT: run_refit_body();
        DO_ABORT_REFIT: abort_refit_body();
        DO_FRESH_CAPTURE: fresh_capture_check_body();
        DO_REGISTERS_AFTER_RESET: check_registers_after_reset_body();
        default: fail($sformatf("unknown procedure %0d", refit_code));
      endcase
      refit_done = refit_requests;
    end
  end

  // Main

  initial begin : error_limit
    wait (errors + actuator_errors > 60);
    $display("%0t too many errors, stopping", $time);
    finish_bench();
  end

  initial begin : watchdog
    wait (settings_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) random_state = 1;
    actuator_seed = seed + 17;
    obs_phase = 0.5 + random_range(0, 16000) / 1000.0;
    reg_phase = 0.3 + random_range(0, 24000) / 1000.0;
    for (int k = 0; k < 32; k++) expected_set[k] = '0;
    for (int k = 0; k < 512; k++) begin
      act_samples[k] = '0;
      obs_samples[k] = '0;
    end
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_obs phase %0.3f ns, clk_reg phase %0.3f ns",
             test_name, seed, core_period, obs_phase, reg_phase);
    test_mode = test_name == "test_clock";
    settings_done = 1'b1;

    power_up();

    // Check the names, then run the tests in turn
    split_test_names(test_name, test_list);
    foreach (test_list[k]) begin
      if (!(test_list[k] inside {"workload", "short", "mode_sequence", "registers", "errors", "swap", "resets",
                                 "crossing_resets", "obs_stall", "core_reset_access", "random", "test_clock",
                                 "align_registers", "swap_reset"})) begin
        fail($sformatf("unknown test %s", test_list[k]));
        test_list.delete();
        break;
      end
      if (test_position(test_list[k]) != k) begin
        fail($sformatf("test %s named twice", test_list[k]));
        test_list.delete();
        break;
      end
    end
    if (test_list.size() > 1 && test_position("test_clock") >= 0) begin
      fail("test_clock runs in test mode and must run alone");
      test_list.delete();
    end
    test_started = 1'b1;
    wait (tests_finished == test_list.size());
    #(2000.0);
    finish_bench();
  end

endmodule
