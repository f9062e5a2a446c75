module fse_record_merge
  import fse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic [ENGINES-1:0]       rec_valid,
  input  logic [ENGINES-1:0][63:0] rec_data,
  output logic [ENGINES-1:0]       rec_ready,
  input  logic                     error_valid,
  input  logic [39:0]              error_fields,
  input  logic                     list_read_valid,
  input  logic [11:0]              list_read_index,
  input  logic [38:0]              list_read_entry,
  output logic [4:0]               link_places,
  output logic                     record_valid,
  output logic [1:0]               record_engine,
  output logic [56:0]              record_data,
  output logic                     faults_idle,
  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [63:0]              result_data
);

  localparam int RECORD_BITS = RECORD_ENGINE_LSB;
  localparam int RECEIVE_DEPTH = 4;
  localparam int RESULT_DEPTH = 16;

  // places kept for link records, covering the five packets that can lie between the instr_ready register
  // and the last link stage and one more that instr_ready may let in
  localparam int LINK_RESERVE = 6;

  // receive registers and FIFOs behind the credit ports
  logic [ENGINES-1:0]                  receive_valid;
  logic [ENGINES-1:0][RECORD_BITS-1:0] receive_head;
  logic [ENGINES-1:0]                  receive_waiting;
  logic [ENGINES-1:0]                  grant;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_receive
    logic                   valid_q;
    logic [RECORD_BITS-1:0] data_q;
    logic [2:0]             count;
    logic [2:0]             space;
    logic [2:0]             promised;
    logic                   ready_q;
    logic [1:0]             ready_history;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= rec_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      data_q <= rec_data[e][RECORD_BITS-1:0];
    end

    fse_fifo #(
      .WIDTH (RECORD_BITS),
      .DEPTH (RECEIVE_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (valid_q),
      .push_data (data_q),
      .pop       (grant[e]),
      .head      (receive_head[e]),
      .count     (count)
    );

    // the credits of the last three cycles and the receive register may each still bring a record, so a
    // new credit is given only while the FIFO has a place beyond all of them.
    assign space = 3'(RECEIVE_DEPTH) - count;
    assign promised = 3'(ready_q) + 3'(ready_history[0]) + 3'(ready_history[1]) + 3'(valid_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        ready_history <= '0;
      end else begin
        ready_q <= space > promised;
        ready_history <= {ready_history[0], ready_q};
      end
    end

    assign receive_valid[e] = valid_q;
    assign receive_waiting[e] = count != 3'd0;
    assign rec_ready[e] = ready_q;
  end

  // LIST_READ responses and error records take the same stages and so leave in packet order, with the
  // list entry arriving from the fault manager while the request is in the second stage.
  logic        link_a_valid;
  logic        link_a_read;
  logic [39:0] link_a_fields;
  logic        link_b_valid;
  logic        link_b_read;
  logic [39:0] link_b_fields;
  logic        link_c_valid;
  logic [63:0] link_c_record;
  logic [63:0] link_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_a_valid <= 1'b0;
      link_b_valid <= 1'b0;
      link_c_valid <= 1'b0;
    end else begin
      link_a_valid <= error_valid || list_read_valid;
      link_b_valid <= link_a_valid;
      link_c_valid <= link_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_a_read <= list_read_valid;
    link_a_fields <= list_read_valid ? 40'(list_read_index) : error_fields;
    link_b_read <= link_a_read;
    link_b_fields <= link_a_fields;
    link_c_record <= link_record;
  end

  assign link_record = link_b_read ? {KIND_ENTRY, 11'd0, link_b_fields[FAULT_BITS-1:0], list_read_entry}
                                   : {KIND_ERROR, 22'd0, link_b_fields};

  // round-robin merge
  logic [4:0]  result_free;
  logic [4:0]  result_count;
  logic        fault_room;
  logic        pick;
  logic [1:0]  picked_engine;
  logic [1:0]  last_engine;
  logic        merge_valid;
  logic [1:0]  merge_engine;
  logic [56:0] merge_data;

  // a fault record enters the result FIFO only while more than LINK_RESERVE places stay free after this
  // cycle's pushes, and never in a cycle where a link record will be pushed.
  assign result_free = 5'(RESULT_DEPTH) - result_count;
  assign fault_room = (result_free > 5'(LINK_RESERVE) + 5'(link_c_valid) + 5'(merge_valid)) && !link_b_valid;

  always_comb begin
    grant = '0;
    picked_engine = 2'd0;
    for (int k = ENGINES; k >= 1; k--) begin
      if (receive_waiting[last_engine + 2'(k)]) begin
        grant = '0;
        grant[last_engine + 2'(k)] = fault_room;
        picked_engine = last_engine + 2'(k);
      end
    end
  end

  assign pick = fault_room && receive_waiting != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      last_engine <= '0;
    end else begin
      merge_valid <= pick;
      if (pick) begin
        last_engine <= picked_engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_engine <= picked_engine;
    merge_data <= receive_head[picked_engine];
  end

  assign record_valid = merge_valid;
  assign record_engine = merge_engine;
  assign record_data = merge_data;

  // result FIFO
  logic        result_push;
  logic [63:0] result_push_data;
  logic [63:0] result_head;
  logic        result_advance;
  logic        result_pop;
  logic        result_fault;

  assign result_push = link_c_valid || merge_valid;
  assign result_push_data = link_c_valid ? link_c_record : {KIND_FAULT, 3'd0, merge_engine, merge_data};

  fse_fifo #(
    .WIDTH (64),
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_push_data),
    .pop       (result_pop),
    .head      (result_head),
    .count     (result_count)
  );

  // Fault records and link records take turns. Once a link record has entered after the last fault
  // record, a waiting fault record holds back new link records until it enters, so neither kind can
  // keep the other out of the result FIFO however fast the link records come.
  logic [4:0] fault_queued;
  logic       links_queued;
  logic       fault_turn;
  logic       hold_links;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_queued <= '0;
      fault_turn <= 1'b0;
    end else begin
      fault_queued <= fault_queued + 5'(merge_valid)
                    - 5'(result_pop && result_head[RECORD_KIND_LSB +: 2] == KIND_FAULT);
      if (pick) begin
        fault_turn <= 1'b0;
      end else if (link_c_valid) begin
        fault_turn <= 1'b1;
      end
    end
  end

  assign links_queued = result_count != fault_queued || link_a_valid || link_b_valid || link_c_valid;
  assign hold_links = fault_turn && receive_waiting != '0 && links_queued;

  assign link_places = hold_links ? 5'd0
                                  : result_free - 5'(link_c_valid) - 5'(merge_valid) - 5'(link_a_valid) - 5'(link_b_valid);

  // result_ready goes straight to the output register's load, since a registered copy would arrive a
  // cycle after the transfer it reports and the word would go out twice.
  assign result_advance = !result_valid || result_ready;
  assign result_pop = result_advance && result_count != 5'd0;

  // the port copy of rst_n drops result_valid a cycle ahead of the unit reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      result_valid <= 1'b0;
    end else if (result_advance) begin
      result_valid <= result_count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      result_data <= result_head;
      result_fault <= result_head[RECORD_KIND_LSB +: 2] == KIND_FAULT;
    end
  end

  // link records may still be queued at the end of a campaign
  assign faults_idle = receive_valid == '0 && receive_waiting == '0 && !merge_valid && fault_queued == 5'd0
                    && !(result_valid && result_fault);

endmodule
