// Random case generator
`timescale 1ns/1ps

package tb_generator_pkg;

  import tb_pkg::*;
  import tb_decoder_pkg::*;

  function automatic logic [15:0] random_residual();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 50)
      return 16'($urandom_range(6, 0)) - 16'd3;
    if (choice < 80)
      return 16'($urandom_range(64, 0)) - 16'd32;
    if (choice < 95)
      return 16'($urandom_range(2000, 0)) - 16'd1000;
    return 16'($urandom);
  endfunction

  // Fill one group with literals, runs and repeats of its own earlier residuals.
  function automatic void fill_group(ref logic [15:0] values [$], input int count);
    values.delete();
    while (values.size() < count) begin
      int kind;
      int length;
      kind = $urandom_range(9, 0);
      length = $urandom_range(12, 1);
      if (kind < 4 || values.size() < 4) begin
        for (int k = 0; k < length; k++)
          values.push_back(random_residual());
      end else if (kind < 5) begin
        logic [15:0] value;
        value = random_residual();
        length = $urandom_range(80, 4);
        for (int k = 0; k < length; k++)
          values.push_back(value);
      end else begin
        int distance;
        int far;
        far = (values.size() > 8200) ? 8200 : values.size();
        distance = ($urandom_range(3, 0) == 0) ? $urandom_range(far, far > 8000 ? 8000 : 1)
                                                 : $urandom_range(far > 64 ? 64 : far, 1);
        length = $urandom_range(3, 0) == 0 ? $urandom_range(270, 4) : $urandom_range(10, 3);
        for (int k = 0; k < length; k++)
          values.push_back(values[values.size() - distance]);
      end
    end
    while (values.size() > count)
      void'(values.pop_back());
  endfunction

  // Build a group that ends in 30 back-to-back copies of length 4. Both tokens of each copy
  // fall in histogram bank 0 on rows that the copies before it did not use, so the histogram
  // receives new words twice as fast as the bank can write them.
  localparam int COPY_RUN = 30;
  localparam int COPY_START = 4124;

  function automatic void fill_copy_group(ref logic [15:0] values [$]);
    int distance [3] = '{4100, 320, 160};
    logic [15:0] class_value [7] = '{16'd0, 16'd1, 16'd2, 16'd5, 16'd20, 16'd100, 16'd1000};
    int free [4] = '{0, 1, 2, 4};
    logic [15:0] tail [8];
    values.delete();

    // wide residuals around the copy sources, zeros in between
    for (int i = 0; i < COPY_START; i++)
      values.push_back((i < 140 || i >= COPY_START - 330) ? 16'($urandom_range(65535, 3000)) : 16'd0);

    // end each source with the residual that sets the class of the next copy
    for (int m = 0; m < COPY_RUN; m++)
      values[COPY_START + 4 * m - distance[m % 3] + 3] = class_value[(m + 1) % 7];
    values[COPY_START - 1] = class_value[0];
    foreach (tail[k]) tail[k] = 16'($urandom_range(65535, 3000));

    // Draw the other residuals of each source, last copy first. The source must be the
    // searched position of its pair, and so must the copy's first position, whose pair ends
    // in the first residual of the next copy. The residual after the source must differ from
    // that one, so that the match stops at 4.
    for (int m = COPY_RUN - 1; m >= 0; m--) begin
      int source;
      logic [15:0] next;
      logic [15:0] own_key;
      source = COPY_START + 4 * m - distance[m % 3];
      next = (m == COPY_RUN - 1) ? tail[0] : values[COPY_START + 4 * (m + 1) - distance[(m + 1) % 3]];
      do begin
        foreach (free[k]) values[source + free[k]] = 16'($urandom_range(65535, 3000));
        own_key = selection_key(values[source], values[source + 1], values[source + 2], values[source + 3]);
      end while (values[source + 4] == next ||
                 selection_key(values[source + 1], values[source + 2], values[source + 3], values[source + 4]) < own_key ||
                 selection_key(values[source + 1], values[source + 2], values[source + 3], next) < own_key);
    end

    // copy each source, then close the group with literals
    for (int m = 0; m < COPY_RUN; m++)
      for (int k = 0; k < 4; k++)
        values.push_back(values[COPY_START + 4 * m - distance[m % 3] + k]);
    foreach (tail[k])
      values.push_back(tail[k]);
  endfunction

  // Build a group in which one search at entry 10 of the selector finds seven candidates of
  // its hash by its walk and two more by late inserts. Only the oldest of the nine matches, and
  // the newest eight exclude it, so the group parses to literals alone.
  localparam int DROP_ENTRY = 10;
  localparam int DROP_CANDIDATES = 9;
  int drop_target;

  function automatic logic [15:0] wide_residual();
    return 16'($urandom_range(65535, 3000));
  endfunction

  function automatic void fill_drop_group(ref logic [15:0] values [$], input int base);
    int target;
    int planted [$];
    logic [10:0] target_hash;
    logic [15:0] target_key;
    bit changed;
    values.delete();

    // place the search 480 or more residuals into the group
    target = 480;
    while ((base + target) % 64 != 2 * DROP_ENTRY)
      target++;
    drop_target = target;
    for (int i = 0; i < target + 40; i++)
      values.push_back(wide_residual());

    // Draw the searched residuals until the search and its oldest candidate, which differs in
    // the fifth residual, are both the searched positions of their pairs.
    do begin
      for (int k = 0; k < 5; k++)
        values[target + k] = wide_residual();
      target_key = selection_key(values[target], values[target + 1], values[target + 2], values[target + 3]);
    end while (selection_key(values[target + 1], values[target + 2], values[target + 3], values[target + 4]) < target_key ||
               selection_key(values[target + 1], values[target + 2], values[target + 3], ~values[target + 4]) < target_key);
    target_hash = hash(values[target], values[target + 1], values[target + 2], values[target + 3]);

    // repeat the searched residuals at the oldest candidate
    for (int k = 0; k < 4; k++)
      values[target - 420 + k] = values[target + k];
    values[target - 420 + 4] = ~values[target + 4];
    planted = '{target - 420, target};

    // give six walked candidates and two late inserts the same hash and other residuals
    for (int c = 0; c < 8; c++) begin
      int at;
      logic [15:0] rest;
      logic [4:0] high;
      at = (c < 6) ? target - 360 + 56 * c : target - 16 + 8 * (c - 6);
      do begin
        values[at + 1] = wide_residual();
        values[at + 2] = wide_residual();
        values[at + 3] = wide_residual();
        rest = {values[at + 1][10:0], values[at + 1][15:11]} ^ {values[at + 2][5:0], values[at + 2][15:6]} ^
               {values[at + 3][0], values[at + 3][15:1]};
        high = 5'($urandom);
        values[at] = {high, target_hash ^ {6'd0, high}} ^ rest;
      end while (values[at] == values[target] ||
                 selection_key(values[at + 1], values[at + 2], values[at + 3], values[at + 4]) <
                 selection_key(values[at], values[at + 1], values[at + 2], values[at + 3]));
      planted.push_back(at);
    end

    // Break every other searched position of that hash. The five residuals from each planted
    // position on are kept, since the fifth decides which position of its pair is searched.
    do begin
      changed = 1'b0;
      for (int even = 0; even + 3 < values.size(); even += 2) begin
        int p;
        bit own;
        p = even;
        if (even + 4 < values.size() &&
            selection_key(values[even + 1], values[even + 2], values[even + 3], values[even + 4]) <
            selection_key(values[even], values[even + 1], values[even + 2], values[even + 3]))
          p = even + 1;
        own = 1'b0;
        foreach (planted[k])
          if (p == planted[k])
            own = 1'b1;
        if (!own && hash(values[p], values[p + 1], values[p + 2], values[p + 3]) == target_hash) begin
          for (int q = p; q < p + 4; q++) begin
            bit fixed;
            fixed = 1'b0;
            foreach (planted[k])
              if (q >= planted[k] && q < planted[k] + 5)
                fixed = 1'b1;
            if (!fixed) begin
              values[q] = wide_residual();
              break;
            end
          end
          changed = 1'b1;
        end
      end
    end while (changed);
  endfunction

  // Count the searched positions before the search of the drop group that have its hash.
  function automatic int drop_candidates(int g);
    int count;
    pick_positions(group_first[g], group_size[g]);
    if (!searched[drop_target])
      return -1;
    count = 0;
    for (int p = 0; p < drop_target; p++)
      if (searched[p] && search_hash[p] == search_hash[drop_target])
        count++;
    return count;
  endfunction

  // Count the copies of length 4 whose two tokens both fall in histogram bank 0.
  function automatic int bank0_copies(int g);
    logic [31:0] tokens [$];
    int count;
    reference_group(g, tokens);
    count = 0;
    for (int k = 0; k + 1 < tokens.size(); k++)
      if (tokens[k][23:18] == 6'd40 && tokens[k][26:24] != 3'd7 && tokens[k + 1][26:24] == 3'd7 &&
          !tokens[k + 1][18])
        count++;
    return count;
  endfunction

  // A tlast beat keeps its lowest whole pairs of ones, so any other tkeep bits are noise.
  function automatic logic [7:0] last_keep(int lanes);
    logic [7:0] keep;
    keep = (lanes == 4) ? 8'hFF : (8'h01 << (2 * lanes)) - 8'h01;
    if (lanes < 4 && $urandom_range(1, 0) == 1)
      keep |= 8'($urandom) & ~((8'h04 << (2 * lanes)) - 8'h01) | (8'h01 << (2 * lanes));
    return keep;
  endfunction

  // Make a case of random groups in the bench's own arrays, with the memory base above 4 GB.
  function automatic void make_random_case(int groups, int residual_limit, bit built_groups = 1'b0);
    logic [15:0] values [$];
    int total;
    int total_positions;
    case_name = "random";
    memory_base = {8'($urandom_range(254, 1)), 12'($urandom), 20'b0};

    // Start the middle group's table entry at a 2 MB boundary, so that the 32-byte entry index
    // carries out of its low 16 bits there.
    memory_base = {memory_base[39:21], 21'b0} + 40'h20_0000 - 40'h100 - 40'(32 * (groups / 2));
    group_table_base = memory_base + 40'h100 + 40'($urandom_range(31, 0));
    spill_base = memory_base + 40'h1_0000 + 40'($urandom_range(63, 0));
    image_base = memory_base + 40'hF_0000 + 40'($urandom_range(63, 0));
    keep_counts = 1'b0;
    group_count = groups;
    beat_count = 0;
    total = 0;
    total_positions = 0;
    for (int g = 0; g < groups; g++) begin
      int count;
      int choice;
      choice = $urandom_range(9, 0);
      if (choice < 3)
        count = $urandom_range(9, 0);
      else if (choice < 9)
        count = $urandom_range(1500, 10);
      else
        count = $urandom_range(9000, 8100);
      if (total + count > residual_limit)
        count = $urandom_range(9, 0);
      if (built_groups && g == 0) begin
        fill_copy_group(values);
        count = values.size();
      end else if (built_groups && g == 1) begin
        fill_drop_group(values, total_positions);
        count = values.size();
      end else begin
        fill_group(values, count);
      end
      total += count;
      total_positions += 4 * ((count + 3) / 4);

      // pack four residuals a beat
      for (int b = 0; b == 0 || 4 * b < count; b++) begin
        logic [63:0] data;
        int lanes;
        bit last;
        lanes = (count - 4 * b < 4) ? count - 4 * b : 4;
        last = 4 * (b + 1) >= count;
        data = {$urandom, $urandom};
        for (int k = 0; k < lanes; k++)
          data[16 * k +: 16] = values[4 * b + k];
        beats[beat_count] = {3'b0, last, last ? last_keep(lanes) : 8'hFF, data};
        beat_count++;
      end
    end
    residual_total = total;
    split_groups();
    token_total = 0;
    for (int g = 0; g < groups; g++) begin
      logic [31:0] tokens [$];
      reference_group(g, tokens);
      token_total += tokens.size();
    end
    $display("case random: %0d beats, %0d groups, %0d residuals, %0d tokens, memory base %h",
             beat_count, group_count, residual_total, token_total, memory_base);
    if (built_groups) begin
      int copies;
      logic [31:0] tokens [$];
      copies = bank0_copies(0);
      if (copies < COPY_RUN)
        fail($sformatf("random case: group 0 parses to %0d copies of length 4 in histogram bank 0, built for %0d",
                       copies, COPY_RUN));
      $display("random case: group 0 ends in %0d copies of length 4 in histogram bank 0", copies);
      reference_group(1, tokens);
      if (tokens.size() != group_size[1])
        fail($sformatf("random case: group 1 of %0d residuals parses to %0d tokens, built for literals alone",
                       group_size[1], tokens.size()));
      copies = drop_candidates(1);
      if (copies != DROP_CANDIDATES)
        fail($sformatf("random case: the search of group 1 %s, built for %0d", copies < 0 ?
                       "is not a searched position" : $sformatf("has %0d candidates of its hash", copies),
                       DROP_CANDIDATES));
      $display("random case: group 1 parses to literals, its ninth candidate left out");
    end
  endfunction

  // Normalize the counts of each cluster to 4,096 as the model does: every counted token gets
  // max(1, floor(4096 n / total)), the largest frequency (lowest token on a tie) gives back
  // any excess one at a time, and the most counted token (lowest on a tie) takes the rest.
  function automatic void normalize_tables(ref logic [15:0] counts [0:511], ref logic [31:0] tables [0:511]);
    for (int c = 0; c < clusters; c++) begin
      longint total;
      int sum;
      int biggest;
      int start;
      int frequency [0:63];
      total = 0;
      for (int t = 0; t < buckets; t++) begin
        total += longint'(counts[64 * c + t]);
        tables[64 * c + t] = '0;
      end
      if (total == 0)
        continue;
      sum = 0;
      biggest = 0;
      for (int t = 0; t < buckets; t++) begin
        frequency[t] = 0;
        if (counts[64 * c + t] != 0) begin
          frequency[t] = int'(longint'(counts[64 * c + t]) * 4096 / total);
          if (frequency[t] == 0)
            frequency[t] = 1;
        end
        sum += frequency[t];
        if (counts[64 * c + t] > counts[64 * c + biggest])
          biggest = t;
      end
      while (sum > 4096) begin
        int largest;
        largest = 0;
        for (int t = 1; t < buckets; t++)
          if (frequency[t] > frequency[largest])
            largest = t;
        frequency[largest]--;
        sum--;
      end
      frequency[biggest] += 4096 - sum;
      start = 0;
      for (int t = 0; t < buckets; t++)
        if (frequency[t] != 0) begin
          tables[64 * c + t] = {4'b0, 12'(start), 3'b0, 13'(frequency[t])};
          start += frequency[t];
        end
    end
  endfunction

  // Compare the tables with the case's table.hex, giving the first difference.
  function automatic string tables_error(ref logic [31:0] tables [0:511]);
    foreach (tables[k])
      if (tables[k] !== table_expected[k])
        return $sformatf("case %s: table entry of cluster %0d token %0d is %h from the counts, table.hex gives %h",
                         case_name, k / 64, k % 64, tables[k], table_expected[k]);
    return "";
  endfunction

  // Table image built by firmware from the ANS tables, 16 bytes a word
  logic [127:0] image_words [0:IMAGE_BEATS-1];

  // Build the inverse maps and offset tables from the alias tables of the frequencies. Every
  // slot must give a token and an offset inside that token's range, and every index k must
  // be given by exactly one slot.
  function automatic string build_image(ref logic [31:0] tables [0:511]);
    foreach (image_words[n]) image_words[n] = '0;
    build_aliases(tables);
    for (int c = 0; c < clusters; c++) begin
      bit taken [0:4095];
      bit used;
      used = 1'b0;
      for (int t = 0; t < buckets; t++)
        if (table_frequency(tables, c, t) != 0)
          used = 1'b1;
      if (!used)
        continue;
      if (!alias_built[c])
        return $sformatf("cluster %0d: frequencies do not add up to 4,096", c);

      // inverse map
      foreach (taken[k]) taken[k] = 1'b0;
      for (int slot = 0; slot < 4096; slot++) begin
        int token;
        int offset;
        int index;
        int byte_address;
        bit upper;
        alias_lookup(c, slot, token, offset);
        index = table_start(tables, c, token) + offset;
        if (offset < 0 || offset >= table_frequency(tables, c, token) || index >= 4096 || taken[index])
          return $sformatf("cluster %0d: slot %0d gives token %0d offset %0d outside its range", c, slot,
                           token, offset);
        taken[index] = 1'b1;
        upper = slot % BUCKET >= alias_cutoff[c][slot / BUCKET];
        byte_address = 4096 * c + index;
        image_words[byte_address / 16][8 * (byte_address % 16) +: 8] = {1'b0, upper, 6'(slot / BUCKET)};
      end

      // offset table
      for (int i = 0; i < buckets; i++) begin
        int byte_address;
        byte_address = 32'h8000 + 128 * c + 2 * i;
        image_words[byte_address / 16][8 * (byte_address % 16) +: 16] = {4'b0, 12'(alias_offset[c][i])};
      end
    end
    return "";
  endfunction

  // Compare the image with the case's table_image.hex, giving the first byte that differs.
  function automatic string image_error();
    for (int n = 0; n < IMAGE_BEATS; n++)
      if (image_words[n] !== image_expected[n])
        for (int b = 0; b < 16; b++)
          if (image_words[n][8 * b +: 8] !== image_expected[n][8 * b +: 8])
            return $sformatf("case %s: table image byte %h is %h, table_image.hex gives %h", case_name,
                             16 * n + b, image_words[n][8 * b +: 8], image_expected[n][8 * b +: 8]);
    return "";
  endfunction

  // Write the image into the memory at the image base.
  function automatic void write_image();
    int index;
    index = image_index();
    for (int n = 0; n < IMAGE_BEATS; n++)
      memory_words[index + n] = image_words[n];
  endfunction

  // Firmware's own tables for the alias edge cases. A cluster that counts one token gives it
  // all 4,096. The first cluster that counts three tokens or more below token 63 gets 1 for its
  // lowest, exactly 64 for the next, 65 for its highest and 2 for the others, and a token
  // below the highest takes the rest. Token 63 then is the last underfull bucket and the
  // highest token the last overfull one, so the highest keeps one slot of its own bucket and
  // has 64 in bucket 63. Every other cluster gets 64 for each of its 64 tokens.
  function automatic void edge_tables(ref logic [15:0] counts [0:511], ref logic [31:0] tables [0:511],
                                      output int mixed_cluster, output int single_cluster,
                                      output int equal_cluster, output int low, output int exact,
                                      output int high);
    mixed_cluster = -1;
    single_cluster = -1;
    equal_cluster = -1;
    for (int c = 0; c < clusters; c++) begin
      int used [$];
      int frequency [0:63];
      int sum;
      int rest;
      int start;
      for (int t = 0; t < buckets; t++) begin
        frequency[t] = 0;
        if (counts[64 * c + t] != 0)
          used.push_back(t);
      end
      rest = -1;
      if (used.size() >= 3 && used[used.size() - 1] != 63 && mixed_cluster < 0)
        for (int t = 0; t < used[used.size() - 1]; t++)
          if (t != used[0] && t != used[1] && rest < 0)
            rest = t;

      // choose the shape
      if (used.size() == 1) begin
        frequency[used[0]] = 4096;
        single_cluster = c;
      end else if (rest >= 0) begin
        foreach (used[k]) frequency[used[k]] = 2;
        low = used[0];
        exact = used[1];
        high = used[used.size() - 1];
        frequency[low] = 1;
        frequency[exact] = 64;
        frequency[high] = 65;
        sum = 0;
        for (int t = 0; t < buckets; t++) sum += frequency[t];
        frequency[rest] += 4096 - sum;
        mixed_cluster = c;
      end else if (used.size() > 1) begin
        for (int t = 0; t < buckets; t++) frequency[t] = 64;
        equal_cluster = c;
      end

      // cumulative order
      start = 0;
      for (int t = 0; t < buckets; t++) begin
        tables[64 * c + t] = frequency[t] == 0 ? '0 : {4'b0, 12'(start), 3'b0, 13'(frequency[t])};
        start += frequency[t];
      end
    end
  endfunction

  // See that the alias tables of the edge tables hold each edge case.
  function automatic string edge_error(int mixed_cluster, int single_cluster, int equal_cluster, int low,
                                       int exact, int high);
    if (single_cluster < 0 || mixed_cluster < 0 || equal_cluster < 0)
      return $sformatf("the counts give no cluster for %s", single_cluster < 0 ? "one token" :
                       mixed_cluster < 0 ? "frequencies 1, 64 and 65" : "64 equal frequencies");
    for (int i = 0; i < buckets; i++)
      if (alias_cutoff[single_cluster][i] != 0 || alias_offset[single_cluster][i] != BUCKET * i ||
          alias_cutoff[equal_cluster][i] != 0 || alias_symbol[equal_cluster][i] != i ||
          alias_offset[equal_cluster][i] != 0)
        return $sformatf("bucket %0d of the one-token or the equal cluster is not filled whole", i);
    if (alias_cutoff[mixed_cluster][low] != 1)
      return $sformatf("token %0d of frequency 1 has cutoff %0d", low, alias_cutoff[mixed_cluster][low]);
    if (alias_cutoff[mixed_cluster][exact] != 0 || alias_symbol[mixed_cluster][exact] != exact)
      return $sformatf("token %0d of frequency 64 does not fill its own bucket", exact);
    if (alias_cutoff[mixed_cluster][high] != 1 || alias_symbol[mixed_cluster][63] != high)
      return $sformatf("token %0d of frequency 65 keeps %0d slots of its own bucket", high,
                       alias_cutoff[mixed_cluster][high]);
    return "";
  endfunction

  // Give each group room for its stream after the spill area. A token takes at most 30 bits.
  function automatic void place_streams();
    logic [39:0] next;
    next = {spill_base[39:6], 6'b0};
    for (int g = 0; g < group_count; g++) begin
      logic [31:0] tokens [$];
      reference_group(g, tokens);
      next += 40'((tokens.size() + 15) / 16 * 64);
    end
    next = {next[39:4], 4'b0} + 40'h100;
    for (int g = 0; g < group_count; g++) begin
      logic [31:0] tokens [$];
      reference_group(g, tokens);
      next += 40'((4 * tokens.size() + 8 + 15) / 16 * 16 + 16 * $urandom_range(2, 0));
      stream_end[g] = next;
    end
    if (next > {image_base[39:6], 6'b0})
      fail("the random case's streams reach the table image");
  endfunction

  // Check that nothing was written outside the group table, the records, the streams and the
  // table image.
  function automatic void check_untouched();
    bit used [int];
    logic [39:0] table_base;
    logic [39:0] spill;
    table_base = {group_table_base[39:5], 5'b0};
    spill = {spill_base[39:6], 6'b0};
    for (int n = 0; n < IMAGE_BEATS; n++)
      used[image_index() + n] = 1'b1;
    for (int g = 0; g < group_count; g++) begin
      logic [31:0] tokens [$];
      logic [127:0] entry1;
      int first;
      int last;
      used[word_index(table_base + 40'(32 * g))] = 1'b1;
      used[word_index(table_base + 40'(32 * g + 16))] = 1'b1;
      reference_group(g, tokens);
      for (int k = 0; k < (tokens.size() + 15) / 16 * 4; k++)
        used[word_index(spill + 40'(16 * k))] = 1'b1;
      spill += 40'((tokens.size() + 15) / 16 * 64);
      entry1 = memory_words[word_index(table_base + 40'(32 * g + 16))];
      first = word_index(entry1[103:64]);
      last = word_index(stream_end[g] - 1);
      for (int k = first; k >= 0 && k <= last; k++)
        used[k] = 1'b1;
    end
    for (int i = 0; i < MEMORY_WORDS; i++)
      if (!used.exists(i) && memory_words[i] != 0)
        fail($sformatf("case %s: stray write at %h: %h", case_name, memory_base + 40'(i) * 16,
                       memory_words[i]));
    $display("case %s: no word outside the group table, records, streams and table image was written",
             case_name);
  endfunction

endpackage
