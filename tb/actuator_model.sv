// Actuator model for the coefficient port

`timescale 1ns/1ps

module actuator_model (
  input  logic        clk_tx,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,
  input  logic [5:0]  coef_index,
  input  logic [15:0] coef_i,
  input  logic [15:0] coef_q,
  input  logic        coef_valid,
  input  logic        coef_swap,
  output logic        coef_ready,
  output logic        act_frame,

  input  logic        checking,
  input  int          seed,
  input  int          ready_mode,
  input  int          ready_percent,
  input  int          frame_mode,
  input  int          frame_interval_min,
  input  int          frame_interval_max,
  input  int          probe_offset,
  input  int          frame_word,
  input  int          cut_requests,
  input  logic        publish_allowed,
  input  logic [31:0] expected_set [32],

  output int          words_seen,
  output int          sets_completed,
  output int          sets_matched,
  output int          swaps_seen,
  output int          frames_sent,
  output int          sets_dropped,
  output int          errors,
  output int          probe_delta
);

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_PULSES = 3;

  // Frame patterns
  localparam int FRAMES_NONE = 0;
  localparam int FRAMES_PERIODIC = 1;
  localparam int FRAMES_PROBE = 2;
  localparam int FRAMES_AT_WORD = 3;

  // Probe states
  localparam int PROBE_WAIT = 0;
  localparam int PROBE_SCHEDULED = 1;
  localparam int PROBE_AWAIT_WORD = 2;
  localparam int PROBE_DONE = 3;

  // Accept words already under way at the first two clk_tx edges after a reset's assertion,
  // because both resets assert on the clock through two stages.
  localparam int RESET_GRACE = 3;

  longint      edge_count = 0;
  int unsigned random_state = 1;
  logic [3:0]  ready_history = '0;

  logic [31:0] words [32];
  int          next_index = 0;
  logic        set_complete = 1'b0;
  logic        set_cut = 1'b0;
  longint      last_word_seen_edge = -1;
  longint      swap_due_edge = -1;
  logic        swap_optional = 1'b0;
  longint      frame_queue [$];
  longint      next_frame_edge = 0;

  longint      grace_end_edge = -1;
  logic        grace_pending = 1'b0;
  logic        reset_event = 1'b0;
  int          cuts_taken = 0;

  int          burst_left = 0;
  logic        burst_level = 1'b1;
  int          pulse_phase = 0;
  int          probe_state = PROBE_WAIT;
  longint      probe_ready_edge = -1;
  longint      probe_frame_edge = -1;

  initial begin
    coef_ready = 1'b0;
    act_frame = 1'b0;
    words_seen = 0;
    sets_completed = 0;
    sets_matched = 0;
    swaps_seen = 0;
    frames_sent = 0;
    sets_dropped = 0;
    errors = 0;
    probe_delta = 0;
    for (int k = 0; k < 32; k++) words[k] = '0;
  end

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

  task automatic fail(string text);
    errors++;
    $display("%0t BENCH FAIL coefficient port: %s", $time, text);
  endtask

  task automatic drop_set(string why);
    if (next_index != 0 || set_complete) begin
      sets_dropped++;
      $display("%0t actuator: set dropped after word %0d (%s)", $time, next_index == 0 ? 31 : next_index - 1, why);
    end
    next_index = 0;
    set_complete = 1'b0;
    set_cut = 1'b0;
  endtask

  // Note reset assertions, which stop any publish in flight
  always @(negedge rst_tx_n or negedge rst_core_n) reset_event = 1'b1;

  initial begin
    wait (seed != 0);
    random_state = seed ^ 32'h5bd1_e995;
    if (random_state == 0) random_state = 1;
  end

  always @(posedge clk_tx) begin
    logic ready_next;
    logic frame_next;
    logic in_reset;

    edge_count++;
    ready_history = {ready_history[2:0], coef_ready};
    in_reset = !rst_tx_n || !rst_core_n;

    // Start the grace period of a reset
    if (reset_event) begin
      reset_event = 1'b0;
      if (!grace_pending) grace_end_edge = edge_count + longint'(RESET_GRACE - 1);
      grace_pending = 1'b1;
      if (swap_due_edge >= 0) swap_optional = 1'b1;
    end

    // Mark the set in flight as cut short by a partner reset
    if (cut_requests != cuts_taken) begin
      cuts_taken = cut_requests;
      set_cut = next_index != 0 || set_complete;
      if (swap_due_edge >= 0) swap_optional = 1'b1;
      if (set_complete) drop_set("partner reset");
    end

    if (checking) begin
      // Check control outputs for unknowns
      if ($isunknown(coef_valid) || $isunknown(coef_swap)) begin
        fail("coef_valid or coef_swap is unknown");
      end

      // Check the outputs while a reset is asserted
      if (in_reset && !grace_pending && (coef_valid === 1'b1 || coef_swap === 1'b1)) begin
        fail("coef_valid or coef_swap high while rst_tx_n or rst_core_n is asserted");
      end

      // Check the words shown
      if (coef_valid === 1'b1) begin
        words_seen++;
        if ($isunknown({coef_index, coef_i, coef_q})) begin
          fail($sformatf("unknown bits in word index %0d", coef_index));
        end
        if (ready_history[2] !== 1'b1) begin
          fail($sformatf("word %0d launched although coef_ready was low at the edge before its launch", coef_index));
        end
        if (!publish_allowed) begin
          fail($sformatf("word %0d shown while no publish is expected", coef_index));
        end
        if (set_complete) begin
          fail($sformatf("word %0d shown before the previous set was swapped", coef_index));
          drop_set("new word");
        end
        if (set_cut && coef_index == 6'd0 && next_index != 0) begin
          drop_set("partner reset");
        end
        if (coef_index != next_index[5:0]) begin
          fail($sformatf("word index %0d where %0d was due", coef_index, next_index));
        end
        if (coef_index < 32) begin
          words[coef_index[4:0]] = {coef_i, coef_q};
        end
        next_index = int'(coef_index) + 1;
        last_word_seen_edge = edge_count;

        // Record the set at its last word
        if (next_index >= 32) begin
          logic match;
          sets_completed++;
          match = 1'b1;
          for (int k = 0; k < 32; k++) begin
            if (words[k] !== expected_set[k]) begin
              match = 1'b0;
              fail($sformatf("published word %0d is %08h, expected %08h", k, words[k], expected_set[k]));
            end
          end
          if (match) sets_matched++;
          $display("%0t actuator: set %0d complete at edge %0d", $time, sets_completed, edge_count);
          next_index = 0;
          set_complete = 1'b1;
          if (set_cut) drop_set("partner reset");
          if (probe_state == PROBE_AWAIT_WORD) begin
            probe_delta = int'((edge_count - 1) - (probe_frame_edge + 1));
            probe_state = PROBE_DONE;
            $display("%0t actuator: probe frame at edge %0d, last word launched %0d edges after E1",
                     $time, probe_frame_edge, probe_delta);
          end
        end
      end

      // Check the swap against its frame
      if (coef_swap === 1'b1) begin
        swaps_seen++;
        if (edge_count == swap_due_edge) begin
          $display("%0t actuator: swap %0d at edge %0d", $time, swaps_seen, edge_count);
        end else begin
          fail($sformatf("swap seen at edge %0d, due at %0d (-1: none due)", edge_count, swap_due_edge));
        end
        swap_due_edge = -1;
        swap_optional = 1'b0;
      end else if (swap_due_edge >= 0 && edge_count >= swap_due_edge) begin
        if (!swap_optional) begin
          fail($sformatf("no swap at edge %0d, three edges after its frame", swap_due_edge));
        end
        swap_due_edge = -1;
        swap_optional = 1'b0;
      end
    end

    // Drop a set cut short by a reset once the grace has passed
    if (grace_pending && edge_count >= grace_end_edge) begin
      grace_pending = 1'b0;
      drop_set("reset");
      frame_queue.delete();
      swap_due_edge = -1;
      swap_optional = 1'b0;
      if (probe_state != PROBE_WAIT) probe_state = PROBE_DONE;
    end

    // Decide the swap of a frame launched two edges ago, now that E1's view of the set is known
    while (frame_queue.size() > 0 && frame_queue[0] + 2 <= edge_count) begin
      longint frame_edge;
      frame_edge = frame_queue.pop_front();
      if (frame_edge + 2 == edge_count && set_complete && !set_cut && swap_due_edge < 0
          && last_word_seen_edge <= frame_edge + 2) begin
        swap_due_edge = frame_edge + 3;
        swap_optional = grace_pending;
        set_complete = 1'b0;
      end
      if (probe_state == PROBE_SCHEDULED && frame_edge == probe_frame_edge) begin
        if (next_index == 0 && (set_complete || swap_due_edge == frame_edge + 3)) begin
          probe_delta = int'((last_word_seen_edge - 1) - (frame_edge + 1));
          probe_state = PROBE_DONE;
          $display("%0t actuator: probe frame at edge %0d, last word launched %0d edges after E1",
                   $time, frame_edge, probe_delta);
        end else begin
          probe_state = PROBE_AWAIT_WORD;
        end
      end
    end

    // Schedule the probe around the last word
    if (frame_mode != FRAMES_PROBE) begin
      probe_state = PROBE_WAIT;
    end else if (probe_state == PROBE_WAIT && next_index == 31 && !set_complete) begin
      probe_ready_edge = edge_count + 5;
      probe_frame_edge = probe_ready_edge + longint'(probe_offset);
      probe_state = PROBE_SCHEDULED;
    end else if (probe_state == PROBE_DONE && next_index == 0 && !set_complete && swap_due_edge < 0) begin
      probe_state = PROBE_WAIT;
    end

    // Drive coef_ready, present at the next edge
    case (frame_mode == FRAMES_PROBE ? READY_PULSES : ready_mode)
      READY_ALWAYS: ready_next = 1'b1;
      READY_RANDOM: ready_next = random_range(0, 99) < ready_percent;
      READY_BURSTS: begin
        if (burst_left <= 0) begin
          burst_level = !burst_level;
          burst_left = random_range(1, 8);
        end
        burst_left--;
        ready_next = burst_level;
      end
      READY_PULSES: begin
        pulse_phase = (pulse_phase + 1) % 3;
        ready_next = pulse_phase == 0;
      end
      default: ready_next = 1'b0;
    endcase
    if (probe_state == PROBE_SCHEDULED && edge_count + 1 <= probe_ready_edge) begin
      ready_next = edge_count + 1 == probe_ready_edge;
    end
    coef_ready <= ready_next;

    // Drive act_frame, launched at this edge
    frame_next = 1'b0;
    if (frame_mode == FRAMES_PROBE) begin
      if (probe_state == PROBE_SCHEDULED && edge_count == probe_frame_edge) begin
        frame_next = 1'b1;
      end else if (probe_state == PROBE_DONE && edge_count >= next_frame_edge) begin
        frame_next = 1'b1;
      end
    end else if (frame_mode == FRAMES_PERIODIC && edge_count >= next_frame_edge) begin
      frame_next = 1'b1;
    end else if (frame_mode == FRAMES_AT_WORD && coef_valid === 1'b1 && int'(coef_index) == frame_word) begin
      frame_next = 1'b1;
    end
    if (frame_next) begin
      frame_queue.push_back(edge_count);
      frames_sent++;
      if (!(probe_state == PROBE_SCHEDULED && edge_count == probe_frame_edge)) begin
        next_frame_edge = edge_count + longint'(random_range(frame_interval_min, frame_interval_max));
      end
    end
    act_frame <= frame_next;
  end

endmodule
