module fse_lane
  import fse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load_select,
  input  logic load_ahead,
  input  logic [FAULT_BITS-1:0] load_fault,
  input  logic [GATE_BITS-1:0] load_gate,
  input  logic [1:0] load_pin,
  input  logic load_polarity,

  input  logic e1_valid,
  input  logic [GATE_BITS-2:0] gate_pair,
  output logic [1:0] e1_match,
  output logic armed,
  output logic mark,

  input  logic e4_carried,
  input  logic [1:0] e4_match,
  input  logic e4_begin,
  input  logic e4_end,
  input  logic [PATTERN_BITS-1:0] pattern,
  input  logic pattern_zero,
  input  logic count_one,
  input  logic [COUNT_BITS-1:0] expiry_start,
  input  logic [COUNT_BITS-1:0] end_next,
  input  logic [1:0] difference,
  output logic [1:0] force_a,
  output logic [1:0] force_b,
  output logic [1:0] force_c,
  output logic [1:0] force_output,

  output logic drop,
  output logic hit,
  output logic [PATTERN_BITS-1:0] kept,
  output logic [FAULT_BITS-1:0] fault,
  output logic [GATE_BITS-1:0] site_gate,
  output logic [1:0] site_pin,
  output logic polarity
);

  logic live;
  logic clean;
  logic wrapped;
  logic go_live;
  logic live_now;
  logic wrapped_now;
  logic hit_now;
  logic detect;
  logic capture;
  logic retire;
  logic [COUNT_BITS-1:0] expiry;
  logic site_clk;
  logic expiry_clk;
  logic kept_clk;

  // site register
  fse_clock_gate u_site_gate (
    .clk(clk),
    .enable(load_select | !rst_n),
    .test_enable(scan_en),
    .gated_clk(site_clk)
  );

  always_ff @(posedge site_clk) begin
    fault <= load_fault;
    site_gate <= load_gate;
    site_pin <= load_pin;
    polarity <= load_polarity;
  end

  // slot compare
  assign e1_match[0] = site_gate[GATE_BITS-1:1] == gate_pair && !site_gate[0];
  assign e1_match[1] = site_gate[GATE_BITS-1:1] == gate_pair && site_gate[0];

  // a marked lane was clean at its load and can only lose that by going live
  assign go_live = e4_carried & armed;
  assign live_now = live | go_live;
  assign wrapped_now = go_live ? pattern_zero : wrapped;
  assign hit_now = hit & !go_live;

  // forcing
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign force_a[s] = live_now && e4_match[s] && site_pin == PIN_A;
    assign force_b[s] = live_now && e4_match[s] && site_pin == PIN_B;
    assign force_c[s] = live_now && e4_match[s] && site_pin == PIN_C;
    assign force_output[s] = live_now && e4_match[s] && site_pin == PIN_OUT;
  end

  // detection and retirement
  assign detect = live_now & |difference;
  assign capture = detect & (wrapped_now | !hit_now);
  assign retire = e4_end & (live ? expiry == end_next : go_live & count_one);
  assign drop = (detect & wrapped_now) | retire;

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      mark <= 1'b0;
      live <= 1'b0;
      clean <= 1'b1;
      wrapped <= 1'b0;
      hit <= 1'b0;
    end else begin
      armed <= load_select | (armed & !go_live);
      mark <= (load_select & clean & load_ahead) | (mark & !e1_valid);
      live <= live_now & !drop;
      clean <= !go_live & (e4_begin ? !live : clean);
      wrapped <= wrapped_now | (e4_begin & pattern_zero & live);
      hit <= hit_now | capture;
    end
  end

  // the count is kept as the END number at which the lane retires
  fse_clock_gate u_expiry_gate (
    .clk(clk),
    .enable(go_live | !rst_n),
    .test_enable(scan_en),
    .gated_clk(expiry_clk)
  );

  always_ff @(posedge expiry_clk) begin
    expiry <= expiry_start;
  end

  // kept pattern
  fse_clock_gate u_kept_gate (
    .clk(clk),
    .enable(capture | !rst_n),
    .test_enable(scan_en),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= pattern;
  end

endmodule
