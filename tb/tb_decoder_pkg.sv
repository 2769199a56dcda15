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

  // Parse one group by the sequential rules and give its token records.
  function automatic void reference_group(int g, ref logic [31:0] tokens [$]);
    int first;
    int n;
    int i;
    int head [0:2047];
    int chain [];
    first = group_first[g];
    n = group_size[g];
    tokens.delete();
    foreach (head[h]) head[h] = -1;
    chain = new[n > 0 ? n : 1];
    i = 0;
    while (i < n) begin
      int cluster;
      int token;
      int nbits;
      int raw;
      int best_length;
      int best_distance;
      int length;
      logic [10:0] h;
      cluster = (i == 0) ? 0 : cluster_of(mapped(residuals[first + i - 1]));
      best_length = 0;
      best_distance = 0;

      // search even positions with a hash
      if (i % 2 == 0 && i + 3 < n) begin
        int j;
        int walked;
        h = hash(residuals[first + i], residuals[first + i + 1], residuals[first + i + 2],
                 residuals[first + i + 3]);
        j = head[h];
        walked = 0;
        while (j >= 0 && walked < 8 && i - j <= MAX_DISTANCE) begin
          int m;
          m = 0;
          while (m < 8 && i + m < n && residuals[first + i + m] == residuals[first + j + m])
            m++;
          if (m >= 4 && m > best_length) begin
            best_length = m;
            best_distance = i - j;
          end
          walked++;
          j = chain[j];
        end
        chain[i] = head[h];
        head[h] = i;
      end

      // emit a literal or a copy
      if (best_length == 0) begin
        hybrid(mapped(residuals[first + i]), token, nbits, raw);
        tokens.push_back(record(cluster, token, nbits, raw));
        i++;
      end else begin
        length = best_length;
        if (length == 8) begin
          while (length < MAX_LENGTH && i + length < n &&
                 residuals[first + i + length] == residuals[first + i - best_distance + length])
            length++;
        end
        hybrid(length - 4, token, nbits, raw);
        tokens.push_back(record(cluster, 40 + token, nbits, raw));
        hybrid(best_distance - 1, token, nbits, raw);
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

  function automatic void find_slot(int cluster, int slot, output int token, output int frequency,
                                    output int start);
    for (int t = 0; t < 64; t++) begin
      int f;
      int c;
      f = int'(ans_table[64 * cluster + t][12:0]);
      c = int'(ans_table[64 * cluster + t][27:16]);
      if (f != 0 && slot >= c && slot < c + f) begin
        token = t;
        frequency = f;
        start = c;
        return;
      end
    end
    fail($sformatf("ANS table of cluster %0d has no token for slot %0d", cluster, slot));
  endfunction

  // Decode one token of a cluster from the stream.
  function automatic logic [31:0] decode_token(logic [39:0] start, ref longint position,
                                               ref longint unsigned state, input int cluster);
    int slot;
    int token;
    int frequency;
    int cumulative;
    int nbits;
    int raw;
    slot = int'(state & 64'hFFF);
    find_slot(cluster, slot, token, frequency, cumulative);
    state = longint'(frequency) * (state >> 12) + longint'(slot) - longint'(cumulative);
    if (state < 65536)
      state = (state << 16) | longint'(read_bits(start, position, 16));
    nbits = token_bits(token < 40 ? token : token - 40);
    if (cluster == 7)
      nbits = token_bits(token);
    raw = int'(read_bits(start, position, nbits));
    return record(cluster, token, nbits, raw);
  endfunction

  // Check one group's table entry, records and stream, and rebuild its residuals.
  function automatic void check_group(int g, ref logic [39:0] next_spill);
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
      fail($sformatf("group %0d: table entry gives %0d residuals, expected %0d", g, entry0[127:96], n));
    if (entry0[95:64] != 32'(count))
      fail($sformatf("group %0d: table entry gives %0d tokens, the reference parse %0d",
                     g, entry0[95:64], count));
    if (entry0[63:52] != 0 || entry0[47:40] != 0)
      fail($sformatf("group %0d: table entry beat 0 has nonzero reserved bits: %h", g, entry0));
    if (count > 0 && spill_address != next_spill)
      fail($sformatf("group %0d: spill address %h, expected %h", g, spill_address, next_spill));

    // check the spilled records against the reference parse
    raw_sum = 0;
    for (int k = 0; k < count; k++) begin
      logic [31:0] word;
      word = memory_word(spill_address + 40'(4 * k))[32 * ((spill_address[3:0] / 4 + k) % 4) +: 32];
      if (word != reference[k])
        fail($sformatf("group %0d token %0d: record at %h is %h, reference parse gives %h",
                       g, k, spill_address + 40'(4 * k), word, reference[k]));
      raw_sum += int'(word[17:14]);
    end
    for (int k = count; k % 16 != 0; k++) begin
      logic [31:0] word;
      word = memory_word(spill_address + 40'(4 * k))[32 * ((spill_address[3:0] / 4 + k) % 4) +: 32];
      if (word != 0)
        fail($sformatf("group %0d: padding record %0d at %h is %h", g, k, spill_address + 40'(4 * k), word));
    end
    if (count > 0)
      next_spill = spill_address + 40'((count + 15) / 16 * 64);
    if (entry0[51:48] != 4'(raw_sum))
      fail($sformatf("group %0d: raw bit sum modulo 16 is %0d, records give %0d", g, entry0[51:48],
                     raw_sum % 16));

    // check the second-pass beat
    stop = entry1[39:0];
    start = entry1[103:64];
    if (stop != stream_end[g])
      fail($sformatf("group %0d: stream end %h, firmware wrote %h", g, stop, stream_end[g]));
    if (entry1[63:40] != 0 || entry1[127:104] != 0 || start[0] != 0 || start > stop)
      fail($sformatf("group %0d: table entry beat 1 is %h", g, entry1));
    if (count == 0 && start == stop)
      return;

    // decode the stream forward
    position = 0;
    state = longint'(read_bits(start, position, 32));
    for (int k = 0; k < count; k++) begin
      int cluster;
      logic [31:0] token;
      int i;
      i = rebuilt.size();
      if (k > 0 && decoded[k - 1][23:18] >= 40)
        cluster = 7;
      else
        cluster = (i == 0) ? 0 : cluster_of(mapped(rebuilt[i - 1]));
      token = decode_token(start, position, state, cluster);
      if (token != reference[k])
        fail($sformatf("group %0d token %0d: stream decodes to %h, reference parse gives %h",
                       g, k, token, reference[k]));
      decoded.push_back(token);

      // rebuild the residuals
      if (cluster != 7 && token[23:18] < 40) begin
        rebuilt.push_back(unmapped(unhybrid(int'(token[23:18]), int'(token[13:0]))));
      end else if (cluster == 7) begin
        int length;
        int distance;
        length = int'(unhybrid(int'(decoded[k - 1][23:18]) - 40, int'(decoded[k - 1][13:0]))) + 4;
        distance = int'(unhybrid(int'(token[23:18]), int'(token[13:0]))) + 1;
        if (i % 2 != 0 || distance % 2 != 0 || distance > i || distance > MAX_DISTANCE ||
            length > MAX_LENGTH || i + length > n || i + 3 >= n)
          fail($sformatf("group %0d: illegal copy of length %0d, distance %0d at residual %0d",
                         g, length, distance, i));
        for (int m = 0; m < length; m++)
          rebuilt.push_back(rebuilt[i - distance + m]);
      end
    end
    if (state != longint'(FINAL_STATE))
      fail($sformatf("group %0d: final ANS state %h, expected %h", g, state, FINAL_STATE));
    if (rebuilt.size() != n)
      fail($sformatf("group %0d: stream rebuilds %0d residuals, expected %0d", g, rebuilt.size(), n));
    for (int i = 0; i < n; i++)
      if (rebuilt[i] != residuals[first + i])
        fail($sformatf("group %0d residual %0d: stream rebuilds %h, input was %h", g, i, rebuilt[i],
                       residuals[first + i]));

    // check the padding up to the stream end
    if ((position + ((16 - raw_sum % 16) % 16)) != longint'(stop - start) * 8)
      fail($sformatf("group %0d: stream of %0d bits with %0d padding bits does not fill %h to %h",
                     g, position, (16 - raw_sum % 16) % 16, start, stop));
    while (position < longint'(stop - start) * 8)
      if (read_bits(start, position, 1) != 0)
        fail($sformatf("group %0d: nonzero padding bit in the stream at %h", g, start));
  endfunction

  // Decode every group and compare with the input.
  function automatic void check_streams();
    logic [39:0] next_spill;
    next_spill = {spill_base[39:6], 6'b0};
    for (int g = 0; g < group_count; g++)
      check_group(g, next_spill);
    $display("decoded %0d groups: tokens, records and residuals match", group_count);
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
