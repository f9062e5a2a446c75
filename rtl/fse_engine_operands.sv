module fse_engine_operands
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic e3_load,
  input  logic [5:0][BANKS-1:0] e3_select,
  input  logic [BANKS-1:0][LANES-1:0] read_data,

  output logic [5:0][LANES-1:0] e4_operand
);

  logic [5:0][LANES-1:0] selected;
  logic operand_clk;

  // a bank left idle reads as unknown, so every bank is masked by its select
  for (genvar o = 0; o < 6; o++) begin : g_operand
    logic [BANKS-1:0] select;
    logic [LANES-1:0] value;

    assign select = e3_select[o];

    always_comb begin
      value = '0;
      for (int b = 0; b < BANKS; b++) begin
        value = value | ({LANES{select[b]}} & read_data[b]);
      end
    end

    assign selected[o] = value;
  end

  fse_clock_gate u_gate (
    .clk(clk),
    .enable(e3_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    e4_operand <= selected;
  end

endmodule
