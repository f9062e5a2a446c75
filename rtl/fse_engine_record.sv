module fse_engine_record
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic credit,
  input  logic [LANES-1:1] drop,
  input  logic [LANES-1:1] hit,
  input  logic [LANES-1:1][PATTERN_BITS-1:0] kept,
  input  logic [LANES-1:1][FAULT_BITS-1:0] fault,
  input  logic [LANES-1:1][GATE_BITS-1:0] site_gate,
  input  logic [LANES-1:1][1:0] site_pin,
  input  logic [LANES-1:1] polarity,

  output logic rec_valid,
  output logic [63:0] rec_data
);

  localparam int GROUP = 8;
  localparam int GROUPS = LANES / GROUP;

  logic [LANES-1:1] pending;
  logic [LANES-1:1] pending_next;
  logic [LANES-1:0] pending_next_all;
  logic [GROUPS-1:0] group_pending;
  logic [GROUPS-1:0] group_pending_next;
  logic [LANES-1:0] request;
  logic [LANES-1:1] lower;
  logic [LANES-1:1] sent;
  logic [LANES-1:1][63:0] word;
  logic [63:0] record;
  logic send;
  logic record_clk;

  // pending lanes, and a summary per group of eight built from the next state so it is never stale
  assign pending_next = drop | (pending & ~sent);
  assign pending_next_all = {pending_next, 1'b0};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_pending_next[g] = |pending_next_all[g*GROUP+:GROUP];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      group_pending <= '0;
    end else begin
      pending <= pending_next;
      group_pending <= group_pending_next;
    end
  end

  // lowest pending lane
  assign request = {pending, 1'b0};

  for (genvar l = 1; l < LANES; l++) begin : g_pick
    localparam logic [GROUP-1:0] BELOW = GROUP'((1 << (l % GROUP)) - 1);
    localparam logic [GROUPS-1:0] GROUPS_BELOW = GROUPS'((1 << (l / GROUP)) - 1);

    assign lower[l] = |(request[(l/GROUP)*GROUP+:GROUP] & BELOW) | |(group_pending & GROUPS_BELOW);
  end

  assign send = credit & |group_pending;
  assign sent = {(LANES-1){credit}} & pending & ~lower;

  // record fields
  for (genvar l = 1; l < LANES; l++) begin : g_word
    assign word[l] = {
      KIND_FAULT,
      5'b0,
      ($clog2(LANES))'(l),
      fault[l],
      hit[l] ? kept[l] : PATTERN_BITS'(0),
      hit[l] ? STATUS_DETECTED : STATUS_UNDETECTED,
      polarity[l],
      site_pin[l],
      site_gate[l]
    };
  end

  always_comb begin
    record = '0;
    for (int l = 1; l < LANES; l++) begin
      record = record | ({64{sent[l]}} & word[l]);
    end
  end

  // record port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= send;
    end
  end

  fse_clock_gate u_gate (
    .clk(clk),
    .enable(send | !rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= record;
  end

endmodule
