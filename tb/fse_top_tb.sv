module fse_top_tb;

  import fse_pkg::*;
  import fse_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;
  localparam int READY_EVERY = 4;
  localparam int RESET_CYCLES = 8;
  localparam int TURNOVER_GAP = 600;
  localparam int REUSE_GAP = 200;
  localparam int END_MARK_GAP = 320;
  localparam int WALK_GAP = 77;
  localparam int WALK_PATTERNS = 64;
  localparam int PAIR_COUNT_CYCLES = 4096;
  localparam int TURN_CYCLES = 16;

  logic clk = 0;
  logic rst_n = 0;
  logic instr_valid = 0;
  logic instr_ready;
  logic [127:0] instr_data = '0;
  logic result_valid;
  logic result_ready = 0;
  logic [63:0] result_data;
  logic status_busy;
  logic status_done;
  logic status_error;
  logic [12:0] status_detected;
  logic [12:0] status_undetected;
  logic [17:0] status_pattern;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  fse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .instr_valid(instr_valid),
    .instr_ready(instr_ready),
    .instr_data(instr_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_error(status_error),
    .status_detected(status_detected),
    .status_undetected(status_undetected),
    .status_pattern(status_pattern),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.9375;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  string test_name = "workload";
  string case_list = "";
  int seed = 1;
  int max_cycles = 300000;
  bit trace = 0;
  fse_random rng;
  int cycle = 0;
  int failures = 0;

  // driver state
  int reset_left = 0;
  bit reset_noise = 0;
  int accepted_cycle = 0;
  bit noise_on = 0;
  bit rst_at[2];
  packet_t send_queue[$];
  int send_gap[$];
  packet_t inject[$];
  bit repeat_on = 0;
  bit stop_on_done = 0;
  bit after_end = 0;
  bit idle_nops = 0;
  bit paused = 0;
  int stream_index = 0;
  int gap_left = 0;
  int bubble_percent = 0;
  int ready_mode = READY_HIGH;
  int ready_period = 1;
  bit holding = 0;
  packet_t hold_data;
  int hold_gap = 0;
  fse_campaign active;

  // what the bench expects of the slice
  bit checking = 1;
  bit started = 0;
  int high_run = 0;
  int packet_number = 0;
  int ends_accepted = 0;
  int errors_since_reset = 0;
  int last_begin = 0;
  fse_bank_rule bank = new();
  record_t link_expect[$];
  record_t link_care[$];
  int link_outstanding = 0;
  bit stall_since_empty = 0;
  int turn_run = 0;
  record_t error_log[$];
  entry_t model_list[FAULTS];
  bit model_unsure[FAULTS];

  // campaign as seen from the links
  bit running = 0;
  bit started_since_reset = 0;
  bit seen_restart = 0;
  bit seen_busy = 0;
  bit done_may_fall = 0;
  int done_cycle = 0;
  int done_records = 0;
  fse_campaign current;
  fse_campaign next_campaign;
  bit allowed[FAULTS];
  bit required[FAULTS];
  bit reported[FAULTS];
  int required_count = 0;
  int required_seen = 0;
  int campaign_records = 0;
  int detected_count = 0;
  int undetected_count = 0;
  int lane_last[ENGINES][LANES];
  int campaign_patterns = 0;
  int ends_at_start = 0;
  int start_cycle = 0;
  int first_record_cycle = 0;
  int last_record_cycle = 0;

  // previous cycle, for the stability rules
  bit previous_valid = 0;
  bit previous_ready = 0;
  record_t previous_data = '0;
  bit previous_busy = 0;
  bit previous_done = 0;
  bit previous_error = 0;

  // throughput over the pattern phases
  bit measuring = 0;
  bit in_phase = 0;
  longint phase_cycles = 0;
  longint phase_packets = 0;
  real lane_evals = 0.0;
  real occupancy = 0.0;
  longint phase_gates = 0;
  longint phase_slots = 0;
  longint phase_nops = 0;
  longint phase_bounds = 0;
  real slot_lanes = 0.0;
  longint short_cycles = 0;
  longint short_packets = 0;
  bit short_section = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    if (failures >= 5) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic int busy_lanes();
    int pending = required_count - required_seen;
    return pending < FAULT_LANES ? pending : FAULT_LANES;
  endfunction

  function automatic packet_t random_packet();
    int choice = rng.below(12);
    packet_t packet = {rng.next(), rng.next()};
    case (choice)
      0, 1, 2, 3: packet[127:124] = OP_GATE;
      4: packet = begin_packet(rng.below(8));
      5: packet = end_packet();
      6: packet = config_packet(1 + rng.below(3), rng.below(300), rng.below(2));
      7: packet[127:124] = OP_LIST_WRITE;
      8: packet = list_read_packet(rng.below(FAULTS));
      9: packet[127:124] = 4'(7 + rng.below(9));
      default: packet = nop_packet();
    endcase
    return packet;
  endfunction

  function automatic void expect_link(record_t value, record_t care = '1);
    link_expect.push_back(value);
    link_care.push_back(care);
    link_outstanding++;
  endfunction

  // campaign start, from the bench's knowledge of the list
  function automatic void start_campaign(packet_t packet);
    int count = int'(packet[28:16]);
    running = 1;
    started_since_reset = 1;
    start_cycle = cycle;
    seen_restart = 0;
    seen_busy = 0;
    done_may_fall = 1;
    current = next_campaign;
    campaign_patterns = packet[15:0] == 0 ? 1 << 16 : int'(packet[15:0]);
    ends_at_start = ends_accepted;
    required_count = 0;
    required_seen = 0;
    campaign_records = 0;
    detected_count = 0;
    undetected_count = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int l = 0; l < LANES; l++)
        lane_last[e][l] = -1;
    for (int i = 0; i < FAULTS; i++) begin
      allowed[i] = i < count && (entry_simulated(model_list[i]) || model_unsure[i]);
      required[i] = allowed[i] && !model_unsure[i];
      reported[i] = 0;
      if (required[i])
        required_count++;
    end
    if (current == null || current.fault_count != count)
      fail("CONFIG start with no matching campaign in the bench");
  endfunction

  // an accepted packet: error causes, records it asks for, and the bench's list
  function automatic void accept_packet(packet_t packet);
    int opcode = int'(packet[127:124]);
    int cause = 0;
    bit conflict;

    if (opcode >= 7)
      cause = CAUSE_OPCODE;
    else if (running && opcode == OP_LIST_WRITE)
      cause = CAUSE_LIST_WRITE;
    else if (running && opcode == OP_LIST_READ)
      cause = CAUSE_LIST_READ;
    else if (running && opcode == OP_CONFIG)
      cause = CAUSE_CONFIG;
    conflict = bank.step(packet, cause != 0);
    if (opcode == OP_GATE && conflict)
      cause = CAUSE_BANK;

    if (cause != 0) begin
      expect_link(error_record(packet_number, opcode, cause));
      errors_since_reset++;
    end
    if (cause == 0 || cause == CAUSE_BANK)
      case (opcode)
        OP_LIST_WRITE: begin
          int pair = int'(packet[88:78]);
          model_list[2 * pair] = packet[38:0];
          model_list[2 * pair + 1] = packet[77:39];
          model_unsure[2 * pair] = 0;
          model_unsure[2 * pair + 1] = 0;
        end
        OP_LIST_READ: begin
          int index = int'(packet[11:0]);
          expect_link(entry_record(index, model_list[index]), model_unsure[index] ? {25'h1FFFFFF, 39'h0} : '1);
        end
        OP_CONFIG:
          if (packet[29])
            start_campaign(packet);
        OP_BEGIN:
          last_begin = int'(packet[17:0]);
        default: ;
      endcase

    if (in_phase) begin
      phase_packets++;
      if (short_section)
        short_packets++;
      if (opcode == OP_GATE) begin
        int valid_slots = int'(packet[53]) + int'(packet[107]);
        lane_evals += real'(valid_slots) * real'(ENGINES + busy_lanes());
        phase_gates++;
        phase_slots += valid_slots;
        slot_lanes += real'(valid_slots) * real'(busy_lanes());
      end
      if (opcode == OP_NOP)
        phase_nops++;
      if (opcode == OP_BEGIN || opcode == OP_END)
        phase_bounds++;
    end
    if (measuring && running && opcode == OP_BEGIN && !in_phase)
      in_phase = 1;
    if (opcode == OP_END)
      ends_accepted++;
    packet_number++;
  endfunction

  function automatic void check_fault_record(record_t record);
    int engine = int'(record[58:57]);
    int lane = int'(record[56:51]);
    int index = int'(record[50:39]);
    entry_t entry = record[38:0];

    if (record[61:59] != '0)
      fail($sformatf("fault record %h has unnamed bits set", record));
    if (current == null) begin
      fail($sformatf("fault record %h before any campaign", record));
      return;
    end

    // every lane is free after a reset, so no record can come before the next CONFIG start
    if (!started_since_reset) begin
      fail($sformatf("fault record %h after a reset and before any CONFIG start", record));
      return;
    end
    if (lane == 0)
      fail($sformatf("fault record %h from lane 0", record));
    if (!allowed[index]) begin
      fail($sformatf("fault record for index %0d, which the campaign does not simulate", index));
      return;
    end
    if (reported[index]) begin
      fail($sformatf("second fault record for index %0d", index));
      return;
    end
    if (entry != current.expected[index])
      fail($sformatf("fault %0d: got %s, expected %s", index, entry_text(entry), entry_text(current.expected[index])));

    // a lane goes live after CONFIG start and needs P ENDs at E4 before it can drop as undetected
    if (entry[20:19] == STATUS_UNDETECTED && ends_accepted - ends_at_start < campaign_patterns)
      fail($sformatf("fault %0d undetected after %0d END packets of a campaign with P = %0d", index,
                     ends_accepted - ends_at_start, campaign_patterns));
    if (lane_last[engine][lane] >= index)
      fail($sformatf("engine %0d lane %0d reports fault %0d after fault %0d", engine, lane, index,
                     lane_last[engine][lane]));
    lane_last[engine][lane] = index;
    reported[index] = 1;
    if (campaign_records == 0)
      first_record_cycle = cycle;
    last_record_cycle = cycle;
    campaign_records++;
    if (required[index])
      required_seen++;
    if (entry[20:19] == STATUS_DETECTED)
      detected_count++;
    else
      undetected_count++;
    model_list[index] = entry;
    model_unsure[index] = 0;
  endfunction

  function automatic void take_record(record_t record);
    int kind = int'(record[63:62]);
    if (kind == KIND_FAULT) begin
      check_fault_record(record);
      return;
    end
    if (kind == KIND_ERROR)
      error_log.push_back(record);
    if (link_expect.size() == 0) begin
      fail($sformatf("record %h with no LIST_READ or error packet waiting for it", record));
      return;
    end
    if ((record & link_care[0]) != (link_expect[0] & link_care[0]))
      fail($sformatf("record %h, expected %h", record, link_expect[0]));
    void'(link_expect.pop_front());
    void'(link_care.pop_front());
    link_outstanding--;
  endfunction

  // outputs of this cycle
  function automatic void observe();
    bit quiet = !rst_at[0] && !rst_at[1];

    if (quiet) begin
      if (instr_ready)
        fail("instr_ready high in reset");
      if (result_valid)
        fail("result_valid high in reset");
    end

    if (!started)
      return;

    if (rst_at[0] && !rst_at[1] && !noise_on) begin
      if (status_busy || status_done || status_error || status_detected != 0 || status_undetected != 0 ||
          status_pattern != 0)
        fail("status outputs not zero after reset");
    end

    // A fault record waiting in the merge also holds back new link records. With the result link flowing, that
    // lasts until the packets already accepted have left the link stages and ten records have left the FIFO.
    if (checking && high_run >= RESET_CYCLES && !instr_ready && !(link_outstanding > 0 && stall_since_empty)) begin
      turn_run++;
      if (!running || link_outstanding == 0 || turn_run > TURN_CYCLES)
        fail($sformatf("instr_ready low with %0d link records waiting and %0s stall since", link_outstanding,
                       stall_since_empty ? "a" : "no"));
    end else begin
      turn_run = 0;
    end

    if (previous_valid && !previous_ready && rst_at[0]) begin
      if (!result_valid)
        fail("result_valid fell before its record was taken");
      else if (result_data != previous_data)
        fail($sformatf("result_data changed from %h to %h while stalled", previous_data, result_data));
    end

    if (status_busy && status_done)
      fail("status_busy and status_done both high");
    if (rst_at[0] && rst_at[1] && !noise_on) begin
      if (previous_busy && !status_busy && !status_done)
        fail("status_busy fell without status_done");
      if (previous_done && !status_done && !done_may_fall)
        fail("status_done fell with no CONFIG start");
      if (previous_error && !status_error)
        fail("status_error cleared without a reset");
      if (checking && status_error && errors_since_reset == 0)
        fail("status_error high with no error packet since reset");
    end
    if (!status_done)
      done_may_fall = 0;

    if (running) begin
      if (!status_done || status_busy)
        seen_restart = 1;
      if (status_busy)
        seen_busy = 1;
      if (seen_restart && status_done) begin
        running = 0;
        done_cycle = cycle;
        done_records = campaign_records;
        if (required_count > 0 && !seen_busy)
          fail("campaign ended without status_busy");
        if (stop_on_done) begin
          repeat_on = 0;
          stop_on_done = 0;
          for (int k = 0; k < 3; k++) begin
            send_queue.push_back(nop_packet());
            send_gap.push_back(0);
          end
        end
        if (in_phase) begin
          in_phase = 0;
          short_section = 0;
        end
      end
    end
    if (in_phase) begin
      phase_cycles++;
      occupancy += real'(busy_lanes()) / real'(FAULT_LANES);
      if (short_section)
        short_cycles++;
    end

    previous_busy = status_busy;
    previous_done = status_done;
    previous_error = status_error;
  endfunction

  function automatic bit next_packet(output packet_t packet, output int gap);
    gap = 0;
    if (send_queue.size() > 0) begin
      packet = send_queue.pop_front();
      gap = send_gap.pop_front();
      return 1;
    end
    if (!repeat_on)
      return 0;
    if (after_end && inject.size() > 0) begin
      packet = inject.pop_front();
      return 1;
    end
    packet = active.stream[stream_index];
    gap = active.gap[stream_index];
    after_end = packet[127:124] == OP_END;
    stream_index = (stream_index + 1) % active.stream.size();
    return 1;
  endfunction

  always @(negedge clk) begin
    bit accepted;

    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog");
      $finish;
    end

    observe();

    // inputs
    if (reset_left > 0) begin
      if (rst_n)
        reset_model();
      rst_n = 0;
      reset_left--;
      holding = 0;
      gap_left = 0;
      if (reset_noise) begin
        instr_valid = rng.below(2);
        instr_data = random_packet();
      end else if (send_queue.size() > 0) begin
        instr_valid = 1;
        instr_data = send_queue[0];
      end else begin
        instr_valid = 0;
      end
    end else begin
      rst_n = 1;
      if (noise_on) begin
        instr_valid = rng.below(2);
        instr_data = random_packet();
        hold_data = instr_data;
        hold_gap = 0;
      end else if (holding) begin
        instr_valid = 1;
      end else if (gap_left > 0) begin
        gap_left--;
        instr_valid = 0;
      end else if (paused || bubble_percent > 0 && rng.chance(bubble_percent)) begin
        instr_valid = 0;
      end else if (next_packet(hold_data, hold_gap)) begin
        holding = 1;
        instr_valid = 1;
        instr_data = hold_data;
      end else if (idle_nops) begin
        holding = 1;
        hold_data = nop_packet();
        hold_gap = 0;
        instr_valid = 1;
        instr_data = hold_data;
      end else begin
        instr_valid = 0;
      end
    end

    case (ready_mode)
      READY_HIGH: result_ready = 1;
      READY_TOGGLE: result_ready = !result_ready;
      READY_RANDOM: result_ready = rng.below(2);
      READY_EVERY: result_ready = cycle % ready_period == 0;
      default: result_ready = 0;
    endcase
    if (noise_on || reset_noise && !rst_n)
      result_ready = rng.below(2);

    // transfers at the edge that ends this cycle
    if (rst_n && result_valid && result_ready && checking)
      take_record(result_data);
    if (link_outstanding == 0)
      stall_since_empty = 0;
    if (!result_ready)
      stall_since_empty = 1;

    accepted = rst_n && instr_valid && instr_ready;
    if (trace && accepted && instr_data[127:124] != OP_GATE && instr_data[127:124] != OP_NOP)
      $display("%0d: packet %0d opcode %0d %h", cycle, packet_number, instr_data[127:124], instr_data);
    if (trace && rst_n && result_valid && result_ready)
      $display("%0d: record %h", cycle, result_data);
    if (trace && rst_n != rst_at[0])
      $display("%0d: rst_n %0d", cycle, rst_n);
    if (accepted) begin
      accepted_cycle = cycle;
      if (checking)
        accept_packet(instr_data);
      else
        packet_number++;
      holding = 0;
      gap_left = hold_gap;
    end

    previous_valid = result_valid && rst_n;
    previous_ready = result_ready;
    previous_data = result_data;
    high_run = rst_n ? high_run + 1 : 0;
    rst_at[1] = rst_at[0];
    rst_at[0] = rst_n;
  end

  // sequences

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send(packet_t packet, int gap = 0);
    send_queue.push_back(packet);
    send_gap.push_back(gap);
  endfunction

  task automatic wait_sent();
    while (send_queue.size() > 0 || holding)
      @(negedge clk);
  endtask

  function automatic void start_reset(bit noise);
    reset_noise = noise;
    reset_left = RESET_CYCLES;
    repeat_on = 0;
    stop_on_done = 0;
    paused = 0;
    noise_on = 0;
    send_queue.delete();
    send_gap.delete();
    inject.delete();
  endfunction

  // at the first cycle with rst_n low, when every unreported fault of a running campaign may or may not have
  // reached the list
  function automatic void reset_model();
    if (running)
      for (int i = 0; i < FAULTS; i++)
        if (allowed[i] && !reported[i])
          model_unsure[i] = 1;
    link_expect.delete();
    link_care.delete();
    link_outstanding = 0;
    running = 0;
    started_since_reset = 0;
    in_phase = 0;
    packet_number = 0;
    ends_accepted = 0;
    errors_since_reset = 0;
    last_begin = 0;
    bank.clear();
    done_may_fall = 1;
  endfunction

  task automatic end_reset();
    wait (reset_left == 0);
    @(negedge clk);
  endtask

  function automatic void check_stream(fse_campaign campaign);
    if (campaign.stream_conflicts() != 0)
      fail($sformatf("campaign %s: the bench's stream breaks the bank rule", campaign.name));
    if (campaign.unknown_observed != 0)
      fail($sformatf("campaign %s: the stream observes %0d nets not written in their pattern", campaign.name,
                     campaign.unknown_observed));
  endfunction

  function automatic fse_campaign random_campaign(string name, int packets, int patterns, int faults,
                                                  int outside_percent = 3);
    fse_netlist netlist = new();
    fse_campaign campaign = new(name);
    netlist.random_logic(rng, packets, 12, 6, 4, 25);
    campaign.emit(netlist, rng, patterns);
    campaign.random_faults(rng, faults, 5, 5, outside_percent);
    campaign.make_expect();
    campaign.make_setup();
    check_stream(campaign);
    return campaign;
  endfunction

  function automatic void begin_campaign(fse_campaign campaign, packet_t setup[$]);
    active = campaign;
    next_campaign = campaign;
    for (int k = 0; k < setup.size(); k++)
      send(setup[k]);
    stream_index = 0;
    after_end = 0;
    stop_on_done = 1;
    repeat_on = 1;
  endfunction

  function automatic void config_only(fse_campaign campaign, ref packet_t setup[$]);
    setup.delete();
    for (int k = 0; k < campaign.setup.size(); k++)
      if (campaign.setup[k][127:124] == OP_CONFIG && campaign.setup[k][29])
        setup.push_back(campaign.setup[k]);
  endfunction

  // setup, the patterns until status_done, and the records still on their way
  task automatic run_campaign(fse_campaign campaign, packet_t setup[$], int limit = 0);
    int start = cycle;

    if (limit == 0)
      limit = 60 * campaign.stream.size() + 40 * campaign.fault_count + 4000;
    begin_campaign(campaign, setup);
    wait_sent();
    finish_campaign(campaign, start, limit);
  endtask

  task automatic finish_campaign(fse_campaign campaign, int start, int limit);
    while ((running || repeat_on) && cycle - start < limit)
      @(negedge clk);
    if (running) begin
      fail($sformatf("campaign %s: no status_done after %0d cycles, %0d of %0d records", campaign.name,
                     cycle - start, required_seen, required_count));
      repeat_on = 0;
      return;
    end
    finish_records(campaign, start);
  endtask

  // a reset once a third of the records are in, then the campaign again from the list it left
  task automatic run_with_reset(fse_campaign campaign, packet_t setup[$], packet_t restart[$]);
    begin_campaign(campaign, setup);
    wait_sent();
    while ((!running || required_seen < required_count / 3) && cycle < max_cycles)
      @(negedge clk);
    start_reset(0);
    end_reset();
    run_campaign(campaign, restart);
  endtask

  task automatic finish_records(fse_campaign campaign, int start);
    int drain = cycle;
    while (required_seen < required_count && cycle - drain < 400 + 4 * required_count)
      @(negedge clk);
    if (required_seen < required_count) begin
      for (int i = 0; i < FAULTS; i++)
        if (required[i] && !reported[i]) begin
          fail($sformatf("campaign %s: %0d of %0d records by %0d cycles after status_done, first missing %0d",
                         campaign.name, required_seen, required_count, cycle - done_cycle, i));
          break;
        end
      return;
    end
    if (done_records != campaign_records)
      fail($sformatf("campaign %s: %0d of %0d fault records after status_done", campaign.name,
                     campaign_records - done_records, campaign_records));
    wait_cycles(6);
    if (status_detected != 13'(detected_count) || status_undetected != 13'(undetected_count))
      fail($sformatf("campaign %s: status counts %0d detected, %0d undetected, records give %0d and %0d",
                     campaign.name, status_detected, status_undetected, detected_count, undetected_count));
    if (!status_done || status_busy)
      fail($sformatf("campaign %s: status_done %0d, status_busy %0d after the campaign", campaign.name, status_done,
                     status_busy));
    for (int i = 0; i < campaign.fault_count; i++)
      if (allowed[i]) begin
        model_list[i] = campaign.expected[i];
        model_unsure[i] = 0;
      end
    $display("campaign %s: %0d records, %0d cycles to status_done", campaign.name, campaign_records,
             done_cycle - start);
  endtask

  // LIST_READ of every entry of the campaign, held against its final list
  task automatic read_list(fse_campaign campaign);
    int start = cycle;
    for (int i = 0; i < campaign.fault_count; i++) begin
      if (model_unsure[i] || model_list[i] != campaign.expected[i])
        fail($sformatf("fault %0d has no final entry in the bench before LIST_READ", i));
      send(list_read_packet(i));
    end
    wait_link(start, 4 * campaign.fault_count + 400);
  endtask

  task automatic wait_link(int start, int limit);
    wait_sent();
    while (link_expect.size() > 0 && cycle - start < limit)
      @(negedge clk);
    if (link_expect.size() > 0)
      fail($sformatf("%0d link records missing, next %h", link_expect.size(), link_expect[0]));
  endtask

  task automatic check_status_after_stream();
    wait_cycles(6);
    if (status_pattern != 18'(last_begin))
      fail($sformatf("status_pattern %0d, last BEGIN %0d", status_pattern, last_begin));
    if (status_error != (errors_since_reset > 0))
      fail($sformatf("status_error %0d after %0d error packets", status_error, errors_since_reset));
  endtask

  // bank rule at the top, where each sequence must give the stated number of error records
  task automatic bank_sequences();
    bit [10:0] r = net(7, 200);
    packet_t packets[$];

    // n-3 write and n read of bank 3
    packets = '{gate_packet(make_slot(1, 0, TRUTH_BUF, r, r, r, net(3, 1)), empty_slot()), nop_packet(), nop_packet(),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(3, 2), net(3, 2), net(3, 2), net(0, 9)), empty_slot())};
    run_bank_sequence(packets, 1, "read of bank 3 against the write of n-3");

    // the same across END and BEGIN
    packets = '{gate_packet(empty_slot(), make_slot(1, 0, TRUTH_BUF, r, r, r, net(5, 1))), end_packet(), begin_packet(7),
                 gate_packet(make_slot(1, 0, TRUTH_AND, net(1, 4), net(5, 1), net(1, 4), net(0, 9)), empty_slot())};
    run_bank_sequence(packets, 1, "read of bank 5 against a write before END and BEGIN");

    // one packet that reads and writes bank 2, and a reader of its result at n+4
    packets = '{gate_packet(make_slot(1, 0, TRUTH_BUF, net(2, 1), net(2, 1), net(2, 1), net(2, 2)), empty_slot()),
                 nop_packet(), end_packet(), begin_packet(3),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(2, 2), net(2, 2), net(2, 2), net(6, 9)), empty_slot())};
    run_bank_sequence(packets, 0, "legal read and write of one bank");

    // two rows of bank 4 in one packet, then one row read three times
    packets = '{gate_packet(make_slot(1, 0, TRUTH_AND, net(4, 1), net(4, 2), net(4, 1), net(0, 9)), empty_slot()),
                 gate_packet(make_slot(1, 0, TRUTH_OR, net(4, 1), net(4, 1), net(4, 1), net(1, 9)),
                             make_slot(1, 0, TRUTH_OR, net(4, 1), net(6, 1), net(4, 1), net(2, 9)))};
    run_bank_sequence(packets, 1, "two rows of one bank");

    // invalid slots neither read nor write
    packets = '{gate_packet(make_slot(1, 0, TRUTH_BUF, r, r, r, net(6, 3)), make_slot(0, 1, 8'hFF, r, r, r, net(1, 3))),
                 nop_packet(), nop_packet(),
                 gate_packet(make_slot(0, 0, TRUTH_BUF, net(6, 4), net(6, 5), net(6, 6), net(6, 7)),
                             make_slot(1, 0, TRUTH_BUF, net(1, 4), net(1, 4), net(1, 4), net(0, 9)))};
    run_bank_sequence(packets, 0, "invalid slots");

    // both slots write bank 0: the error is the writing packet's, and the write edge three packets later is
    // not charged again
    packets = '{gate_packet(make_slot(1, 0, TRUTH_BUF, r, r, r, net(0, 1)), make_slot(1, 0, TRUTH_BUF, r, r, r, net(0, 2))),
                nop_packet(), nop_packet(),
                gate_packet(make_slot(1, 0, TRUTH_BUF, net(5, 5), net(5, 5), net(5, 5), net(6, 5)), empty_slot())};
    run_bank_sequence(packets, 1, "two writes of one packet in one bank");

    // an unknown opcode still counts as a packet
    packets = '{gate_packet(make_slot(1, 0, TRUTH_BUF, r, r, r, net(3, 1)), empty_slot()),
                 unknown_packet(11, 124'h5A5), nop_packet(),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(3, 2), net(3, 2), net(3, 2), net(0, 9)), empty_slot())};
    run_bank_sequence(packets, 2, "unknown opcode between a write and its colliding read");

    // reads at n+1 and n+2 of the row that packet n writes, and no read of its bank at n+3
    packets = '{gate_packet(make_slot(1, 0, TRUTH_BUF, r, r, r, net(5, 6)), empty_slot()),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(5, 6), net(5, 6), net(5, 6), net(0, 9)), empty_slot()),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(5, 6), net(5, 6), net(5, 6), net(1, 9)), empty_slot()),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(2, 6), net(2, 6), net(2, 6), net(3, 9)), empty_slot()),
                 gate_packet(make_slot(1, 0, TRUTH_BUF, net(5, 6), net(5, 6), net(5, 6), net(4, 9)), empty_slot())};
    run_bank_sequence(packets, 0, "row reuse around a write");
    check_status_after_stream();
  endtask

  task automatic run_bank_sequence(packet_t packets[$], int errors, string what);
    int errors_before = errors_since_reset;
    int start = cycle;
    for (int k = 0; k < packets.size(); k++)
      send(packets[k], k == 0 ? 0 : rng.below(3));
    for (int k = 0; k < 3; k++)
      send(nop_packet());
    wait_sent();
    if (errors_since_reset - errors_before != errors)
      fail($sformatf("bench sequence '%s' gives %0d error packets by its own rule, not %0d", what,
                     errors_since_reset - errors_before, errors));
    wait_link(start, 200);
  endtask

  // packets that need a record, sent into a stalled result link until instr_ready falls, and none may be lost
  task automatic stalled_link_records(bit list_reads);
    int start = cycle;
    int sent = 0;
    bit fell = 0;

    ready_mode = READY_LOW;
    wait_cycles(2);
    while (!fell && sent < 1024) begin
      send(list_reads ? list_read_packet(rng.below(FAULTS)) : unknown_packet(7 + rng.below(9), {rng.next(), rng.next()}));
      sent++;
      @(negedge clk);
      while (send_queue.size() > 0 || holding) begin
        if (!instr_ready && high_run > RESET_CYCLES)
          fell = 1;
        if (fell)
          break;
        @(negedge clk);
      end
    end
    wait_cycles(20);
    $display("stalled link: instr_ready %0s after %0d %s packets", fell ? "fell" : "stayed high", sent,
             list_reads ? "LIST_READ" : "unknown");
    ready_mode = READY_RANDOM;
    wait_link(start, 8 * sent + 400);
    ready_mode = READY_HIGH;
  endtask

  // Twenty faults that the first pattern detects, while every pattern also gives error records and the result
  // link takes a record only every few cycles. The compiler repeats its patterns until status_done, so the error
  // records never stop, and the fault records and status_done must still come within a bound.
  task automatic shared_result_link(int period, bit bank_slip);
    fse_campaign campaign = new(bank_slip ? "shared_link_bank" : "shared_link_opcode");
    bit [10:0] one = net(7, 0);
    packet_t config_start[$];
    int start;

    start_reset(0);
    end_reset();
    error_log.delete();
    campaign.fault_count = 20;
    for (int i = 0; i < 32; i++) begin
      campaign.list[i] = make_entry(0, PIN_OUT, 0, i < 20 ? STATUS_PENDING : STATUS_DETECTED, 0);
      campaign.expected[i] = make_entry(0, PIN_OUT, 0, STATUS_DETECTED, 0);
    end
    for (int m = 0; m < 16; m++)
      send(list_write_packet(m, campaign.list[2 * m], campaign.list[2 * m + 1]));
    wait_sent();

    campaign.stream.push_back(begin_packet(0));
    campaign.stream.push_back(gate_packet(make_slot(1, 1, 8'hFF, one, one, one, net(0, 1)), empty_slot()));
    if (bank_slip) begin
      campaign.stream.push_back(gate_packet(make_slot(1, 0, 8'hFF, one, one, one, net(3, 1)),
                                            make_slot(1, 0, 8'hFF, one, one, one, net(3, 2))));
      campaign.stream.push_back(gate_packet(make_slot(1, 0, 8'hFF, one, one, one, net(5, 1)), empty_slot()));
    end else begin
      campaign.stream.push_back(unknown_packet(7 + rng.below(9), '0));
      campaign.stream.push_back(unknown_packet(7 + rng.below(9), '0));
    end
    campaign.stream.push_back(end_packet());
    foreach (campaign.stream[k])
      campaign.gap.push_back(0);

    ready_mode = READY_EVERY;
    ready_period = period;
    start = cycle;
    config_start.push_back(config_packet(1, 20, 1));
    run_campaign(campaign, config_start, 2000);
    if (required_count != 20 || campaign_records != 20)
      fail($sformatf("campaign %s: %0d fault records, %0d expected by the bench", campaign.name, campaign_records,
                     required_count));
    if (!running)
      $display("campaign %s: result link one cycle in %0d, last fault record at %0d, status_done at %0d, %0d errors",
               campaign.name, period, last_record_cycle - start, done_cycle - start, error_log.size());
    ready_mode = READY_HIGH;
    wait_link(cycle, 400);
    error_log.delete();
    check_status_after_stream();
  endtask

  // a reset that starts 0 to 11 cycles after a GATE, a LIST_READ and an unknown opcode are accepted, so that it
  // meets them in every stage from the link to the result FIFO, first with the result link flowing and then
  // stalled. The packets held valid from the end of the reset are a GATE that reads the row written by the
  // first GATE, which must not collide with a write from before the reset, and an unknown opcode, whose error
  // record must carry packet number 1. They are offered from the third cycle of the reset, once instr_ready is
  // low, so that no packet enters the link in the reset and pushes the first GATE out of the bank-rule history.
  task automatic reset_sweep();
    bit [10:0] spare = net(7, SPARE_ROW);
    bit [10:0] row = net(3, 1);

    for (int stalled = 0; stalled < 2; stalled++)
      for (int delay = 0; delay < 12; delay++) begin
        ready_mode = stalled ? READY_LOW : READY_HIGH;
        send(gate_packet(make_slot(1, 0, TRUTH_BUF, spare, spare, spare, row), empty_slot()));
        send(list_read_packet(rng.below(FAULTS)));
        send(unknown_packet(7 + rng.below(9), {rng.next(), rng.next()}));
        wait_sent();
        while (cycle < accepted_cycle + delay)
          @(negedge clk);

        start_reset(0);
        wait_cycles(3);
        send(gate_packet(make_slot(1, 0, TRUTH_BUF, row, row, row, net(0, 9)), empty_slot()));
        send(unknown_packet(12, 124'(delay)));
        end_reset();
        error_log.delete();
        ready_mode = READY_HIGH;
        wait_link(cycle, 100);
        if (error_log.size() != 1 || error_log[0][31:0] != 1)
          fail($sformatf("reset %0d cycles after the probe packets, result link %0s: %0d error records, first %h",
                         delay, stalled ? "stalled" : "flowing", error_log.size(),
                         error_log.size() > 0 ? error_log[0] : '0));
      end
    check_status_after_stream();
  endtask

  // faults on the outputs of observed constants, against their value, so that every pattern detects them and
  // each record gives pattern 0. A lane left live by a reset and loaded in pattern 1 to 3 would drop at once
  // with that pattern.
  function automatic fse_campaign constant_campaign(int faults);
    fse_netlist netlist = new();
    fse_campaign campaign = new("constants");

    netlist.observed_constants(10);
    campaign.emit(netlist, rng, 4);
    campaign.fault_count = faults;
    for (int i = 0; i < faults; i++) begin
      int gate = rng.below(campaign.gates);
      bit value = netlist.body[gate / 2][SLOT_BITS * (gate % 2) + SLOT_TABLE_LSB];
      campaign.list[i] = make_entry(gate, PIN_OUT, !value, STATUS_PENDING, 0);
    end
    campaign.make_expect();
    campaign.make_setup();
    check_stream(campaign);
    for (int i = 0; i < faults; i++)
      if (campaign.expected[i] != make_entry(campaign.list[i][15:0], PIN_OUT, campaign.list[i][18],
                                             STATUS_DETECTED, 0))
        fail($sformatf("constants: the bench's model gives fault %0d as %s", i, entry_text(campaign.expected[i])));
    return campaign;
  endfunction

  // a reset that starts 8 cycles before to 7 cycles after the first fault record of a burst reaches the result
  // link, so that it meets the burst in every stage from the engines' record ports to the result register. With
  // P = 1 and every site past the last gate, the lanes drop at their first END. The first run measures where the
  // burst comes, since the same setup from reset repeats it. After each reset the link stays idle for 60 cycles,
  // in which no fault record may come, and then a campaign that every pattern detects runs to its end. The
  // burst campaign runs once more at the end.
  task automatic record_reset_sweep();
    fse_netlist netlist = new();
    fse_campaign campaign = new("record_burst");
    fse_campaign constants = constant_campaign(300);
    int first_record;

    netlist.random_logic(rng, 6, 4, 0, 0, 50);
    campaign.emit(netlist, rng, 1);
    campaign.fault_count = FAULT_LANES;
    for (int i = 0; i < campaign.fault_count; i++)
      campaign.list[i] = make_entry(campaign.gates + rng.below(64), rng.below(4), rng.below(2), STATUS_PENDING, 0);
    play_campaign(campaign);
    first_record = first_record_cycle - start_cycle;

    for (int delay = -8; delay < 8; delay++) begin
      begin_campaign(campaign, campaign.setup);
      wait_sent();
      while (running && cycle < start_cycle + first_record + delay)
        @(negedge clk);
      if (!running)
        fail("campaign record_burst ended before its reset");
      $display("reset %0d cycles from the first fault record, %0d records in", delay, campaign_records);

      start_reset(0);
      send(unknown_packet(7 + rng.below(9), {rng.next(), rng.next()}));
      end_reset();
      wait_link(cycle, 60);
      wait_cycles(60);
      run_campaign(constants, constants.setup);
    end
    play_campaign(campaign);
    check_status_after_stream();
  endtask

  // resets at random cycles of a running campaign, with records and packets in flight, each followed by a
  // CONFIG start on the list that it left; the list is then run to its end and read back. The first reset
  // waits 20 cycles so that the LIST_WRITE packets of the setup have reached the list.
  task automatic random_resets();
    fse_campaign campaign = random_campaign("random_resets", 24, 4, 2500);
    packet_t restart[$];

    ready_mode = READY_RANDOM;
    bubble_percent = 10;
    restart = campaign.setup;
    for (int round = 0; round < 6; round++) begin
      int delay = 20 + rng.below(400);
      begin_campaign(campaign, restart);
      wait_sent();
      wait_cycles(delay);
      $display("reset %0d cycles into round %0d, after %0d records", delay, round, campaign_records);
      start_reset(0);
      send(unknown_packet(7 + rng.below(9), {rng.next(), rng.next()}));
      end_reset();
      config_only(campaign, restart);
    end
    run_campaign(campaign, restart);
    read_list(campaign);
    bubble_percent = 0;
    ready_mode = READY_HIGH;
    check_status_after_stream();
  endtask

  // a CONFIG without start after a campaign keeps status_done and the counts
  task automatic config_after_campaign(fse_campaign campaign);
    send(config_packet(campaign.patterns + 1, campaign.fault_count / 2, 0));
    wait_sent();
    wait_cycles(10);
    if (!status_done || status_detected != 13'(detected_count) || status_undetected != 13'(undetected_count))
      fail($sformatf("CONFIG without start left status_done %0d, counts %0d and %0d", status_done, status_detected,
                     status_undetected));
  endtask

  task automatic inject_during_campaign();
    inject.push_back(config_packet(1, 1, 1));
    inject.push_back(config_packet(2, 3, 0));
    inject.push_back(list_write_packet(0, make_entry(77, 1, 1, STATUS_UNDETECTED, 0), make_entry(78, 2, 0, STATUS_DETECTED, 5)));
    inject.push_back(list_read_packet(3));
    inject.push_back(unknown_packet(9, 124'h1234));
  endtask

  // constants 1 and 0 in the first GATE packet (gates 0 and 1), a buffer of each in the last (gates 2 and 3),
  // all observed, and a gap of bubbles before the last
  function automatic fse_netlist turnover_netlist(int bubbles);
    fse_netlist netlist = new();
    bit [10:0] spare = net(7, SPARE_ROW);
    bit [10:0] one = net(0, 1);
    bit [10:0] zero = net(1, 1);

    void'(netlist.add_gate(make_slot(1, 1, 8'hFF, spare, spare, spare, one),
                           make_slot(1, 1, 8'h00, spare, spare, spare, zero)));
    repeat (5)
      netlist.add_nop();
    netlist.add_nop(bubbles);
    void'(netlist.add_gate(make_slot(1, 1, TRUTH_BUF, one, one, one, net(2, 1)),
                           make_slot(1, 1, TRUTH_BUF, zero, zero, zero, net(3, 1))));
    return netlist;
  endfunction

  // P = 1 with a long gap before the last GATE packet, in which the records of the previous pattern leave and
  // every lane of every engine is loaded again. Most faults sit in that packet, so their lanes go live on its
  // mark after the next BEGIN has taken them at E1, and the rest sit in the first packet and wait for that BEGIN.
  task automatic last_gate_turnover();
    fse_netlist netlist = turnover_netlist(TURNOVER_GAP);

    for (int round = 0; round < 2; round++) begin
      fse_campaign campaign = new($sformatf("last_gate_%0d", round));
      campaign.emit(netlist, rng, 1);
      campaign.fault_count = FAULTS;
      for (int i = 0; i < campaign.fault_count; i++)
        case (rng.below(16))
          0, 1, 2: campaign.list[i] = make_entry(0, PIN_OUT, 0, STATUS_PENDING, 0);
          3, 4: campaign.list[i] = make_entry(1, PIN_OUT, 1, STATUS_PENDING, 0);
          5, 6, 7: campaign.list[i] = make_entry(2, PIN_OUT, 0, STATUS_PENDING, 0);
          8, 9: campaign.list[i] = make_entry(2, PIN_A, 0, STATUS_PENDING, 0);
          10, 11, 12: campaign.list[i] = make_entry(3, PIN_OUT, 1, STATUS_PENDING, 0);
          13, 14: campaign.list[i] = make_entry(3, PIN_A, 1, STATUS_PENDING, 0);
          default: campaign.list[i] = make_entry(rng.below(6), rng.below(4), rng.below(2),
                                                 rng.chance(20) ? STATUS_ACTIVE : STATUS_PENDING, 0);
        endcase
      play_campaign(campaign);
    end
    check_status_after_stream();
  endtask

  // expected results, setup, stream check, campaign, then the whole list read back
  task automatic play_campaign(fse_campaign campaign);
    campaign.make_expect();
    campaign.make_setup();
    check_stream(campaign);
    run_campaign(campaign, campaign.setup);
    read_list(campaign);
  endtask

  // P = 2 and every site past the last gate, with a gap before END in which each lane takes its first fault.
  // The go-live marks then ride the END, and each lane must stay live until the END of the next pattern.
  task automatic end_marks();
    fse_netlist netlist = new();
    fse_campaign campaign = new("end_marks");
    bit [10:0] spare = net(7, SPARE_ROW);

    void'(netlist.add_gate(make_slot(1, 1, 8'hFF, spare, spare, spare, net(0, 1)), empty_slot()));
    netlist.add_nop(END_MARK_GAP);
    campaign.emit(netlist, rng, 2);
    campaign.fault_count = FAULT_LANES;
    for (int i = 0; i < campaign.fault_count; i++)
      campaign.list[i] = make_entry(campaign.gates + rng.below(64), rng.below(4), rng.below(2), STATUS_PENDING, 0);
    play_campaign(campaign);
  endtask

  // six faults past the last gate keep their lanes for all 64 patterns of 80 packets, more than 4,096 cycles after
  // the scanner has passed the fault count. In that time a 12-bit pair count that ran on past the count would come
  // round to pair 0, and the faults still in their lanes would be loaded and reported a second time.
  task automatic single_walk();
    fse_netlist netlist = new();
    fse_campaign campaign = new("single_walk");
    bit [10:0] spare = net(7, SPARE_ROW);
    int busy;

    void'(netlist.add_gate(make_slot(1, 1, 8'hFF, spare, spare, spare, net(0, 1)), empty_slot()));
    repeat (WALK_GAP)
      netlist.add_nop();
    campaign.emit(netlist, rng, WALK_PATTERNS);
    campaign.fault_count = 6;
    for (int i = 0; i < campaign.fault_count; i++)
      campaign.list[i] = make_entry(campaign.gates + rng.below(64), rng.below(4), rng.below(2),
                                    rng.chance(30) ? STATUS_ACTIVE : STATUS_PENDING, 0);
    campaign.make_expect();
    campaign.make_setup();
    check_stream(campaign);
    run_campaign(campaign, campaign.setup, campaign.stream.size() + 600);
    read_list(campaign);
    busy = first_record_cycle - start_cycle;
    if (busy < PAIR_COUNT_CYCLES + 2 * (WALK_GAP + 3))
      fail($sformatf("single_walk: first record %0d cycles after CONFIG start, too soon to show a second walk", busy));
  endtask

  // P = 1, where the faults on the two constants drop in the first GATE packet and their lanes are loaded again
  // in the gap. Such a lane holds a wrong 1 or 0 until the next BEGIN, so a fault on an unused operand of a buffer
  // would be detected if its lane went live before that BEGIN. The list alternates blocks of 252 of each kind,
  // so that most lanes drop a constant fault and take a buffer fault in the same pattern.
  task automatic reused_lanes();
    fse_netlist netlist = turnover_netlist(REUSE_GAP);

    bubble_percent = 5;
    for (int round = 0; round < 2; round++) begin
      fse_campaign campaign = new($sformatf("reused_lanes_%0d", round));
      campaign.emit(netlist, rng, 1);
      campaign.fault_count = FAULTS;
      for (int i = 0; i < campaign.fault_count; i++) begin
        int gate = rng.below(2);
        if ((i / FAULT_LANES) % 2 == 0)
          campaign.list[i] = make_entry(gate, PIN_OUT, gate == 1, STATUS_PENDING, 0);
        else
          campaign.list[i] = make_entry(2 + gate, rng.chance(50) ? PIN_B : PIN_C, rng.below(2), STATUS_PENDING, 0);
      end
      play_campaign(campaign);
    end
    bubble_percent = 0;
    check_status_after_stream();
  endtask

  // bare END packets bring the END count of every engine to just below 32,768, and a campaign of eight patterns,
  // mostly with faults that only the END count can drop, runs across that END
  task automatic end_count_crossing();
    fse_campaign campaign = random_campaign("across_32768", 10, 8, 300, 40);

    while (ends_accepted + send_queue.size() < 32768 - 4)
      send(end_packet());
    wait_sent();
    if (ends_accepted != 32768 - 4)
      fail($sformatf("%0d END packets accepted before campaign %s", ends_accepted, campaign.name));
    run_campaign(campaign, campaign.setup);
    read_list(campaign);
    check_status_after_stream();
  endtask

  initial begin
    fse_campaign campaign;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("bubbles=%d", bubble_percent));
    if ($test$plusargs("ready=random"))
      ready_mode = READY_RANDOM;
    if ($test$plusargs("ready=toggle"))
      ready_mode = READY_TOGGLE;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    rng = new(seed);
    for (int i = 0; i < FAULTS; i++) begin
      model_list[i] = '0;
      model_unsure[i] = 1;
    end
    rst_at = '{1, 1};

    // rst_n is already low at the edge half a period in, so one cycle fewer gives exactly the minimum
    start_reset(0);
    reset_left--;
    end_reset();
    started = 1;

    case (test_name)
      "workload": begin
        fse_campaign short_campaign;
        real ipc;
        idle_nops = 1;
        campaign = new("workload");
        load_case(campaign);
        short_campaign = new("workload_short");
        load_case(short_campaign);
        measuring = 1;
        run_campaign(campaign, campaign.setup);
        short_section = 1;
        run_campaign(short_campaign, short_campaign.setup);
        measuring = 0;
        ipc = real'(phase_packets) / real'(phase_cycles);
        $display("FIGURE instructions_per_cycle %0.4f", ipc);
        $display("FIGURE short_pattern_instructions_per_cycle %0.4f", real'(short_packets) / real'(short_cycles));
        $display("FIGURE lane_evals_per_cycle %0.1f", lane_evals / real'(phase_cycles));
        $display("FIGURE lane_occupancy %0.4f", occupancy / real'(phase_cycles));
        $display("FIGURE cycles %0d", phase_cycles);

        // factors of the lane evaluations: 512 x packets per cycle x GATE share x slot fill x lane fill
        $display("FIGURE workload_packets %0d", phase_packets);
        $display("FIGURE workload_gate_packets %0d", phase_gates);
        $display("FIGURE workload_begin_end_packets %0d", phase_bounds);
        $display("FIGURE workload_nop_packets %0d", phase_nops);
        $display("FIGURE workload_valid_slots %0d", phase_slots);
        $display("FIGURE workload_gate_share %0.4f", real'(phase_gates) / real'(phase_packets));
        $display("FIGURE workload_slot_fill %0.4f", real'(phase_slots) / real'(2 * phase_gates));
        $display("FIGURE workload_slot_occupancy %0.4f", slot_lanes / real'(phase_slots) / real'(FAULT_LANES));
        $display("FIGURE workload_lane_fill %0.4f", (real'(ENGINES) + slot_lanes / real'(phase_slots)) /
                 real'(ENGINES * LANES));
        if (ipc < 0.99)
          fail($sformatf("instructions per cycle %0.4f below 0.99", ipc));
        check_status_after_stream();
      end
      "directed": begin
        fse_netlist netlist;
        string blind;
        netlist = new();
        netlist.bank_timing();
        campaign = new("bank_timing");
        campaign.emit(netlist, rng, 8);
        campaign.every_site(rng, netlist);
        campaign.make_expect();
        campaign.make_setup();
        check_stream(campaign);
        blind = campaign.blind_spots();
        if (blind != "")
          fail($sformatf("bank_timing stream cannot tell %s", blind));
        inject_during_campaign();
        run_campaign(campaign, campaign.setup);
        if (inject.size() != 0)
          fail("packets meant for the middle of the campaign were not sent");
        read_list(campaign);
        config_after_campaign(campaign);
        bank_sequences();
      end
      "backpressure": begin
        bubble_percent = 25;
        ready_mode = READY_RANDOM;
        campaign = random_campaign("backpressure", 40, 5, 1000);
        run_campaign(campaign, campaign.setup);
        read_list(campaign);
        ready_mode = READY_TOGGLE;
        campaign = random_campaign("toggle", 20, 3, 600, 30);
        run_campaign(campaign, campaign.setup);
        read_list(campaign);
        check_status_after_stream();
      end
      "fault_counts": begin
        fse_netlist netlist;
        int counts[4];
        netlist = new();
        counts = '{0, 1, 2, FAULTS};
        netlist.random_logic(rng, 16, 8, 5, 3, 30);
        foreach (counts[k]) begin
          campaign = new($sformatf("count_%0d", counts[k]));
          campaign.emit(netlist, rng, 3);
          campaign.random_faults(rng, counts[k], counts[k] > 2 ? 5 : 0, 5, 3);
          campaign.make_expect();
          campaign.make_setup();
          run_campaign(campaign, campaign.setup, counts[k] == 0 ? 200 : 0);
          read_list(campaign);
        end
        campaign = new("last_only");
        campaign.emit(netlist, rng, 3);
        campaign.random_faults(rng, FAULTS, 100, 0, 0);
        campaign.list[FAULTS - 1] = make_entry(rng.below(campaign.gates), 3, 1, STATUS_PENDING, 0);
        campaign.make_expect();
        campaign.make_setup();
        run_campaign(campaign, campaign.setup);
        if (campaign_records != 1)
          fail($sformatf("last_only: %0d records", campaign_records));
        read_list(campaign);
        single_walk();
        check_status_after_stream();
      end
      "stall": begin
        campaign = random_campaign("short_stalled", 5, 3, 700, 50);
        ready_mode = READY_LOW;
        begin_campaign(campaign, campaign.setup);
        wait_cycles(1500);
        ready_mode = READY_HIGH;
        finish_campaign(campaign, cycle, 20000);
        read_list(campaign);
        stalled_link_records(0);
        stalled_link_records(1);
        check_status_after_stream();
        shared_result_link(3, 0);
        shared_result_link(5, 1);
      end
      "last_gate": last_gate_turnover();
      "reset_sweep": begin
        reset_sweep();
        record_reset_sweep();
      end
      "reset_random": random_resets();
      "end_count": end_count_crossing();
      "lane_reuse": begin
        end_marks();
        reused_lanes();
      end
      "reset": begin
        packet_t restart[$];
        fse_campaign idle_lanes;
        fse_campaign fresh;
        fse_campaign busy;
        fse_campaign constants;
        idle_lanes = random_campaign("idle_lanes", 20, 4, 120);
        fresh = random_campaign("fresh", 24, 4, 500);
        busy = random_campaign("busy", 30, 5, 900);

        // first packet held valid from reset release
        start_reset(0);
        send(unknown_packet(12, 124'h77));
        send(unknown_packet(13, 124'h78));
        end_reset();
        wait_link(cycle, 100);
        if (error_log.size() < 2 || error_log[0][31:0] != 0 || error_log[1][31:0] != 1)
          fail("first packets after reset not numbered 0 and 1");

        // random traffic, then a reset in the middle of it
        checking = 0;
        noise_on = 1;
        wait_cycles(400);
        start_reset(1);
        checking = 1;
        error_log.delete();
        for (int i = 0; i < FAULTS; i++)
          model_unsure[i] = 1;
        send(unknown_packet(8, 124'h99));
        end_reset();
        wait_link(cycle, 100);
        if (error_log.size() != 1 || error_log[0][31:0] != 0)
          fail("first packet after a reset in random traffic not numbered 0");

        // idle lanes and a quiet link when the reset comes, then the same list again
        begin_campaign(idle_lanes, idle_lanes.setup);
        wait_sent();
        while ((!running || required_seen < required_count / 3) && cycle < max_cycles)
          @(negedge clk);
        paused = 1;
        wait_cycles(40);
        start_reset(0);
        end_reset();
        config_only(idle_lanes, restart);
        run_campaign(idle_lanes, restart);
        read_list(idle_lanes);
        run_campaign(fresh, fresh.setup);
        read_list(fresh);

        // a reset with records stalled and packets flowing, then the same list again
        ready_mode = READY_RANDOM;
        begin_campaign(busy, busy.setup);
        wait_sent();
        wait_cycles(600);
        start_reset(0);
        end_reset();
        config_only(busy, restart);
        run_campaign(busy, restart);
        read_list(busy);
        ready_mode = READY_HIGH;

        // lanes live at a reset, then a campaign that every pattern detects
        constants = constant_campaign(600);
        begin_campaign(fresh, fresh.setup);
        wait_sent();
        wait_cycles(300);
        start_reset(0);
        end_reset();
        run_campaign(constants, constants.setup);
        check_status_after_stream();
      end
      "cases": begin
        string names[$];
        split_names(case_list, names);
        if (names.size() == 0)
          fail("no case named");
        foreach (names[k]) begin
          campaign = new(names[k]);
          load_case(campaign);
          if (k > 0) begin
            start_reset(0);
            end_reset();
          end
          error_log.delete();
          if (campaign.restart.size() > 0)
            run_with_reset(campaign, campaign.setup, campaign.restart);
          else
            run_campaign(campaign, campaign.setup);
          read_list(campaign);
          if (error_log.size() < campaign.errors.size())
            fail($sformatf("case %s: %0d error records, errors.hex gives %0d", campaign.name, error_log.size(),
                           campaign.errors.size()));
          for (int k = 0; k < campaign.errors.size() && k < error_log.size(); k++)
            if (error_log[k] != campaign.errors[k]) begin
              fail($sformatf("case %s: error record %0d is %h, errors.hex gives %h", campaign.name, k, error_log[k],
                             campaign.errors[k]));
              break;
            end
        end
        check_status_after_stream();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

  // case files written by the reference model

  bit [31:0] case_info[16];
  bit [127:0] case_packets[1 << 18];
  bit [39:0] case_entries[FAULTS];
  bit [63:0] case_records[1024];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic void split_names(string text, ref string names[$]);
    int first = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        if (k > first)
          names.push_back(text.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  task automatic load_case(fse_campaign campaign);
    string folder = {"tests/cases/", campaign.name, "/"};
    int setup_count;
    int pattern_count;

    foreach (case_info[i])
      case_info[i] = '0;
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "setup.hex"}) ||
        !file_exists({folder, "pattern.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s is missing a file", campaign.name));
      $finish;
    end
    $readmemh({folder, "info.hex"}, case_info);
    setup_count = int'(case_info[0]);
    pattern_count = int'(case_info[1]);
    campaign.patterns = int'(case_info[2]);
    campaign.fault_count = int'(case_info[3]);
    campaign.gates = int'(case_info[5]);

    $readmemh({folder, "setup.hex"}, case_packets);
    for (int k = 0; k < setup_count; k++)
      campaign.setup.push_back(case_packets[k]);
    $readmemh({folder, "pattern.hex"}, case_packets);
    for (int k = 0; k < pattern_count; k++) begin
      campaign.stream.push_back(case_packets[k]);
      campaign.gap.push_back(0);
    end
    if (file_exists({folder, "restart.hex"})) begin
      foreach (case_packets[k])
        case_packets[k] = '0;
      $readmemh({folder, "restart.hex"}, case_packets);
      for (int k = 0; case_packets[k] != '0; k++)
        campaign.restart.push_back(case_packets[k]);
    end
    campaign.list_from_setup();
    $readmemh({folder, "expect.hex"}, case_entries);
    for (int i = 0; i < campaign.fault_count; i++)
      campaign.expected[i] = case_entries[i][ENTRY_BITS-1:0];
    if (case_info[6] != 0) begin
      if (!file_exists({folder, "errors.hex"})) begin
        fail($sformatf("case %s gives %0d error records but no errors.hex", campaign.name, case_info[6]));
        $finish;
      end
      $readmemh({folder, "errors.hex"}, case_records);
      for (int k = 0; k < int'(case_info[6]); k++)
        campaign.errors.push_back(case_records[k]);
    end

    campaign.reference();
    for (int i = 0; i < campaign.fault_count; i++)
      if (campaign.model[i] != campaign.expected[i]) begin
        fail($sformatf("case %s: expect.hex gives fault %0d as %s, the bench's model as %s", campaign.name, i,
                       entry_text(campaign.expected[i]), entry_text(campaign.model[i])));
        break;
      end
  endtask

endmodule
