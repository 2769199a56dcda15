// Bench checkers against the model's cases
`timescale 1ns/1ps

module bench_check_tb;

  import tb_pkg::*;
  import tb_decoder_pkg::*;
  import tb_generator_pkg::*;

  string cases [] = '{"workload", "worst", "groups", "align3", "repeats", "sweep", "saturate", "small",
                      "distance", "edges", "odd_rows", "second_image", "empty_last", "empty_copy",
                      "empty_random1", "empty_random2", "empty_random3", "empty_random4"};

  function automatic void expect_miss(string what, string error);
    if (error == "")
      fail($sformatf("%s: the check found nothing", what));
    $display("  %s is caught: %s", what, error);
  endfunction

  // Check one case as the bench would after a perfect first and second pass.
  function automatic void check_case(string name, bit bad_inputs);
    int reference [0:511];
    string error;
    load_case(name);

    // reparse and compare the counts
    reference_histogram(reference);
    foreach (reference[k]) begin
      int expected;
      expected = reference[k] + (keep_counts ? int'(hist_init[k]) : 0);
      if (expected > 65535)
        expected = 65535;
      if (expected != int'(hist_expected[k]))
        fail($sformatf("case %s: hist.hex gives %0d for cluster %0d token %0d, the reference parse %0d",
                       name, hist_expected[k], k / 64, k % 64, expected));
    end

    // normalize, build the image and compare both
    foreach (hist_read[k]) hist_read[k] = hist_expected[k];
    normalize_tables(hist_read, ans_table);
    error = tables_error(ans_table);
    if (error != "")
      fail(error);
    error = build_image(ans_table);
    if (error != "")
      fail(error);
    error = image_error();
    if (error != "")
      fail(error);

    // decode the model's final memory image
    load_expected("memory.hex");
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory_words[i] = expected_words[i];
    check_streams();
    $display("case %s: parse, tables, image and streams agree with the model", name);

    // build the firmware run's edge tables from these counts
    if (name == "edges") begin
      int mixed_cluster;
      int single_cluster;
      int equal_cluster;
      int low;
      int exact;
      int high;
      edge_tables(hist_read, ans_table, mixed_cluster, single_cluster, equal_cluster, low, exact, high);
      error = build_image(ans_table);
      if (error == "")
        error = edge_error(mixed_cluster, single_cluster, equal_cluster, low, exact, high);
      if (error != "")
        fail({"edge tables: ", error});
      $display("case %s: edge tables give one token in cluster %0d, 64 equal in cluster %0d, and 1, 64 and 65 for tokens %0d, %0d and %0d in cluster %0d",
               name, single_cluster, equal_cluster, low, exact, high, mixed_cluster);
    end
    if (!bad_inputs)
      return;

    // see each check fail once
    begin
      logic [31:0] saved;
      int index;
      int word;
      index = 64 * 6 + 0;
      while (ans_table[index] == 0)
        index++;
      saved = ans_table[index];
      ans_table[index] = saved + 1;
      expect_miss("a table entry one above the normalization", tables_error(ans_table));
      ans_table[index] = saved;

      image_words[100][7:0] ^= 8'h01;
      expect_miss("a table image byte with bit 0 inverted", image_error());
      image_words[100][7:0] ^= 8'h01;

      word = word_index({stream_end[0][39:4], 4'b0} - 16);
      memory_words[word][64] ^= 1'b1;
      expect_miss("a stream bit inverted", streams_error());
      memory_words[word][64] ^= 1'b1;
      if (streams_error() != "")
        fail("the stream does not decode again after the bit is restored");
    end
  endfunction

  initial begin
    string only;
    if ($value$plusargs("case=%s", only)) begin
      check_case(only, 1'b0);
    end else begin
      foreach (cases[k])
        check_case(cases[k], k == 0);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
