module fse_engine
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
  output logic rec_valid,
  output logic [63:0] rec_data,
  input  logic rec_ready,
  input  logic scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  logic packet_valid;
  logic [3:0] packet_opcode;
  logic [2*SLOT_BITS-1:0] packet_fields;
  logic load_taken;
  logic [$clog2(LANES)-1:0] load_lane_q;
  logic [FAULT_BITS-1:0] load_fault_q;
  logic [GATE_BITS-1:0] load_gate_q;
  logic [1:0] load_pin_q;
  logic load_polarity_q;
  logic credit;

  logic e1_gate;
  logic e1_begin;
  logic e1_config;
  logic [COUNT_BITS-1:0] e1_count;
  logic [5:0][ADDR_BITS-1:0] e1_operand;
  logic [5:0] e1_request;
  logic [GATE_BITS-2:0] gate_pair;
  logic e2_valid;
  logic e3_valid;
  logic e3_gate;
  logic e4_valid;
  logic e4_begin;
  logic e4_end;
  logic [PATTERN_BITS-1:0] e4_argument;
  logic [1:0] e4_write_valid;
  logic [1:0] e4_observe;
  logic [1:0][7:0] e4_table;
  logic [1:0][ADDR_BITS-1:0] e4_destination;

  logic [1:0] write_valid;
  logic [1:0][ADDR_BITS-1:0] write_address;
  logic [1:0][LANES-1:0] write_data;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][LANES-1:0] bank_data;
  logic [BANKS-1:0][LANES-1:0] read_data;
  logic [5:0][BANKS-1:0] e3_select;
  logic [5:0][LANES-1:0] e4_operand;
  logic [1:0][LANES-1:0] e4_result;

  logic [1:0][LANES-1:1] difference;
  logic [1:0][LANES-1:1] force_a;
  logic [1:0][LANES-1:1] force_b;
  logic [1:0][LANES-1:1] force_c;
  logic [1:0][LANES-1:1] force_output;
  logic [LANES-1:1] polarity;
  logic [LANES-1:1] drop;
  logic [LANES-1:1] hit;
  logic [LANES-1:1][PATTERN_BITS-1:0] kept;
  logic [LANES-1:1][FAULT_BITS-1:0] fault;
  logic [LANES-1:1][GATE_BITS-1:0] site_gate;
  logic [LANES-1:1][1:0] site_pin;

  // E0
  fse_engine_ports u_ports (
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
    .rec_ready(rec_ready),
    .packet_valid(packet_valid),
    .packet_opcode(packet_opcode),
    .packet_fields(packet_fields),
    .load_taken(load_taken),
    .load_lane_q(load_lane_q),
    .load_fault_q(load_fault_q),
    .load_gate_q(load_gate_q),
    .load_pin_q(load_pin_q),
    .load_polarity_q(load_polarity_q),
    .credit(credit)
  );

  // E1 decode and packet stages
  fse_engine_pipeline u_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet_opcode(packet_opcode),
    .packet_fields(packet_fields),
    .e1_gate(e1_gate),
    .e1_begin(e1_begin),
    .e1_config(e1_config),
    .e1_count(e1_count),
    .e1_operand(e1_operand),
    .e1_request(e1_request),
    .gate_pair(gate_pair),
    .e2_valid(e2_valid),
    .e3_valid(e3_valid),
    .e3_gate(e3_gate),
    .e4_valid(e4_valid),
    .e4_begin(e4_begin),
    .e4_end(e4_end),
    .e4_argument(e4_argument),
    .e4_write_valid(e4_write_valid),
    .e4_observe(e4_observe),
    .e4_table(e4_table),
    .e4_destination(e4_destination)
  );

  // E1 bank pins
  fse_engine_bank_control u_bank_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .e1_valid(packet_valid),
    .e1_operand(e1_operand),
    .e1_request(e1_request),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .e2_valid(e2_valid),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_row(bank_row),
    .bank_data(bank_data),
    .e3_select(e3_select)
  );

  // E2 value banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fse_value_bank u_bank (
      .clk(clk),
      .chip_enable(bank_enable[b]),
      .write_enable(bank_write[b]),
      .row(bank_row[b]),
      .write_data(bank_data[b]),
      .read_data(read_data[b])
    );
  end

  // E3 operand select
  fse_engine_operands u_operands (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .e3_load(e3_gate),
    .e3_select(e3_select),
    .read_data(read_data),
    .e4_operand(e4_operand)
  );

  // E4 evaluation
  for (genvar s = 0; s < 2; s++) begin : g_slot
    fse_engine_slot u_slot (
      .operand_a(e4_operand[3*s]),
      .operand_b(e4_operand[3*s+1]),
      .operand_c(e4_operand[3*s+2]),
      .truth_table(e4_table[s]),
      .observe(e4_observe[s]),
      .force_a(force_a[s]),
      .force_b(force_b[s]),
      .force_c(force_c[s]),
      .force_output(force_output[s]),
      .polarity(polarity),
      .result(e4_result[s]),
      .difference(difference[s])
    );
  end

  // write queue
  fse_engine_write_queue u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .e1_valid(packet_valid),
    .e2_valid(e2_valid),
    .e3_valid(e3_valid),
    .e4_valid(e4_valid),
    .e4_write_valid(e4_write_valid),
    .e4_destination(e4_destination),
    .e4_result(e4_result),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data)
  );

  // lanes
  fse_lane_file u_lane_file (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_taken(load_taken),
    .load_lane(load_lane_q),
    .load_fault(load_fault_q),
    .load_gate(load_gate_q),
    .load_pin(load_pin_q),
    .load_polarity(load_polarity_q),
    .e1_valid(packet_valid),
    .e1_gate(e1_gate),
    .e1_begin(e1_begin),
    .e1_config(e1_config),
    .e1_count(e1_count),
    .gate_pair(gate_pair),
    .e2_valid(e2_valid),
    .e3_valid(e3_valid),
    .e4_valid(e4_valid),
    .e4_begin(e4_begin),
    .e4_end(e4_end),
    .e4_argument(e4_argument),
    .difference(difference),
    .force_a(force_a),
    .force_b(force_b),
    .force_c(force_c),
    .force_output(force_output),
    .polarity(polarity),
    .drop(drop),
    .hit(hit),
    .kept(kept),
    .fault(fault),
    .site_gate(site_gate),
    .site_pin(site_pin)
  );

  // records
  fse_engine_record u_record (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .credit(credit),
    .drop(drop),
    .hit(hit),
    .kept(kept),
    .fault(fault),
    .site_gate(site_gate),
    .site_pin(site_pin),
    .polarity(polarity),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
