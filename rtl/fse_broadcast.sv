module fse_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         packet_valid,
  input  logic [127:0] packet_data,
  output logic         west_valid,
  output logic [127:0] west_data,
  output logic         south_valid,
  output logic [127:0] south_data
);

  // one copy per arm is placed toward its engines, so the 300 um run to the far arm is not shared, and
  // keep stops synthesis from merging the copies back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= packet_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_data <= packet_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= packet_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    south_data <= packet_data;
  end

endmodule
