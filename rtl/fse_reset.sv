module fse_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic unit_rst_n,
  output logic west_rst_n,
  output logic south_rst_n
);

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // one copy for the top's units and one near each engine arm, kept apart in synthesis, all releasing on
  // the same edge so that instr_ready rises only once the engines are out of reset.
  (* keep *)
  always_ff @(posedge clk) begin
    unit_rst_n <= port_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n <= port_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    south_rst_n <= port_rst_n;
  end

endmodule
