// Coder unit testbench

`timescale 1ns/1ps

module coder_tb;

    localparam int WORDS = 65536;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reset;
    logic ready;

    always #0.5 core_clk = ~core_clk;

    // Coder and master
    logic         code_start;
    logic [39:0]  group_table_base;
    logic [15:0]  group_count;
    logic [39:6]  table_image_base;
    logic         code_done;
    logic         stat_slots_full;
    logic         stat_token;
    logic         fw_table_req;
    logic         fw_table_write;
    logic [8:0]   fw_table_index;
    logic [31:0]  fw_table_wdata;
    logic         fw_table_ack;
    logic [31:0]  fw_table_rdata;

    logic         rd_req_valid, rd_req_ready;
    logic [39:0]  rd_req_addr;
    logic [2:0]   rd_req_beats;
    logic         rd_data_valid, rd_data_last, rd_error;
    logic [127:0] rd_data;
    logic         wr1_req_valid, wr1_req_ready, wr1_data_valid, wr1_data_ready, wr1_done, wr1_error;
    logic [39:0]  wr1_req_addr;
    logic [2:0]   wr1_req_beats;
    logic [127:0] wr1_data;
    logic [15:0]  wr1_strb;
    logic         wr0_req_valid, wr0_req_ready, wr0_data_valid, wr0_data_ready, wr0_done, wr0_error;
    logic [39:0]  wr0_req_addr;
    logic [2:0]   wr0_req_beats;
    logic [127:0] wr0_data;
    logic [15:0]  wr0_strb;
    logic         axi_error;

    logic          image_owner;
    logic [15:0]   image_enable;
    logic          image_write;
    logic [7:0]    image_address;
    logic [127:0]  image_write_data;
    logic [1023:0] image_read_data;
    logic [1:0]    offset_enable;
    logic          offset_write;
    logic [7:0]    offset_address;
    logic [127:0]  offset_read_data;

    logic         m_axi_awvalid, m_axi_awready;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_wvalid, m_axi_wready, m_axi_wlast;
    logic [127:0] m_axi_wdata;
    logic [15:0]  m_axi_wstrb;
    logic         m_axi_bvalid, m_axi_bready;
    logic [1:0]   m_axi_bresp;
    logic         m_axi_arvalid, m_axi_arready;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_rvalid, m_axi_rready, m_axi_rlast;
    logic [127:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;

    reset_tree u_reset_tree (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .reset(reset),
        .ready(ready)
    );

    ans_coder u_coder (
        .core_clk, .reset, .scan_en(1'b0), .code_start, .group_table_base, .group_count, .table_image_base,
        .code_done, .stat_slots_full, .stat_token,
        .fw_table_req, .fw_table_write, .fw_table_index, .fw_table_wdata, .fw_table_ack, .fw_table_rdata,
        .image_owner, .image_enable, .image_write, .image_address, .image_write_data, .image_read_data,
        .offset_enable, .offset_write, .offset_address, .offset_read_data,
        .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_beats,
        .rd_data_valid, .rd_data, .rd_data_last, .rd_error,
        .wr1_req_valid, .wr1_req_ready, .wr1_req_addr, .wr1_req_beats,
        .wr1_data_valid, .wr1_data_ready, .wr1_data, .wr1_strb, .wr1_done, .wr1_error
    );

    // The window, chain and head macros of the first pass, which hold the
    // table image in the second
    for (genvar m = 0; m < 16; m++) begin : g_image_mem
        sram_256x64 u_image_mem (
            .clk       (core_clk),
            .enable    (image_enable[m]),
            .write     (image_enable[m] & image_write),
            .address   (image_address),
            .write_data(image_write_data[(m % 2) * 64 +: 64]),
            .read_data (image_read_data[64 * m +: 64])
        );
    end

    for (genvar h = 0; h < 2; h++) begin : g_offset_mem
        sram_256x64 u_offset_mem (
            .clk       (core_clk),
            .enable    (offset_enable[h]),
            .write     (offset_enable[h] & offset_write),
            .address   (offset_address),
            .write_data(image_write_data[64 * h +: 64]),
            .read_data (offset_read_data[64 * h +: 64])
        );
    end

    // Every macro access of the coder comes while it owns the macros
    always @(posedge core_clk) begin
        if (ready && !image_owner && (image_enable != '0 || offset_enable != '0 || image_address != '0 || offset_address != '0))
            fail("macro access or address outside the second pass");
    end

    axi_master u_master (
        .core_clk, .reset, .core_rst_n, .ready,
        .wr0_req_valid, .wr0_req_ready, .wr0_req_addr, .wr0_req_beats,
        .wr0_data_valid, .wr0_data_ready, .wr0_data, .wr0_strb, .wr0_done, .wr0_error,
        .wr1_req_valid, .wr1_req_ready, .wr1_req_addr, .wr1_req_beats,
        .wr1_data_valid, .wr1_data_ready, .wr1_data, .wr1_strb, .wr1_done, .wr1_error,
        .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_beats,
        .rd_data_valid, .rd_data, .rd_data_last, .rd_error,
        .axi_error,
        .m_axi_awvalid, .m_axi_awready, .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst,
        .m_axi_wvalid, .m_axi_wready, .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
        .m_axi_bvalid, .m_axi_bready, .m_axi_bresp,
        .m_axi_arvalid, .m_axi_arready, .m_axi_araddr, .m_axi_arlen, .m_axi_arsize, .m_axi_arburst,
        .m_axi_rvalid, .m_axi_rready, .m_axi_rdata, .m_axi_rresp, .m_axi_rlast
    );

    // ------------------------------------------------------------------
    // Run settings

    string case_dir;
    int latency;
    int write_latency;
    int stall_percent;
    int write_stall_percent;
    int order_mode;
    int client0_traffic;
    int reset_at;
    int corrupt;
    int seed;
    int errors_expected;
    int failures;
    longint cycle;

    logic [63:0]  params [0:15];
    int           model_case;
    string        init_file;
    string        expected_file;
    longint       entry_base;
    int           token_total;
    logic [31:0]  table_entries [0:511];
    logic [127:0] memory [0:WORDS-1];
    logic [127:0] expected [0:WORDS-1];
    longint memory_base;

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL %s", message);
    endfunction

    always @(posedge core_clk) cycle <= cycle + 1;

    // note the last table image write of the pass
    longint last_image_write;
    always @(posedge core_clk) if (image_enable != '0 && image_write) last_image_write <= cycle;

    // ------------------------------------------------------------------
    // AXI memory model with latency, back-pressure and error responses

    typedef struct {
        longint address;
        int     beats;
    } burst_t;

    typedef struct {
        longint       due;
        logic [127:0] data;
        logic [1:0]   code;
        logic         last;
    } read_beat_t;

    typedef struct {
        longint     due;
        logic [1:0] code;
    } response_t;

    typedef struct {
        logic [127:0] data;
        logic [15:0]  strb;
        logic         last;
    } write_beat_t;

    burst_t      write_bursts [$];
    write_beat_t write_beats [$];
    response_t   responses [$];
    read_beat_t  read_beats [$];
    int          write_total;
    int          read_total;
    int          error_responses;
    int          outstanding_writes;

    function automatic int word_index(input longint address);
        return int'((address - memory_base) >>> 4);
    endfunction

    function automatic void check_burst(input string kind, input longint address, input int len,
                                        input logic [2:0] size, input logic [1:0] burst);
        if (size != 3'b100 || burst != 2'b01) fail($sformatf("%s size %0d burst %0d", kind, size, burst));
        if (len > 3) fail($sformatf("%s length %0d", kind, len + 1));
        if (address[3:0] != 0) fail($sformatf("%s address %h not aligned", kind, address));
        if ((address & 64'hFFF) + 16 * (len + 1) > 4096) fail($sformatf("%s at %h crosses 4 KB", kind, address));
        if (address < memory_base || address + 16 * (len + 1) > memory_base + 16 * WORDS)
            fail($sformatf("%s at %h outside the memory", kind, address));
    endfunction

    function automatic logic [1:0] error_code(input int count);
        if (errors_expected == 0) return 2'b00;
        if (count % 7 == 3) return 2'b10;
        if (count % 11 == 5) return 2'b11;
        return 2'b00;
    endfunction

    logic b_shown;
    logic r_shown;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            m_axi_awready <= 1'b0;
            m_axi_wready <= 1'b0;
            m_axi_arready <= 1'b0;
            m_axi_bvalid <= 1'b0;
            m_axi_rvalid <= 1'b0;
            b_shown = 1'b0;
            r_shown = 1'b0;
            write_bursts.delete();
            write_beats.delete();
            responses.delete();
            read_beats.delete();
            outstanding_writes = 0;
        end else begin
            // take the handshakes of this edge
            if (m_axi_awvalid && m_axi_awready) begin
                check_burst("write", longint'(m_axi_awaddr), int'(m_axi_awlen), m_axi_awsize, m_axi_awburst);
                write_bursts.push_back('{longint'(m_axi_awaddr), int'(m_axi_awlen) + 1});
            end
            if (m_axi_wvalid && m_axi_wready) begin
                write_beats.push_back('{m_axi_wdata, m_axi_wstrb, m_axi_wlast});
            end
            if (m_axi_arvalid && m_axi_arready) begin
                longint address;
                logic [1:0] code;
                check_burst("read", longint'(m_axi_araddr), int'(m_axi_arlen), m_axi_arsize, m_axi_arburst);
                address = longint'(m_axi_araddr);
                code = error_code(read_total);
                if (code != 2'b00) error_responses += int'(m_axi_arlen) + 1;
                read_total++;
                for (int beat = 0; beat <= int'(m_axi_arlen); beat++) begin
                    read_beats.push_back('{cycle + longint'(latency), memory[word_index(address + 16 * beat)],
                                           code, beat == int'(m_axi_arlen)});
                end
            end
            if (m_axi_bvalid && m_axi_bready) begin
                void'(responses.pop_front());
                outstanding_writes--;
                b_shown = 1'b0;
            end
            if (m_axi_rvalid && m_axi_rready) begin
                void'(read_beats.pop_front());
                r_shown = 1'b0;
            end

            // complete a write once its beats are in
            if (write_bursts.size() > 0 && write_beats.size() >= write_bursts[0].beats) begin
                burst_t burst;
                logic [1:0] code;
                burst = write_bursts.pop_front();
                for (int beat = 0; beat < burst.beats; beat++) begin
                    write_beat_t item;
                    int index;
                    item = write_beats.pop_front();
                    if (item.last != (beat == burst.beats - 1)) fail("wlast on the wrong beat");
                    index = word_index(burst.address + 16 * beat);
                    for (int b = 0; b < 16; b++) begin
                        if (item.strb[b]) memory[index][8*b +: 8] = item.data[8*b +: 8];
                    end
                end
                code = error_code(write_total);
                if (code != 2'b00) error_responses++;
                write_total++;
                outstanding_writes++;
                responses.push_back('{cycle + longint'(write_latency), code});
            end

            // drive the next cycle
            begin
                int beats_expected;
                int bursts_received;
                beats_expected = 0;
                bursts_received = 0;
                foreach (write_bursts[i]) beats_expected += write_bursts[i].beats;
                foreach (write_beats[i]) if (write_beats[i].last) bursts_received++;
                m_axi_awready <= ($urandom_range(99) >= write_stall_percent)
                                 && (order_mode != 2 || bursts_received > write_bursts.size());
                m_axi_wready <= ($urandom_range(99) >= write_stall_percent)
                                && (order_mode != 1 || beats_expected > write_beats.size());
            end
            m_axi_arready <= ($urandom_range(99) >= stall_percent);
            if (responses.size() > 0 && responses[0].due <= cycle
                && (b_shown || $urandom_range(99) >= stall_percent)) begin
                b_shown = 1'b1;
                m_axi_bvalid <= 1'b1;
                m_axi_bresp <= responses[0].code;
            end else begin
                m_axi_bvalid <= 1'b0;
            end
            if (read_beats.size() > 0 && read_beats[0].due <= cycle
                && (r_shown || $urandom_range(99) >= stall_percent)) begin
                r_shown = 1'b1;
                m_axi_rvalid <= 1'b1;
                m_axi_rdata <= read_beats[0].data;
                m_axi_rresp <= read_beats[0].code;
                m_axi_rlast <= read_beats[0].last;
            end else begin
                m_axi_rvalid <= 1'b0;
            end
        end
    end

    // Keep valid and payload until the handshake. The port reset may drop a
    // valid at the first edge that samples it, before the internal reset.
    logic         aw_pending;
    logic [39:0]  aw_seen;
    logic         w_pending;
    logic [127:0] w_seen;

    always @(posedge core_clk) begin
        if (reset || !core_rst_n) begin
            aw_pending <= 1'b0;
            w_pending <= 1'b0;
        end else begin
            if (aw_pending && (!m_axi_awvalid || m_axi_awaddr != aw_seen)) fail("awvalid dropped before awready");
            if (w_pending && (!m_axi_wvalid || m_axi_wdata != w_seen)) fail("wvalid dropped before wready");
            aw_pending <= m_axi_awvalid && !m_axi_awready;
            aw_seen <= m_axi_awaddr;
            w_pending <= m_axi_wvalid && !m_axi_wready;
            w_seen <= m_axi_wdata;
        end
    end

    // Every valid and ready is low from the first edge that samples the reset
    logic reset_sampled;

    always @(posedge core_clk) reset_sampled <= !core_rst_n;

    always @(negedge core_clk) begin
        if (reset_sampled && (m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_arvalid || m_axi_rready))
            fail("AXI valid or ready high in reset");
    end

    // ------------------------------------------------------------------
    // Write client 0 traffic into the top 64 KB, checked against the expected image

    typedef struct {
        logic [127:0] data;
        logic [15:0]  strb;
    } client_beat_t;

    client_beat_t client0_beats [$];
    int           client0_requests;
    int           client0_responses;
    int           client0_block;
    logic         client0_active;
    logic [2:0]   client0_beats_next;

    always @(posedge core_clk) begin
        if (!ready) begin
            wr0_req_valid <= 1'b0;
            wr0_data_valid <= 1'b0;
            client0_beats.delete();
        end else begin
            if (wr0_req_valid && wr0_req_ready) begin
                longint address;
                address = longint'(wr0_req_addr);
                for (int beat = 0; beat < int'(wr0_req_beats); beat++) begin
                    client_beat_t item;
                    int index;
                    item.data = {$urandom, $urandom, $urandom, $urandom};
                    item.strb = 16'($urandom);
                    index = word_index(address + 16 * beat);
                    for (int b = 0; b < 16; b++) begin
                        if (item.strb[b]) expected[index][8*b +: 8] = item.data[8*b +: 8];
                    end
                    client0_beats.push_back(item);
                end
                client0_requests++;
                wr0_req_valid <= 1'b0;
            end else if (!wr0_req_valid && client0_active && client0_block < 1024 && $urandom_range(99) < 20) begin
                client0_beats_next = 3'($urandom_range(4, 1));
                wr0_req_valid <= 1'b1;
                wr0_req_addr <= 40'(memory_base + 64'hF0000 + 64 * longint'(client0_block));
                wr0_req_beats <= client0_beats_next;
                client0_block++;
            end
            if (wr0_data_valid && wr0_data_ready) void'(client0_beats.pop_front());
            if (wr0_done) client0_responses++;
        end
    end

    always @(negedge core_clk) begin
        if (ready && client0_beats.size() > 0 && (wr0_data_valid || $urandom_range(99) < 70)) begin
            wr0_data_valid <= 1'b1;
            wr0_data <= client0_beats[0].data;
            wr0_strb <= client0_beats[0].strb;
        end else begin
            wr0_data_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Counters

    int tokens_coded;
    int full_cycles;
    int full_tokens;
    int error_pulses;
    int done_pulses;
    int stall_cycles;
    int coder_writes_open;

    always @(posedge core_clk) begin
        if (stat_token) tokens_coded++;
        if (stat_slots_full) full_cycles++;
        if (stat_slots_full && stat_token) full_tokens++;
        if (axi_error) error_pulses++;
        if (u_coder.running && !u_coder.advance) stall_cycles++;
        if (!ready) coder_writes_open = 0;
        else coder_writes_open += int'(wr1_req_valid && wr1_req_ready) - int'(wr1_done);
        if (code_done) begin
            done_pulses++;
            if (coder_writes_open != 0) fail("code_done before every write response returned");
        end
    end

    // ------------------------------------------------------------------
    // Firmware access to the ANS tables

    task automatic table_access(input logic write, input int index, input logic [31:0] data,
                                output logic [31:0] result);
        int waited;
        @(posedge core_clk);
        fw_table_req <= 1'b1;
        fw_table_write <= write;
        fw_table_index <= 9'(index);
        fw_table_wdata <= data;
        waited = 0;
        do begin
            @(posedge core_clk);
            waited++;
        end while (!fw_table_ack && waited < 100);
        if (!fw_table_ack) fail("table access not acknowledged");
        result = fw_table_rdata;
        fw_table_req <= 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Alias tables, built as a JPEG XL decoder builds them

    int alias_cutoff [0:7][0:63];
    int alias_symbol [0:7][0:63];
    int alias_offset [0:7][0:63];

    function automatic void build_alias(input int cluster);
        int underfull [$];
        int overfull [$];
        int total;
        int single;
        total = 0;
        single = -1;
        for (int i = 0; i < 64; i++) begin
            alias_cutoff[cluster][i] = int'(table_entries[64 * cluster + i][12:0]);
            alias_symbol[cluster][i] = i;
            alias_offset[cluster][i] = 0;
            total += alias_cutoff[cluster][i];
            if (alias_cutoff[cluster][i] == 4096) single = i;
        end
        if (total != 4096) return;
        if (single >= 0) begin
            for (int i = 0; i < 64; i++) begin
                alias_cutoff[cluster][i] = 0;
                alias_symbol[cluster][i] = single;
                alias_offset[cluster][i] = 64 * i;
            end
            return;
        end
        for (int i = 0; i < 64; i++) begin
            if (alias_cutoff[cluster][i] < 64) underfull.push_back(i);
            else if (alias_cutoff[cluster][i] > 64) overfull.push_back(i);
        end
        while (overfull.size() > 0) begin
            int over;
            int under;
            over = overfull.pop_back();
            under = underfull.pop_back();
            alias_cutoff[cluster][over] -= 64 - alias_cutoff[cluster][under];
            alias_symbol[cluster][under] = over;
            alias_offset[cluster][under] = alias_cutoff[cluster][over];
            if (alias_cutoff[cluster][over] < 64) underfull.push_back(over);
            else if (alias_cutoff[cluster][over] > 64) overfull.push_back(over);
        end
        for (int i = 0; i < 64; i++) begin
            if (alias_cutoff[cluster][i] == 64) begin
                alias_cutoff[cluster][i] = 0;
                alias_symbol[cluster][i] = i;
                alias_offset[cluster][i] = 0;
            end else begin
                alias_offset[cluster][i] -= alias_cutoff[cluster][i];
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Stream decoder

    function automatic int read_bits(inout longint position, input int count);
        int result;
        result = 0;
        for (int i = 0; i < count; i++) begin
            longint address;
            logic [127:0] word;
            address = position >>> 3;
            word = memory[word_index(address)];
            result |= int'(word[8 * int'(address & 15) + int'(position & 7)]) << i;
            position++;
        end
        return result;
    endfunction

    task automatic decode_group(input int group);
        logic [127:0] beat0;
        logic [127:0] beat1;
        longint table_entry_address;
        longint spill;
        longint stream_end;
        longint stream_start;
        longint position;
        int token_count;
        longint state;
        table_entry_address = entry_base + 32 * group;
        beat0 = memory[word_index(table_entry_address)];
        beat1 = memory[word_index(table_entry_address + 16)];
        spill = longint'(beat0[39:0]);
        token_count = int'(beat0[95:64]);
        stream_end = longint'(beat1[39:0]);
        stream_start = longint'(beat1[103:64]);
        position = 8 * stream_start;
        state = longint'(read_bits(position, 32)) & 64'hFFFF_FFFF;
        for (int i = 0; i < token_count; i++) begin
            logic [31:0] record;
            int token, nbits, raw, cluster, slot, found, frequency, offset;
            longint record_address;
            record_address = spill + 4 * i;
            record = memory[word_index(record_address)][32 * int'((record_address >>> 2) & 3) +: 32];
            token = int'(record[23:18]);
            nbits = int'(record[17:14]);
            raw = int'(record[13:0]);
            cluster = int'(record[26:24]);
            slot = int'(state & 4095);
            if (slot % 64 < alias_cutoff[cluster][slot / 64]) begin
                found = slot / 64;
                offset = slot % 64;
            end else begin
                found = alias_symbol[cluster][slot / 64];
                offset = alias_offset[cluster][slot / 64] + slot % 64;
            end
            frequency = int'(table_entries[64 * cluster + found][12:0]);
            if (found != token) begin
                fail($sformatf("group %0d token %0d decodes to %0d, expected %0d", group, i, found, token));
                return;
            end
            state = longint'(frequency) * (state >>> 12) + longint'(offset);
            if (state < 65536) state = (state << 16) | longint'(read_bits(position, 16));
            if (read_bits(position, nbits) != raw) begin
                fail($sformatf("group %0d token %0d raw bits differ", group, i));
                return;
            end
        end
        if (state != 64'h130000) fail($sformatf("group %0d final state %h", group, state));
        if (8 * stream_end - position >= 16 || read_bits(position, int'(8 * stream_end - position)) != 0)
            fail($sformatf("group %0d padding wrong", group));
    endtask

    // ------------------------------------------------------------------
    // Main sequence

    task automatic run_pass(input int pass);
        longint start_cycle;
        longint first_token;
        tokens_coded = 0;
        full_cycles = 0;
        full_tokens = 0;
        done_pulses = 0;
        stall_cycles = 0;
        @(posedge core_clk);
        code_start <= 1'b1;
        start_cycle = cycle;
        @(posedge core_clk);
        code_start <= 1'b0;

        // a second start during the pass must change nothing
        repeat (40) @(posedge core_clk);
        if (done_pulses == 0) begin
            code_start <= 1'b1;
            @(posedge core_clk);
            code_start <= 1'b0;
        end
        while (done_pulses == 0 && cycle - start_cycle < 2000000) @(posedge core_clk);
        if (done_pulses == 0) begin
            fail("code_done never came");
            return;
        end
        $display("pass %0d: %0d cycles, %0d tokens, %0d cycles with eight slots busy, %0d tokens in them, %0d stalls",
                 pass, cycle - start_cycle, tokens_coded, full_cycles, full_tokens, stall_cycles);
        $display("pass %0d: table load ended %0d cycles after the start", pass, last_image_write - start_cycle);
        if (tokens_coded != token_total) fail($sformatf("coded %0d tokens, expected %0d", tokens_coded, token_total));
        if (full_cycles > 0)
            $display("FIGURE coder_tokens_per_cycle %0.3f", real'(full_tokens) / real'(full_cycles));
        repeat (20) @(posedge core_clk);
        if (done_pulses != 1) fail($sformatf("code_done pulsed %0d times", done_pulses));
    endtask

    task automatic load_memory();
        for (int i = 0; i < WORDS; i++) memory[i] = '0;
        $readmemh({case_dir, init_file}, memory);
    endtask

    task automatic compare_memory();
        int differences;
        differences = 0;
        for (int i = 0; i < WORDS; i++) begin
            if (memory[i] !== expected[i]) begin
                if (differences < 8)
                    $display("  word %h at %h: %h, expected %h", i, memory_base + 16 * i, memory[i], expected[i]);
                differences++;
            end
        end
        if (differences != 0) fail($sformatf("%0d memory words differ", differences));
        else $display("memory image matches");
    endtask

    initial begin
        logic [31:0] readback;
        int groups;
        failures = 0;
        cycle = 0;
        code_start = 1'b0;
        fw_table_req = 1'b0;
        fw_table_write = 1'b0;
        fw_table_index = '0;
        fw_table_wdata = '0;
        outstanding_writes = 0;
        write_total = 0;
        read_total = 0;
        error_responses = 0;
        error_pulses = 0;
        if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/coder/cases/mixed";
        if (!$value$plusargs("latency=%d", latency)) latency = 20;
        if (!$value$plusargs("wlatency=%d", write_latency)) write_latency = latency / 2;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("wstall=%d", write_stall_percent)) write_stall_percent = stall_percent;
        if (!$value$plusargs("order=%d", order_mode)) order_mode = 0;
        if (!$value$plusargs("client0=%d", client0_traffic)) client0_traffic = 0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
        if (!$value$plusargs("model=%d", model_case)) model_case = 0;
        client0_active = 1'b0;
        client0_block = 0;
        client0_requests = 0;
        client0_responses = 0;
        void'($urandom(seed));
        $display("case %s, latency %0d, write latency %0d, stall %0d%%, write stall %0d%%, order %0d, client 0 %0d, reset at %0d",
                 case_dir, latency, write_latency, stall_percent, write_stall_percent, order_mode, client0_traffic, reset_at);

        for (int i = 0; i < WORDS; i++) expected[i] = '0;
        // read a case of this testbench, or one of the reference model after its first pass
        for (int i = 0; i < 16; i++) params[i] = '0;
        $readmemh({case_dir, "/params.hex"}, params);
        $readmemh({case_dir, "/table.hex"}, table_entries);
        memory_base = longint'(params[0]);
        if (model_case != 0) begin
            init_file = "/memory_pass1.hex";
            expected_file = "/memory.hex";
            group_table_base = params[2][39:0];
            group_count = params[3][15:0];
            table_image_base = params[8][39:6];
            token_total = int'(params[5]);
            errors_expected = 0;
        end else begin
            init_file = "/memory_init.hex";
            expected_file = "/memory_expected.hex";
            group_table_base = params[1][39:0];
            group_count = params[2][15:0];
            table_image_base = params[6][39:6];
            token_total = int'(params[3]);
            errors_expected = int'(params[4]);
        end
        entry_base = longint'({group_table_base[39:5], 5'd0});
        for (int c = 0; c < 8; c++) build_alias(c);
        groups = int'(group_count);
        load_memory();
        $readmemh({case_dir, expected_file}, expected);

        // spoil one stream word of the expected image to see the checks fail
        if (corrupt != 0) begin
            for (int i = WORDS / 2; i < WORDS; i++) begin
                if (expected[i] != '0) begin
                    expected[i][0] = ~expected[i][0];
                    break;
                end
            end
        end

        // hold the reset for 20 cycles
        repeat (20) @(posedge core_clk);
        core_rst_n <= 1'b1;
        while (!ready) @(posedge core_clk);

        $display("loading 512 table entries");
        for (int i = 0; i < 512; i++) table_access(1'b1, i, table_entries[i], readback);
        for (int i = 0; i < 512; i++) begin
            table_access(1'b0, i, 32'd0, readback);
            if (readback != table_entries[i]) fail($sformatf("table entry %0d reads %h", i, readback));
        end

        // cut a pass short with a core reset, then start over
        if (reset_at > 0) begin
            @(posedge core_clk);
            code_start <= 1'b1;
            @(posedge core_clk);
            code_start <= 1'b0;
            repeat (reset_at) @(posedge core_clk);
            $display("core reset during the pass");
            core_rst_n <= 1'b0;
            repeat (20) @(posedge core_clk);
            core_rst_n <= 1'b1;
            while (!ready) @(posedge core_clk);
            load_memory();
            for (int i = 0; i < 512; i++) table_access(1'b1, i, table_entries[i], readback);
        end

        client0_active = client0_traffic != 0;
        run_pass(1);
        client0_active = 1'b0;
        while (client0_responses != client0_requests || wr0_req_valid) @(posedge core_clk);
        if (client0_traffic != 0) $display("client 0 wrote %0d bursts", client0_requests);
        compare_memory();
        $display("decoding %0d streams", groups);
        for (int g = 0; g < groups; g++) decode_group(g);

        // run again on the original image to check that nothing is left over
        load_memory();
        for (int i = WORDS - 4096; i < WORDS; i++) expected[i] = memory[i];
        client0_block = 0;
        client0_active = client0_traffic != 0;
        run_pass(2);
        client0_active = 1'b0;
        while (client0_responses != client0_requests || wr0_req_valid) @(posedge core_clk);
        compare_memory();

        if (errors_expected != 0) begin
            if (error_pulses == 0 || error_pulses > error_responses)
                fail($sformatf("%0d error pulses for %0d error responses", error_pulses, error_responses));
            else $display("%0d error pulses for %0d error responses", error_pulses, error_responses);
        end else if (error_pulses != 0) begin
            fail("axi_error without an error response");
        end

        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

endmodule
