module fse_engine_bank_control
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic e1_valid,
  input  logic [5:0][ADDR_BITS-1:0] e1_operand,
  input  logic [5:0] e1_request,
  input  logic [1:0] write_valid,
  input  logic [1:0][ADDR_BITS-1:0] write_address,
  input  logic [1:0][LANES-1:0] write_data,
  input  logic e2_valid,

  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] bank_row,
  output logic [BANKS-1:0][LANES-1:0] bank_data,
  output logic [5:0][BANKS-1:0] e3_select
);

  logic [5:0][BANKS-1:0] e1_select;
  logic [5:0][BANKS-1:0] e2_select;
  logic e2_clk;
  logic e3_clk;

  // bank pins
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam logic [ADDR_BITS-ROW_BITS-1:0] BANK = (ADDR_BITS-ROW_BITS)'(b);

    logic [5:0] read_hit;
    logic [5:0] read_first;
    logic [5:0][ROW_BITS-1:0] read_rows;
    logic [1:0] write_hit;
    logic write_any;
    logic read_any;
    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] read_row;
    logic [LANES-1:0] data;
    logic data_clk;
    logic enable_q;
    logic write_q;
    logic [ROW_BITS-1:0] row_q;
    logic [LANES-1:0] data_q;

    // on a conflict the first access in slot and operand order takes the row, and a write
    // beats the reads, whose operands then read as zero, so no other row is ever touched
    for (genvar o = 0; o < 6; o++) begin : g_operand
      localparam logic [5:0] EARLIER = 6'((1 << o) - 1);

      assign read_hit[o] = e1_request[o] && e1_operand[o][ADDR_BITS-1:ROW_BITS] == BANK;
      assign read_first[o] = read_hit[o] && (read_hit & EARLIER) == '0;
      assign read_rows[o] = {ROW_BITS{read_first[o]}} & e1_operand[o][ROW_BITS-1:0];
      assign e1_select[o][b] = read_hit[o] & !write_any;
    end

    for (genvar s = 0; s < 2; s++) begin : g_write
      assign write_hit[s] = e1_valid && write_valid[s] && write_address[s][ADDR_BITS-1:ROW_BITS] == BANK;
    end

    always_comb begin
      read_row = '0;
      for (int o = 0; o < 6; o++) begin
        read_row = read_row | read_rows[o];
      end
    end

    assign read_any = |read_hit;
    assign write_any = |write_hit;
    assign write_row = write_hit[0] ? write_address[0][ROW_BITS-1:0] : write_address[1][ROW_BITS-1:0];
    assign data = ({LANES{write_hit[0]}} & write_data[0]) | ({LANES{write_hit[1]}} & write_data[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= read_any | write_any;
        write_q <= write_any;
      end
    end

    always_ff @(posedge clk) begin
      row_q <= write_any ? write_row : read_row;
    end

    fse_clock_gate u_data_gate (
      .clk(clk),
      .enable(write_any | !rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data;
    end

    assign bank_enable[b] = enable_q;
    assign bank_write[b] = write_q;
    assign bank_row[b] = row_q;
    assign bank_data[b] = data_q;
  end

  // operand selects for E3
  fse_clock_gate u_e2_gate (
    .clk(clk),
    .enable(e1_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  fse_clock_gate u_e3_gate (
    .clk(clk),
    .enable(e2_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(e3_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_select <= e1_select;
  end

  always_ff @(posedge e3_clk) begin
    e3_select <= e2_select;
  end

endmodule
