// Token record spill

module token_spill (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         parse_start,
  input  logic [39:0]  spill_base,
  input  logic [39:0]  group_table_base,
  input  logic [15:0]  group_count,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_count,
  input  logic [31:0]  rec_data0,
  input  logic [31:0]  rec_data1,
  input  logic         rec_group_end,
  input  logic [31:0]  rec_residuals,
  input  logic [3:0]   rec_raw_mod16,

  output logic         parse_done,
  output logic [31:0]  token_total,

  output logic         wr0_req_valid,
  input  logic         wr0_req_ready,
  output logic [39:0]  wr0_req_addr,
  output logic [2:0]   wr0_req_beats,
  output logic         wr0_data_valid,
  input  logic         wr0_data_ready,
  output logic [127:0] wr0_data,
  output logic [15:0]  wr0_strb,
  input  logic         wr0_done,
  input  logic         wr0_error
);

  localparam int COMMAND_DEPTH = 8;
  localparam int GROUP_DEPTH = 4;

  logic clk;
  logic running;

  // gate the clock outside a first pass
  clock_gate u_clock_gate (
    .clk      (core_clk),
    .enable   (reset | parse_start | running | rec_valid | ~rec_ready | parse_done),
    .scan_en  (scan_en),
    .gated_clk(clk)
  );

  // Packer
  //
  // Word w of the pass goes to staging memory w[0] at address w[8:1], so that the two words
  // of one AXI beat sit at the same address of both memories and the packer, which writes
  // the memories in turn, leaves every other cycle of each memory to the reader.

  logic        rec_take;
  logic        half_valid;
  logic [31:0] half_record;
  logic [8:0]  word_index;
  logic        word_formed;
  logic [63:0] word_data;
  logic        burst_full;
  logic        burst_partial;
  logic [4:0]  partial_count;
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign rec_take = rec_valid & rec_ready;

  // pair records into words
  always_comb begin
    word_formed = 1'b0;
    word_data = {rec_data1, rec_data0};
    if (rec_group_end) begin
      word_formed = half_valid;
      word_data = {32'd0, half_record};
    end else if (half_valid) begin
      word_formed = 1'b1;
      word_data = {rec_data0, half_record};
    end else
      word_formed = rec_count == 2'd2;
  end

  assign burst_full = word_formed & (word_index[2:0] == 3'd7) & ~rec_group_end;
  assign burst_partial = half_valid | (word_index[2:0] != 3'd0);
  assign partial_count = {1'b0, word_index[2:0], half_valid};

  always_ff @(posedge clk)
    if (reset | parse_start) begin
      half_valid <= 1'b0;
      word_index <= 9'd0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= rec_take & word_formed;
      if (rec_take) begin
        if (rec_group_end) begin
          half_valid <= 1'b0;
          if (burst_partial)
            word_index <= {word_index[8:3] + 6'd1, 3'd0};
        end else begin
          half_valid <= half_valid ^ rec_count[0];
          if (word_formed)
            word_index <= word_index + 9'd1;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (rec_take & ~rec_group_end)
      half_record <= (rec_count == 2'd1) ? rec_data0 : rec_data1;
    if (rec_take & word_formed) begin
      write_bank <= word_index[0];
      write_address <= word_index[8:1];
      write_data <= word_data;
    end
  end

  // Count the tokens of the pass a cycle after the take, in three parts that
  // take their carries from lookaheads on the lower bits
  logic [1:0] taken_count;
  logic       total_carry;

  assign total_carry = (&token_total[7:2]) & ({1'b0, token_total[1:0]} + {1'b0, taken_count} >= 3'd4);

  always_ff @(posedge clk)
    if (reset | parse_start) begin
      taken_count <= 2'd0;
      token_total <= 32'd0;
    end else begin
      taken_count <= rec_take ? rec_count : 2'd0;
      token_total[7:0] <= token_total[7:0] + 8'(taken_count);
      token_total[19:8] <= token_total[19:8] + 12'(total_carry);
      token_total[31:20] <= token_total[31:20] + 12'(total_carry & (&token_total[19:8]));
    end

  // Command queue: bursts with their record count, and group ends
  logic [5:0]  command_entry [COMMAND_DEPTH];
  logic [2:0]  command_write_pointer;
  logic [2:0]  command_read_pointer;
  logic [3:0]  command_used;
  logic [3:0]  command_used_next;
  logic        push_burst;
  logic        push_table;
  logic [5:0]  burst_command;
  logic        command_pop;
  logic [35:0] group_entry [GROUP_DEPTH];
  logic [1:0]  group_write_pointer;
  logic [1:0]  group_read_pointer;
  logic [2:0]  group_used;
  logic [2:0]  group_used_next;
  logic        group_pop;

  assign push_burst = rec_take & (burst_full | (rec_group_end & burst_partial));
  assign push_table = rec_take & rec_group_end;
  assign burst_command = {1'b0, burst_full ? 5'd16 : partial_count};
  assign command_used_next = command_used + 4'(push_burst) + 4'(push_table) - 4'(command_pop);
  assign group_used_next = group_used + 3'(push_table) - 3'(group_pop);

  always_ff @(posedge clk)
    if (reset | parse_start) begin
      command_write_pointer <= 3'd0;
      command_read_pointer <= 3'd0;
      command_used <= 4'd0;
      group_write_pointer <= 2'd0;
      group_read_pointer <= 2'd0;
      group_used <= 3'd0;
    end else begin
      command_write_pointer <= command_write_pointer + 3'(push_burst) + 3'(push_table);
      command_read_pointer <= command_read_pointer + 3'(command_pop);
      command_used <= command_used_next;
      group_write_pointer <= group_write_pointer + 2'(push_table);
      group_read_pointer <= group_read_pointer + 2'(group_pop);
      group_used <= group_used_next;
    end

  always_ff @(posedge clk) begin
    if (push_burst)
      command_entry[command_write_pointer] <= burst_command;
    if (push_table)
      command_entry[command_write_pointer + 3'(push_burst)] <= 6'b100000;
    if (push_table)
      group_entry[group_write_pointer] <= {rec_raw_mod16, rec_residuals};
  end

  // Take records only with room for a burst and a group end in the queues.
  always_ff @(posedge clk)
    if (reset)
      rec_ready <= 1'b0;
    else
      rec_ready <= (command_used_next <= 4'(COMMAND_DEPTH - 2)) & (group_used_next <= 3'(GROUP_DEPTH - 1));

  // Reader
  logic [15:0]  group_total;
  logic [15:0]  groups_written;
  logic [33:0]  burst_address;
  logic [33:0]  group_start;
  logic [34:0]  table_address;
  logic [31:0]  group_tokens;
  logic [5:0]   read_slot;
  logic [7:0]   outstanding;
  logic [3:0]   beats_owed;
  logic         fetch_active;
  logic [1:0]   fetch_beat;
  logic [3:0]   fetch_words;
  logic [5:0]   fetch_slot;
  logic [1:0]   half_done;
  logic [5:0]   head_command;
  logic         head_is_table;
  logic         start_command;
  logic         aw_take;
  logic         data_take;
  logic [127:0] beat_data [2];
  logic [1:0]   beat_full [2];
  logic         beat_head;
  logic         beat_tail;
  logic [1:0]   beats_allocated;
  logic         beat_space;
  logic [1:0]   read_issue;
  logic [1:0]   zero_fill;
  logic [1:0]   half_finished;
  logic         beat_complete;
  logic [1:0]   return_valid;
  logic [1:0]   return_entry;
  logic [63:0]  stage_read_data [2];
  logic [35:0]  group_info;
  logic         table_push;

  assign head_command = command_entry[command_read_pointer];
  assign head_is_table = head_command[5];
  assign group_info = group_entry[group_read_pointer];
  assign aw_take = wr0_req_valid & wr0_req_ready;
  assign data_take = wr0_data_valid & wr0_data_ready;
  assign beat_space = beats_allocated != 2'd2;

  // start the command at the head of the queue once the request register is free
  assign start_command = running & (command_used != 4'd0) & ~fetch_active & ~wr0_req_valid &
                         (outstanding != 8'hFF) & (~head_is_table | beat_space);
  assign table_push = start_command & head_is_table;

  // fetch the words of one beat, zero past the burst's last record
  always_comb
    for (int half = 0; half < 2; half++) begin
      logic needed;
      needed = {1'b0, fetch_beat, half[0]} < fetch_words;
      read_issue[half] = fetch_active & beat_space & ~half_done[half] & needed &
                         ~(write_valid & (write_bank == half[0]));
      zero_fill[half] = fetch_active & beat_space & ~half_done[half] & ~needed;
      half_finished[half] = half_done[half] | read_issue[half] | zero_fill[half];
    end

  assign beat_complete = fetch_active & beat_space & (&half_finished);
  assign command_pop = (beat_complete & (fetch_beat == 2'd3)) | table_push;
  assign group_pop = table_push;

  always_ff @(posedge clk)
    if (reset | parse_start) begin
      fetch_active <= 1'b0;
      half_done <= 2'b00;
      fetch_beat <= 2'd0;
    end else if (start_command & ~head_is_table) begin
      fetch_active <= 1'b1;
      half_done <= 2'b00;
      fetch_beat <= 2'd0;
    end else if (beat_complete) begin
      fetch_active <= fetch_beat != 2'd3;
      half_done <= 2'b00;
      fetch_beat <= fetch_beat + 2'd1;
    end else
      half_done <= half_finished;

  always_ff @(posedge clk)
    if (start_command & ~head_is_table) begin
      fetch_words <= 4'((head_command[4:0] + 5'd1) >> 1);
      fetch_slot <= read_slot;
    end

  // Keep the addresses, the group sums and the request register. The wide
  // counters add in their low half and carry into the high half a cycle
  // later, which is in time because commands start at least two cycles
  // apart, each waiting for the previous request to be taken.
  logic table_carry;
  logic burst_carry;
  logic tokens_carry;
  logic [8:0] tokens_low_sum;

  assign tokens_low_sum = {1'b0, group_tokens[7:0]} + {4'd0, head_command[4:0]};

  always_ff @(posedge clk)
    if (reset | parse_start) begin
      wr0_req_valid <= 1'b0;
      burst_address <= spill_base[39:6];
      group_start <= spill_base[39:6];
      table_address <= group_table_base[39:5];
      group_tokens <= 32'd0;
      groups_written <= 16'd0;
      read_slot <= 6'd0;
      table_carry <= 1'b0;
      burst_carry <= 1'b0;
      tokens_carry <= 1'b0;
    end else begin
      table_carry <= 1'b0;
      burst_carry <= 1'b0;
      tokens_carry <= 1'b0;
      if (table_carry)
        table_address[34:16] <= table_address[34:16] + 19'd1;
      if (burst_carry)
        burst_address[33:16] <= burst_address[33:16] + 18'd1;
      if (tokens_carry) begin
        group_tokens[19:8] <= group_tokens[19:8] + 12'd1;
        group_tokens[31:20] <= group_tokens[31:20] + 12'(&group_tokens[19:8]);
      end
      if (start_command) begin
        wr0_req_valid <= 1'b1;
        if (head_is_table) begin
          table_address[15:0] <= table_address[15:0] + 16'd1;
          table_carry <= &table_address[15:0];
          group_start <= burst_address;
          group_tokens <= 32'd0;
          groups_written <= groups_written + 16'd1;
        end else begin
          burst_address[15:0] <= burst_address[15:0] + 16'd1;
          burst_carry <= &burst_address[15:0];
          group_tokens[7:0] <= tokens_low_sum[7:0];
          tokens_carry <= tokens_low_sum[8];
          read_slot <= read_slot + 6'd1;
        end
      end else if (aw_take)
        wr0_req_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start_command) begin
      wr0_req_addr <= head_is_table ? {table_address, 5'd0} : {burst_address, 6'd0};
      wr0_req_beats <= head_is_table ? 3'd1 : 3'd4;
    end

  // beat queue of two entries, each filled by halves
  always_ff @(posedge clk)
    if (reset | parse_start) begin
      beat_head <= 1'b0;
      beat_tail <= 1'b0;
      beats_allocated <= 2'd0;
      return_valid <= 2'b00;
      beat_full[0] <= 2'b00;
      beat_full[1] <= 2'b00;
    end else begin
      beat_head <= beat_head ^ data_take;
      beat_tail <= beat_tail ^ (beat_complete | table_push);
      beats_allocated <= beats_allocated + 2'(beat_complete | table_push) - 2'(data_take);
      return_valid <= read_issue;
      for (int entry = 0; entry < 2; entry++)
        for (int half = 0; half < 2; half++)
          if (data_take && beat_head == entry[0])
            beat_full[entry][half] <= 1'b0;
          else if ((return_valid[half] && return_entry[half] == entry[0]) ||
                   ((zero_fill[half] || table_push) && beat_tail == entry[0]))
            beat_full[entry][half] <= 1'b1;
    end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++)
      if (read_issue[half])
        return_entry[half] <= beat_tail;
    for (int entry = 0; entry < 2; entry++) begin
      if (table_push && beat_tail == entry[0])
        beat_data[entry] <= {group_info[31:0], group_tokens, 12'd0, group_info[35:32], 8'd0, group_start, 6'd0};
      for (int half = 0; half < 2; half++)
        if (return_valid[half] && return_entry[half] == entry[0])
          beat_data[entry][64 * half +: 64] <= stage_read_data[half];
        else if (zero_fill[half] && beat_tail == entry[0])
          beat_data[entry][64 * half +: 64] <= 64'd0;
    end
  end

  // send beats only for accepted requests
  always_ff @(posedge clk)
    if (reset | parse_start)
      beats_owed <= 4'd0;
    else
      beats_owed <= beats_owed + (aw_take ? 4'(wr0_req_beats) : 4'd0) - 4'(data_take);

  assign wr0_data_valid = (beat_full[beat_head] == 2'b11) & (beats_owed != 4'd0);
  assign wr0_data = beat_data[beat_head];
  assign wr0_strb = 16'hFFFF;

  // Count responses and finish the pass after the last group-table write.
  // Error responses are reported by the AXI master, so they end a write like any other.
  always_ff @(posedge clk)
    if (reset | parse_start)
      outstanding <= 8'd0;
    else
      outstanding <= outstanding + 8'(aw_take) - 8'(wr0_done);

  always_ff @(posedge clk)
    if (reset) begin
      running <= 1'b0;
      parse_done <= 1'b0;
      group_total <= 16'd0;
    end else if (parse_start) begin
      running <= 1'b1;
      parse_done <= 1'b0;
      group_total <= group_count;
    end else begin
      parse_done <= running & ~parse_done & (groups_written == group_total) & ~wr0_req_valid & (outstanding == 8'd0);
      if (parse_done)
        running <= 1'b0;
    end

  // staging memories, ping-pong by word
  // The floorplan finds u_stage_mem0 and u_stage_mem1 by these instance names.
  logic [1:0] stage_enable;
  logic [1:0] stage_write;
  logic [7:0] stage_address [2];

  always_comb
    for (int half = 0; half < 2; half++) begin
      stage_write[half] = write_valid & (write_bank == half[0]);
      stage_enable[half] = stage_write[half] | read_issue[half];
      stage_address[half] = stage_write[half] ? write_address : {fetch_slot, fetch_beat};
    end

  sram_256x64 u_stage_mem0 (
    .clk       (clk),
    .enable    (stage_enable[0]),
    .write     (stage_write[0]),
    .address   (stage_address[0]),
    .write_data(write_data),
    .read_data (stage_read_data[0])
  );

  sram_256x64 u_stage_mem1 (
    .clk       (clk),
    .enable    (stage_enable[1]),
    .write     (stage_write[1]),
    .address   (stage_address[1]),
    .write_data(write_data),
    .read_data (stage_read_data[1])
  );

endmodule
