module fse_link_in
  import fse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         instr_valid,
  output logic         instr_ready,
  input  logic [127:0] instr_data,
  input  logic [4:0]   link_places,
  input  logic         campaign_end,
  output logic         packet_valid,
  output logic [127:0] packet_data,
  output logic         config_valid,
  output logic         config_start,
  output logic [12:0]  config_count,
  output logic         list_write_valid,
  output logic [10:0]  list_write_pair,
  output logic [77:0]  list_write_entries,
  output logic         list_read_valid,
  output logic [11:0]  list_read_index,
  output logic         begin_valid,
  output logic [17:0]  begin_pattern,
  output logic         error_valid,
  output logic [39:0]  error_fields
);

  // port registers
  logic         port_valid;
  logic         port_ready;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= instr_valid;
    port_data <= instr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= instr_ready;
    end
  end

  // check stage
  logic            check_valid;
  logic            check_gate;
  logic [1:0]      slot_valid;
  logic [5:0]      read_valid;
  logic [5:0][2:0] read_bank;
  logic [5:0][7:0] read_row;
  logic [1:0][2:0] write_bank;
  logic            read_conflict;
  logic            write_conflict;
  logic            history_conflict;

  logic [2:0][1:0]      history_valid;
  logic [2:0][1:0][2:0] history_bank;

  assign check_valid = port_valid && port_ready;
  assign check_gate = port_data[127:124] == OP_GATE;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [SLOT_BITS-1:0] slot;

    assign slot = port_data[s * SLOT_BITS +: SLOT_BITS];
    assign slot_valid[s] = check_gate && slot[SLOT_VALID];
    assign write_bank[s] = slot[SLOT_DST_LSB + ROW_BITS +: 3];

    assign read_valid[3 * s + 0] = slot_valid[s];
    assign read_valid[3 * s + 1] = slot_valid[s];
    assign read_valid[3 * s + 2] = slot_valid[s];
    assign {read_bank[3 * s + 0], read_row[3 * s + 0]} = slot[SLOT_A_LSB +: ADDR_BITS];
    assign {read_bank[3 * s + 1], read_row[3 * s + 1]} = slot[SLOT_B_LSB +: ADDR_BITS];
    assign {read_bank[3 * s + 2], read_row[3 * s + 2]} = slot[SLOT_C_LSB +: ADDR_BITS];
  end

  // two rows of one bank in the reads
  always_comb begin
    read_conflict = 1'b0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (j > i && read_valid[i] && read_valid[j]) begin
          if (read_bank[i] == read_bank[j] && read_row[i] != read_row[j]) begin
            read_conflict = 1'b1;
          end
        end
      end
    end
  end

  // two writes of one packet in one bank, charged to that packet
  assign write_conflict = slot_valid[0] && slot_valid[1] && write_bank[0] == write_bank[1];

  // reads against the writes of packet n-3
  always_comb begin
    history_conflict = 1'b0;
    for (int i = 0; i < 6; i++) begin
      for (int w = 0; w < 2; w++) begin
        if (read_valid[i] && history_valid[2][w] && read_bank[i] == history_bank[2][w]) begin
          history_conflict = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (check_valid) begin
      history_valid <= {history_valid[1:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      history_bank <= {history_bank[1:0], write_bank};
    end
  end

  // decision stage
  logic         decide_valid;
  logic         decide_conflict;
  logic [127:0] decide_data;
  logic [3:0]   opcode;
  logic [3:0]   cause;
  logic         campaign;
  logic [31:0]  packet_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_conflict <= read_conflict || write_conflict || history_conflict;
    decide_data <= port_data;
  end

  assign opcode = decide_data[127:124];

  always_comb begin
    cause = 4'd0;
    if (opcode > OP_LIST_READ) begin
      cause = CAUSE_OPCODE;
    end else if (decide_conflict) begin
      cause = CAUSE_BANK;
    end else if (opcode == OP_LIST_WRITE && campaign) begin
      cause = CAUSE_LIST_WRITE;
    end else if (opcode == OP_LIST_READ && campaign) begin
      cause = CAUSE_LIST_READ;
    end else if (opcode == OP_CONFIG && campaign) begin
      cause = CAUSE_CONFIG;
    end
  end

  assign error_valid = decide_valid && cause != 4'd0;
  assign error_fields = {cause, opcode, packet_number};

  // error packets other than bank conflicts go on as NOP
  assign packet_valid = decide_valid;
  assign packet_data[127:124] = (error_valid && cause != CAUSE_BANK) ? OP_NOP : opcode;
  assign packet_data[123:0] = decide_data[123:0];

  assign config_valid = decide_valid && opcode == OP_CONFIG && !campaign;
  assign config_start = decide_data[29];
  assign config_count = decide_data[28:16];
  assign list_write_valid = decide_valid && opcode == OP_LIST_WRITE && !campaign;
  assign list_write_pair = decide_data[88:78];
  assign list_write_entries = decide_data[77:0];
  assign list_read_valid = decide_valid && opcode == OP_LIST_READ && !campaign;
  assign list_read_index = decide_data[11:0];
  assign begin_valid = decide_valid && opcode == OP_BEGIN;
  assign begin_pattern = decide_data[PATTERN_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      campaign <= 1'b0;
      packet_number <= '0;
    end else begin
      if (config_valid && config_start) begin
        campaign <= 1'b1;
      end else if (campaign_end) begin
        campaign <= 1'b0;
      end
      if (decide_valid) begin
        packet_number <= packet_number + 1'b1;
      end
    end
  end

  // every packet between the ready register and the decision may still turn into a link record, so each
  // one is counted against the result FIFO places left for link records, with one more for the next packet.
  logic [2:0] records_possible;
  logic       ready_next;

  assign records_possible = 3'(instr_ready) + 3'(check_valid) + 3'(decide_valid);
  assign ready_next = link_places > 5'(records_possible);

  // the port copy of rst_n drops instr_ready a cycle ahead of the unit reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      instr_ready <= 1'b0;
    end else begin
      instr_ready <= ready_next;
    end
  end

endmodule
