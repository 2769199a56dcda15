// Front-end unit testbench

`timescale 1ns/1ps

module front_end_tb;

    parameter int LANES = 4;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        reset = 1'b1;
    logic        ready = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] s_axis_tdata = 64'd0;
    logic [7:0]  s_axis_tkeep = 8'd0;
    logic        s_axis_tlast = 1'b0;
    logic        parse_start = 1'b0;
    logic [15:0] group_count = 16'd0;
    logic        parse_busy;
    logic        step_valid;
    logic        step_ready = 1'b0;
    logic [1:0]  step_kind;
    logic [15:0] step_symbol;
    logic [15:0] step_prev;
    logic [8:0]  step_length;
    logic [12:0] step_distance;
    logic [31:0] step_count;

    front_end #(.LANES(LANES)) dut (
        .core_clk     (core_clk),
        .reset        (reset),
        .core_rst_n   (core_rst_n),
        .scan_en      (1'b0),
        .ready        (ready),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tkeep (s_axis_tkeep),
        .s_axis_tlast (s_axis_tlast),
        .parse_start  (parse_start),
        .group_count  (group_count),
        .parse_busy   (parse_busy),
        .step_valid   (step_valid),
        .step_ready   (step_ready),
        .step_kind    (step_kind),
        .step_symbol  (step_symbol),
        .step_prev    (step_prev),
        .step_length  (step_length),
        .step_distance(step_distance),
        .step_count   (step_count)
    );

    always #0.5 core_clk = !core_clk;

    logic [31:0] params [0:2];
    logic [75:0] beats [0:65535];
    logic [87:0] steps [0:65535];
    string       case_dir;
    int          seed;
    int          stall_in;
    int          stall_out;
    int          beat_total;
    int          step_total;
    int          beat_index;
    int          step_index;
    int          errors;
    int          residuals;
    longint      cycle;
    longint      first_cycle;
    longint      last_cycle;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "build/front_end/cases/groups";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall_in=%d", stall_in))
            stall_in = 0;
        if (!$value$plusargs("stall_out=%d", stall_out))
            stall_out = 0;
        $readmemh({case_dir, "/params.hex"}, params);
        $readmemh({case_dir, "/beats.hex"}, beats);
        $readmemh({case_dir, "/steps.hex"}, steps);
        beat_total = params[1];
        step_total = params[2];
        void'($urandom(seed));
        $display("front_end_tb: case %s, %0d groups, %0d beats, %0d steps, stalls in %0d%% out %0d%%",
                 case_dir, params[0], beat_total, step_total, stall_in, stall_out);
    end

    // reset, then run the passes, the first one cut by a reset when asked
    int passes;
    int abort_at;
    int burst;
    bit running;

    initial begin
        if (!$value$plusargs("passes=%d", passes))
            passes = 1;
        if (!$value$plusargs("abort=%d", abort_at))
            abort_at = 0;
        burst = $test$plusargs("burst");
        running = 1'b0;
    end

    task automatic start_pass();
        beat_index = 0;
        step_index = 0;
        residuals  = 0;
        first_cycle = 0;
        parse_start <= 1'b1;
        group_count <= params[0][15:0];
        @(posedge core_clk);
        parse_start <= 1'b0;
        running = 1'b1;
        @(posedge core_clk);
    endtask

    task automatic hold_reset();
        core_rst_n <= 1'b0;
        reset <= 1'b1;
        ready <= 1'b0;
        running = 1'b0;
        repeat (20) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (3) @(posedge core_clk);
        reset <= 1'b0;
        @(posedge core_clk);
        ready <= 1'b1;
        repeat (5) @(posedge core_clk);
    endtask

    initial begin
        hold_reset();
        if (abort_at != 0) begin
            start_pass();
            repeat (abort_at) @(posedge core_clk);
            $display("front_end_tb: reset in the middle of the pass at step %0d, beat %0d", step_index, beat_index);
            hold_reset();
        end
        for (int pass = 0; pass < passes; pass++) begin
            start_pass();
            wait (!parse_busy);
            repeat (20) @(posedge core_clk);
            if (step_index != step_total) begin
                $display("ERROR: %0d steps, expected %0d", step_index, step_total);
                errors = errors + 1;
            end
            if (beat_index != beat_total) begin
                $display("ERROR: %0d beats taken, expected %0d", beat_index, beat_total);
                errors = errors + 1;
            end
            if (s_axis_tready) begin
                $display("ERROR: s_axis_tready high after the last group");
                errors = errors + 1;
            end
            $display("front_end_tb: pass %0d, %0d residuals in %0d cycles, %0.3f residuals a cycle",
                     pass, residuals, last_cycle - first_cycle + 1, real'(residuals) / real'(last_cycle - first_cycle + 1));
        end
        $display("front_end_tb: %0d residuals in %0d cycles, %0.3f residuals a cycle",
                 residuals, last_cycle - first_cycle + 1, real'(residuals) / real'(last_cycle - first_cycle + 1));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    // drive beats with random gaps, or in bursts
    int stall_now_in;
    int stall_now_out;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (burst && cycle % 64 == 0) begin
            stall_now_in  = ($urandom % 2) ? 95 : stall_in;
            stall_now_out = ($urandom % 2) ? 95 : stall_out;
        end else if (!burst) begin
            stall_now_in  = stall_in;
            stall_now_out = stall_out;
        end
        if (s_axis_tvalid && s_axis_tready && running) begin
            if (beat_index == 0)
                first_cycle <= cycle;
            beat_index = beat_index + 1;
        end
        if (!s_axis_tvalid || s_axis_tready) begin
            if (running && beat_index < beat_total && ($urandom % 100) >= stall_now_in) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata  <= beats[beat_index][63:0];
                s_axis_tkeep  <= beats[beat_index][71:64];
                s_axis_tlast  <= beats[beat_index][72];
            end else begin
                s_axis_tvalid <= 1'b0;
            end
        end
        step_ready <= ($urandom % 100) >= stall_now_out;
    end

    initial begin
        cycle = 0;
        beat_index = 0;
        step_index = 0;
        errors = 0;
        residuals = 0;
    end

    // check every step
    always @(posedge core_clk) begin
        if (step_valid && step_ready) begin
            logic [87:0] got;
            got = {step_kind, step_symbol, step_prev, step_length, step_distance, step_count};
            if (step_index >= step_total) begin
                $display("ERROR: extra step %022x", got);
                errors = errors + 1;
            end else if (got !== steps[step_index]) begin
                $display("ERROR: step %0d got kind %0d sym %04x prev %04x len %0d dist %0d count %0d, expected kind %0d sym %04x prev %04x len %0d dist %0d count %0d",
                         step_index, step_kind, step_symbol, step_prev, step_length, step_distance, step_count,
                         steps[step_index][87:86], steps[step_index][85:70], steps[step_index][69:54],
                         steps[step_index][53:45], steps[step_index][44:32], steps[step_index][31:0]);
                errors = errors + 1;
            end
            if (step_kind == 2'd2)
                residuals = residuals + step_count;
            step_index = step_index + 1;
            last_cycle = cycle;
            if (step_index % 2000 == 0)
                $display("front_end_tb: %0d steps checked", step_index);
            if (errors > 5) begin
                $display("FAIL: too many errors");
                $finish;
            end
        end
    end

    // count why the selector waits
    longint wait_count [0:7];
    initial for (int k = 0; k < 8; k++) wait_count[k] = 0;
    always @(posedge core_clk) begin
        if (parse_busy && !dut.clearing && cycle > first_cycle && first_cycle != 0) begin
            if (dut.u_selector.extend_active)
                wait_count[0]++;
            else if (dut.u_selector.step_take)
                wait_count[1]++;
            else if (!dut.u_selector.out_space)
                wait_count[2]++;
            else if (!dut.u_selector.word_ready)
                wait_count[3]++;
            else if (!dut.u_selector.entry_match)
                wait_count[4]++;
            else
                wait_count[5 + (dut.u_selector.entry_state[dut.u_selector.index] == 3'd4)
                           + (dut.u_selector.entry_state[dut.u_selector.index] == 3'd3) * 2]++;
        end
    end
    longint dispatches = 0;
    longint restarts = 0;
    longint entry_restarts = 0;
    longint pushes = 0;
    always @(posedge core_clk) begin
        dispatches += $countones(dut.u_selector.dispatch_now);
        if (dut.u_selector.restart_valid)
            restarts++;
    end
    longint busy_cycles = 0;
    longint stopped_cycles = 0;
    always @(posedge core_clk) begin
        busy_cycles += $countones(dut.context_busy);
    end
    longint read_waits = 0;
    longint hasher_held = 0;
    always @(posedge core_clk) begin
        for (int b = 0; b < 2; b++)
            read_waits += (dut.u_head_table.queue_count[b] != 0) && !dut.u_head_table.request_issue[b];
        hasher_held += dut.u_hasher.held;
    end
    final $display("front_end_tb: dispatches %0d inserts %0d context busy %0d head read waits %0d hasher held %0d",
                   dispatches, restarts, busy_cycles, read_waits, hasher_held);
    final $display("front_end_tb: cycles extend %0d step %0d full %0d input %0d unallocated %0d head %0d walk %0d ready %0d",
                   wait_count[0], wait_count[1], wait_count[2], wait_count[3], wait_count[4], wait_count[5], wait_count[6], wait_count[7]);

    longint gap_after [0:3];
    longint gap_count [0:3];
    longint last_take = 0;
    int     last_kind = 0;
    initial for (int k = 0; k < 4; k++) begin gap_after[k] = 0; gap_count[k] = 0; end
    always @(posedge core_clk) begin
        if (dut.u_selector.step_take || dut.u_selector.extend_finish) begin
            gap_after[last_kind] += cycle - last_take;
            gap_count[last_kind] += 1;
            last_take = cycle;
            last_kind = dut.u_selector.extend_finish ? 3 : dut.u_selector.step_extend ? 2 :
                        (dut.u_selector.out_word[87:86] == 2'd1) ? 1 : 0;
        end
    end
    final $display("front_end_tb: gaps after literal %0d/%0d copy %0d/%0d extend-start %0d/%0d extend-end %0d/%0d",
                   gap_after[0], gap_count[0], gap_after[1], gap_count[1], gap_after[2], gap_count[2], gap_after[3], gap_count[3]);

    // split waits at even positions by restarts
    bit     was_restarted [0:15];
    longint wait_restarted = 0;
    longint wait_plain = 0;
    longint count_restarted = 0;
    longint count_plain = 0;
    longint wait_start = 0;
    always @(posedge core_clk) begin
        for (int e = 0; e < 16; e++) begin
            if ((dut.u_selector.alloc_take[0] && dut.u_selector.alloc_position[4:1] == e)
                || (dut.u_selector.alloc_take[1] && dut.u_selector.alloc_position[20:17] == e))
                was_restarted[e] = 0;
            else if (dut.u_selector.step_insert && e != dut.u_selector.index
                     && dut.u_selector.entry_hash[e] == dut.u_selector.entry_hash[dut.u_selector.index]
                     && dut.u_selector.entry_state[e] >= 3'd2)
                was_restarted[e] = 1;
        end
        if (dut.u_selector.step_take && !dut.u_selector.resolved[0] && !dut.u_selector.group_end) begin
            if (was_restarted[dut.u_selector.index]) begin
                wait_restarted += cycle - wait_start;
                count_restarted++;
            end else begin
                wait_plain += cycle - wait_start;
                count_plain++;
            end
        end
        if (dut.u_selector.step_take || dut.u_selector.extend_finish)
            wait_start = cycle + 1;
    end
    final $display("front_end_tb: even waits restarted %0d/%0d plain %0d/%0d", wait_restarted, count_restarted, wait_plain, count_plain);

    // age of the search at R when the selector had to wait for it
    longint alloc_cycle [0:63];
    longint capture_cycle [0:63];
    int     dispatch_times [0:63];
    longint dispatch_cycle [0:63];
    longint age_alloc = 0;
    longint age_dispatch = 0;
    longint age_count = 0;
    longint waited_since = 0;
    always @(posedge core_clk) begin
        for (int k = 0; k < 2; k++) begin
            if (dut.u_selector.alloc_take[k]) begin
                alloc_cycle[dut.u_selector.alloc_position[k * 16 + 1 +: 5]] = cycle;
                dispatch_times[dut.u_selector.alloc_position[k * 16 + 1 +: 5]] = 0;
            end
            if (dut.u_selector.capture_valid[k])
                capture_cycle[dut.u_selector.capture_position[k * 16 + 1 +: 5]] = cycle;
            if (dut.u_selector.dispatch_now[k]) begin
                dispatch_cycle[dut.u_selector.entry_position[dut.u_selector.chosen_entry[k]][5:1]] = cycle;
                dispatch_times[dut.u_selector.entry_position[dut.u_selector.chosen_entry[k]][5:1]]++;
            end
        end
        if (dut.u_selector.step_take && !dut.u_selector.resolved[0] && !dut.u_selector.group_end
            && cycle - waited_since > 2) begin
            age_alloc += waited_since - alloc_cycle[dut.u_selector.resolved[5:1]];
            age_dispatch += waited_since - dispatch_cycle[dut.u_selector.resolved[5:1]];
            age_count++;
            if ($test$plusargs("waits"))
                $display("%0d long wait at %0d: waited %0d, alloc %0d capture %0d dispatch %0d (%0d dispatches)", cycle,
                         dut.u_selector.resolved, cycle - waited_since, waited_since - alloc_cycle[dut.u_selector.resolved[5:1]],
                         waited_since - capture_cycle[dut.u_selector.resolved[5:1]],
                         waited_since - dispatch_cycle[dut.u_selector.resolved[5:1]], dispatch_times[dut.u_selector.resolved[5:1]]);
        end
        if (dut.u_selector.step_take || dut.u_selector.extend_finish)
            waited_since = cycle + 1;
    end
    final $display("front_end_tb: long waits %0d, mean age from allocation %0d, from last dispatch %0d",
                   age_count, age_count ? age_alloc / age_count : 0, age_count ? age_dispatch / age_count : 0);

    // optional trace of search events
    int trace;
    initial begin
        if (!$value$plusargs("trace=%d", trace))
            trace = 0;
    end

    always @(posedge core_clk) begin
        if (trace != 0) begin
            if (dut.u_selector.commit_valid)
                $display("%0d commit %0d hash %03x len %0d dist %0d", cycle, dut.u_selector.resolved,
                         dut.u_selector.entry_hash[dut.u_selector.index],
                         dut.u_selector.entry_length[dut.u_selector.index], dut.u_selector.entry_distance[dut.u_selector.index]);
            for (int k = 0; k < 2; k++) begin
                if (dut.u_selector.dispatch_now[k])
                    $display("%0d dispatch %0d start %0d ctx %0d", cycle, dut.u_selector.entry_position[dut.u_selector.chosen_entry[k]],
                             dut.u_selector.entry_start[dut.u_selector.chosen_entry[k]], dut.u_selector.chosen_context[k]);
                if (dut.u_head_table.capture_valid[k])
                    $display("%0d capture %0d start %0d", cycle, dut.u_head_table.capture_position[k * 16 +: 16],
                             dut.u_head_table.capture_start[k * 16 +: 16]);
            end
            if (dut.u_selector.chain_valid)
                $display("%0d chain %0d value %0d", cycle, dut.u_selector.chain_position, dut.u_selector.chain_value);
            if (dut.u_selector.chain_write_valid)
                $display("%0d chain write word %0d data %016x", cycle, dut.u_selector.chain_write_word, dut.u_selector.chain_write_data);
            for (int x = 0; x < $bits(dut.result_valid); x++)
                if (dut.result_valid[x])
                    $display("%0d result ctx %0d pos %0d len %0d dist %0d", cycle, x, dut.result_position[x * 16 +: 16],
                             dut.result_length[x * 4 +: 4], dut.result_distance[x * 13 +: 13]);
        end
    end

    initial begin
        #5000000;
        $display("FAIL: watchdog at step %0d of %0d, beat %0d of %0d", step_index, step_total, beat_index, beat_total);
        $finish;
    end

endmodule

// lane trace, bound into every lane
module lane_trace #(
    parameter int WALKS = 2
) (
    input logic             core_clk,
    input logic             walk_push,
    input logic [1:0]       actor,
    input logic [15:0]      walk_candidate,
    input logic [15:0]      walk_distance,
    input logic [WALKS-1:0] reading,
    input logic [15:0]      chain_entry,
    input logic [WALKS-1:0] busy,
    input logic [WALKS-1:0] stopped,
    input logic             chain_request,
    input logic             chain_grant,
    input logic [WALKS-1:0] window_request,
    input logic [WALKS-1:0] window_grant,
    input logic [WALKS-1:0] op_free
);
    int trace;
    longint busy_cycles = 0;
    longint stopped_cycles = 0;
    longint pushes = 0;
    longint chain_denied = 0;
    longint window_denied = 0;
    longint op_full = 0;
    initial begin
        if (!$value$plusargs("trace=%d", trace))
            trace = 0;
    end
    always @(posedge core_clk) begin
        if (trace != 0) begin
            if (walk_push)
                $display("  %m push ctx %0d cand %0d dist %0d", actor, walk_candidate, walk_distance);
            if (|reading)
                $display("  %m load entry %0d", chain_entry);
        end
        busy_cycles += $countones(busy);
        stopped_cycles += $countones(busy & stopped);
        pushes += walk_push;
        chain_denied += chain_request && !chain_grant;
        window_denied += $countones(window_request & ~window_grant);
        op_full += $countones(~op_free);
    end
    final $display("  %m busy %0d stopped %0d pushes %0d chain denied %0d window denied %0d ops full %0d",
                   busy_cycles, stopped_cycles, pushes, chain_denied, window_denied, op_full);
endmodule

bind match_lane lane_trace #(.WALKS(WALKS)) u_lane_trace (
    .core_clk      (core_clk),
    .walk_push     (walk_push),
    .actor         (2'(actor)),
    .walk_candidate(candidate[actor]),
    .walk_distance (walk_distance),
    .reading       (reading),
    .chain_entry   (chain_entry),
    .busy          (busy),
    .stopped       (stopped),
    .chain_request (chain_request),
    .chain_grant   (chain_grant),
    .window_request(window_request),
    .window_grant  (window_grant),
    .op_free       (op_free)
);
