// Four-state reset check

`timescale 1ns / 1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_obs = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_test = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic        rst_reg_n = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic [5:0]  coef_index;
  logic [15:0] coef_i;
  logic [15:0] coef_q;
  logic        coef_valid;
  logic        coef_swap;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [15:0] scan_out;

  int          failures = 0;

  nahanni_dpd dut (.*);

  // Run the clocks, clk_tx on every second clk_core edge
  always #4.1665 clk_core = ~clk_core;
  always @(posedge clk_core) clk_tx <= ~clk_tx;
  always #8.3335 clk_obs = ~clk_obs;
  always #12.5 clk_reg = ~clk_reg;

  // Check the control outputs at every edge of their clock once the resets are over
  task automatic check_known(input string clock_name);
    // Test each signal alone, since Icarus misjudges $isunknown of a concatenation
    if ($isunknown(coef_valid) || $isunknown(coef_swap)) begin
      failures++;
      $display("FAIL %t %s: coef_valid %b coef_swap %b", $time, clock_name, coef_valid, coef_swap);
    end
    if (coef_valid && ($isunknown(coef_index) || $isunknown(coef_i) || $isunknown(coef_q))) begin
      failures++;
      $display("FAIL %t %s: a shown coefficient is unknown", $time, clock_name);
    end
    if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))) begin
      failures++;
      $display("FAIL %t %s: reg_ack %b reg_rdata %h", $time, clock_name, reg_ack, reg_rdata);
    end
    if ($isunknown(scan_out)) begin
      failures++;
      $display("FAIL %t %s: scan_out %h", $time, clock_name, scan_out);
    end
  endtask

  logic checking = 1'b0;
  always @(posedge clk_tx) if (checking) check_known("clk_tx");
  always @(posedge clk_reg) if (checking) check_known("clk_reg");

  `include "reset_registers.svh"

  // Count a domain's unknown registers with a reset value
  task automatic check_reset_registers(input string domain, input string when);
    int unknown;
    unknown = unknown_reset_registers(domain);
    if (unknown != 0) begin
      failures++;
      $display("FAIL %t %s: %0d registers with a reset are unknown %s", $time, domain, unknown, when);
    end else begin
      $display("reset_x: %s registers with a reset known %s", domain, when);
    end
  endtask

  // Expect each domain's registers known after the edges its synchronizer takes
  // The pins start low without a falling edge, so the asynchronous synchronizers
  // clear only at their first clock edge.
  initial begin
    fork
      begin
        repeat (2) @(posedge clk_core);
        #1 check_reset_registers("core", "after two clk_core edges");
      end
      begin
        repeat (2) @(posedge clk_tx);
        #1 check_reset_registers("tx", "after two clk_tx edges");
      end
      begin
        @(posedge clk_obs);
        #1 check_reset_registers("obs", "after one clk_obs edge");
      end
      begin
        @(posedge clk_reg);
        #1 check_reset_registers("reg", "after one clk_reg edge");
      end
    join
  end

  // Read one register through the four-phase port
  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    data = reg_rdata;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // Stop a run that hangs on the register port
  initial begin
    #100000;
    $display("reset_x: FAIL, watchdog at %t", $time);
    $finish;
  end

  initial begin
    logic [31:0] value;
    int          reset_ns;

    // Hold every reset for its minimum length with the clocks running
    // +reset_ns shortens it, to show the checks failing.
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 200;
    $display("reset_x: resets low for %0d ns", reset_ns);
    #(reset_ns - 1);

    // Check that every reset still holds its domain just before the release
    if (dut.core_rst_n !== 1'b0 || dut.tx_rst_n !== 1'b0 || dut.obs_rst_n !== 1'b0 || dut.reg_rst_n !== 1'b0) begin
      failures++;
      $display("FAIL %t internal resets core %b tx %b obs %b reg %b", $time,
               dut.core_rst_n, dut.tx_rst_n, dut.obs_rst_n, dut.reg_rst_n);
    end
    check_reset_registers("core", "at the release");
    check_reset_registers("tx", "at the release");
    check_reset_registers("obs", "at the release");
    check_reset_registers("reg", "at the release");
    #1;
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_reg_n = 1'b1;

    // Let the synchronizers release, then check every output edge
    #200;
    checking = 1'b1;
    $display("reset_x: checking control outputs from %t", $time);
    read_register(10'h000, value);
    $display("reset_x: ID reads %h", value);
    if (value !== 32'h4450_0100) begin
      failures++;
      $display("FAIL ID reads %h", value);
    end
    read_register(10'h002, value);
    $display("reset_x: STATUS reads %h", value);
    if ($isunknown(value)) begin
      failures++;
      $display("FAIL STATUS reads %h", value);
    end
    #2000;

    if (failures == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL, %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
