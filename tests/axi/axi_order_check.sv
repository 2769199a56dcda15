// Aalst-ENC AXI master check: write order queue

module axi_order_check #(
    parameter int ORDER_DEPTH = 4,
    parameter int RESPONSE_DEPTH = 16
) (
    input logic       core_clk,
    input logic       reset,
    input logic       core_rst_n,
    input logic       ready,
    input logic       wr0_req_valid,
    input logic       wr0_req_ready,
    input logic [2:0] wr0_req_beats,
    input logic       wr0_data_valid,
    input logic       wr0_data_ready,
    input logic       wr0_done,
    input logic       wr1_req_valid,
    input logic       wr1_req_ready,
    input logic [2:0] wr1_req_beats,
    input logic       wr1_data_valid,
    input logic       wr1_data_ready,
    input logic       wr1_done,
    input logic       m_axi_awvalid,
    input logic       m_axi_awready,
    input logic       m_axi_wvalid,
    input logic       m_axi_wready,
    input logic [2:0] order_count
);

    localparam int MODEL_DEPTH = 8;

    logic        port_reset;
    logic        started;
    logic        accept;
    logic        expected_accept;
    logic        beat0;
    logic        beat1;
    logic        expected_ready0;
    logic        expected_ready1;
    logic        head_client;
    logic        push;
    logic        pop;
    int unsigned head_beats;

    // queue copy from the handshakes
    logic        queue_client [MODEL_DEPTH];
    int unsigned queue_beats [MODEL_DEPTH];
    int unsigned head;
    int unsigned waiting;
    int unsigned beat_index;
    int unsigned responses;
    logic        address_held;
    logic        beat_held;

    // counters
    int unsigned accepted;
    int unsigned written;
    int unsigned full_cycles;
    int unsigned most_waiting;
    int unsigned count_faults;
    int unsigned request_faults;
    int unsigned ready_faults;
    int unsigned faults;
    string       where;

    initial begin
        started        = 1'b0;
        head           = 0;
        waiting        = 0;
        beat_index     = 0;
        responses      = 0;
        address_held   = 1'b0;
        beat_held      = 1'b0;
        accepted       = 0;
        written        = 0;
        full_cycles    = 0;
        most_waiting   = 0;
        count_faults   = 0;
        request_faults = 0;
        ready_faults   = 0;
        faults         = 0;
        where          = $sformatf("%m");
    end

    assign port_reset = reset | ~core_rst_n;
    assign accept = (wr0_req_valid & wr0_req_ready) | (wr1_req_valid & wr1_req_ready);
    assign expected_accept = ready & ~address_held & (waiting < ORDER_DEPTH) & (responses < RESPONSE_DEPTH)
                           & (wr0_req_valid | wr1_req_valid);
    assign head_client = queue_client[head % MODEL_DEPTH];
    assign head_beats = queue_beats[head % MODEL_DEPTH];
    assign expected_ready0 = (waiting != 0) & ~beat_held & ~head_client;
    assign expected_ready1 = (waiting != 0) & ~beat_held & head_client;
    assign beat0 = wr0_data_valid & wr0_data_ready;
    assign beat1 = wr1_data_valid & wr1_data_ready;

    function automatic int unsigned burst_beats(input logic [2:0] beats);
        return beats[1:0] == 2'd0 ? 4 : int'(beats[1:0]);
    endfunction

    task automatic fault(input string what);
        faults++;
        if (faults <= 5)
            $display("AXI ORDER CHECK FAIL %s: %s (%0d bursts waiting, order_count %0d) at %0t",
                     where, what, waiting, order_count, $time);
    endtask

    always @(posedge core_clk) begin
        if (port_reset) begin
            started      <= 1'b1;
            head         <= 0;
            waiting      <= 0;
            beat_index   <= 0;
            responses    <= 0;
            address_held <= 1'b0;
            beat_held    <= 1'b0;
        end else if (started) begin
            // judge the cycle against the copy
            if (order_count != 3'(waiting)) begin
                count_faults++;
                fault("order count differs from the bursts waiting for data");
            end
            if (accept != expected_accept || (wr0_req_ready & wr1_req_ready)) begin
                request_faults++;
                fault(accept ? "write request taken against the rule" : "write request refused against the rule");
            end
            if (wr0_data_ready != expected_ready0 || wr1_data_ready != expected_ready1) begin
                ready_faults++;
                fault($sformatf("data ready %b%b, expected %b%b", wr1_data_ready, wr0_data_ready,
                                expected_ready1, expected_ready0));
            end
            if ((wr0_done | wr1_done) && responses == 0)
                fault("write response with no write waiting");
            if (ready && !address_held && (wr0_req_valid | wr1_req_valid) && waiting >= ORDER_DEPTH)
                full_cycles++;

            // follow the queue
            pop = (beat0 | beat1) && waiting != 0 && beat_index + 1 == head_beats;
            push = accept && waiting < MODEL_DEPTH;
            if (push) begin
                queue_client[(head + waiting) % MODEL_DEPTH] <= wr1_req_valid & wr1_req_ready;
                queue_beats[(head + waiting) % MODEL_DEPTH] <= burst_beats(wr1_req_valid & wr1_req_ready ?
                                                                           wr1_req_beats : wr0_req_beats);
                accepted++;
            end
            if (pop) begin
                head <= head + 1;
                written++;
            end
            if (beat0 | beat1)
                beat_index <= pop ? 0 : beat_index + 1;
            waiting <= waiting + int'(push) - int'(pop);
            if (waiting + int'(push) - int'(pop) > most_waiting)
                most_waiting = waiting + int'(push) - int'(pop);
            responses <= responses + int'(accept) - int'((wr0_done | wr1_done) && responses != 0);

            // follow the skid registers from the AXI ports
            if (!m_axi_awvalid || m_axi_awready)
                address_held <= 1'b0;
            else if (accept)
                address_held <= 1'b1;
            if (!m_axi_wvalid || m_axi_wready)
                beat_held <= 1'b0;
            else if (beat0 | beat1)
                beat_held <= 1'b1;
        end
    end

    final $display("AXI ORDER CHECK %m: %0d bursts accepted, %0d written, at most %0d waiting, %0d cycles full, %0d faults (%0d count, %0d request, %0d data ready)",
                   accepted, written, most_waiting, full_cycles, faults, count_faults, request_faults, ready_faults);

endmodule

bind axi_master axi_order_check #(.ORDER_DEPTH(ORDER_DEPTH), .RESPONSE_DEPTH(RESPONSE_DEPTH)) u_axi_order_check (
    .core_clk       (core_clk),
    .reset          (reset),
    .core_rst_n     (core_rst_n),
    .ready          (ready),
    .wr0_req_valid  (wr0_req_valid),
    .wr0_req_ready  (wr0_req_ready),
    .wr0_req_beats  (wr0_req_beats),
    .wr0_data_valid (wr0_data_valid),
    .wr0_data_ready (wr0_data_ready),
    .wr0_done       (wr0_done),
    .wr1_req_valid  (wr1_req_valid),
    .wr1_req_ready  (wr1_req_ready),
    .wr1_req_beats  (wr1_req_beats),
    .wr1_data_valid (wr1_data_valid),
    .wr1_data_ready (wr1_data_ready),
    .wr1_done       (wr1_done),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .order_count    (order_count)
);
