module fse_engine_ports
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bcast_valid,
  input  logic [127:0] bcast_data,
  input  logic load_valid,
  input  logic [$clog2(LANES)-1:0] load_lane,
  input  logic [FAULT_BITS-1:0] load_fault,
  input  logic [GATE_BITS-1:0] load_gate,
  input  logic [1:0] load_pin,
  input  logic load_polarity,
  input  logic rec_ready,

  output logic packet_valid,
  output logic [3:0] packet_opcode,
  output logic [2*SLOT_BITS-1:0] packet_fields,
  output logic load_taken,
  output logic [$clog2(LANES)-1:0] load_lane_q,
  output logic [FAULT_BITS-1:0] load_fault_q,
  output logic [GATE_BITS-1:0] load_gate_q,
  output logic [1:0] load_pin_q,
  output logic load_polarity_q,
  output logic credit
);

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      load_taken <= 1'b0;
      credit <= 1'b0;
    end else begin
      packet_valid <= bcast_valid;
      load_taken <= load_valid;
      credit <= rec_ready;
    end
  end

  // packet and load data
  always_ff @(posedge clk) begin
    packet_opcode <= bcast_data[127:124];
    packet_fields <= bcast_data[2*SLOT_BITS-1:0];
    load_lane_q <= load_lane;
    load_fault_q <= load_fault;
    load_gate_q <= load_gate;
    load_pin_q <= load_pin;
    load_polarity_q <= load_polarity;
  end

endmodule
