module fse_engine_slot
  import fse_pkg::*;
(
  input  logic [LANES-1:0] operand_a,
  input  logic [LANES-1:0] operand_b,
  input  logic [LANES-1:0] operand_c,
  input  logic [7:0] truth_table,
  input  logic observe,
  input  logic [LANES-1:1] force_a,
  input  logic [LANES-1:1] force_b,
  input  logic [LANES-1:1] force_c,
  input  logic [LANES-1:1] force_output,
  input  logic [LANES-1:1] polarity,

  output logic [LANES-1:0] result,
  output logic [LANES-1:1] difference
);

  logic [LANES-1:0] a;
  logic [LANES-1:0] b;
  logic [LANES-1:0] c;
  logic [LANES-1:0] value;

  // operand forcing
  assign a = {(force_a & polarity) | (~force_a & operand_a[LANES-1:1]), operand_a[0]};
  assign b = {(force_b & polarity) | (~force_b & operand_b[LANES-1:1]), operand_b[0]};
  assign c = {(force_c & polarity) | (~force_c & operand_c[LANES-1:1]), operand_c[0]};

  // a mux tree keeps a constant table known when its operands are not
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] by_c;
    logic [1:0] by_b;

    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign by_c[i] = c[l] ? truth_table[2*i+1] : truth_table[2*i];
    end

    assign by_b[0] = b[l] ? by_c[1] : by_c[0];
    assign by_b[1] = b[l] ? by_c[3] : by_c[2];
    assign value[l] = a[l] ? by_b[1] : by_b[0];
  end

  // output forcing and compare with the good lane
  assign result = {(force_output & polarity) | (~force_output & value[LANES-1:1]), value[0]};
  assign difference = {(LANES-1){observe}} & (result[LANES-1:1] ^ {(LANES-1){result[0]}});

endmodule
