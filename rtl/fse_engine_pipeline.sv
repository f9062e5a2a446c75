module fse_engine_pipeline
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic packet_valid,
  input  logic [3:0] packet_opcode,
  input  logic [2*SLOT_BITS-1:0] packet_fields,

  output logic e1_gate,
  output logic e1_begin,
  output logic e1_config,
  output logic [COUNT_BITS-1:0] e1_count,
  output logic [5:0][ADDR_BITS-1:0] e1_operand,
  output logic [5:0] e1_request,
  output logic [GATE_BITS-2:0] gate_pair,

  output logic e2_valid,
  output logic e3_valid,
  output logic e3_gate,
  output logic e4_valid,
  output logic e4_begin,
  output logic e4_end,
  output logic [PATTERN_BITS-1:0] e4_argument,
  output logic [1:0] e4_write_valid,
  output logic [1:0] e4_observe,
  output logic [1:0][7:0] e4_table,
  output logic [1:0][ADDR_BITS-1:0] e4_destination
);

  localparam int DESTINATION_LSB = PATTERN_BITS;
  localparam int TABLE_LSB = DESTINATION_LSB + ADDR_BITS;
  localparam int OBSERVE_LSB = TABLE_LSB + 16;
  localparam int VALID_LSB = OBSERVE_LSB + 2;
  localparam int CARRY_BITS = VALID_LSB + 2;

  logic e1_end;
  logic e4_gate;
  logic [CARRY_BITS-1:0] e1_carry;
  logic [CARRY_BITS-1:0] e2_carry;
  logic [CARRY_BITS-1:0] e3_carry;
  logic [CARRY_BITS-1:0] e4_carry;
  logic e2_gate;
  logic e2_begin;
  logic e2_end;
  logic e3_begin;
  logic e3_end;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;

  // decode
  assign e1_gate = packet_valid && packet_opcode == OP_GATE;
  assign e1_begin = packet_valid && packet_opcode == OP_BEGIN;
  assign e1_end = packet_valid && packet_opcode == OP_END;
  assign e1_config = packet_valid && packet_opcode == OP_CONFIG;
  assign e1_count = packet_fields[COUNT_BITS-1:0];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    localparam int BASE = s * SLOT_BITS;

    assign e1_request[3*s+:3] = {3{e1_gate & packet_fields[BASE+SLOT_VALID]}};
    assign e1_operand[3*s] = packet_fields[BASE+SLOT_A_LSB+:ADDR_BITS];
    assign e1_operand[3*s+1] = packet_fields[BASE+SLOT_B_LSB+:ADDR_BITS];
    assign e1_operand[3*s+2] = packet_fields[BASE+SLOT_C_LSB+:ADDR_BITS];
  end

  // gate index counter, in pairs of slots
  always_ff @(posedge clk) begin
    if (!rst_n || e1_begin) begin
      gate_pair <= '0;
    end else if (e1_gate) begin
      gate_pair <= gate_pair + 1'b1;
    end
  end

  // the low bits hold slot 0's destination for GATE and the pattern number for BEGIN
  assign e1_carry = {
    packet_fields[SLOT_BITS+SLOT_VALID],
    packet_fields[SLOT_VALID],
    packet_fields[SLOT_BITS+SLOT_OBSERVE],
    packet_fields[SLOT_OBSERVE],
    packet_fields[SLOT_BITS+SLOT_TABLE_LSB+:8],
    packet_fields[SLOT_TABLE_LSB+:8],
    packet_fields[SLOT_BITS+SLOT_DST_LSB+:ADDR_BITS],
    packet_fields[PATTERN_BITS-1:0]
  };

  // packet class per stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_gate <= 1'b0;
      e2_begin <= 1'b0;
      e2_end <= 1'b0;
      e3_valid <= 1'b0;
      e3_gate <= 1'b0;
      e3_begin <= 1'b0;
      e3_end <= 1'b0;
      e4_valid <= 1'b0;
      e4_gate <= 1'b0;
      e4_begin <= 1'b0;
      e4_end <= 1'b0;
    end else begin
      e2_valid <= packet_valid;
      e2_gate <= e1_gate;
      e2_begin <= e1_begin;
      e2_end <= e1_end;
      e3_valid <= e2_valid;
      e3_gate <= e2_gate;
      e3_begin <= e2_begin;
      e3_end <= e2_end;
      e4_valid <= e3_valid;
      e4_gate <= e3_gate;
      e4_begin <= e3_begin;
      e4_end <= e3_end;
    end
  end

  // packet fields per stage
  fse_clock_gate u_e2_gate (
    .clk(clk),
    .enable(packet_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  fse_clock_gate u_e3_gate (
    .clk(clk),
    .enable(e2_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(e3_clk)
  );

  fse_clock_gate u_e4_gate (
    .clk(clk),
    .enable(e3_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(e4_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_carry <= e1_carry;
  end

  always_ff @(posedge e3_clk) begin
    e3_carry <= e2_carry;
  end

  always_ff @(posedge e4_clk) begin
    e4_carry <= e3_carry;
  end

  // E4 fields
  assign e4_argument = e4_carry[PATTERN_BITS-1:0];
  assign e4_destination[0] = e4_carry[ADDR_BITS-1:0];
  assign e4_destination[1] = e4_carry[DESTINATION_LSB+:ADDR_BITS];
  assign e4_table = e4_carry[TABLE_LSB+:16];
  assign e4_write_valid = {2{e4_gate}} & e4_carry[VALID_LSB+:2];
  assign e4_observe = e4_write_valid & e4_carry[OBSERVE_LSB+:2];

endmodule
