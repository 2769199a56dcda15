// Stream decoder and reference parse
`timescale 1ns/1ps

package tb_decoder_pkg;

  import tb_pkg::*;

  localparam int MAX_DISTANCE = 8128;
  localparam int MAX_LENGTH = 259;
  localparam logic [31:0] FINAL_STATE = 32'h0013_0000;

  // token records, [13:0] raw, [17:14] nbits, [23:18] token, [26:24] cluster
  function automatic logic [31:0] record(int cluster, int token, int nbits, int raw);
    return {5'b0, 3'(cluster), 6'(token), 4'(nbits), 14'(raw)};
  endfunction

  function automatic void hybrid(input int unsigned value, output int token, output int nbits,
                                 output int raw);
    int e;
    if (value < 16) begin
      token = int'(value);
      nbits = 0;
      raw = 0;
      return;
    end
    e = 4;
    while ((value >> (e + 1)) != 0)
      e++;
    token = 16 + 2 * (e - 4) + int'((value >> (e - 1)) & 1);
    nbits = e - 1;
    raw = int'(value & ((32'd1 << nbits) - 1));
  endfunction

  function automatic int token_bits(int token);
    if (token < 16)
      return 0;
    return 3 + (token - 16) / 2;
  endfunction

  function automatic int unsigned unhybrid(int token, int raw);
    int e;
    if (token < 16)
      return token;
    e = 4 + (token - 16) / 2;
    return (32'd1 << e) | (32'((token - 16) % 2) << (e - 1)) | 32'(raw);
  endfunction

  function automatic int unsigned mapped(logic [15:0] residual);
    if (!residual[15])
      return 2 * int'(residual);
    return 2 * (65536 - int'(residual)) - 1;
  endfunction

  function automatic logic [15:0] unmapped(int unsigned value);
    if (value % 2 == 0)
      return 16'(value / 2);
    return 16'(-int'((value + 1) / 2));
  endfunction

  function automatic int cluster_of(int unsigned previous);
    if (previous == 0) return 0;
    if (previous <= 2) return 1;
    if (previous <= 6) return 2;
    if (previous <= 14) return 3;
    if (previous <= 62) return 4;
    if (previous <= 254) return 5;
    return 6;
  endfunction

  function automatic logic [10:0] hash(logic [15:0] x0, logic [15:0] x1, logic [15:0] x2,
                                        logic [15:0] x3);
    logic [15:0] v;
    v = x0 ^ {x1[10:0], x1[15:11]} ^ {x2[5:0], x2[15:6]} ^ {x3[0], x3[15:1]};
    return v[10:0] ^ {6'b0, v[15:11]};
  endfunction

  function automatic logic [15:0] selection_key(logic [15:0] x0, logic [15:0] x1, logic [15:0] x2,
                                                logic [15:0] x3);
    return {x0[12:0], x0[15:13]} ^ {x1[6:0], x1[15:7]} ^ {x2[1:0], x2[15:2]} ^ {x3[11:0], x3[15:12]} ^
           {8'b0, x3[15:8]};
  endfunction

  // Parse state of one group: the searched positions and the result of each search
  bit searched [];
  logic [10:0] search_hash [];
  bit search_done [];
  int search_best [];
  int search_length [];
  int parse_head [0:2047];
  int parse_chain [];

  // Pick one position of each pair by the smaller key, the even one on a tie.
  function automatic void pick_positions(int first, int n);
    searched = new[n + 2];
    search_hash = new[n + 2];
    search_done = new[n + 2];
    search_best = new[n + 2];
    search_length = new[n + 2];
    parse_chain = new[n + 2];
    foreach (parse_head[h]) parse_head[h] = -1;
    for (int even = 0; even + 3 < n; even += 2) begin
      int pick;
      pick = even;
      if (even + 4 < n &&
          selection_key(residuals[first + even + 1], residuals[first + even + 2],
                        residuals[first + even + 3], residuals[first + even + 4]) <
          selection_key(residuals[first + even], residuals[first + even + 1],
                        residuals[first + even + 2], residuals[first + even + 3]))
        pick = even + 1;
      searched[pick] = 1'b1;
      search_hash[pick] = hash(residuals[first + pick], residuals[first + pick + 1],
                               residuals[first + pick + 2], residuals[first + pick + 3]);
    end
  endfunction

  // Search a position once: walk up to eight candidates of its hash, then insert it.
  function automatic void search(int first, int n, int p);
    int j;
    int walked;
    if (search_done[p])
      return;
    search_done[p] = 1'b1;
    search_best[p] = -1;
    search_length[p] = 0;
    j = parse_head[search_hash[p]];
    walked = 0;
    while (j >= 0 && walked < 8 && p - j <= MAX_DISTANCE) begin
      int m;
      m = 0;
      while (m < 8 && p + m < n && residuals[first + p + m] == residuals[first + j + m])
        m++;
      if (m >= 4 && m > search_length[p]) begin
        search_length[p] = m;
        search_best[p] = j;
      end
      walked++;
      j = parse_chain[j];
    end
    parse_chain[p] = parse_head[search_hash[p]];
    parse_head[search_hash[p]] = p;
  endfunction

  // Extend a match of eight up to the limit or the group's end.
  function automatic int copy_length(int first, int n, int p, int j, int m, int limit);
    if (m < 8)
      return m;
    m = 0;
    while (m < limit && p + m < n && residuals[first + p + m] == residuals[first + j + m])
      m++;
    return m;
  endfunction

  // Parse one group by the sequential rules and give its token records.
  function automatic void reference_group(int g, ref logic [31:0] tokens [$]);
    int first;
    int n;
    int i;
    first = group_first[g];
    n = group_size[g];
    tokens.delete();
    pick_positions(first, n);
    i = 0;
    while (i < n) begin
      int cluster;
      int token;
      int nbits;
      int raw;
      int length;
      int distance;
      cluster = (i == 0) ? 0 : cluster_of(mapped(residuals[first + i - 1]));
      length = 0;
      distance = 0;

      // copy found at the parse position
      if (searched[i]) begin
        search(first, n, i);
        if (search_best[i] >= 0) begin
          length = copy_length(first, n, i, search_best[i], search_length[i], MAX_LENGTH);
          distance = i - search_best[i];
        end
      end

      // The copy found at the next position starts one residual earlier when its source does.
      // The guard is written as the hardware checks it, against the group offset of i + 1
      // capped at 8,129, which equals j >= 1 for every distance up to 8,128.
      if (length == 0 && searched[i + 1]) begin
        search(first, n, i + 1);
        if (search_best[i + 1] >= 0) begin
          int j;
          j = search_best[i + 1];
          if (i + 1 - j < ((i + 1 > MAX_DISTANCE + 1) ? MAX_DISTANCE + 1 : i + 1) &&
              residuals[first + i] == residuals[first + j - 1]) begin
            length = 1 + copy_length(first, n, i + 1, j, search_length[i + 1], MAX_LENGTH - 1);
            distance = i + 1 - j;
          end
        end
      end

      // emit a literal or a copy
      if (length == 0) begin
        hybrid(mapped(residuals[first + i]), token, nbits, raw);
        tokens.push_back(record(cluster, token, nbits, raw));
        i++;
      end else begin
        hybrid(length - 4, token, nbits, raw);
        tokens.push_back(record(cluster, 40 + token, nbits, raw));
        hybrid(distance - 1, token, nbits, raw);
        tokens.push_back(record(7, token, nbits, raw));
        i += length;
      end
    end
  endfunction

  function automatic logic [7:0] memory_byte(logic [39:0] address);
    int index;
    index = word_index(address);
    if (index < 0)
      fail($sformatf("decoder reads address %h outside the memory", address));
    return memory_words[index][8 * address[3:0] +: 8];
  endfunction

  function automatic logic [127:0] memory_word(logic [39:0] address);
    int index;
    index = word_index(address);
    if (index < 0)
      fail($sformatf("decoder reads address %h outside the memory", address));
    return memory_words[index];
  endfunction

  // Read bits LSB first from a byte address and a bit offset.
  function automatic int unsigned read_bits(logic [39:0] start, ref longint position, input int count);
    int unsigned value;
    value = 0;
    for (int k = 0; k < count; k++) begin
      logic [7:0] octet;
      octet = memory_byte(start + 40'(position >> 3));
      value |= 32'(octet[position % 8]) << k;
      position++;
    end
    return value;
  endfunction

  // Alias tables of the eight clusters, as a JPEG XL decoder builds them from the frequencies
  localparam int BUCKET = 64;

  // The table loops run to variables rather than constants. Verilator unrolls a loop of up to
  // 64 constant steps into every caller, and these took its build past 30 GB.
  int buckets = BUCKET;
  int clusters = 8;
  int alias_cutoff [0:7][0:63];
  int alias_symbol [0:7][0:63];
  int alias_offset [0:7][0:63];
  bit alias_built [0:7];

  function automatic int table_frequency(ref logic [31:0] tables [0:511], int cluster, int token);
    return int'(tables[64 * cluster + token][12:0]);
  endfunction

  function automatic int table_start(ref logic [31:0] tables [0:511], int cluster, int token);
    return int'(tables[64 * cluster + token][27:16]);
  endfunction

  // Build the alias table of one cluster. A cluster whose frequencies do not add up to 4,096
  // codes no token and gets no table.
  function automatic void build_alias(ref logic [31:0] tables [0:511], int cluster);
    int underfull [$];
    int overfull [$];
    int total;
    total = 0;
    for (int i = 0; i < buckets; i++) begin
      alias_cutoff[cluster][i] = table_frequency(tables, cluster, i);
      alias_symbol[cluster][i] = i;
      alias_offset[cluster][i] = 0;
      total += alias_cutoff[cluster][i];
    end
    alias_built[cluster] = total == 4096;
    if (!alias_built[cluster])
      return;

    // one token fills every bucket
    for (int t = 0; t < buckets; t++)
      if (alias_cutoff[cluster][t] == 4096) begin
        for (int i = 0; i < buckets; i++) begin
          alias_cutoff[cluster][i] = 0;
          alias_symbol[cluster][i] = t;
          alias_offset[cluster][i] = BUCKET * i;
        end
        return;
      end

    // fill the last underfull bucket from the last overfull one
    for (int i = 0; i < buckets; i++)
      if (alias_cutoff[cluster][i] < BUCKET)
        underfull.push_back(i);
      else if (alias_cutoff[cluster][i] > BUCKET)
        overfull.push_back(i);
    while (overfull.size() > 0) begin
      int o;
      int u;
      o = overfull.pop_back();
      u = underfull.pop_back();
      alias_cutoff[cluster][o] -= BUCKET - alias_cutoff[cluster][u];
      alias_symbol[cluster][u] = o;
      alias_offset[cluster][u] = alias_cutoff[cluster][o];
      if (alias_cutoff[cluster][o] < BUCKET)
        underfull.push_back(o);
      else if (alias_cutoff[cluster][o] > BUCKET)
        overfull.push_back(o);
    end

    // settle full buckets and move every offset below its cutoff
    for (int i = 0; i < buckets; i++)
      if (alias_cutoff[cluster][i] == BUCKET) begin
        alias_cutoff[cluster][i] = 0;
        alias_symbol[cluster][i] = i;
        alias_offset[cluster][i] = 0;
      end else begin
        alias_offset[cluster][i] -= alias_cutoff[cluster][i];
      end
  endfunction

  function automatic void build_aliases(ref logic [31:0] tables [0:511]);
    for (int c = 0; c < clusters; c++)
      build_alias(tables, c);
  endfunction

  // Map a slot to its token and offset.
  function automatic void alias_lookup(int cluster, int slot, output int token, output int offset);
    int bucket;
    int position;
    bucket = slot / BUCKET;
    position = slot % BUCKET;
    if (position < alias_cutoff[cluster][bucket]) begin
      token = bucket;
      offset = position;
    end else begin
      token = alias_symbol[cluster][bucket];
      offset = alias_offset[cluster][bucket] + position;
    end
  endfunction

  // Decode one token of a cluster from the stream.
  function automatic string decode_token(logic [39:0] start, ref longint position,
                                         ref longint unsigned state, input int cluster,
                                         output logic [31:0] decoded);
    int slot;
    int token;
    int offset;
    int frequency;
    int nbits;
    int raw;
    decoded = '0;
    if (!alias_built[cluster])
      return $sformatf("the stream codes a token of cluster %0d, whose frequencies do not add up to 4,096",
                       cluster);
    slot = int'(state & 64'hFFF);
    alias_lookup(cluster, slot, token, offset);
    frequency = table_frequency(ans_table, cluster, token);
    if (offset < 0 || offset >= frequency)
      return $sformatf("slot %0d of cluster %0d gives token %0d offset %0d beyond its frequency %0d",
                       slot, cluster, token, offset, frequency);
    state = longint'(frequency) * (state >> 12) + longint'(offset);
    if (state < 65536)
      state = (state << 16) | longint'(read_bits(start, position, 16));
    nbits = (cluster != 7 && token >= 40) ? token_bits(token - 40) : token_bits(token);
    raw = int'(read_bits(start, position, nbits));
    decoded = record(cluster, token, nbits, raw);
    return "";
  endfunction

  // Check one group's table entry, records and stream, and rebuild its residuals. The first
  // miss is returned.
  function automatic string check_group(int g, ref logic [39:0] next_spill);
    logic [39:0] table_base;
    logic [127:0] entry0;
    logic [127:0] entry1;
    logic [39:0] spill_address;
    logic [39:0] start;
    logic [39:0] stop;
    logic [31:0] reference [$];
    logic [31:0] decoded [$];
    logic [15:0] rebuilt [$];
    int count;
    int raw_sum;
    int first;
    int n;
    longint position;
    longint unsigned state;
    first = group_first[g];
    n = group_size[g];
    table_base = {group_table_base[39:5], 5'b0};
    entry0 = memory_word(table_base + 40'(g) * 32);
    entry1 = memory_word(table_base + 40'(g) * 32 + 16);
    reference_group(g, reference);
    count = reference.size();

    // check the first-pass beat
    spill_address = entry0[39:0];
    if (entry0[127:96] != 32'(n))
      return $sformatf("group %0d: table entry gives %0d residuals, expected %0d", g, entry0[127:96], n);
    if (entry0[95:64] != 32'(count))
      return $sformatf("group %0d: table entry gives %0d tokens, the reference parse %0d",
                       g, entry0[95:64], count);
    if (entry0[63:52] != 0 || entry0[47:40] != 0)
      return $sformatf("group %0d: table entry beat 0 has nonzero reserved bits: %h", g, entry0);
    if (count > 0 && spill_address != next_spill)
      return $sformatf("group %0d: spill address %h, expected %h", g, spill_address, next_spill);

    // check the spilled records against the reference parse
    raw_sum = 0;
    for (int k = 0; k < count; k++) begin
      logic [31:0] word;
      word = memory_word(spill_address + 40'(4 * k))[32 * ((spill_address[3:0] / 4 + k) % 4) +: 32];
      if (word != reference[k])
        return $sformatf("group %0d token %0d: record at %h is %h, reference parse gives %h",
                         g, k, spill_address + 40'(4 * k), word, reference[k]);
      raw_sum += int'(word[17:14]);
    end
    for (int k = count; k % 16 != 0; k++) begin
      logic [31:0] word;
      word = memory_word(spill_address + 40'(4 * k))[32 * ((spill_address[3:0] / 4 + k) % 4) +: 32];
      if (word != 0)
        return $sformatf("group %0d: padding record %0d at %h is %h", g, k, spill_address + 40'(4 * k), word);
    end
    if (count > 0)
      next_spill = spill_address + 40'((count + 15) / 16 * 64);
    if (entry0[51:48] != 4'(raw_sum))
      return $sformatf("group %0d: raw bit sum modulo 16 is %0d, records give %0d", g, entry0[51:48],
                       raw_sum % 16);

    // check the second-pass beat
    stop = entry1[39:0];
    start = entry1[103:64];
    if (stop != stream_end[g])
      return $sformatf("group %0d: stream end %h, firmware wrote %h", g, stop, stream_end[g]);
    if (entry1[63:40] != 0 || entry1[127:104] != 0 || start[0] != 0 || start > stop ||
        stop - start < 4 || stop - start > 40'h10_0000)
      return $sformatf("group %0d: table entry beat 1 is %h", g, entry1);

    // decode the stream forward through the alias tables
    position = 0;
    state = longint'(read_bits(start, position, 32));
    for (int k = 0; k < count; k++) begin
      int cluster;
      logic [31:0] token;
      string error;
      int i;
      i = rebuilt.size();
      if (k > 0 && decoded[k - 1][23:18] >= 40 && decoded[k - 1][26:24] != 7)
        cluster = 7;
      else
        cluster = (i == 0) ? 0 : cluster_of(mapped(rebuilt[i - 1]));
      error = decode_token(start, position, state, cluster, token);
      if (error != "")
        return $sformatf("group %0d token %0d: %s", g, k, error);
      if (token != reference[k])
        return $sformatf("group %0d token %0d: stream decodes to %h, reference parse gives %h",
                         g, k, token, reference[k]);
      decoded.push_back(token);

      // rebuild the residuals
      if (cluster != 7 && token[23:18] < 40) begin
        rebuilt.push_back(unmapped(unhybrid(int'(token[23:18]), int'(token[13:0]))));
      end else if (cluster == 7) begin
        int length;
        int distance;
        length = int'(unhybrid(int'(decoded[k - 1][23:18]) - 40, int'(decoded[k - 1][13:0]))) + 4;
        distance = int'(unhybrid(int'(token[23:18]), int'(token[13:0]))) + 1;
        if (distance > i || distance > MAX_DISTANCE || length > MAX_LENGTH || i + length > n)
          return $sformatf("group %0d: illegal copy of length %0d, distance %0d at residual %0d",
                           g, length, distance, i);
        for (int m = 0; m < length; m++)
          rebuilt.push_back(rebuilt[i - distance + m]);
      end
    end
    if (state != longint'(FINAL_STATE))
      return $sformatf("group %0d: final ANS state %h, expected %h", g, state, FINAL_STATE);
    if (rebuilt.size() != n)
      return $sformatf("group %0d: stream rebuilds %0d residuals, expected %0d", g, rebuilt.size(), n);
    for (int i = 0; i < n; i++)
      if (rebuilt[i] != residuals[first + i])
        return $sformatf("group %0d residual %0d: stream rebuilds %h, input was %h", g, i, rebuilt[i],
                         residuals[first + i]);

    // check the padding up to the stream end
    if ((position + ((16 - raw_sum % 16) % 16)) != longint'(stop - start) * 8)
      return $sformatf("group %0d: stream of %0d bits with %0d padding bits does not fill %h to %h",
                       g, position, (16 - raw_sum % 16) % 16, start, stop);
    while (position < longint'(stop - start) * 8)
      if (read_bits(start, position, 1) != 0)
        return $sformatf("group %0d: nonzero padding bit in the stream at %h", g, start);
    return "";
  endfunction

  // Decode every group and give the first miss.
  function automatic string streams_error();
    logic [39:0] next_spill;
    next_spill = {spill_base[39:6], 6'b0};
    build_aliases(ans_table);
    for (int g = 0; g < group_count; g++) begin
      string error;
      error = check_group(g, next_spill);
      if (error != "")
        return error;
    end
    return "";
  endfunction

  function automatic void check_streams();
    string error;
    error = streams_error();
    if (error != "")
      fail(error);
    $display("decoded %0d groups through the alias tables: tokens, records and residuals match", group_count);
  endfunction

  // Count the reference tokens per cluster and token.
  function automatic void reference_histogram(ref int counts [0:511]);
    logic [31:0] tokens [$];
    foreach (counts[i]) counts[i] = 0;
    for (int g = 0; g < group_count; g++) begin
      reference_group(g, tokens);
      foreach (tokens[k])
        counts[64 * int'(tokens[k][26:24]) + int'(tokens[k][23:18])]++;
    end
  endfunction

endpackage
