module fse_lane_file
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load_taken,
  input  logic [$clog2(LANES)-1:0] load_lane,
  input  logic [FAULT_BITS-1:0] load_fault,
  input  logic [GATE_BITS-1:0] load_gate,
  input  logic [1:0] load_pin,
  input  logic load_polarity,

  input  logic e1_valid,
  input  logic e1_gate,
  input  logic e1_begin,
  input  logic e1_config,
  input  logic [COUNT_BITS-1:0] e1_count,
  input  logic [GATE_BITS-2:0] gate_pair,
  input  logic e2_valid,
  input  logic e3_valid,
  input  logic e4_valid,
  input  logic e4_begin,
  input  logic e4_end,
  input  logic [PATTERN_BITS-1:0] e4_argument,
  input  logic [1:0][LANES-1:1] difference,

  output logic [1:0][LANES-1:1] force_a,
  output logic [1:0][LANES-1:1] force_b,
  output logic [1:0][LANES-1:1] force_c,
  output logic [1:0][LANES-1:1] force_output,
  output logic [LANES-1:1] polarity,

  output logic [LANES-1:1] drop,
  output logic [LANES-1:1] hit,
  output logic [LANES-1:1][PATTERN_BITS-1:0] kept,
  output logic [LANES-1:1][FAULT_BITS-1:0] fault,
  output logic [LANES-1:1][GATE_BITS-1:0] site_gate,
  output logic [LANES-1:1][1:0] site_pin
);

  logic [GATE_BITS-2:0] load_pair;
  logic load_ahead;
  logic [LANES-1:1] armed;
  logic [LANES-1:1] mark;
  logic [LANES-1:1][1:0] e1_match;
  logic [LANES-1:1][1:0] e2_match;
  logic [LANES-1:1][1:0] e3_match;
  logic [LANES-1:1][1:0] e4_match;
  logic [LANES-1:1] e2_carried;
  logic [LANES-1:1] e3_carried;
  logic [LANES-1:1] e4_carried;
  logic [LANES-1:1][1:0] lane_force_a;
  logic [LANES-1:1][1:0] lane_force_b;
  logic [LANES-1:1][1:0] lane_force_c;
  logic [LANES-1:1][1:0] lane_force_output;
  logic [PATTERN_BITS-1:0] pattern;
  logic [PATTERN_BITS-1:0] pattern_now;
  logic pattern_zero;
  logic [COUNT_BITS-1:0] pattern_count;
  logic [COUNT_BITS-1:0] count_next;
  logic count_one;
  logic [COUNT_BITS-1:0] end_count;
  logic [COUNT_BITS-1:0] end_count_next;
  logic [COUNT_BITS-1:0] end_next;
  logic [COUNT_BITS-1:0] expiry_start;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;

  // load against the next slot index that E1 compares
  assign load_pair = load_gate[GATE_BITS-1:1];
  assign load_ahead = e1_begin | (e1_gate ? load_pair > gate_pair : load_pair >= gate_pair);

  // pattern count, taken when a CONFIG passes E1
  assign count_next = e1_config ? e1_count : pattern_count;
  assign count_one = pattern_count == COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_count <= '0;
    end else begin
      pattern_count <= count_next;
    end
  end

  // pattern and END count at E4
  assign pattern_now = e4_begin ? e4_argument : pattern;
  assign pattern_zero = pattern_now == '0;
  assign end_count_next = end_count + COUNT_BITS'(e4_end);

  // the retiring END of a lane going live, and the number of the next END, are kept
  // as sums so that the lanes see registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern <= '0;
      end_count <= '0;
      end_next <= COUNT_BITS'(1);
      expiry_start <= '0;
    end else begin
      pattern <= pattern_now;
      end_count <= end_count_next;
      end_next <= end_count_next + 1'b1;
      expiry_start <= end_count_next + count_next;
    end
  end

  // match bits and carried lane set through E2 to E4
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

  fse_clock_gate u_e4_gate (
    .clk(clk),
    .enable(e3_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(e4_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_match <= e1_match;
    e2_carried <= e1_begin ? armed : mark;
  end

  always_ff @(posedge e3_clk) begin
    e3_match <= e2_match;
    e3_carried <= e2_carried;
  end

  always_ff @(posedge e4_clk) begin
    e4_match <= e3_match;
    e4_carried <= e3_carried;
  end

  // lanes
  for (genvar l = 1; l < LANES; l++) begin : g_lane
    fse_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load_select(load_taken && load_lane == ($clog2(LANES))'(l)),
      .load_ahead(load_ahead),
      .load_fault(load_fault),
      .load_gate(load_gate),
      .load_pin(load_pin),
      .load_polarity(load_polarity),
      .e1_valid(e1_valid),
      .gate_pair(gate_pair),
      .e1_match(e1_match[l]),
      .armed(armed[l]),
      .mark(mark[l]),
      .e4_carried(e4_valid & e4_carried[l]),
      .e4_match(e4_match[l]),
      .e4_begin(e4_begin),
      .e4_end(e4_end),
      .pattern(pattern),
      .pattern_zero(pattern_zero),
      .count_one(count_one),
      .expiry_start(expiry_start),
      .end_next(end_next),
      .difference({difference[1][l], difference[0][l]}),
      .force_a(lane_force_a[l]),
      .force_b(lane_force_b[l]),
      .force_c(lane_force_c[l]),
      .force_output(lane_force_output[l]),
      .drop(drop[l]),
      .hit(hit[l]),
      .kept(kept[l]),
      .fault(fault[l]),
      .site_gate(site_gate[l]),
      .site_pin(site_pin[l]),
      .polarity(polarity[l])
    );

    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign force_a[s][l] = lane_force_a[l][s];
      assign force_b[s][l] = lane_force_b[l][s];
      assign force_c[s][l] = lane_force_c[l][s];
      assign force_output[s][l] = lane_force_output[l][s];
    end
  end

endmodule
