// Core register file

module core_regs (
    input  logic        core_clk,
    input  logic        reset,

    // bridge
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [12:2] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    // pass control
    output logic        parse_start,
    output logic        code_start,
    output logic        keep_counts,
    output logic [39:0] spill_base,
    output logic [39:0] group_table_base,
    output logic [15:0] group_count,
    output logic [39:6] table_image_base,

    // pass status
    input  logic        parse_busy,
    input  logic        parse_done,
    input  logic        code_done,
    input  logic        axi_error,
    input  logic        hist_busy,
    input  logic [31:0] token_total,
    input  logic        stat_slots_full,
    input  logic        stat_token,

    // histogram window
    output logic        fw_hist_req,
    output logic        fw_hist_write,
    output logic [8:0]  fw_hist_index,
    output logic [15:0] fw_hist_wdata,
    input  logic        fw_hist_ack,
    input  logic [15:0] fw_hist_rdata,

    // ANS table window
    output logic        fw_table_req,
    output logic        fw_table_write,
    output logic [8:0]  fw_table_index,
    output logic [31:0] fw_table_wdata,
    input  logic        fw_table_ack,
    input  logic [31:0] fw_table_rdata,

    output logic [4:1]  irq_status
);

    // word offsets
    localparam logic [12:2] COMMAND          = 11'h001;
    localparam logic [12:2] STATUS           = 11'h002;
    localparam logic [12:2] IRQ_ENABLE       = 11'h003;
    localparam logic [12:2] SPILL_BASE_LO    = 11'h004;
    localparam logic [12:2] SPILL_BASE_HI    = 11'h005;
    localparam logic [12:2] GROUP_TABLE_LO   = 11'h006;
    localparam logic [12:2] GROUP_TABLE_HI   = 11'h007;
    localparam logic [12:2] GROUP_COUNT      = 11'h008;
    localparam logic [12:2] TOKEN_TOTAL      = 11'h009;
    localparam logic [12:2] PASS_CYCLES      = 11'h00A;
    localparam logic [12:2] CODE_FULL_CYCLES = 11'h00B;
    localparam logic [12:2] CODE_FULL_TOKENS = 11'h00C;
    localparam logic [12:2] TABLE_IMAGE_LO   = 11'h00D;
    localparam logic [12:2] TABLE_IMAGE_HI   = 11'h00E;

    localparam logic [31:0] TABLE_FIELDS = 32'h0FFF_1FFF;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        WINDOW,
        ANSWER
    } access_state_t;

    access_state_t access_state;

    logic        access_write;
    logic [12:2] access_addr;
    logic [31:0] access_wdata;
    logic        hist_window;
    logic        table_window;
    logic        register_write;
    logic        command_write;
    // kept, so that a late change to the status register reads its write-one-to-clear enable
    (* keep *) logic status_write;
    logic        start_parse_request;
    logic        start_code_request;
    logic        start_refused;
    logic        register_hit;
    logic [31:0] register_data;

    logic        pass_running;
    logic [4:1]  status;
    logic [4:1]  irq_enable;
    logic [31:0] pass_cycles;
    logic [31:0] code_full_cycles;
    logic [31:0] code_full_tokens;
    logic        busy;

    // register busy to keep the unit status off the command decode path
    always_ff @(posedge core_clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else begin
            busy <= pass_running || parse_busy || hist_busy;
        end
    end

    // decode the captured access
    assign hist_window    = access_addr[12:11] == 2'b01;
    assign table_window   = access_addr[12:11] == 2'b10;
    assign register_write = access_state == EXECUTE && access_write;
    assign command_write  = register_write && access_addr == COMMAND;
    assign status_write   = register_write && access_addr == STATUS;

    // check start commands
    assign start_parse_request = command_write && access_wdata[0];
    assign start_code_request  = command_write && access_wdata[1];
    assign start_refused       = (start_parse_request && start_code_request) || ((start_parse_request || start_code_request) && busy);

    // select register read data
    always_comb begin
        register_hit  = 1'b1;
        register_data = '0;
        case (access_addr)
            COMMAND:          register_data = '0;
            STATUS:           register_data = {27'd0, status, busy};
            IRQ_ENABLE:       register_data = {27'd0, irq_enable, 1'b0};
            SPILL_BASE_LO:    register_data = spill_base[31:0];
            SPILL_BASE_HI:    register_data = {24'd0, spill_base[39:32]};
            GROUP_TABLE_LO:   register_data = group_table_base[31:0];
            GROUP_TABLE_HI:   register_data = {24'd0, group_table_base[39:32]};
            GROUP_COUNT:      register_data = {16'd0, group_count};
            TOKEN_TOTAL:      register_data = token_total;
            PASS_CYCLES:      register_data = pass_cycles;
            CODE_FULL_CYCLES: register_data = code_full_cycles;
            CODE_FULL_TOKENS: register_data = code_full_tokens;
            TABLE_IMAGE_LO:   register_data = {table_image_base[31:6], 6'd0};
            TABLE_IMAGE_HI:   register_data = {24'd0, table_image_base[39:32]};
            default:          register_hit = 1'b0;
        endcase
    end

    // run the access
    // The access is captured when the request rises, so that the bridge's
    // held fields cross in one place. An access cut by a fabric reset
    // finishes here but is not acknowledged.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            access_state   <= IDLE;
            reg_ack        <= 1'b0;
            fw_hist_req    <= 1'b0;
            fw_table_req   <= 1'b0;
        end else begin
            case (access_state)
                IDLE: begin
                    if (reg_req) begin
                        access_state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if ((hist_window || table_window) && !busy) begin
                        fw_hist_req  <= hist_window;
                        fw_table_req <= table_window;
                        access_state <= WINDOW;
                    end else begin
                        reg_ack      <= reg_req;
                        access_state <= reg_req ? ANSWER : IDLE;
                    end
                end
                WINDOW: begin
                    if ((fw_hist_req && fw_hist_ack) || (fw_table_req && fw_table_ack)) begin
                        fw_hist_req  <= 1'b0;
                        fw_table_req <= 1'b0;
                        reg_ack      <= reg_req;
                        access_state <= reg_req ? ANSWER : IDLE;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        reg_ack      <= 1'b0;
                        access_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // capture the bridge fields
    always_ff @(posedge core_clk) begin
        if (access_state == IDLE && reg_req) begin
            access_write <= reg_write;
            access_addr  <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    // answer the access
    always_ff @(posedge core_clk) begin
        if (access_state == EXECUTE) begin
            if (hist_window || table_window) begin
                reg_error <= busy;
                reg_rdata <= '0;
            end else begin
                reg_error <= !register_hit;
                reg_rdata <= access_write ? '0 : register_data;
            end
        end else if (access_state == WINDOW) begin
            if (fw_hist_ack) begin
                reg_rdata <= {16'd0, fw_hist_rdata};
            end else if (fw_table_ack) begin
                reg_rdata <= fw_table_rdata & TABLE_FIELDS;
            end
        end
    end

    assign fw_hist_write  = access_write;
    assign fw_hist_index  = access_addr[10:2];
    assign fw_hist_wdata  = access_wdata[15:0];
    assign fw_table_write = access_write;
    assign fw_table_index = access_addr[10:2];
    assign fw_table_wdata = access_wdata & TABLE_FIELDS;

    // write configuration registers
    always_ff @(posedge core_clk) begin
        if (reset) begin
            irq_enable       <= '0;
            spill_base       <= '0;
            group_table_base <= '0;
            group_count      <= '0;
            table_image_base <= '0;
        end else if (register_write) begin
            case (access_addr)
                IRQ_ENABLE:     irq_enable              <= access_wdata[4:1];
                SPILL_BASE_LO:  spill_base[31:0]        <= access_wdata;
                SPILL_BASE_HI:  spill_base[39:32]       <= access_wdata[7:0];
                GROUP_TABLE_LO: group_table_base[31:0]  <= access_wdata;
                GROUP_TABLE_HI: group_table_base[39:32] <= access_wdata[7:0];
                GROUP_COUNT:    group_count             <= access_wdata[15:0];
                TABLE_IMAGE_LO: table_image_base[31:6]  <= access_wdata[31:6];
                TABLE_IMAGE_HI: table_image_base[39:32] <= access_wdata[7:0];
                default: ;
            endcase
        end
    end

    // issue start commands
    always_ff @(posedge core_clk) begin
        if (reset) begin
            parse_start  <= 1'b0;
            code_start   <= 1'b0;
            keep_counts  <= 1'b0;
            pass_running <= 1'b0;
        end else begin
            parse_start <= start_parse_request && !start_refused;
            code_start  <= start_code_request && !start_refused;
            if (start_parse_request && !start_refused) begin
                keep_counts <= access_wdata[2];
            end
            if ((start_parse_request || start_code_request) && !start_refused) begin
                pass_running <= 1'b1;
            end else if (parse_done || code_done) begin
                pass_running <= 1'b0;
            end
        end
    end

    // hold the parse done event until the histogram has drained and the head
    // clear has ended, so that BUSY falls with PARSE_DONE; a pass of no group
    // ends before the clear that its start began
    logic parse_done_pending;
    logic parse_done_event;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            parse_done_pending <= 1'b0;
        end else if (parse_done) begin
            parse_done_pending <= 1'b1;
        end else if (!hist_busy && !parse_busy) begin
            parse_done_pending <= 1'b0;
        end
    end

    assign parse_done_event = parse_done_pending && !hist_busy && !parse_busy;

    // update status, set events taking priority over clears
    always_ff @(posedge core_clk) begin
        if (reset) begin
            status <= '0;
        end else begin
            status <= (status & ~(status_write ? access_wdata[4:1] : 4'd0))
                    | {start_refused, axi_error, code_done, parse_done_event};
        end
    end

    // register the interrupt sources for the fabric synchronizers
    always_ff @(posedge core_clk) begin
        if (reset) begin
            irq_status <= '0;
        end else begin
            irq_status <= status & irq_enable;
        end
    end

    // Count pass cycles from the start command to the done bit. Each part of
    // a counter takes its carry from an AND of the bits below it, which keeps
    // the three increments side by side.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            pass_cycles <= '0;
        end else if ((start_parse_request || start_code_request) && !start_refused) begin
            pass_cycles <= '0;
        end else if (pass_running) begin
            pass_cycles[11:0] <= pass_cycles[11:0] + 12'd1;
            pass_cycles[21:12] <= pass_cycles[21:12] + 10'(&pass_cycles[11:0]);
            pass_cycles[31:22] <= pass_cycles[31:22] + 10'(&pass_cycles[21:0]);
        end
    end

    // count coder cycles with all group slots busy
    always_ff @(posedge core_clk) begin
        if (reset) begin
            code_full_cycles <= '0;
            code_full_tokens <= '0;
        end else if (start_code_request && !start_refused) begin
            code_full_cycles <= '0;
            code_full_tokens <= '0;
        end else if (stat_slots_full) begin
            code_full_cycles[11:0] <= code_full_cycles[11:0] + 12'd1;
            code_full_cycles[21:12] <= code_full_cycles[21:12] + 10'(&code_full_cycles[11:0]);
            code_full_cycles[31:22] <= code_full_cycles[31:22] + 10'(&code_full_cycles[21:0]);
            code_full_tokens[11:0] <= code_full_tokens[11:0] + 12'(stat_token);
            code_full_tokens[21:12] <= code_full_tokens[21:12] + 10'(stat_token & (&code_full_tokens[11:0]));
            code_full_tokens[31:22] <= code_full_tokens[31:22] + 10'(stat_token & (&code_full_tokens[21:0]));
        end
    end

endmodule
