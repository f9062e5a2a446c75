module fse_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int PUSH_PORTS = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [PUSH_PORTS-1:0]            push,
  input  logic [PUSH_PORTS-1:0][WIDTH-1:0] push_data,
  input  logic                             pop,
  output logic [WIDTH-1:0]                 head,
  output logic [$clog2(DEPTH):0]           count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  logic [1:0]                  push_port;
  logic [1:0][WIDTH-1:0]       push_word;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       second_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // the second port lands behind the first when both push
  if (PUSH_PORTS == 2) begin : gen_two_ports
    assign push_port = push;
    assign push_word = push_data;
  end else begin : gen_one_port
    assign push_port = {1'b0, push[0]};
    assign push_word = {push_data[0], push_data[0]};
  end

  assign second_index = write_index + INDEX_BITS'(push_port[0]);

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             first_here;
    logic             second_here;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign first_here = push_port[0] && write_index == INDEX_BITS'(i);
    assign second_here = push_port[1] && second_index == INDEX_BITS'(i);

    fse_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= first_here ? push_word[0] : push_word[1];
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_index];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push_port[0]) + INDEX_BITS'(push_port[1]);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + COUNT_BITS'(push_port[0]) + COUNT_BITS'(push_port[1]) - COUNT_BITS'(pop);
    end
  end

endmodule
