// Aalst-ENC coder check: ANS table rows

module table_rows_check (
    input logic        core_clk,
    input logic        reset,
    input logic        fw_table_req,
    input logic        fw_table_write,
    input logic [8:0]  fw_table_index,
    input logic [31:0] fw_table_wdata,
    input logic        fw_table_ack,
    input logic        image_owner,
    input logic [63:0] bank0 [0:127],
    input logic [63:0] bank1 [0:127]
);

    // entries as firmware wrote them
    logic [31:0] entry [0:511];
    logic        known [0:511];
    logic        owner_before;

    int unsigned writes_checked;
    int unsigned loads_checked;
    int unsigned entries_compared;
    int unsigned entries_lost;
    int unsigned mismatches;
    string       where;

    initial begin
        for (int i = 0; i < 512; i++)
            known[i] = 1'b0;
        owner_before     = 1'b0;
        writes_checked   = 0;
        loads_checked    = 0;
        entries_compared = 0;
        entries_lost     = 0;
        mismatches       = 0;
        where            = $sformatf("%m");
    end

    // read entry 64c + t from bank c[2], row {c[1:0], t[5:1]}, half t[0]
    function automatic logic [31:0] stored(input int unsigned index);
        logic [8:0]  i;
        logic [63:0] word;
        i = 9'(index);
        word = i[8] ? bank1[{i[7:6], i[5:1]}] : bank0[{i[7:6], i[5:1]}];
        return i[0] ? word[63:32] : word[31:0];
    endfunction

    task automatic compare(input int unsigned index, input string when);
        entries_compared++;
        if (stored(index) !== entry[index]) begin
            mismatches++;
            if (mismatches <= 5)
                $display("TABLE ROWS CHECK FAIL %s: %s, entry %0d (cluster %0d, token %0d) reads %h from bank %0d row %0d, firmware wrote %h at %0t",
                         where, when, index, index / 64, index % 64, stored(index), index / 256, (index / 2) % 128,
                         entry[index], $time);
        end
    endtask

    always @(posedge core_clk) begin
        // The merge write of an access cut by reset can still reach the macro
        // without an acknowledge, so that entry is no longer known.
        if (reset) begin
            if (fw_table_req && fw_table_write && !fw_table_ack && known[fw_table_index]) begin
                known[fw_table_index] = 1'b0;
                entries_lost++;
            end
        end else if (fw_table_req && fw_table_write && fw_table_ack) begin
            entry[fw_table_index] = fw_table_wdata;
            known[fw_table_index] = 1'b1;
            writes_checked++;
            compare(fw_table_index, "after the write");
        end

        // compare the whole table as the pass starts
        if (!reset && image_owner && !owner_before) begin
            loads_checked++;
            for (int i = 0; i < 512; i++)
                if (known[i])
                    compare(i, "at the pass start");
        end
        owner_before <= image_owner && !reset;
    end

    final $display("TABLE ROWS CHECK %m: %0d writes checked, %0d passes started, %0d entries compared, %0d lost to reset, %0d mismatches",
                   writes_checked, loads_checked, entries_compared, entries_lost, mismatches);

endmodule

bind ans_coder table_rows_check u_table_rows_check (
    .core_clk       (core_clk),
    .reset          (reset),
    .fw_table_req   (fw_table_req),
    .fw_table_write (fw_table_write),
    .fw_table_index (fw_table_index),
    .fw_table_wdata (fw_table_wdata),
    .fw_table_ack   (fw_table_ack),
    .image_owner    (image_owner),
    .bank0          (u_table_mem0.u_macro.mem),
    .bank1          (u_table_mem1.u_macro.mem)
);
