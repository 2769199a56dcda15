// AXI4 master

module axi_master (
    input  logic         core_clk,
    input  logic         reset,
    input  logic         core_rst_n,
    input  logic         ready,

    input  logic         wr0_req_valid,
    output logic         wr0_req_ready,
    input  logic [39:0]  wr0_req_addr,
    input  logic [2:0]   wr0_req_beats,
    input  logic         wr0_data_valid,
    output logic         wr0_data_ready,
    input  logic [127:0] wr0_data,
    input  logic [15:0]  wr0_strb,
    output logic         wr0_done,
    output logic         wr0_error,

    input  logic         wr1_req_valid,
    output logic         wr1_req_ready,
    input  logic [39:0]  wr1_req_addr,
    input  logic [2:0]   wr1_req_beats,
    input  logic         wr1_data_valid,
    output logic         wr1_data_ready,
    input  logic [127:0] wr1_data,
    input  logic [15:0]  wr1_strb,
    output logic         wr1_done,
    output logic         wr1_error,

    input  logic         rd_req_valid,
    output logic         rd_req_ready,
    input  logic [39:0]  rd_req_addr,
    input  logic [2:0]   rd_req_beats,
    output logic         rd_data_valid,
    output logic [127:0] rd_data,
    output logic         rd_data_last,
    output logic         rd_error,

    output logic         axi_error,

    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [39:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [127:0] m_axi_wdata,
    output logic [15:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [1:0]   m_axi_bresp,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast
);

    localparam int ORDER_DEPTH = 4;
    localparam int RESPONSE_DEPTH = 16;

    // The port registers take core_rst_n directly, so that every valid and
    // ready is low from the first edge that samples the reset.
    logic port_reset;

    assign port_reset = reset | ~core_rst_n;

    // Fixed burst attributes. Bursts have at most four beats, so only the
    // low two length bits are registered.
    assign m_axi_awsize = 3'b100;
    assign m_axi_awburst = 2'b01;
    assign m_axi_arsize = 3'b100;
    assign m_axi_arburst = 2'b01;
    assign m_axi_awlen[7:2] = '0;
    assign m_axi_arlen[7:2] = '0;

    // Write data order queue, one entry per accepted request
    logic [ORDER_DEPTH-1:0] order_client;
    logic [1:0]             order_beats [ORDER_DEPTH];
    logic [1:0]             order_head;
    logic [1:0]             order_tail;
    logic [2:0]             order_count;
    logic                   order_push;
    logic                   order_pop;

    // Response order queue
    logic [RESPONSE_DEPTH-1:0] response_client;
    logic [3:0]                response_head;
    logic [3:0]                response_tail;
    logic [4:0]                response_count;
    logic                      response_pop;

    // Arbitrate the write requests round robin
    logic write_accept;
    logic grant1;
    logic last_grant1;
    logic [39:0] grant_addr;
    logic [2:0]  grant_beats;

    // Take a request a cycle. The skid entry holds one while the address
    // channel is stalled, so that no ready depends on m_axi_awready.
    logic        aw_skid_valid;
    logic [39:0] aw_skid_addr;
    logic [1:0]  aw_skid_len;
    logic        aw_free;

    assign write_accept = ready
                        & ~aw_skid_valid
                        & (order_count != 3'(ORDER_DEPTH))
                        & (response_count != 5'(RESPONSE_DEPTH))
                        & (wr0_req_valid | wr1_req_valid);
    assign aw_free = ~m_axi_awvalid | m_axi_awready;
    assign grant1 = wr1_req_valid & (~wr0_req_valid | ~last_grant1);
    assign wr0_req_ready = write_accept & ~grant1;
    assign wr1_req_ready = write_accept & grant1;
    assign grant_addr = grant1 ? wr1_req_addr : wr0_req_addr;
    assign grant_beats = grant1 ? wr1_req_beats : wr0_req_beats;
    assign order_push = write_accept;

    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            last_grant1 <= 1'b0;
        end else if (write_accept) begin
            last_grant1 <= grant1;
        end
    end

    // Drive the write address channel
    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            m_axi_awvalid <= 1'b0;
            aw_skid_valid <= 1'b0;
        end else if (aw_free) begin
            m_axi_awvalid <= write_accept | aw_skid_valid;
            aw_skid_valid <= 1'b0;
        end else if (write_accept) begin
            aw_skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (aw_free) begin
            if (aw_skid_valid) begin
                m_axi_awaddr <= aw_skid_addr;
                m_axi_awlen[1:0] <= aw_skid_len;
            end else begin
                m_axi_awaddr <= grant_addr;
                m_axi_awlen[1:0] <= grant_beats[1:0] - 2'd1;
            end
        end
        // Load the skid on every accept, which keeps m_axi_awready off its enable
        if (write_accept) begin
            aw_skid_addr <= grant_addr;
            aw_skid_len <= grant_beats[1:0] - 2'd1;
        end
    end

    // Keep the order queues
    always_ff @(posedge core_clk) begin
        if (order_push) begin
            order_client[order_tail] <= grant1;
            order_beats[order_tail] <= grant_beats[1:0] - 2'd1;
            response_client[response_tail] <= grant1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            order_head <= '0;
            order_tail <= '0;
            order_count <= '0;
            response_head <= '0;
            response_tail <= '0;
            response_count <= '0;
        end else begin
            if (order_push) begin
                order_tail <= order_tail + 2'd1;
                response_tail <= response_tail + 4'd1;
            end
            if (order_pop) begin
                order_head <= order_head + 2'd1;
            end
            if (response_pop) begin
                response_head <= response_head + 4'd1;
            end
            order_count <= order_count + 3'(order_push) - 3'(order_pop);
            response_count <= response_count + 5'(order_push) - 5'(response_pop);
        end
    end

    // Take write beats from the client at the head of the order queue
    logic         skid_valid;
    logic [127:0] skid_data;
    logic [15:0]  skid_strb;
    logic         skid_last;
    logic         beat_take;
    logic         head_client;
    logic [1:0]   beat_index;
    logic         beat_last;
    logic [127:0] beat_data;
    logic [15:0]  beat_strb;
    logic         out_advance;

    assign head_client = order_client[order_head];
    assign beat_last = beat_index == order_beats[order_head];
    assign wr0_data_ready = ~skid_valid & (order_count != 3'd0) & ~head_client;
    assign wr1_data_ready = ~skid_valid & (order_count != 3'd0) & head_client;
    assign beat_take = (wr0_data_ready & wr0_data_valid) | (wr1_data_ready & wr1_data_valid);
    assign beat_data = head_client ? wr1_data : wr0_data;
    assign beat_strb = head_client ? wr1_strb : wr0_strb;
    assign order_pop = beat_take & beat_last;
    assign out_advance = ~m_axi_wvalid | m_axi_wready;

    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            beat_index <= '0;
        end else if (beat_take) begin
            beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
        end
    end

    // Drive the write data channel through a skid register
    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            m_axi_wvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_advance) begin
            m_axi_wvalid <= skid_valid | beat_take;
            skid_valid <= 1'b0;
        end else if (beat_take) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (out_advance) begin
            if (skid_valid) begin
                m_axi_wdata <= skid_data;
                m_axi_wstrb <= skid_strb;
                m_axi_wlast <= skid_last;
            end else begin
                m_axi_wdata <= beat_data;
                m_axi_wstrb <= beat_strb;
                m_axi_wlast <= beat_last;
            end
        end
        // Load the skid on every beat, which keeps m_axi_wready off its enable
        if (beat_take) begin
            skid_data <= beat_data;
            skid_strb <= beat_strb;
            skid_last <= beat_last;
        end
    end

    // Register the write responses
    logic       response_valid;
    logic [1:0] response_code;
    logic       response_bad;

    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            m_axi_bready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            m_axi_bready <= ready;
            response_valid <= m_axi_bvalid & m_axi_bready;
        end
    end

    always_ff @(posedge core_clk) begin
        if (m_axi_bvalid) begin
            response_code <= m_axi_bresp;
        end
    end

    assign response_pop = response_valid;
    assign response_bad = response_code[1];
    assign wr0_done = response_valid & ~response_client[response_head];
    assign wr1_done = response_valid & response_client[response_head];
    assign wr0_error = wr0_done & response_bad;
    assign wr1_error = wr1_done & response_bad;

    // Drive the read address channel, a request a cycle through a skid entry
    logic        ar_skid_valid;
    logic [39:0] ar_skid_addr;
    logic [1:0]  ar_skid_len;
    logic        ar_free;
    logic        read_accept;

    assign rd_req_ready = ready & ~ar_skid_valid;
    assign read_accept = rd_req_valid & rd_req_ready;
    assign ar_free = ~m_axi_arvalid | m_axi_arready;

    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            m_axi_arvalid <= 1'b0;
            ar_skid_valid <= 1'b0;
        end else if (ar_free) begin
            m_axi_arvalid <= read_accept | ar_skid_valid;
            ar_skid_valid <= 1'b0;
        end else if (read_accept) begin
            ar_skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (ar_free) begin
            if (ar_skid_valid) begin
                m_axi_araddr <= ar_skid_addr;
                m_axi_arlen[1:0] <= ar_skid_len;
            end else begin
                m_axi_araddr <= rd_req_addr;
                m_axi_arlen[1:0] <= rd_req_beats[1:0] - 2'd1;
            end
        end
        // Load the skid on every accept, which keeps m_axi_arready off its enable
        if (read_accept) begin
            ar_skid_addr <= rd_req_addr;
            ar_skid_len <= rd_req_beats[1:0] - 2'd1;
        end
    end

    // Register the read data
    logic [1:0] read_code;

    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            m_axi_rready <= 1'b0;
            rd_data_valid <= 1'b0;
        end else begin
            m_axi_rready <= ready;
            rd_data_valid <= m_axi_rvalid & m_axi_rready;
        end
    end

    always_ff @(posedge core_clk) begin
        if (m_axi_rvalid) begin
            rd_data <= m_axi_rdata;
            rd_data_last <= m_axi_rlast;
            read_code <= m_axi_rresp;
        end
    end

    assign rd_error = rd_data_valid & read_code[1];

    // Pulse the error flag
    always_ff @(posedge core_clk) begin
        if (port_reset) begin
            axi_error <= 1'b0;
        end else begin
            axi_error <= (response_valid & response_bad) | rd_error;
        end
    end

endmodule
