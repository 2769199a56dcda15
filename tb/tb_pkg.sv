// Testbench shared state
`timescale 1ns/1ps

package tb_pkg;

  localparam int MEMORY_WORDS = 65536;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_GROUPS = 65536;
  localparam int IMAGE_BEATS = 2112;
  localparam int IMAGE_BURSTS = IMAGE_BEATS / 4;

  // register map
  localparam logic [31:0] REG_CAPABILITY = 32'h000;
  localparam logic [31:0] REG_COMMAND = 32'h004;
  localparam logic [31:0] REG_STATUS = 32'h008;
  localparam logic [31:0] REG_IRQ_ENABLE = 32'h00C;
  localparam logic [31:0] REG_SPILL_BASE_LO = 32'h010;
  localparam logic [31:0] REG_SPILL_BASE_HI = 32'h014;
  localparam logic [31:0] REG_GROUP_TABLE_LO = 32'h018;
  localparam logic [31:0] REG_GROUP_TABLE_HI = 32'h01C;
  localparam logic [31:0] REG_GROUP_COUNT = 32'h020;
  localparam logic [31:0] REG_TOKEN_TOTAL = 32'h024;
  localparam logic [31:0] REG_PASS_CYCLES = 32'h028;
  localparam logic [31:0] REG_CODE_FULL_CYCLES = 32'h02C;
  localparam logic [31:0] REG_CODE_FULL_TOKENS = 32'h030;
  localparam logic [31:0] REG_TABLE_IMAGE_LO = 32'h034;
  localparam logic [31:0] REG_TABLE_IMAGE_HI = 32'h038;
  localparam logic [31:0] REG_HISTOGRAM = 32'h800;
  localparam logic [31:0] REG_ANS_TABLE = 32'h1000;

  localparam logic [31:0] START_PARSE = 32'h1;
  localparam logic [31:0] START_CODE = 32'h2;
  localparam logic [31:0] KEEP_COUNTS = 32'h4;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_PARSE_DONE = 32'h02;
  localparam logic [31:0] STATUS_CODE_DONE = 32'h04;
  localparam logic [31:0] STATUS_AXI_ERROR = 32'h08;
  localparam logic [31:0] STATUS_COMMAND_ERROR = 32'h10;

  // stall profiles of the stream driver and the memory
  typedef enum int {
    PROFILE_FAST,
    PROFILE_RANDOM,
    PROFILE_BURSTY,
    PROFILE_AW_FIRST,
    PROFILE_W_FIRST,
    PROFILE_SLOW
  } profile_t;

  // outcome of an AHB transfer: 0 OKAY, 1 ERROR, 2 cut by the fabric reset
  typedef struct {
    int outcome;
    logic [31:0] data;
    longint address_cycle;
    longint done_cycle;
    realtime done_time;
  } ahb_result_t;

  // core cycle count, advanced with a nonblocking write by the top
  longint core_cycle;

  // case data
  string case_name;
  logic [63:0] params [0:15];
  logic [75:0] beats [0:MAX_BEATS-1];
  logic [15:0] hist_expected [0:511];
  logic [15:0] hist_init [0:511];
  logic [15:0] hist_read [0:511];
  logic [31:0] ans_table [0:511];
  logic [31:0] table_expected [0:511];
  logic [127:0] image_expected [0:IMAGE_BEATS-1];
  logic [39:0] stream_end [0:MAX_GROUPS-1];
  logic [127:0] expected_words [0:MEMORY_WORDS-1];

  logic [39:0] memory_base;
  logic [39:0] spill_base;
  logic [39:0] group_table_base;
  logic [39:0] image_base;
  int group_count;
  int beat_count;
  int token_total;
  int residual_total;
  bit keep_counts;

  // residuals of the case, by group
  logic [15:0] residuals [$];
  int group_first [$];
  int group_size [$];

  // memory image behind the AXI slave
  logic [127:0] memory_words [0:MEMORY_WORDS-1];

  // The simulator may finish the current time step after $finish, so only the first failure
  // is printed and the pass line is withheld.
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic string case_path(string file);
    return {"tests/cases/", case_name, "/", file};
  endfunction

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endfunction

  function automatic void clear_memory();
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory_words[i] = '0;
  endfunction

  function automatic void load_expected(string file);
    require_file(case_path(file));
    for (int i = 0; i < MEMORY_WORDS; i++)
      expected_words[i] = '0;
    $readmemh(case_path(file), expected_words);
  endfunction

  // Split the beats into groups. A tlast beat keeps its lowest whole pairs of tkeep ones.
  function automatic void split_groups();
    int count;
    residuals.delete();
    group_first.delete();
    group_size.delete();
    count = 0;
    for (int b = 0; b < beat_count; b++) begin
      logic [63:0] data;
      logic [7:0] keep;
      logic last;
      int lanes;
      data = beats[b][63:0];
      keep = beats[b][71:64];
      last = beats[b][72];
      lanes = 0;
      if (!last) begin
        if (keep != 8'hFF)
          fail($sformatf("case %s beat %0d has tkeep %h without tlast", case_name, b, keep));
        lanes = 4;
      end else begin
        while (lanes < 4 && keep[2*lanes +: 2] == 2'b11)
          lanes++;
      end
      if (count == 0 && group_first.size() == group_size.size())
        group_first.push_back(residuals.size());
      for (int k = 0; k < lanes; k++)
        residuals.push_back(data[16*k +: 16]);
      count += lanes;
      if (last) begin
        group_size.push_back(count);
        count = 0;
      end
    end
    if (group_first.size() != group_size.size())
      fail($sformatf("case %s ends without tlast", case_name));
  endfunction

  function automatic void load_case(string name);
    case_name = name;
    foreach (params[i]) params[i] = '0;
    foreach (hist_init[i]) hist_init[i] = '0;
    require_file(case_path("params.hex"));
    $readmemh(case_path("params.hex"), params);
    memory_base = params[0][39:0];
    spill_base = params[1][39:0];
    group_table_base = params[2][39:0];
    group_count = int'(params[3]);
    beat_count = int'(params[4]);
    token_total = int'(params[5]);
    residual_total = int'(params[6]);
    keep_counts = params[7][0];
    image_base = params[8][39:0];
    if (beat_count > MAX_BEATS || group_count > MAX_GROUPS)
      fail($sformatf("case %s is larger than the bench arrays", name));
    require_file(case_path("beats.hex"));
    $readmemh(case_path("beats.hex"), beats, 0, beat_count - 1);
    require_file(case_path("hist.hex"));
    $readmemh(case_path("hist.hex"), hist_expected);
    require_file(case_path("table.hex"));
    $readmemh(case_path("table.hex"), table_expected);
    require_file(case_path("table_image.hex"));
    $readmemh(case_path("table_image.hex"), image_expected);
    if (group_count > 0) begin
      require_file(case_path("stream_end.hex"));
      $readmemh(case_path("stream_end.hex"), stream_end, 0, group_count - 1);
    end
    if (keep_counts) begin
      require_file(case_path("hist_init.hex"));
      $readmemh(case_path("hist_init.hex"), hist_init);
    end
    split_groups();
    if (group_size.size() != group_count)
      fail($sformatf("case %s has %0d groups in its beats, params say %0d",
                     name, group_size.size(), group_count));
    if (residuals.size() != residual_total)
      fail($sformatf("case %s has %0d residuals in its beats, params say %0d",
                     name, residuals.size(), residual_total));
    $display("case %s: %0d beats, %0d groups, %0d residuals, %0d tokens, memory base %h",
             name, beat_count, group_count, residual_total, token_total, memory_base);
  endfunction

  function automatic int word_index(logic [39:0] address);
    logic [39:0] offset;
    offset = address - memory_base;
    if (address < memory_base || offset >= 40'h10_0000)
      return -1;
    return int'(offset >> 4);
  endfunction

  // Compare the memory image with the expected one, reporting up to four mismatches.
  function automatic void compare_memory(string what);
    int mismatches;
    int first;
    mismatches = 0;
    first = -1;
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      if (memory_words[i] !== expected_words[i]) begin
        if (mismatches < 4)
          $display("  %s mismatch at %h: expected %h, got %h", what,
                   memory_base + 40'(i) * 16, expected_words[i], memory_words[i]);
        if (first < 0)
          first = i;
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d words differ, first at address %h: expected %h, got %h", what,
                     mismatches, memory_base + 40'(first) * 16, expected_words[first],
                     memory_words[first]));
    $display("%s matches the expected memory image", what);
  endfunction

  // First memory word of the table image, whose base has bits [5:0] taken as 0.
  function automatic int image_index();
    int index;
    index = word_index({image_base[39:6], 6'b0});
    if (index < 0 || index + IMAGE_BEATS > MEMORY_WORDS)
      fail($sformatf("table image at %h lies outside the memory", image_base));
    return index;
  endfunction

  // Write each group's stream end address into beat 1 of its group-table entry.
  function automatic void write_stream_ends();
    logic [39:0] table_base;
    table_base = {group_table_base[39:5], 5'b0};
    for (int g = 0; g < group_count; g++) begin
      int index;
      index = word_index(table_base + 40'(g) * 32 + 16);
      if (index < 0)
        fail($sformatf("group table entry %0d lies outside the memory", g));
      memory_words[index] = {88'b0, stream_end[g]};
    end
  endfunction

endpackage
