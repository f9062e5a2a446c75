module fse_fault_manager
  import fse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  config_valid,
  input  logic                  config_start,
  input  logic [12:0]           config_count,
  input  logic                  list_write_valid,
  input  logic [10:0]           list_write_pair,
  input  logic [77:0]           list_write_entries,
  input  logic                  list_read_valid,
  input  logic [11:0]           list_read_index,
  output logic [38:0]           list_read_entry,
  input  logic                  record_valid,
  input  logic [1:0]            record_engine,
  input  logic [56:0]           record_data,
  input  logic                  faults_idle,
  output logic [ENGINES-1:0]                  load_valid,
  output logic [ARMS-1:0][5:0]                load_lane,
  output logic [ARMS-1:0][FAULT_BITS-1:0]     load_fault,
  output logic [ARMS-1:0][GATE_BITS-1:0]      load_gate,
  output logic [ARMS-1:0][1:0]                load_pin,
  output logic [ARMS-1:0]                     load_polarity,
  output logic                  campaign_end
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = FAULT_BITS + 1 + 2 + GATE_BITS;

  // campaign
  logic        start;
  logic        running;
  logic [12:0] limit_next;
  logic [12:0] fault_limit;

  assign start = config_valid && config_start;
  assign limit_next = config_count > 13'(FAULTS) ? 13'(FAULTS) : config_count;

  // record fields
  logic [5:0]            record_lane;
  logic [FAULT_BITS-1:0] record_fault;
  logic [ENTRY_BITS-1:0] record_entry;

  assign record_lane = record_data[RECORD_LANE_LSB +: 6];
  assign record_fault = record_data[RECORD_FAULT_LSB +: FAULT_BITS];
  assign record_entry = record_data[ENTRY_BITS-1:0];

  // a record write takes its bank ahead of the scanner, which tries again in the next cycle, and list
  // packets never meet either because they are errors during a campaign.
  logic [11:0]      scan_pair;
  logic [1:0]       scan_need;
  logic [1:0]       scan_free;
  logic [1:0]       scan_read;
  logic             scan_room;
  logic [1:0]       bank_enable_next;
  logic [1:0]       bank_write_next;
  logic [1:0][10:0] bank_address_next;
  logic [1:0][38:0] bank_data_next;

  for (genvar b = 0; b < 2; b++) begin : gen_request
    logic record_write;
    logic list_read_here;
    logic list_access;

    assign record_write = record_valid && record_fault[0] == 1'(b);
    assign list_read_here = list_read_valid && list_read_index[0] == 1'(b);
    assign list_access = list_write_valid || list_read_valid;
    assign scan_free[b] = running && scan_need[b] && scan_room && !record_write && !list_access;

    assign bank_enable_next[b] = list_write_valid || list_read_here || record_write || scan_read[b];
    assign bank_write_next[b] = list_write_valid || record_write;

    assign bank_address_next[b] = list_write_valid ? list_write_pair
                                : list_read_valid ? list_read_index[11:1]
                                : record_write ? record_fault[11:1]
                                : scan_pair[10:0];
    assign bank_data_next[b] = list_write_valid ? list_write_entries[ENTRY_BITS * b +: ENTRY_BITS] : record_entry;
  end

  // the odd entry of a pair is never read ahead of the even one, so faults are loaded in index order
  assign scan_read[0] = scan_free[0];
  assign scan_read[1] = scan_free[1] && (!scan_need[0] || scan_free[0]);

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0]       bank_scan;
  logic [1:0][10:0] bank_address;
  logic [1:0][38:0] bank_data;
  logic             bank_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_scan <= '0;
    end else begin
      bank_enable <= bank_enable_next;
      bank_write <= bank_write_next;
      bank_scan <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= bank_address_next;
    bank_data <= bank_data_next;
    bank_odd <= list_read_index[0];
  end

  // fault-list banks, even and odd index
  logic [1:0][38:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    fse_list_ram u_ram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (read_data[b])
    );
  end

  // read data
  logic [1:0]       read_scan;
  logic [1:0][10:0] read_pair;
  logic             read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_scan <= '0;
    end else begin
      read_scan <= bank_scan;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= bank_address;
    read_odd <= bank_odd;
  end

  assign list_read_entry = read_odd ? read_data[1] : read_data[0];

  // pending and active entries
  logic [1:0]                 found_valid;
  logic [1:0][QUEUE_BITS-1:0] found_fault;

  for (genvar b = 0; b < 2; b++) begin : gen_found
    logic                  valid_q;
    logic [QUEUE_BITS-1:0] fault_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= read_scan[b] && !read_data[b][ENTRY_STATUS_LSB + 1];
      end
    end

    always_ff @(posedge clk) begin
      fault_q <= {read_pair[b], 1'(b), read_data[b][ENTRY_POLARITY:0]};
    end

    assign found_valid[b] = valid_q;
    assign found_fault[b] = fault_q;
  end

  // scanner
  logic [3:0]  scan_pending;
  logic [1:0]  scan_need_left;
  logic [12:0] next_even;
  logic [3:0]  queue_count;

  assign scan_pending = queue_count + 4'(bank_scan[0]) + 4'(bank_scan[1]) + 4'(read_scan[0]) + 4'(read_scan[1])
                      + 4'(found_valid[0]) + 4'(found_valid[1]);
  assign scan_room = scan_pending <= 4'(QUEUE_DEPTH - 2);
  assign scan_need_left = scan_need & ~scan_read;
  assign next_even = {scan_pair + 1'b1, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fault_limit <= '0;
      scan_pair <= '0;
      scan_need <= '0;
    end else begin
      if (config_valid) begin
        fault_limit <= limit_next;
      end
      if (start) begin
        running <= 1'b1;
        scan_pair <= '0;
        scan_need <= {limit_next > 13'd1, limit_next > 13'd0};
      end else begin
        if (campaign_end) begin
          running <= 1'b0;
        end
        if (scan_need != 2'b00 && scan_need_left == 2'b00) begin
          scan_pair <= scan_pair + 1'b1;
          scan_need <= {next_even + 13'd1 < fault_limit, next_even < fault_limit};
        end else begin
          scan_need <= scan_need_left;
        end
      end
    end
  end

  // prefetch queue
  logic                  queue_pop;
  logic [QUEUE_BITS-1:0] queue_head;

  fse_fifo #(
    .WIDTH      (QUEUE_BITS),
    .DEPTH      (QUEUE_DEPTH),
    .PUSH_PORTS (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (found_valid),
    .push_data (found_fault),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  // free-lane map
  logic [ENGINES-1:0]      candidate_valid;
  logic [ENGINES-1:0][5:0] candidate_lane;
  logic [ENGINES-1:0]      engine_free;
  logic [ENGINES-1:0]      grant;
  logic [1:0]              granted_engine;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic            map_clk;
    logic            map_change;
    logic [63:1]     lanes;
    logic [63:1]     lanes_taken;
    logic [63:1]     lanes_returned;
    logic [63:0]     lanes_searched;
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic            any_free;
    logic [5:0]      first_free;
    logic            any_free_q;
    logic [5:0]      first_free_q;
    logic            all_free_q;

    // lane 0 is the good machine and is never in the map
    for (genvar l = 1; l < 64; l++) begin : gen_lane
      assign lanes_taken[l] = queue_pop && grant[e] && candidate_lane[e] == 6'(l);
      assign lanes_returned[l] = record_valid && record_engine == 2'(e) && record_lane == 6'(l);
    end

    assign map_change = !rst_n || (queue_pop && grant[e]) || (record_valid && record_engine == 2'(e));

    fse_clock_gate u_gate (
      .clk         (clk),
      .enable      (map_change),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n) begin
        lanes <= '1;
      end else begin
        lanes <= (lanes & ~lanes_taken) | lanes_returned;
      end
    end

    // lowest free lane, found in groups of eight
    assign lanes_searched = {lanes, 1'b0};

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_any[g] = 1'b0;
        group_first[g] = 3'd0;
        for (int k = 7; k >= 0; k--) begin
          if (lanes_searched[g * 8 + k]) begin
            group_any[g] = 1'b1;
            group_first[g] = 3'(k);
          end
        end
      end
      any_free = 1'b0;
      first_free = 6'd0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any[g]) begin
          any_free = 1'b1;
          first_free = {3'(g), group_first[g]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        any_free_q <= 1'b0;
        all_free_q <= 1'b0;
      end else begin
        any_free_q <= any_free;
        all_free_q <= &lanes;
      end
    end

    always_ff @(posedge clk) begin
      first_free_q <= first_free;
    end

    assign candidate_valid[e] = any_free_q;
    assign candidate_lane[e] = first_free_q;
    assign engine_free[e] = all_free_q;
  end

  // a candidate lags the map by one cycle, so an engine loaded in the last cycle sits out this one rather
  // than take the same lane twice.
  logic [ENGINES-1:0] usable;
  logic [1:0]         last_engine;

  assign usable = candidate_valid & ~load_valid;

  always_comb begin
    grant = '0;
    granted_engine = 2'd0;
    for (int k = ENGINES; k >= 1; k--) begin
      if (usable[last_engine + 2'(k)]) begin
        grant = '0;
        grant[last_engine + 2'(k)] = 1'b1;
        granted_engine = last_engine + 2'(k);
      end
    end
  end

  assign queue_pop = queue_count != 4'd0 && usable != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
      last_engine <= '0;
    end else begin
      load_valid <= queue_pop ? grant : '0;
      if (queue_pop) begin
        last_engine <= granted_engine;
      end
    end
  end

  // One copy of the load fields per arm, placed at the arm's channel entrance, so that no net runs from
  // one register to all four engines. Keep stops synthesis from merging the copies.
  for (genvar arm = 0; arm < ARMS; arm++) begin : gen_arm
    (* keep *)
    always_ff @(posedge clk) begin
      load_lane[arm] <= candidate_lane[granted_engine];
      {load_fault[arm], load_polarity[arm], load_pin[arm], load_gate[arm]} <= queue_head;
    end
  end

  // campaign end
  assign campaign_end = running && scan_need == 2'b00 && bank_scan == 2'b00 && read_scan == 2'b00
                     && found_valid == 2'b00 && queue_count == 4'd0 && load_valid == '0 && &engine_free
                     && bank_write == 2'b00 && faults_idle;

endmodule
