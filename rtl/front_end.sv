// LZ77 front end

module front_end #(
    parameter int LANES = 4
) (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        ready,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,

    input  logic        parse_start,
    input  logic [15:0] group_count,
    output logic        parse_busy,

    output logic        step_valid,
    input  logic        step_ready,
    output logic [1:0]  step_kind,
    output logic [15:0] step_symbol,
    output logic [15:0] step_prev,
    output logic [8:0]  step_length,
    output logic [12:0] step_distance,
    output logic [31:0] step_count,

    input  logic          image_owner,
    input  logic [15:0]   image_enable,
    input  logic          image_write,
    input  logic [7:0]    image_address,
    input  logic [127:0]  image_write_data,
    output logic [1023:0] image_read_data,
    input  logic [1:0]    offset_enable,
    input  logic          offset_write,
    input  logic [7:0]    offset_address,
    output logic [127:0]  offset_read_data
);

    localparam int WALKS      = 3;
    localparam int CONTEXTS   = WALKS * LANES;
    localparam int SEARCHES   = 32;
    localparam int INDEX_BITS = $clog2(SEARCHES);

    // lookahead and groups
    logic          clearing;
    logic [15:0]   resolved;
    logic [16*(LANES+3)-1:0] resolved_copies;
    logic          window_write_valid;
    logic [13:0]   window_write_word;
    logic [63:0]   window_write_data;
    logic [1023:0] ring_data;
    logic [47:0]   ring_count;
    logic [15:0]   ring_last;
    logic [207:0]  ring_offset;
    logic [415:0]  ring_pair;
    logic [13:0]   write_word;
    logic          group_valid;
    logic [31:0]   group_length;
    logic          group_pop;

    // searches
    logic [1:0]    alloc_valid;
    logic          alloc_ready;
    logic [31:0]   alloc_position;
    logic [21:0]   alloc_hash;
    logic [1:0]    alloc_has_hash;
    logic [7:0]    alloc_left;
    logic [25:0]   alloc_origin;
    logic [1:0]    capture_valid;
    logic [2*INDEX_BITS-1:0] capture_index;
    logic [31:0]   capture_start;
    logic [31:0]   capture_position;
    logic          commit_valid;
    logic [INDEX_BITS-1:0] commit_index;
    logic [15:0]   commit_position;
    logic          chain_valid;
    logic [15:0]   chain_position;
    logic [15:0]   chain_value;

    // walks
    logic [2*CONTEXTS-1:0]  dispatch_target;
    logic [31:0]            dispatch_position;
    logic [21:0]            dispatch_hash;
    logic [31:0]            dispatch_start;
    logic [25:0]            dispatch_limit;
    logic [25:0]            dispatch_origin;
    logic [7:0]             dispatch_left;
    logic [415:0]           dispatch_symbols;
    logic [2*CONTEXTS-1:0]  symbols_target;
    logic [CONTEXTS-1:0]    context_dispatch;
    logic [CONTEXTS-1:0]    context_symbols_valid;
    logic [CONTEXTS*16-1:0] context_position;
    logic [CONTEXTS*11-1:0] context_hash;
    logic [CONTEXTS*16-1:0] context_start;
    logic [CONTEXTS*13-1:0] context_limit;
    logic [CONTEXTS*13-1:0] context_origin;
    logic [CONTEXTS*4-1:0]  context_left;
    logic [CONTEXTS*208-1:0] context_symbols;
    logic                   restart_valid;
    logic [10:0]            restart_hash;
    logic [15:0]            restart_position;
    logic [CONTEXTS-1:0]    context_busy;
    logic [CONTEXTS-1:0]    result_valid;
    logic [CONTEXTS*16-1:0] result_position;
    logic [CONTEXTS*4-1:0]  result_length;
    logic [CONTEXTS*13-1:0] result_distance;
    logic [CONTEXTS*4-1:0]  result_count;
    logic [CONTEXTS-1:0]    result_earlier;
    logic [CONTEXTS-1:0]    result_accept;

    // chain words
    logic          assembly_valid;
    logic [13:0]   assembly_word;
    logic [63:0]   assembly_data;
    logic          chain_write_valid;
    logic [13:0]   chain_write_word;
    logic [63:0]   chain_write_data;

    // crossbar clients
    logic [1:0]           select_request;
    logic [27:0]          select_word;
    logic [1:0]           select_grant;
    logic [127:0]         select_read_data;
    logic [LANES-1:0]     chain_request;
    logic [LANES*14-1:0]  chain_word;
    logic [LANES*3-1:0]   chain_bank;
    logic [LANES-1:0]     chain_grant;
    logic [LANES*64-1:0]  chain_read_data;
    logic [CONTEXTS-1:0]    window_request;
    logic [CONTEXTS*14-1:0] window_word;
    logic [CONTEXTS*3-1:0]  window_bank;
    logic [CONTEXTS-1:0]    window_grant;
    logic [CONTEXTS*64-1:0] window_read_data;

    // memory ports
    logic [1:0]    head_enable;
    logic [1:0]    head_write;
    logic [15:0]   head_address;
    logic [127:0]  head_write_data;
    logic [127:0]  head_read_data;
    logic [7:0]    chain_enable;
    logic [7:0]    chain_write;
    logic [63:0]   chain_address;
    logic [511:0]  chain_mem_write_data;
    logic [511:0]  chain_mem_read_data;
    logic [7:0]    window_enable;
    logic [7:0]    window_write;
    logic [63:0]   window_address;
    logic [511:0]  window_mem_write_data;
    logic [511:0]  window_mem_read_data;

    ingress u_ingress (
        .core_clk          (core_clk),
        .reset             (reset),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .ready             (ready),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tlast      (s_axis_tlast),
        .parse_start       (parse_start),
        .group_count       (group_count),
        .clearing          (clearing),
        .resolved_word     (resolved_copies[15:2]),
        .window_write_valid(window_write_valid),
        .window_write_word (window_write_word),
        .window_write_data (window_write_data),
        .ring_data         (ring_data),
        .ring_count        (ring_count),
        .ring_last         (ring_last),
        .ring_offset       (ring_offset),
        .ring_pair         (ring_pair),
        .write_word        (write_word),
        .group_valid       (group_valid),
        .group_length      (group_length),
        .group_pop         (group_pop)
    );

    hasher #(
        .SEARCHES(SEARCHES)
    ) u_hasher (
        .core_clk      (core_clk),
        .reset         (reset),
        .parse_start   (parse_start),
        .ring_pair     (ring_pair),
        .ring_count    (ring_count),
        .ring_last     (ring_last),
        .ring_offset   (ring_offset),
        .write_word    (write_word),
        .resolved      (resolved_copies[31:16]),
        .alloc_valid   (alloc_valid),
        .alloc_ready   (alloc_ready),
        .alloc_position(alloc_position),
        .alloc_hash    (alloc_hash),
        .alloc_has_hash(alloc_has_hash),
        .alloc_left    (alloc_left),
        .alloc_origin  (alloc_origin)
    );

    head_table #(
        .SEARCHES(SEARCHES)
    ) u_head_table (
        .core_clk        (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .parse_start     (parse_start),
        .clearing        (clearing),
        .resolved        (resolved_copies[47:32]),
        .alloc_valid     (alloc_valid),
        .alloc_ready     (alloc_ready),
        .alloc_position  (alloc_position),
        .alloc_hash      (alloc_hash),
        .alloc_has_hash  (alloc_has_hash),
        .capture_valid   (capture_valid),
        .capture_index   (capture_index),
        .capture_start   (capture_start),
        .capture_position(capture_position),
        .commit_valid    (commit_valid),
        .commit_index    (commit_index),
        .commit_position (commit_position),
        .chain_valid     (chain_valid),
        .chain_position  (chain_position),
        .chain_value     (chain_value),
        .mem_enable      (head_enable),
        .mem_write       (head_write),
        .mem_address     (head_address),
        .mem_write_data  (head_write_data),
        .mem_read_data   (head_read_data)
    );

    selector #(
        .LANES   (LANES),
        .WALKS   (WALKS),
        .SEARCHES(SEARCHES)
    ) u_selector (
        .core_clk         (core_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .parse_start      (parse_start),
        .group_count      (group_count),
        .clearing         (clearing),
        .parse_busy       (parse_busy),
        .ring_data        (ring_data),
        .ring_last        (ring_last),
        .write_word       (write_word),
        .group_valid      (group_valid),
        .group_length     (group_length),
        .group_pop        (group_pop),
        .resolved         (resolved),
        .resolved_copies  (resolved_copies),
        .alloc_take       (alloc_valid & {2{alloc_ready}}),
        .alloc_position   (alloc_position),
        .alloc_hash       (alloc_hash),
        .alloc_has_hash   (alloc_has_hash),
        .alloc_left       (alloc_left),
        .alloc_origin     (alloc_origin),
        .capture_valid    (capture_valid),
        .capture_index    (capture_index),
        .capture_start    (capture_start),
        .capture_position (capture_position),
        .commit_valid     (commit_valid),
        .commit_index     (commit_index),
        .commit_position  (commit_position),
        .chain_valid      (chain_valid),
        .chain_position   (chain_position),
        .chain_value      (chain_value),
        .dispatch_target  (dispatch_target),
        .symbols_target   (symbols_target),
        .dispatch_position(dispatch_position),
        .dispatch_hash    (dispatch_hash),
        .dispatch_start   (dispatch_start),
        .dispatch_limit   (dispatch_limit),
        .dispatch_origin  (dispatch_origin),
        .dispatch_left    (dispatch_left),
        .dispatch_symbols (dispatch_symbols),
        .restart_valid    (restart_valid),
        .restart_hash     (restart_hash),
        .restart_position (restart_position),
        .context_busy     (context_busy),
        .result_valid     (result_valid),
        .result_position  (result_position),
        .result_length    (result_length),
        .result_distance  (result_distance),
        .result_count     (result_count),
        .result_earlier   (result_earlier),
        .result_accept    (result_accept),
        .assembly_valid   (assembly_valid),
        .assembly_word    (assembly_word),
        .assembly_data    (assembly_data),
        .chain_write_valid(chain_write_valid),
        .chain_write_word (chain_write_word),
        .chain_write_data (chain_write_data),
        .select_request   (select_request),
        .select_word      (select_word),
        .select_grant     (select_grant),
        .select_read_data (select_read_data),
        .step_valid       (step_valid),
        .step_ready       (step_ready),
        .step_kind        (step_kind),
        .step_symbol      (step_symbol),
        .step_prev        (step_prev),
        .step_length      (step_length),
        .step_distance    (step_distance),
        .step_count       (step_count)
    );

    // route each dispatch bus to its context
    always_comb begin
        for (int x = 0; x < CONTEXTS; x++) begin
            logic bus;
            bus = dispatch_target[CONTEXTS + x];
            context_dispatch[x]            = dispatch_target[x] || dispatch_target[CONTEXTS + x];
            context_position[x * 16 +: 16] = dispatch_position[bus * 16 +: 16];
            context_hash[x * 11 +: 11]     = dispatch_hash[bus * 11 +: 11];
            context_start[x * 16 +: 16]    = dispatch_start[bus * 16 +: 16];
            context_limit[x * 13 +: 13]    = dispatch_limit[bus * 13 +: 13];
            context_origin[x * 13 +: 13]   = dispatch_origin[bus * 13 +: 13];
            context_left[x * 4 +: 4]       = dispatch_left[bus * 4 +: 4];
            context_symbols_valid[x]        = symbols_target[x] || symbols_target[CONTEXTS + x];
            context_symbols[x * 208 +: 208] = dispatch_symbols[symbols_target[CONTEXTS + x] * 208 +: 208];
        end
    end

    // match lanes
    logic [CONTEXTS-1:0] context_urgent;
    logic [LANES-1:0]    lane_urgent;

    always_comb begin
        for (int l = 0; l < LANES; l++)
            lane_urgent[l] = |context_urgent[WALKS * l +: WALKS];
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        match_lane #(
            .WALKS(WALKS)
        ) u_match_lane (
            .core_clk         (core_clk),
            .reset            (reset),
            .scan_en          (scan_en),
            .parse_start      (parse_start),
            .resolved         (resolved_copies[16 * (l + 3) +: 16]),
            .dispatch_valid   (context_dispatch[WALKS * l +: WALKS]),
            .dispatch_position(context_position[WALKS * 16 * l +: WALKS * 16]),
            .dispatch_hash    (context_hash[WALKS * 11 * l +: WALKS * 11]),
            .dispatch_start   (context_start[WALKS * 16 * l +: WALKS * 16]),
            .dispatch_limit   (context_limit[WALKS * 13 * l +: WALKS * 13]),
            .dispatch_origin  (context_origin[WALKS * 13 * l +: WALKS * 13]),
            .dispatch_left    (context_left[WALKS * 4 * l +: WALKS * 4]),
            .symbols_valid    (context_symbols_valid[WALKS * l +: WALKS]),
            .dispatch_symbols (context_symbols[WALKS * 208 * l +: WALKS * 208]),
            .restart_valid    (restart_valid),
            .restart_hash     (restart_hash),
            .restart_position (restart_position),
            .assembly_valid   (assembly_valid),
            .assembly_word    (assembly_word),
            .assembly_data    (assembly_data),
            .chain_write_valid(chain_write_valid),
            .chain_write_word (chain_write_word),
            .chain_write_data (chain_write_data),
            .chain_request    (chain_request[l]),
            .chain_word       (chain_word[l * 14 +: 14]),
            .chain_bank       (chain_bank[l * 3 +: 3]),
            .chain_grant      (chain_grant[l]),
            .chain_read_data  (chain_read_data[l * 64 +: 64]),
            .window_request   (window_request[WALKS * l +: WALKS]),
            .window_word      (window_word[WALKS * 14 * l +: WALKS * 14]),
            .window_bank      (window_bank[WALKS * 3 * l +: WALKS * 3]),
            .window_grant     (window_grant[WALKS * l +: WALKS]),
            .window_read_data (window_read_data[WALKS * 64 * l +: WALKS * 64]),
            .busy             (context_busy[WALKS * l +: WALKS]),
            .urgent           (context_urgent[WALKS * l +: WALKS]),
            .result_valid     (result_valid[WALKS * l +: WALKS]),
            .result_position  (result_position[WALKS * 16 * l +: WALKS * 16]),
            .result_length    (result_length[WALKS * 4 * l +: WALKS * 4]),
            .result_distance  (result_distance[WALKS * 13 * l +: WALKS * 13]),
            .result_count     (result_count[WALKS * 4 * l +: WALKS * 4]),
            .result_earlier   (result_earlier[WALKS * l +: WALKS]),
            .result_accept    (result_accept[WALKS * l +: WALKS])
        );
    end

    bank_xbar #(
        .LANES  (LANES),
        .WINDOWS(CONTEXTS)
    ) u_bank_xbar (
        .core_clk             (core_clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .chain_write_valid    (chain_write_valid),
        .chain_write_word     (chain_write_word),
        .chain_write_data     (chain_write_data),
        .chain_urgent         (lane_urgent),
        .chain_request        (chain_request),
        .chain_word           (chain_word),
        .chain_bank           (chain_bank),
        .chain_grant          (chain_grant),
        .chain_read_data      (chain_read_data),
        .window_write_valid   (window_write_valid),
        .window_write_word    (window_write_word),
        .window_write_data    (window_write_data),
        .select_request       (select_request),
        .select_word          (select_word),
        .select_grant         (select_grant),
        .select_read_data     (select_read_data),
        .window_urgent        (context_urgent),
        .window_request       (window_request),
        .window_word          (window_word),
        .window_bank          (window_bank),
        .window_grant         (window_grant),
        .window_read_data     (window_read_data),
        .chain_mem_enable     (chain_enable),
        .chain_mem_write      (chain_write),
        .chain_mem_address    (chain_address),
        .chain_mem_write_data (chain_mem_write_data),
        .chain_mem_read_data  (chain_mem_read_data),
        .window_mem_enable    (window_enable),
        .window_mem_write     (window_write),
        .window_mem_address   (window_address),
        .window_mem_write_data(window_mem_write_data),
        .window_mem_read_data (window_mem_read_data)
    );

    // Share the macros with the coder in the second pass. The coder holds
    // its terms at 0 outside its pass and the first pass's units are idle
    // in the second, so an OR joins the two without a select in the
    // chain-step loop. Only the write data, which no loop reads, take the
    // coder's registered owner flag as a select.
    logic [1:0]   head_port_enable;
    logic [1:0]   head_port_write;
    logic [15:0]  head_port_address;
    logic [127:0] head_port_write_data;
    logic [7:0]   chain_port_enable;
    logic [7:0]   chain_port_write;
    logic [63:0]  chain_port_address;
    logic [511:0] chain_port_write_data;
    logic [7:0]   window_port_enable;
    logic [7:0]   window_port_write;
    logic [63:0]  window_port_address;
    logic [511:0] window_port_write_data;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            head_port_enable[h] = head_enable[h] | offset_enable[h];
            head_port_write[h] = head_write[h] | (offset_enable[h] & offset_write);
            head_port_address[h * 8 +: 8] = head_address[h * 8 +: 8] | offset_address;
            head_port_write_data[h * 64 +: 64] = image_owner ? image_write_data[h * 64 +: 64]
                                                              : head_write_data[h * 64 +: 64];
        end
        for (int b = 0; b < 8; b++) begin
            window_port_enable[b] = window_enable[b] | image_enable[b];
            window_port_write[b] = window_write[b] | (image_enable[b] & image_write);
            window_port_address[b * 8 +: 8] = window_address[b * 8 +: 8] | image_address;
            window_port_write_data[b * 64 +: 64] = image_owner ? image_write_data[(b % 2) * 64 +: 64]
                                                                : window_mem_write_data[b * 64 +: 64];
            chain_port_enable[b] = chain_enable[b] | image_enable[8 + b];
            chain_port_write[b] = chain_write[b] | (image_enable[8 + b] & image_write);
            chain_port_address[b * 8 +: 8] = chain_address[b * 8 +: 8] | image_address;
            chain_port_write_data[b * 64 +: 64] = image_owner ? image_write_data[(b % 2) * 64 +: 64]
                                                               : chain_mem_write_data[b * 64 +: 64];
        end
    end

    assign image_read_data = {chain_mem_read_data, window_mem_read_data};
    assign offset_read_data = head_read_data;

    // memories, named for the floorplan
    // u_head_mem0..1 hold the head banks by hash bit 0, u_chain_mem0..7 and
    // u_window_mem0..7 the chain and window banks by folded word address.

    sram_256x64 u_head_mem0 (
        .clk       (core_clk),
        .enable    (head_port_enable[0]),
        .write     (head_port_write[0]),
        .address   (head_port_address[7:0]),
        .write_data(head_port_write_data[63:0]),
        .read_data (head_read_data[63:0])
    );

    sram_256x64 u_head_mem1 (
        .clk       (core_clk),
        .enable    (head_port_enable[1]),
        .write     (head_port_write[1]),
        .address   (head_port_address[15:8]),
        .write_data(head_port_write_data[127:64]),
        .read_data (head_read_data[127:64])
    );

    sram_256x64 u_chain_mem0 (
        .clk       (core_clk),
        .enable    (chain_port_enable[0]),
        .write     (chain_port_write[0]),
        .address   (chain_port_address[7:0]),
        .write_data(chain_port_write_data[63:0]),
        .read_data (chain_mem_read_data[63:0])
    );

    sram_256x64 u_chain_mem1 (
        .clk       (core_clk),
        .enable    (chain_port_enable[1]),
        .write     (chain_port_write[1]),
        .address   (chain_port_address[15:8]),
        .write_data(chain_port_write_data[127:64]),
        .read_data (chain_mem_read_data[127:64])
    );

    sram_256x64 u_chain_mem2 (
        .clk       (core_clk),
        .enable    (chain_port_enable[2]),
        .write     (chain_port_write[2]),
        .address   (chain_port_address[23:16]),
        .write_data(chain_port_write_data[191:128]),
        .read_data (chain_mem_read_data[191:128])
    );

    sram_256x64 u_chain_mem3 (
        .clk       (core_clk),
        .enable    (chain_port_enable[3]),
        .write     (chain_port_write[3]),
        .address   (chain_port_address[31:24]),
        .write_data(chain_port_write_data[255:192]),
        .read_data (chain_mem_read_data[255:192])
    );

    sram_256x64 u_chain_mem4 (
        .clk       (core_clk),
        .enable    (chain_port_enable[4]),
        .write     (chain_port_write[4]),
        .address   (chain_port_address[39:32]),
        .write_data(chain_port_write_data[319:256]),
        .read_data (chain_mem_read_data[319:256])
    );

    sram_256x64 u_chain_mem5 (
        .clk       (core_clk),
        .enable    (chain_port_enable[5]),
        .write     (chain_port_write[5]),
        .address   (chain_port_address[47:40]),
        .write_data(chain_port_write_data[383:320]),
        .read_data (chain_mem_read_data[383:320])
    );

    sram_256x64 u_chain_mem6 (
        .clk       (core_clk),
        .enable    (chain_port_enable[6]),
        .write     (chain_port_write[6]),
        .address   (chain_port_address[55:48]),
        .write_data(chain_port_write_data[447:384]),
        .read_data (chain_mem_read_data[447:384])
    );

    sram_256x64 u_chain_mem7 (
        .clk       (core_clk),
        .enable    (chain_port_enable[7]),
        .write     (chain_port_write[7]),
        .address   (chain_port_address[63:56]),
        .write_data(chain_port_write_data[511:448]),
        .read_data (chain_mem_read_data[511:448])
    );

    sram_256x64 u_window_mem0 (
        .clk       (core_clk),
        .enable    (window_port_enable[0]),
        .write     (window_port_write[0]),
        .address   (window_port_address[7:0]),
        .write_data(window_port_write_data[63:0]),
        .read_data (window_mem_read_data[63:0])
    );

    sram_256x64 u_window_mem1 (
        .clk       (core_clk),
        .enable    (window_port_enable[1]),
        .write     (window_port_write[1]),
        .address   (window_port_address[15:8]),
        .write_data(window_port_write_data[127:64]),
        .read_data (window_mem_read_data[127:64])
    );

    sram_256x64 u_window_mem2 (
        .clk       (core_clk),
        .enable    (window_port_enable[2]),
        .write     (window_port_write[2]),
        .address   (window_port_address[23:16]),
        .write_data(window_port_write_data[191:128]),
        .read_data (window_mem_read_data[191:128])
    );

    sram_256x64 u_window_mem3 (
        .clk       (core_clk),
        .enable    (window_port_enable[3]),
        .write     (window_port_write[3]),
        .address   (window_port_address[31:24]),
        .write_data(window_port_write_data[255:192]),
        .read_data (window_mem_read_data[255:192])
    );

    sram_256x64 u_window_mem4 (
        .clk       (core_clk),
        .enable    (window_port_enable[4]),
        .write     (window_port_write[4]),
        .address   (window_port_address[39:32]),
        .write_data(window_port_write_data[319:256]),
        .read_data (window_mem_read_data[319:256])
    );

    sram_256x64 u_window_mem5 (
        .clk       (core_clk),
        .enable    (window_port_enable[5]),
        .write     (window_port_write[5]),
        .address   (window_port_address[47:40]),
        .write_data(window_port_write_data[383:320]),
        .read_data (window_mem_read_data[383:320])
    );

    sram_256x64 u_window_mem6 (
        .clk       (core_clk),
        .enable    (window_port_enable[6]),
        .write     (window_port_write[6]),
        .address   (window_port_address[55:48]),
        .write_data(window_port_write_data[447:384]),
        .read_data (window_mem_read_data[447:384])
    );

    sram_256x64 u_window_mem7 (
        .clk       (core_clk),
        .enable    (window_port_enable[7]),
        .write     (window_port_write[7]),
        .address   (window_port_address[63:56]),
        .write_data(window_port_write_data[511:448]),
        .read_data (window_mem_read_data[511:448])
    );

endmodule
