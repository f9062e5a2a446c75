module fse_top
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    instr_valid,
  output logic                    instr_ready,
  input  logic [127:0]            instr_data,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [63:0]             result_data,
  output logic                    status_busy,
  output logic                    status_done,
  output logic                    status_error,
  output logic [12:0]             status_detected,
  output logic [12:0]             status_undetected,
  output logic [PATTERN_BITS-1:0] status_pattern,
  input  logic                    scan_en,
  input  logic [SCAN_PORTS-1:0]   scan_in,
  output logic [SCAN_PORTS-1:0]   scan_out
);

  // resets
  logic port_rst_n;
  logic unit_rst_n;
  logic west_rst_n;
  logic south_rst_n;

  fse_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .unit_rst_n  (unit_rst_n),
    .west_rst_n  (west_rst_n),
    .south_rst_n (south_rst_n)
  );

  // instruction link
  logic [4:0]   link_places;
  logic         campaign_end;
  logic         packet_valid;
  logic [127:0] packet_data;
  logic         config_valid;
  logic         config_start;
  logic [12:0]  config_count;
  logic         list_write_valid;
  logic [10:0]  list_write_pair;
  logic [77:0]  list_write_entries;
  logic         list_read_valid;
  logic [11:0]  list_read_index;
  logic         begin_valid;
  logic [17:0]  begin_pattern;
  logic         error_valid;
  logic [39:0]  error_fields;

  fse_link_in u_link_in (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .port_rst_n         (port_rst_n),
    .instr_valid        (instr_valid),
    .instr_ready        (instr_ready),
    .instr_data         (instr_data),
    .link_places        (link_places),
    .campaign_end       (campaign_end),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .config_valid       (config_valid),
    .config_start       (config_start),
    .config_count       (config_count),
    .list_write_valid   (list_write_valid),
    .list_write_pair    (list_write_pair),
    .list_write_entries (list_write_entries),
    .list_read_valid    (list_read_valid),
    .list_read_index    (list_read_index),
    .begin_valid        (begin_valid),
    .begin_pattern      (begin_pattern),
    .error_valid        (error_valid),
    .error_fields       (error_fields)
  );

  // broadcast
  logic         west_valid;
  logic [127:0] west_data;
  logic         south_valid;
  logic [127:0] south_data;

  fse_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .packet_valid (packet_valid),
    .packet_data  (packet_data),
    .west_valid   (west_valid),
    .west_data    (west_data),
    .south_valid  (south_valid),
    .south_data   (south_data)
  );

  // fault list and lanes
  logic [38:0]           list_read_entry;
  logic                  record_valid;
  logic [1:0]            record_engine;
  logic [56:0]           record_data;
  logic                  faults_idle;
  logic [ENGINES-1:0]    load_valid;
  logic [ARMS-1:0][5:0]            load_lane;
  logic [ARMS-1:0][FAULT_BITS-1:0] load_fault;
  logic [ARMS-1:0][GATE_BITS-1:0]  load_gate;
  logic [ARMS-1:0][1:0]            load_pin;
  logic [ARMS-1:0]                 load_polarity;

  fse_fault_manager u_fault_manager (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .config_start       (config_start),
    .config_count       (config_count),
    .list_write_valid   (list_write_valid),
    .list_write_pair    (list_write_pair),
    .list_write_entries (list_write_entries),
    .list_read_valid    (list_read_valid),
    .list_read_index    (list_read_index),
    .list_read_entry    (list_read_entry),
    .record_valid       (record_valid),
    .record_engine      (record_engine),
    .record_data        (record_data),
    .faults_idle        (faults_idle),
    .load_valid         (load_valid),
    .load_lane          (load_lane),
    .load_fault         (load_fault),
    .load_gate          (load_gate),
    .load_pin           (load_pin),
    .load_polarity      (load_polarity),
    .campaign_end       (campaign_end)
  );

  // records
  logic [ENGINES-1:0]       rec_valid;
  logic [ENGINES-1:0][63:0] rec_data;
  logic [ENGINES-1:0]       rec_ready;

  fse_record_merge u_record_merge (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .error_valid     (error_valid),
    .error_fields    (error_fields),
    .list_read_valid (list_read_valid),
    .list_read_index (list_read_index),
    .list_read_entry (list_read_entry),
    .link_places     (link_places),
    .record_valid    (record_valid),
    .record_engine   (record_engine),
    .record_data     (record_data),
    .faults_idle     (faults_idle),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data)
  );

  // status
  fse_status u_status (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .start             (config_valid && config_start),
    .campaign_end      (campaign_end),
    .begin_valid       (begin_valid),
    .begin_pattern     (begin_pattern),
    .error_valid       (error_valid),
    .record_valid      (record_valid),
    .record_status     (record_data[ENTRY_STATUS_LSB +: 2]),
    .status_busy       (status_busy),
    .status_done       (status_done),
    .status_error      (status_error),
    .status_detected   (status_detected),
    .status_undetected (status_undetected),
    .status_pattern    (status_pattern)
  );

  // engines, 0 and 1 on the west arm, 2 and 3 on the south arm
  fse_engine u_engine_0 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .bcast_valid   (west_valid),
    .bcast_data    (west_data),
    .load_valid    (load_valid[0]),
    .load_lane     (load_lane[0]),
    .load_fault    (load_fault[0]),
    .load_gate     (load_gate[0]),
    .load_pin      (load_pin[0]),
    .load_polarity (load_polarity[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_ready     (rec_ready[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: ENGINE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: ENGINE_SCAN_CHAINS])
  );

  fse_engine u_engine_1 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .bcast_valid   (west_valid),
    .bcast_data    (west_data),
    .load_valid    (load_valid[1]),
    .load_lane     (load_lane[0]),
    .load_fault    (load_fault[0]),
    .load_gate     (load_gate[0]),
    .load_pin      (load_pin[0]),
    .load_polarity (load_polarity[0]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_ready     (rec_ready[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (scan_out[ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  fse_engine u_engine_2 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .bcast_valid   (south_valid),
    .bcast_data    (south_data),
    .load_valid    (load_valid[2]),
    .load_lane     (load_lane[1]),
    .load_fault    (load_fault[1]),
    .load_gate     (load_gate[1]),
    .load_pin      (load_pin[1]),
    .load_polarity (load_polarity[1]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_ready     (rec_ready[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (scan_out[2 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  fse_engine u_engine_3 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .bcast_valid   (south_valid),
    .bcast_data    (south_data),
    .load_valid    (load_valid[3]),
    .load_lane     (load_lane[1]),
    .load_fault    (load_fault[1]),
    .load_gate     (load_gate[1]),
    .load_pin      (load_pin[1]),
    .load_polarity (load_polarity[1]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_ready     (rec_ready[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out      (scan_out[3 * ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_PORTS-1:ENGINES * ENGINE_SCAN_CHAINS] = '0;

endmodule
