`timescale 1ns/1ps

module fse_top_xcheck_tb;

  import fse_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int READY_WAIT = 8;
  localparam int DONE_WAIT = 64;
  localparam int IDLE_CYCLES = 32;

  logic clk = 0;
  logic rst_n = 0;
  logic instr_valid = 0;
  logic instr_ready;
  logic [127:0] instr_data = '0;
  logic result_valid;
  logic result_ready = 0;
  logic [63:0] result_data;
  logic status_busy;
  logic status_done;
  logic status_error;
  logic [12:0] status_detected;
  logic [12:0] status_undetected;
  logic [17:0] status_pattern;
  logic scan_en = 0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  fse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .instr_valid(instr_valid),
    .instr_ready(instr_ready),
    .instr_data(instr_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_error(status_error),
    .status_detected(status_detected),
    .status_undetected(status_undetected),
    .status_pattern(status_pattern),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int failures = 0;
  bit checking = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // outputs are sampled half a cycle after the edge, where the inputs also change
  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK FAIL cycle %0d: %s is %h", cycle, name, value);
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("instr_ready", 64'(instr_ready));
    expect_known("result_valid", 64'(result_valid));
    expect_known("status_busy", 64'(status_busy));
    expect_known("status_done", 64'(status_done));
    expect_known("status_error", 64'(status_error));
    expect_known("status_detected", 64'(status_detected));
    expect_known("status_undetected", 64'(status_undetected));
    expect_known("status_pattern", 64'(status_pattern));
    if (result_valid === 1'b1) begin
      expect_known("result_data", result_data);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  task automatic send(logic [127:0] packet, string name);
    instr_valid = 1;
    instr_data = packet;
    do begin
      @(posedge clk);
    end while (instr_ready !== 1'b1);
    @(negedge clk);
    instr_valid = 0;
    instr_data = '0;
    $display("cycle %0d: %s accepted", cycle, name);
  endtask

  logic [127:0] config_packet;

  // instr_ready and result_valid are low from the third cycle of a reset
  initial begin
    for (int edges = 1; edges <= RESET_CYCLES; edges++) begin
      @(negedge clk);
      if (edges >= 2 && (instr_ready !== 1'b0 || result_valid !== 1'b0)) begin
        failures++;
        $display("XCHECK FAIL cycle %0d: instr_ready %b, result_valid %b in reset", cycle, instr_ready, result_valid);
      end
    end
    rst_n = 1;
    checking = 1;
    $display("cycle %0d: reset released after %0d cycles", cycle, RESET_CYCLES);
    if (status_busy !== 1'b0 || status_done !== 1'b0 || status_error !== 1'b0 || status_detected !== '0 ||
        status_undetected !== '0 || status_pattern !== '0 || result_valid !== 1'b0) begin
      failures++;
      $display("XCHECK FAIL cycle %0d: status and result_valid are not zero at the end of reset", cycle);
    end
    result_ready = 1;

    repeat (READY_WAIT) begin
      if (instr_ready !== 1'b1) begin
        @(negedge clk);
      end
    end
    if (instr_ready !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL cycle %0d: instr_ready is %b %0d cycles after reset", cycle, instr_ready, READY_WAIT);
    end

    // a NOP, then CONFIG start with no faults, which ends the campaign a few cycles later
    send({OP_NOP, 124'd0}, "NOP");
    config_packet = '0;
    config_packet[127:124] = OP_CONFIG;
    config_packet[15:0] = 16'd1;
    config_packet[28:16] = 13'd0;
    config_packet[29] = 1'b1;
    send(config_packet, "CONFIG start, fault count 0");
    repeat (DONE_WAIT) begin
      if (status_done !== 1'b1) begin
        @(negedge clk);
      end
    end
    if (status_done !== 1'b1 || status_busy !== 1'b0) begin
      failures++;
      $display("XCHECK FAIL cycle %0d: status_done %b, status_busy %b after the empty campaign", cycle, status_done,
               status_busy);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    if (failures == 0) begin
      $display("XCHECK PASS fse_top, %0d cycles", cycle);
    end else begin
      $fatal(1, "XCHECK FAIL fse_top, %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "XCHECK FAIL watchdog at cycle %0d", cycle);
  end

endmodule
