`timescale 1ns/1ps

module fse_engine_xcheck_tb;

  import fse_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 32;

  logic clk = 0;
  logic rst_n = 0;
  logic bcast_valid = 0;
  logic [127:0] bcast_data = '0;
  logic load_valid = 0;
  logic [5:0] load_lane = '0;
  logic [FAULT_BITS-1:0] load_fault = '0;
  logic [GATE_BITS-1:0] load_gate = '0;
  logic [1:0] load_pin = '0;
  logic load_polarity = 0;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready = 0;
  logic scan_en = 0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  fse_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .load_valid(load_valid),
    .load_lane(load_lane),
    .load_fault(load_fault),
    .load_gate(load_gate),
    .load_pin(load_pin),
    .load_polarity(load_polarity),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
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
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(rec_valid) || (rec_valid === 1'b1 && $isunknown(rec_data))) begin
        failures++;
        if (failures <= 20) begin
          $display("XCHECK FAIL cycle %0d: rec_valid %b, rec_data %h", cycle, rec_valid, rec_data);
        end
      end
    end
  end

  task automatic send(logic [127:0] packet, string name);
    bcast_valid = 1;
    bcast_data = packet;
    @(negedge clk);
    bcast_valid = 0;
    bcast_data = '0;
    $display("cycle %0d: %s sent", cycle, name);
  endtask

  logic [127:0] config_packet;

  // rec_valid is low from the first edge of a reset
  initial begin
    for (int edges = 1; edges <= RESET_CYCLES; edges++) begin
      @(negedge clk);
      if (rec_valid !== 1'b0) begin
        failures++;
        $display("XCHECK FAIL cycle %0d: rec_valid %b in reset", cycle, rec_valid);
      end
    end
    rst_n = 1;
    checking = 1;
    $display("cycle %0d: reset released after %0d cycles", cycle, RESET_CYCLES);
    if (rec_valid !== 1'b0) begin
      failures++;
      $display("XCHECK FAIL cycle %0d: rec_valid is %b at the end of reset", cycle, rec_valid);
    end
    rec_ready = 1;

    send({OP_NOP, 124'd0}, "NOP");
    config_packet = '0;
    config_packet[127:124] = OP_CONFIG;
    config_packet[15:0] = 16'd1;
    config_packet[28:16] = 13'd0;
    config_packet[29] = 1'b1;
    send(config_packet, "CONFIG start, fault count 0");
    repeat (IDLE_CYCLES) @(negedge clk);

    if (failures == 0) begin
      $display("XCHECK PASS fse_engine, %0d cycles", cycle);
    end else begin
      $fatal(1, "XCHECK FAIL fse_engine, %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "XCHECK FAIL watchdog at cycle %0d", cycle);
  end

endmodule
