`timescale 1ns/1ps

module fse_scan_tb #(
  parameter bit TOP_LEVEL = 0
);

  import fse_pkg::*;

  localparam int PORTS = TOP_LEVEL ? SCAN_PORTS : ENGINE_SCAN_CHAINS;
  localparam int PATTERN_LENGTH = 176;

  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // every other input is held at 0 while the chains shift
  if (TOP_LEVEL) begin : top_level
    fse_top dut (
      .clk(clk),
      .rst_n(rst_n),
      .instr_valid(1'b0),
      .instr_ready(),
      .instr_data(128'd0),
      .result_valid(),
      .result_ready(1'b0),
      .result_data(),
      .status_busy(),
      .status_done(),
      .status_error(),
      .status_detected(),
      .status_undetected(),
      .status_pattern(),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : engine_level
    fse_engine dut (
      .clk(clk),
      .rst_n(rst_n),
      .bcast_valid(1'b0),
      .bcast_data(128'd0),
      .load_valid(1'b0),
      .load_lane(6'd0),
      .load_fault(12'd0),
      .load_gate(16'd0),
      .load_pin(2'd0),
      .load_polarity(1'b0),
      .rec_valid(),
      .rec_data(),
      .rec_ready(1'b0),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  always #5 clk = ~clk;

  // The top's flow times scan_en as a ten-cycle path at the core clock, so no clock edge may come
  // sooner than that after it changes.
  localparam realtime SCAN_EN_SETTLE = 10 * 0.9375;
  realtime scan_en_changed = -1000.0;
  realtime scan_en_delay = 0.1;
  int scan_en_violations = 0;

  always @(scan_en) begin
    if ($realtime > 0) begin
      scan_en_changed = $realtime;
    end
  end

  always @(posedge clk) begin
    if ($realtime - scan_en_changed < SCAN_EN_SETTLE) begin
      scan_en_violations++;
      $error("SCAN FAIL clock edge %.3f ns after a change of scan_en", $realtime - scan_en_changed);
    end
  end

  // flush, a walking one, alternating bits, pairs, ones, then bits that differ between chains
  function automatic logic pattern(int chain, int step);
    logic [31:0] mixed;
    if (step < 16 || (step > 16 && step < 32)) begin
      return 1'b0;
    end
    if (step == 16) begin
      return 1'b1;
    end
    if (step < 64) begin
      return step[0];
    end
    if (step < 96) begin
      return step[1];
    end
    if (step < 112) begin
      return 1'b1;
    end
    mixed = step * 32'd2654435761 + chain * 32'd40503;
    return mixed[19] ^ mixed[7];
  endfunction

  int lengths[PORTS];
  int inverted[PORTS];
  int checked[PORTS];
  int mismatches[PORTS];
  int first_mismatch[PORTS];
  int longest = 0;
  int failures = 0;
  string chain_path;
  int chain_file;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE");
    end
    chain_file = $fopen(chain_path, "r");
    if (chain_file == 0) begin
      $fatal(1, "SCAN FAIL cannot open %s", chain_path);
    end
    for (int port = 0; port < PORTS; port++) begin
      if ($fscanf(chain_file, "%d %d", lengths[port], inverted[port]) != 2) begin
        $fatal(1, "SCAN FAIL %s has no line for scan port %0d", chain_path, port);
      end
      longest = lengths[port] > longest ? lengths[port] : longest;
      first_mismatch[port] = -1;
    end
    $fclose(chain_file);

    // sample the bit shifted out, then present the next one
    for (int step = 0; step < longest + PATTERN_LENGTH; step++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        if (step >= lengths[port] && step < lengths[port] + PATTERN_LENGTH) begin
          expected = pattern(port, step - lengths[port]) ^ (inverted[port] != 0);
          checked[port]++;
          if (scan_out[port] !== expected) begin
            mismatches[port]++;
            if (first_mismatch[port] < 0) begin
              first_mismatch[port] = step;
            end
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        scan_in[port] = step < PATTERN_LENGTH ? pattern(port, step) : 1'b0;
      end
    end

    $display("%-8s %7s %9s %8s %11s %15s", "chain", "flops", "inverted", "checked", "mismatches", "first mismatch");
    for (int port = 0; port < PORTS; port++) begin
      $display("%-8d %7d %9d %8d %11d %15d", port, lengths[port], inverted[port], checked[port], mismatches[port],
               first_mismatch[port]);
      if (mismatches[port] != 0 || checked[port] != PATTERN_LENGTH) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failures, PORTS);
    end

    // one capture edge, with scan_en changed just after the edges around it
    if ($value$plusargs("scan_en_delay=%f", scan_en_delay)) begin
      $display("scan_en changes %.3f ns after an edge", scan_en_delay);
    end
    @(posedge clk);
    #(scan_en_delay) scan_en = 0;
    @(posedge clk);
    #(scan_en_delay) scan_en = 1;
    @(posedge clk);
    @(posedge clk);
    if (scan_en_violations != 0) begin
      $fatal(1, "SCAN FAIL %0d clock edges too soon after a change of scan_en", scan_en_violations);
    end
    $display("SCAN PASS %0d chains, %0d shift cycles", PORTS, longest + PATTERN_LENGTH);
    $finish;
  end

endmodule
