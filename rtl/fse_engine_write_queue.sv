module fse_engine_write_queue
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic e1_valid,
  input  logic e2_valid,
  input  logic e3_valid,
  input  logic e4_valid,
  input  logic [1:0] e4_write_valid,
  input  logic [1:0][ADDR_BITS-1:0] e4_destination,
  input  logic [1:0][LANES-1:0] e4_result,

  output logic [1:0] write_valid,
  output logic [1:0][ADDR_BITS-1:0] write_address,
  output logic [1:0][LANES-1:0] write_data
);

  localparam int DEPTH = 3;

  logic bypass;
  logic pop;
  logic push;
  logic [1:0] younger;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][1:0] entry_valid;
  logic [DEPTH-1:0][1:0][ADDR_BITS-1:0] entry_address;
  logic [DEPTH-1:0][1:0][LANES-1:0] entry_data;

  // the queue and stages E2 to E4 hold exactly three packets between them, so the write
  // due at E1 is the queue head, or the result in E4 when E2 to E4 are all full
  assign bypass = e2_valid & e3_valid & e4_valid;
  assign pop = e1_valid & !bypass;
  assign push = e4_valid & !(e1_valid & bypass);
  assign younger = 2'(e1_valid) + 2'(e2_valid) + 2'(e3_valid);

  assign write_valid = bypass ? e4_write_valid : entry_valid[0];
  assign write_address = bypass ? e4_destination : entry_address[0];
  assign write_data = bypass ? e4_result : entry_data[0];

  // entries, oldest first
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_new;

    assign take_new = push && younger == 2'(DEPTH - 1 - i);
    assign load[i] = take_new | (pop && i < DEPTH - 1);

    fse_clock_gate u_gate (
      .clk(clk),
      .enable(load[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        if (!rst_n) begin
          entry_valid[i] <= '0;
        end else begin
          entry_valid[i] <= take_new ? e4_write_valid : entry_valid[i+1];
        end
      end

      always_ff @(posedge entry_clk[i]) begin
        entry_address[i] <= take_new ? e4_destination : entry_address[i+1];
        entry_data[i] <= take_new ? e4_result : entry_data[i+1];
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk[i]) begin
        if (!rst_n) begin
          entry_valid[i] <= '0;
        end else begin
          entry_valid[i] <= e4_write_valid;
        end
      end

      always_ff @(posedge entry_clk[i]) begin
        entry_address[i] <= e4_destination;
        entry_data[i] <= e4_result;
      end
    end
  end

endmodule
