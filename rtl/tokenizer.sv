// Parse step tokenizer

module tokenizer (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        step_valid,
  output logic        step_ready,
  input  logic [1:0]  step_kind,
  input  logic [15:0] step_symbol,
  input  logic [15:0] step_prev,
  input  logic [8:0]  step_length,
  input  logic [12:0] step_distance,
  input  logic [31:0] step_count,

  output logic [1:0]  hist_valid,
  output logic [2:0]  hist_cluster0,
  output logic [2:0]  hist_cluster1,
  output logic [5:0]  hist_token0,
  output logic [5:0]  hist_token1,
  input  logic        hist_ready,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [1:0]  rec_count,
  output logic [31:0] rec_data0,
  output logic [31:0] rec_data1,
  output logic        rec_group_end,
  output logic [31:0] rec_residuals,
  output logic [3:0]  rec_raw_mod16
);

  localparam logic [1:0] KIND_COPY = 2'd1;
  localparam logic [1:0] KIND_GROUP_END = 2'd2;

  logic clk;
  logic advance;
  logic skid_valid;
  logic input_valid;
  logic stage1_valid;
  logic stage2_valid;

  // gate the clock while no step is anywhere in the unit
  clock_gate u_clock_gate (
    .clk      (core_clk),
    .enable   (reset | step_valid | skid_valid | input_valid | stage1_valid | stage2_valid |
               (|hist_valid) | rec_valid),
    .scan_en  (scan_en),
    .gated_clk(clk)
  );

  // stall every stage while either output holds an untaken transfer
  assign advance = ~(((|hist_valid) & ~hist_ready) | (rec_valid & ~rec_ready));

  // input register with skid, so that step_ready is a flop
  // Length bit 8 is not kept, because L - 4 of every copy fits in eight bits.
  logic [1:0]  skid_kind;
  logic [15:0] skid_symbol;
  logic [15:0] skid_prev;
  logic [7:0]  skid_length;
  logic [12:0] skid_distance;
  logic [31:0] skid_count;
  logic [1:0]  input_kind;
  logic [15:0] input_symbol;
  logic [15:0] input_prev;
  logic [7:0]  input_length;
  logic [12:0] input_distance;
  logic [31:0] input_count;
  logic        step_take;
  logic        input_load;

  assign step_ready = ~skid_valid;
  assign step_take = step_valid & ~skid_valid;
  assign input_load = ~input_valid | advance;

  always_ff @(posedge clk)
    if (reset) begin
      skid_valid <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      if (input_load)
        input_valid <= skid_valid | step_take;
      if (input_load)
        skid_valid <= 1'b0;
      else if (step_take)
        skid_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (step_take & ~input_load) begin
      skid_kind <= step_kind;
      skid_symbol <= step_symbol;
      skid_prev <= step_prev;
      skid_length <= step_length[7:0];
      skid_distance <= step_distance;
      skid_count <= step_count;
    end
    if (input_load) begin
      input_kind <= skid_valid ? skid_kind : step_kind;
      input_symbol <= skid_valid ? skid_symbol : step_symbol;
      input_prev <= skid_valid ? skid_prev : step_prev;
      input_length <= skid_valid ? skid_length : step_length[7:0];
      input_distance <= skid_valid ? skid_distance : step_distance;
      input_count <= skid_valid ? skid_count : step_count;
    end
  end

  // stage 1: map the values to code and classify the context
  logic [15:0] literal_value;
  logic [15:0] prev_value;
  logic [2:0]  context_class;
  logic [15:0] first_value;
  logic [12:0] distance_value;

  assign literal_value = {input_symbol[14:0], 1'b0} ^ {16{input_symbol[15]}};
  assign prev_value = {input_prev[14:0], 1'b0} ^ {16{input_prev[15]}};
  assign distance_value = input_distance - 13'd1;
  assign first_value = (input_kind == KIND_COPY) ? {8'd0, input_length - 8'd4} : literal_value;

  always_comb
    if (prev_value == 16'd0)
      context_class = 3'd0;
    else if (prev_value <= 16'd2)
      context_class = 3'd1;
    else if (prev_value <= 16'd6)
      context_class = 3'd2;
    else if (prev_value <= 16'd14)
      context_class = 3'd3;
    else if (prev_value <= 16'd62)
      context_class = 3'd4;
    else if (prev_value <= 16'd254)
      context_class = 3'd5;
    else
      context_class = 3'd6;

  logic [1:0]  stage1_kind;
  logic [15:0] stage1_value0;
  logic [12:0] stage1_value1;
  logic [2:0]  stage1_class;
  logic [31:0] stage1_count;

  always_ff @(posedge clk)
    if (reset)
      stage1_valid <= 1'b0;
    else if (advance)
      stage1_valid <= input_valid;

  always_ff @(posedge clk)
    if (advance) begin
      stage1_kind <= input_kind;
      stage1_value0 <= first_value;
      stage1_value1 <= distance_value;
      stage1_class <= context_class;
      stage1_count <= input_count;
    end

  // stage 2: find the leading one of both values
  logic [3:0] exponent0;
  logic [3:0] exponent1;

  always_comb begin
    exponent0 = 4'd0;
    for (int bit_index = 4; bit_index < 16; bit_index++)
      if (stage1_value0[bit_index])
        exponent0 = 4'(bit_index);
  end

  always_comb begin
    exponent1 = 4'd0;
    for (int bit_index = 4; bit_index < 13; bit_index++)
      if (stage1_value1[bit_index])
        exponent1 = 4'(bit_index);
  end

  logic [1:0]  stage2_kind;
  logic [15:0] stage2_value0;
  logic [12:0] stage2_value1;
  logic [2:0]  stage2_class;
  logic [31:0] stage2_count;
  logic [3:0]  stage2_exponent0;
  logic [3:0]  stage2_exponent1;
  logic [3:0]  stage2_nbits0;
  logic [3:0]  stage2_nbits1;

  always_ff @(posedge clk)
    if (reset)
      stage2_valid <= 1'b0;
    else if (advance)
      stage2_valid <= stage1_valid;

  always_ff @(posedge clk)
    if (advance) begin
      stage2_kind <= stage1_kind;
      stage2_value0 <= stage1_value0;
      stage2_value1 <= stage1_value1;
      stage2_class <= stage1_class;
      stage2_count <= stage1_count;
      stage2_exponent0 <= exponent0;
      stage2_exponent1 <= exponent1;
      stage2_nbits0 <= (exponent0 == 4'd0) ? 4'd0 : exponent0 - 4'd1;
      stage2_nbits1 <= (exponent1 == 4'd0 || stage1_kind != KIND_COPY) ? 4'd0 : exponent1 - 4'd1;
    end

  // stage 3: form tokens and raw bits
  logic       mantissa0;
  logic       mantissa1;
  logic [5:0] hybrid0;
  logic [5:0] hybrid1;
  logic [5:0] token0;
  logic [5:0] token1;
  logic [13:0] raw0;
  logic [13:0] raw1;
  logic [2:0]  cluster0;
  logic [13:0] distance_wide;

  assign distance_wide = {1'b0, stage2_value1};

  // Pad the value to 16 bits, so that exponent 0 (index 15, unused there)
  // reads 0 and not past the end
  logic [15:0] value1_padded;
  assign value1_padded = {3'd0, stage2_value1};

  assign mantissa0 = stage2_value0[stage2_exponent0 - 4'd1];
  assign mantissa1 = value1_padded[stage2_exponent1 - 4'd1];
  assign hybrid0 = (stage2_exponent0 == 4'd0) ? {2'd0, stage2_value0[3:0]} : {1'b0, stage2_exponent0, mantissa0} + 6'd8;
  assign hybrid1 = (stage2_exponent1 == 4'd0) ? {2'd0, stage2_value1[3:0]} : {1'b0, stage2_exponent1, mantissa1} + 6'd8;
  assign token0 = (stage2_kind == KIND_COPY) ? hybrid0 + 6'd40 : hybrid0;
  assign token1 = hybrid1;
  assign cluster0 = stage2_class;

  always_comb
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      raw0[bit_index] = stage2_value0[bit_index] & (4'(bit_index) < stage2_nbits0);
      raw1[bit_index] = distance_wide[bit_index] & (4'(bit_index) < stage2_nbits1);
    end

  // accumulate raw bits of the group, modulo 16
  logic [3:0] raw_sum;

  always_ff @(posedge clk)
    if (reset)
      raw_sum <= 4'd0;
    else if (advance & stage2_valid)
      raw_sum <= (stage2_kind == KIND_GROUP_END) ? 4'd0 : raw_sum + stage2_nbits0 + stage2_nbits1;

  assign hist_cluster1 = 3'd7;

  // output register, each side released by its own handshake
  always_ff @(posedge clk)
    if (reset) begin
      hist_valid <= 2'b00;
      rec_valid <= 1'b0;
    end else if (advance) begin
      hist_valid <= {stage2_valid & (stage2_kind == KIND_COPY),
                     stage2_valid & (stage2_kind != KIND_GROUP_END)};
      rec_valid <= stage2_valid;
    end else begin
      if (hist_ready)
        hist_valid <= 2'b00;
      if (rec_ready)
        rec_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (advance & stage2_valid) begin
      hist_cluster0 <= cluster0;
      hist_token0 <= token0;
      hist_token1 <= token1;
      rec_count <= (stage2_kind == KIND_GROUP_END) ? 2'd0 : (stage2_kind == KIND_COPY) ? 2'd2 : 2'd1;
      rec_data0 <= {5'd0, cluster0, token0, stage2_nbits0, raw0};
      rec_data1 <= (stage2_kind == KIND_COPY) ? {5'd0, 3'd7, token1, stage2_nbits1, raw1} : 32'd0;
      rec_group_end <= stage2_kind == KIND_GROUP_END;
      rec_residuals <= stage2_count;
      rec_raw_mod16 <= raw_sum;
    end

endmodule
