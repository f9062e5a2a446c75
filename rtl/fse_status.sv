module fse_status
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    campaign_end,
  input  logic                    begin_valid,
  input  logic [PATTERN_BITS-1:0] begin_pattern,
  input  logic                    error_valid,
  input  logic                    record_valid,
  input  logic [1:0]              record_status,
  output logic                    status_busy,
  output logic                    status_done,
  output logic                    status_error,
  output logic [12:0]             status_detected,
  output logic [12:0]             status_undetected,
  output logic [PATTERN_BITS-1:0] status_pattern
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_detected <= '0;
      status_undetected <= '0;
      status_pattern <= '0;
    end else begin
      if (start) begin
        status_busy <= 1'b1;
        status_done <= 1'b0;
        status_detected <= '0;
        status_undetected <= '0;
      end else begin
        if (campaign_end) begin
          status_busy <= 1'b0;
          status_done <= 1'b1;
        end
        if (record_valid && record_status == STATUS_DETECTED) begin
          status_detected <= status_detected + 1'b1;
        end
        if (record_valid && record_status == STATUS_UNDETECTED) begin
          status_undetected <= status_undetected + 1'b1;
        end
      end
      if (error_valid) begin
        status_error <= 1'b1;
      end
      if (begin_valid) begin
        status_pattern <= begin_pattern;
      end
    end
  end

endmodule
