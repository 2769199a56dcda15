// Aalst-ENC head check: a commit changes only its own bucket

module head_words_check (
    input logic         core_clk,
    input logic         reset,
    input logic         parse_start,
    input logic         clearing,
    input logic [1:0]   mem_enable,
    input logic [1:0]   mem_write,
    input logic [15:0]  mem_address,
    input logic [127:0] mem_write_data,
    input logic         commit_pending,
    input logic [10:0]  commit_hash,
    input logic [15:0]  commit_value,
    input logic [15:0]  chain_value
);

    // Words as the head table wrote them. The coder also writes the head macros in
    // the second pass, so a word is known only from the clear of the pass on.
    logic [63:0] word  [0:1][0:255];
    logic        known [0:1][0:255];

    int unsigned commits_checked;
    int unsigned commits_unknown;
    int unsigned mismatches;
    string       where;

    initial begin
        for (int b = 0; b < 2; b++)
            for (int r = 0; r < 256; r++)
                known[b][r] = 1'b0;
        commits_checked = 0;
        commits_unknown = 0;
        mismatches      = 0;
        where           = $sformatf("%m");
    end

    task automatic miss(input string what);
        mismatches++;
        if (mismatches <= 5)
            $display("HEAD WORDS CHECK FAIL %s: %s at %0t", where, what, $time);
    endtask

    always @(posedge core_clk) begin
        logic        bank;
        logic [7:0]  row;
        logic [1:0]  bucket;
        logic [63:0] expected;

        // judge the commit against the word before it
        if (!reset && commit_pending && !clearing) begin
            bank   = commit_hash[0];
            row    = commit_hash[10:3];
            bucket = commit_hash[2:1];
            if (!mem_enable[bank] || !mem_write[bank] || mem_address[bank * 8 +: 8] != row)
                miss($sformatf("the commit of bucket %0d of bank %0d row %0d is not written", bucket, bank, row));
            else if (!known[bank][row])
                commits_unknown++;
            else begin
                commits_checked++;
                expected = word[bank][row];
                expected[bucket * 16 +: 16] = commit_value;
                if (mem_write_data[bank * 64 +: 64] !== expected)
                    miss($sformatf("the commit of %h into bucket %0d writes %h to bank %0d row %0d, which holds %h",
                                   commit_value, bucket, mem_write_data[bank * 64 +: 64], bank, row, word[bank][row]));
                if (chain_value !== word[bank][row][bucket * 16 +: 16])
                    miss($sformatf("the chain entry of %h is %h, bucket %0d of bank %0d row %0d holds %h",
                                   commit_value, chain_value, bucket, bank, row, word[bank][row][bucket * 16 +: 16]));
            end
        end

        // follow every write of the head table
        for (int b = 0; b < 2; b++) begin
            if (reset || parse_start) begin
                for (int r = 0; r < 256; r++)
                    known[b][r] = 1'b0;
            end else if (mem_enable[b] && mem_write[b]) begin
                word[b][mem_address[b * 8 +: 8]]  = mem_write_data[b * 64 +: 64];
                known[b][mem_address[b * 8 +: 8]] = 1'b1;
            end
        end
    end

    final $display("HEAD WORDS CHECK %m: %0d commits checked, %0d before the clear, %0d mismatches",
                   commits_checked, commits_unknown, mismatches);

endmodule

bind head_table head_words_check u_head_words_check (
    .core_clk      (core_clk),
    .reset         (reset),
    .parse_start   (parse_start),
    .clearing      (clearing),
    .mem_enable    (mem_enable),
    .mem_write     (mem_write),
    .mem_address   (mem_address),
    .mem_write_data(mem_write_data),
    .commit_pending(commit_pending),
    .commit_hash   (commit_hash),
    .commit_value  (commit_value),
    .chain_value   (chain_value)
);
