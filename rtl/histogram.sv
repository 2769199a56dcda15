// Token histogram

module histogram (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        parse_start,
  input  logic        keep_counts,

  input  logic [1:0]  hist_valid,
  input  logic [2:0]  hist_cluster0,
  input  logic [2:0]  hist_cluster1,
  input  logic [5:0]  hist_token0,
  input  logic [5:0]  hist_token1,
  output logic        hist_ready,
  output logic        hist_busy,

  input  logic        fw_hist_req,
  input  logic        fw_hist_write,
  input  logic [8:0]  fw_hist_index,
  input  logic [15:0] fw_hist_wdata,
  output logic        fw_hist_ack,
  output logic [15:0] fw_hist_rdata
);

  localparam int ENTRIES = 8;

  logic clk;
  logic idle;
  logic clear_active;
  logic [1:0] input_valid;
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0] issue_valid;
  logic [1:0] read_valid;
  logic [1:0] add_valid;
  logic [1:0] write_valid;
  logic [1:0] history1_valid;
  logic [1:0] history2_valid;
  logic fw_command_valid;
  logic fw_read_pending;

  assign idle = ~clear_active & (input_valid == 2'b00) & (entry_valid == '0) & (issue_valid == 2'b00) &
                (read_valid == 2'b00) & (add_valid == 2'b00) & (write_valid == 2'b00) &
                (history1_valid == 2'b00) & (history2_valid == 2'b00);
  assign hist_busy = ~idle;

  // gate the clock while no update, clear or firmware access is pending
  clock_gate u_clock_gate (
    .clk      (core_clk),
    .enable   (reset | parse_start | (|hist_valid) | ~hist_ready | ~idle | fw_hist_req | fw_command_valid |
               fw_read_pending | fw_hist_ack),
    .scan_en  (scan_en),
    .gated_clk(clk)
  );

  // register the incoming tokens
  logic [1:0] input_bank;
  logic [5:0] input_row [2];
  logic [1:0] input_lane [2];
  logic       hist_take;

  assign hist_take = hist_ready & (|hist_valid);

  always_ff @(posedge clk)
    if (reset)
      input_valid <= 2'b00;
    else
      input_valid <= hist_take ? hist_valid : 2'b00;

  always_ff @(posedge clk)
    if (hist_take) begin
      input_bank <= {hist_token1[0], hist_token0[0]};
      input_row[0] <= {hist_cluster0, hist_token0[5:3]};
      input_row[1] <= {hist_cluster1, hist_token1[5:3]};
      input_lane[0] <= hist_token0[2:1];
      input_lane[1] <= hist_token1[2:1];
    end

  // merge stage entries
  logic [ENTRIES-1:0] entry_bank;
  logic [5:0]       entry_row [ENTRIES];
  logic [19:0]      entry_increment [ENTRIES];
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] issue_select [2];
  logic [ENTRIES-1:0] issuing;

  // pick the lowest entry of each bank to issue
  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      issue_select[bank] = '0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--)
        if (entry_valid[entry] && entry_bank[entry] == bank[0]) begin
          issue_select[bank] = '0;
          issue_select[bank][entry] = 1'b1;
        end
    end

  assign issuing = issue_select[0] | issue_select[1];

  // Close an entry to merges once a lane increment reaches 16, so that it cannot overflow
  // while it waits behind other entries of its bank.
  always_comb
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_closed[entry] = entry_increment[entry][4] | entry_increment[entry][9] |
                            entry_increment[entry][14] | entry_increment[entry][19];

  // match the incoming tokens against open entries
  // An entry that issues in this cycle still takes merges, and the read stage adds them to the
  // issued increments, so that neither the match nor the issue waits for the other.
  logic [ENTRIES-1:0] match [2];
  logic [1:0]         hit;
  logic               same_word;
  logic [1:0]         need_entry;

  always_comb
    for (int token = 0; token < 2; token++) begin
      for (int entry = 0; entry < ENTRIES; entry++)
        match[token][entry] = input_valid[token] & entry_valid[entry] & ~entry_closed[entry] &
                              (entry_bank[entry] == input_bank[token]) & (entry_row[entry] == input_row[token]);
      hit[token] = |match[token];
    end

  assign same_word = (input_bank[0] == input_bank[1]) & (input_row[0] == input_row[1]);
  assign need_entry[0] = input_valid[0] & ~hit[0];
  assign need_entry[1] = input_valid[1] & ~hit[1] & ~(same_word & need_entry[0]);

  // allocate free entries for unmatched tokens
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] allocate [2];

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--)
      if (!entry_valid[entry]) begin
        second_free = first_free;
        first_free = '0;
        first_free[entry] = 1'b1;
      end
  end

  assign allocate[0] = need_entry[0] ? first_free : '0;
  assign allocate[1] = need_entry[1] ? (need_entry[0] ? second_free : first_free) : '0;

  // add matched tokens to valid entries, and load fresh counts into free ones
  // A free entry is loaded in every cycle whether it is allocated or not. Token 1 can only take
  // the second free entry, or the first when token 0 merged, so the load needs only need_entry[0].
  logic [19:0] fresh [2];
  logic [ENTRIES-1:0] load_second;

  assign load_second = second_free | {ENTRIES{~need_entry[0]}};
  logic [19:0] increment_next [ENTRIES];

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      fresh[0][5 * lane +: 5] = {4'd0, input_lane[0] == lane[1:0]} +
                                {4'd0, input_valid[1] & same_word & (input_lane[1] == lane[1:0])};
      fresh[1][5 * lane +: 5] = {4'd0, input_lane[1] == lane[1:0]};
    end

  always_comb
    for (int entry = 0; entry < ENTRIES; entry++)
      for (int lane = 0; lane < 4; lane++) begin
        logic [4:0] count;
        logic       lane0;
        logic       lane1;
        count = entry_increment[entry][5 * lane +: 5];
        lane0 = match[0][entry] & (input_lane[0] == lane[1:0]);
        lane1 = match[1][entry] & (input_lane[1] == lane[1:0]);
        if (!entry_valid[entry])
          increment_next[entry][5 * lane +: 5] = load_second[entry] ? fresh[1][5 * lane +: 5] : fresh[0][5 * lane +: 5];
        else if (lane0 & lane1)
          increment_next[entry][5 * lane +: 5] = count + 5'd2;
        else if (lane0 | lane1)
          increment_next[entry][5 * lane +: 5] = count + 5'd1;
        else
          increment_next[entry][5 * lane +: 5] = count;
      end

  // update the entries
  always_ff @(posedge clk)
    if (reset)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~issuing) | allocate[0] | allocate[1];

  always_ff @(posedge clk)
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry]) begin
        entry_bank[entry] <= load_second[entry] ? input_bank[1] : input_bank[0];
        entry_row[entry] <= load_second[entry] ? input_row[1] : input_row[0];
      end
      entry_increment[entry] <= increment_next[entry];
    end

  // count free entries for the next two cycles of tokens
  logic [3:0] occupied;
  logic [3:0] occupied_bound;
  logic       clear_starting;
  logic       clear_last;

  logic [3:0] occupied_next;
  logic [1:0] issued;

  assign issued = {|issue_select[1], |issue_select[0]};
  assign occupied_next = occupied - 4'(issued[0]) - 4'(issued[1]) + 4'(need_entry[0]) + 4'(need_entry[1]);

  always_ff @(posedge clk)
    if (reset)
      occupied <= 4'd0;
    else
      occupied <= occupied_next;

  assign occupied_bound = occupied - 4'(issued[0]) - 4'(issued[1]) +
                          4'(input_valid[0]) + 4'(input_valid[1]) +
                          4'(hist_take & hist_valid[0]) + 4'(hist_take & hist_valid[1]);

  always_ff @(posedge clk)
    if (reset)
      hist_ready <= 1'b0;
    else
      hist_ready <= (occupied_bound <= 4'd6) & ~clear_starting & ~(clear_active & ~clear_last);

  // clear all rows of both banks after a start without KEEP_COUNTS
  logic [5:0] clear_row;

  assign clear_starting = parse_start & ~keep_counts;
  assign clear_last = clear_row == 6'd63;

  always_ff @(posedge clk)
    if (reset) begin
      clear_active <= 1'b0;
      clear_row <= 6'd0;
    end else if (clear_starting) begin
      clear_active <= 1'b1;
      clear_row <= 6'd0;
    end else if (clear_active) begin
      clear_active <= ~clear_last;
      clear_row <= clear_row + 6'd1;
    end

  // take one firmware access at a time, only while idle
  logic       fw_write;
  logic       fw_bank;
  logic [5:0] fw_row;
  logic [1:0] fw_lane;
  logic [15:0] fw_data;
  logic       fw_read_bank;
  logic [1:0] fw_read_lane;

  always_ff @(posedge clk)
    if (reset) begin
      fw_command_valid <= 1'b0;
      fw_read_pending <= 1'b0;
      fw_hist_ack <= 1'b0;
    end else begin
      fw_command_valid <= fw_hist_req & idle & ~fw_command_valid & ~fw_read_pending & ~fw_hist_ack;
      fw_read_pending <= fw_command_valid & ~fw_write;
      fw_hist_ack <= (fw_command_valid & fw_write) | fw_read_pending;
    end

  always_ff @(posedge clk) begin
    if (fw_hist_req) begin
      fw_write <= fw_hist_write;
      fw_bank <= fw_hist_index[0];
      fw_row <= {fw_hist_index[8:6], fw_hist_index[5:3]};
      fw_lane <= fw_hist_index[2:1];
      fw_data <= fw_hist_wdata;
    end
    if (fw_command_valid) begin
      fw_read_bank <= fw_bank;
      fw_read_lane <= fw_lane;
    end
    if (fw_read_pending)
      fw_hist_rdata <= macro_read_data[fw_read_bank][16 * fw_read_lane +: 16];
  end

  logic        macro_read_enable [2];
  logic [5:0]  macro_read_address [2];
  logic [63:0] macro_read_data [2];
  logic        macro_write_enable [2];
  logic [5:0]  macro_write_address [2];
  logic [63:0] macro_write_mask [2];
  logic [63:0] macro_write_data [2];

  // read-modify-write pipeline of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [5:0]  issue_row;
    logic [19:0] issue_increment;
    logic [7:0]  issue_merge;
    logic [1:0]  merge_hit;
    logic [5:0]  read_row;
    logic [19:0] read_increment;
    logic [5:0]  add_row;
    logic [19:0] add_increment;
    logic [63:0] add_word;
    logic        add_from_write;
    logic        add_from_history1;
    logic        add_from_history2;
    logic [63:0] base_word;
    logic [63:0] sum_word;
    logic [3:0]  sum_lanes;
    logic [5:0]  write_row;
    logic [63:0] write_word;
    logic [3:0]  write_lanes;
    logic [63:0] write_mask;
    logic [5:0]  history1_row;
    logic [63:0] history1_word;
    logic [63:0] history2_word;

    // issue: take the selected entry and read its word
    always_ff @(posedge clk)
      if (reset)
        issue_valid[bank] <= 1'b0;
      else
        issue_valid[bank] <= |issue_select[bank];

    always_ff @(posedge clk)
      for (int entry = 0; entry < ENTRIES; entry++)
        if (issue_select[bank][entry]) begin
          issue_row <= entry_row[entry];
          issue_increment <= entry_increment[entry];
        end

    // note the tokens merged into the entry as it issues
    assign merge_hit[0] = |(match[0] & issue_select[bank]);
    assign merge_hit[1] = |(match[1] & issue_select[bank]);

    always_ff @(posedge clk)
      for (int lane = 0; lane < 4; lane++)
        issue_merge[2 * lane +: 2] <= {merge_hit[1] & (input_lane[1] == lane[1:0]),
                                       merge_hit[0] & (input_lane[0] == lane[1:0])};

    // read: compare against the words still in flight
    always_ff @(posedge clk)
      if (reset) begin
        read_valid[bank] <= 1'b0;
        add_valid[bank] <= 1'b0;
        write_valid[bank] <= 1'b0;
        history1_valid[bank] <= 1'b0;
        history2_valid[bank] <= 1'b0;
      end else begin
        read_valid[bank] <= issue_valid[bank];
        add_valid[bank] <= read_valid[bank];
        write_valid[bank] <= add_valid[bank];
        history1_valid[bank] <= write_valid[bank];
        history2_valid[bank] <= history1_valid[bank];
      end

    always_ff @(posedge clk) begin
      read_row <= issue_row;
      for (int lane = 0; lane < 4; lane++)
        read_increment[5 * lane +: 5] <= issue_increment[5 * lane +: 5] + 5'(issue_merge[2 * lane]) +
                                         5'(issue_merge[2 * lane + 1]);
      add_row <= read_row;
      add_increment <= read_increment;
      add_word <= macro_read_data[bank];
      add_from_write <= add_valid[bank] & (add_row == read_row);
      add_from_history1 <= write_valid[bank] & (write_row == read_row);
      add_from_history2 <= history1_valid[bank] & (history1_row == read_row);
    end

    // add: saturating increments on the newest copy of the word
    // The macro read missed the three updates issued just before, so their words are taken
    // from the write stage and the two written words that follow it.
    assign base_word = add_from_write ? write_word :
                       add_from_history1 ? history1_word :
                       add_from_history2 ? history2_word : add_word;

    // A count clips where the low five bits carry and the upper eleven are all ones. The
    // clip of each lane is a kept wire, so that a late change can read it (specification,
    // section Late changes).
    (* keep *) logic [3:0] clipped;

    always_comb
      for (int lane = 0; lane < 4; lane++)
        clipped[lane] = base_word[16 * lane + 5 +: 11] == 11'h7FF
                        && {1'b0, base_word[16 * lane +: 5]} + {1'b0, add_increment[5 * lane +: 5]} > 6'd31;

    // Add the low five bits and select the upper bits by their carry, so that the increment
    // of the upper bits runs beside the low adder.
    always_comb
      for (int lane = 0; lane < 4; lane++) begin
        logic [5:0]  low_sum;
        logic [10:0] upper;
        logic [10:0] upper_plus_one;
        low_sum = {1'b0, base_word[16 * lane +: 5]} + {1'b0, add_increment[5 * lane +: 5]};
        upper = base_word[16 * lane + 5 +: 11];
        upper_plus_one = upper + 11'd1;
        if (clipped[lane])
          sum_word[16 * lane +: 16] = 16'hFFFF;
        else
          sum_word[16 * lane +: 16] = {low_sum[5] ? upper_plus_one : upper, low_sum[4:0]};
        sum_lanes[lane] = add_increment[5 * lane +: 5] != 5'd0;
      end

    always_ff @(posedge clk) begin
      write_row <= add_row;
      write_word <= sum_word;
      write_lanes <= sum_lanes;
      history1_row <= write_row;
      history1_word <= write_word;
      history2_word <= history1_word;
    end

    // Widen the changed lanes to a bit mask
    always_comb
      for (int lane = 0; lane < 4; lane++)
        write_mask[16 * lane +: 16] = {16{write_lanes[lane]}};

    // share the macro ports with the clear and the firmware
    assign macro_read_enable[bank] = issue_valid[bank] | (fw_command_valid & ~fw_write & (fw_bank == bank[0]));
    assign macro_read_address[bank] = fw_command_valid ? fw_row : issue_row;
    assign macro_write_enable[bank] = clear_active | write_valid[bank] | (fw_command_valid & fw_write & (fw_bank == bank[0]));
    assign macro_write_address[bank] = clear_active ? clear_row : fw_command_valid ? fw_row : write_row;
    assign macro_write_mask[bank] = clear_active ? {64{1'b1}} :
                              fw_command_valid ? 64'hFFFF << (16 * fw_lane) : write_mask;
    assign macro_write_data[bank] = clear_active ? 64'd0 : fw_command_valid ? {4{fw_data}} : write_word;

  end

  // count memories, u_hist_mem0 for even tokens and u_hist_mem1 for odd ones
  // The floorplan finds both macros by these instance names.
  regfile_64x64 u_hist_mem0 (
    .clk          (clk),
    .read_enable  (macro_read_enable[0]),
    .read_address (macro_read_address[0]),
    .read_data    (macro_read_data[0]),
    .write_enable (macro_write_enable[0]),
    .write_address(macro_write_address[0]),
    .write_mask   (macro_write_mask[0]),
    .write_data   (macro_write_data[0])
  );

  regfile_64x64 u_hist_mem1 (
    .clk          (clk),
    .read_enable  (macro_read_enable[1]),
    .read_address (macro_read_address[1]),
    .read_data    (macro_read_data[1]),
    .write_enable (macro_write_enable[1]),
    .write_address(macro_write_address[1]),
    .write_mask   (macro_write_mask[1]),
    .write_data   (macro_write_data[1])
  );

endmodule
