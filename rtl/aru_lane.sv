// Merge lane that sums eight scaled BF16 partials and scales the sum by 1/L.
module aru_lane (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [127:0]          in_elem,
  input  logic                  in_head,
  input  aru_pkg::head_params_t params0,
  input  aru_pkg::head_params_t params1,
  output logic                  out_valid,
  output logic [15:0]           out_result
);

  localparam int DEVICES = aru_pkg::DEVICES;

  // VALID CHAIN
  logic input_valid;
  logic product_valid;
  logic shift_valid;
  logic align_valid;
  logic reduce_valid;
  logic total_valid;
  logic normal_valid;
  logic round_valid;
  logic scaled_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      shift_valid <= 1'b0;
      align_valid <= 1'b0;
      reduce_valid <= 1'b0;
      total_valid <= 1'b0;
      normal_valid <= 1'b0;
      round_valid <= 1'b0;
      scaled_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      product_valid <= input_valid;
      shift_valid <= product_valid;
      align_valid <= shift_valid;
      reduce_valid <= align_valid;
      total_valid <= reduce_valid;
      normal_valid <= total_valid;
      round_valid <= normal_valid;
      scaled_valid <= round_valid;
      out_valid <= scaled_valid;
    end
  end

  // STAGE CLOCKS
  logic input_clock;
  logic product_clock;
  logic shift_clock;
  logic align_clock;
  logic reduce_clock;
  logic total_clock;
  logic normal_clock;
  logic round_clock;
  logic scaled_clock;
  logic result_clock;

  aru_clock_gate input_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  aru_clock_gate product_gate (
    .clk     (clk),
    .en      (input_valid),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  aru_clock_gate shift_gate (
    .clk     (clk),
    .en      (product_valid),
    .scan_en (scan_en),
    .gclk    (shift_clock)
  );

  aru_clock_gate align_gate (
    .clk     (clk),
    .en      (shift_valid),
    .scan_en (scan_en),
    .gclk    (align_clock)
  );

  aru_clock_gate reduce_gate (
    .clk     (clk),
    .en      (align_valid),
    .scan_en (scan_en),
    .gclk    (reduce_clock)
  );

  aru_clock_gate total_gate (
    .clk     (clk),
    .en      (reduce_valid),
    .scan_en (scan_en),
    .gclk    (total_clock)
  );

  aru_clock_gate normal_gate (
    .clk     (clk),
    .en      (total_valid),
    .scan_en (scan_en),
    .gclk    (normal_clock)
  );

  aru_clock_gate round_gate (
    .clk     (clk),
    .en      (normal_valid),
    .scan_en (scan_en),
    .gclk    (round_clock)
  );

  aru_clock_gate scaled_gate (
    .clk     (clk),
    .en      (round_valid),
    .scan_en (scan_en),
    .gclk    (scaled_clock)
  );

  aru_clock_gate result_gate (
    .clk     (clk),
    .en      (scaled_valid),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  // INPUT REGISTER
  logic [127:0] input_elem;
  logic         input_head;

  always_ff @(posedge input_clock) begin
    input_elem <= in_elem;
    input_head <= in_head;
  end

  // PRODUCTS
  logic [DEVICES-1:0][15:0] scale;
  logic [DEVICES-1:0][15:0] product_next_sig;
  logic [DEVICES-1:0][8:0]  product_next_exp;
  logic [DEVICES-1:0]       product_next_live;
  logic [DEVICES-1:0]       product_next_sign;
  logic [DEVICES-1:0]       element_special;

  assign scale = input_head ? params1.scale : params0.scale;

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      logic [15:0] element;
      logic [7:0]  element_exp;
      logic [7:0]  scale_exp;

      element = input_elem[16*d +: 16];
      element_exp = element[14:7];
      scale_exp = scale[d][14:7];
      element_special[d] = element_exp == 8'hFF;
      product_next_live[d] = element_exp != 8'd0 && !element_special[d] && scale_exp != 8'd0;
      product_next_sign[d] = element[15];
      product_next_sig[d] = {8'd1, scale[d][6:0]} * {8'd1, element[6:0]};
      product_next_exp[d] = {1'b0, scale_exp} + {1'b0, element_exp};
    end
  end

  logic [DEVICES-1:0][15:0] product_sig;
  logic [DEVICES-1:0][8:0]  product_exp;  // biased by 254
  logic [DEVICES-1:0]       product_live;
  logic [DEVICES-1:0]       product_sign;
  logic                     product_nan;
  logic                     product_head;

  always_ff @(posedge product_clock) begin
    product_sig <= product_next_sig;
    product_exp <= product_next_exp;
    product_live <= product_next_live;
    product_sign <= product_next_sign;
    product_nan <= |element_special;
    product_head <= input_head;
  end

  // LARGEST EXPONENT
  // A one-hot pick from all pairwise compares is faster than a tree of
  // maximum cells, and ties go to the lower device.
  logic [DEVICES-1:0][8:0] live_exp;
  logic [DEVICES-1:0]      is_largest;
  logic [8:0]              largest_exp;

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      live_exp[d] = product_live[d] ? product_exp[d] : 9'd0;
    end

    for (int d = 0; d < DEVICES; d++) begin
      is_largest[d] = 1'b1;
      for (int j = 0; j < DEVICES; j++) begin
        if (j < d && live_exp[d] <= live_exp[j]) begin
          is_largest[d] = 1'b0;
        end
        if (j > d && live_exp[d] < live_exp[j]) begin
          is_largest[d] = 1'b0;
        end
      end
    end

    largest_exp = 9'd0;
    for (int d = 0; d < DEVICES; d++) begin
      largest_exp = largest_exp | (is_largest[d] ? live_exp[d] : 9'd0);
    end
  end

  // SHIFT AMOUNTS
  // Dead products take the largest shift, which clears them in alignment.
  logic [DEVICES-1:0][4:0] shift_next_amount;

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      logic [8:0] distance;

      distance = largest_exp - live_exp[d];
      if (!product_live[d] || distance > 9'd31) begin
        shift_next_amount[d] = 5'd31;
      end else begin
        shift_next_amount[d] = distance[4:0];
      end
    end
  end

  logic [DEVICES-1:0][15:0] shift_sig;
  logic [DEVICES-1:0][4:0]  shift_amount;
  logic [DEVICES-1:0]       shift_sign;
  logic [8:0]               shift_exp;
  logic                     shift_nan;
  logic                     shift_head;

  always_ff @(posedge shift_clock) begin
    shift_sig <= product_sig;
    shift_amount <= shift_next_amount;
    shift_sign <= product_sign;
    shift_exp <= largest_exp;
    shift_nan <= product_nan;
    shift_head <= product_head;
  end

  // ALIGNMENT
  logic [DEVICES-1:0][33:0] align_next_term;

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      logic [29:0] magnitude;

      magnitude = {shift_sig[d], 14'd0} >> shift_amount[d];
      if (shift_sign[d]) begin
        align_next_term[d] = -{4'd0, magnitude};
      end else begin
        align_next_term[d] = {4'd0, magnitude};
      end
    end
  end

  logic [DEVICES-1:0][33:0] align_term;
  logic [8:0]               align_exp;
  logic                     align_nan;
  logic                     align_head;

  always_ff @(posedge align_clock) begin
    align_term <= align_next_term;
    align_exp <= shift_exp;
    align_nan <= shift_nan;
    align_head <= shift_head;
  end

  // CARRY-SAVE REDUCTION
  function automatic logic [67:0] compress(logic [33:0] a, logic [33:0] b, logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic [67:0] level1_first;
  logic [67:0] level1_second;
  logic [67:0] level2_first;
  logic [67:0] level2_second;
  logic [67:0] level3;
  logic [67:0] level4;

  assign level1_first = compress(align_term[0], align_term[1], align_term[2]);
  assign level1_second = compress(align_term[3], align_term[4], align_term[5]);
  assign level2_first = compress(level1_first[67:34], level1_first[33:0], level1_second[67:34]);
  assign level2_second = compress(level1_second[33:0], align_term[6], align_term[7]);
  assign level3 = compress(level2_first[67:34], level2_first[33:0], level2_second[67:34]);
  assign level4 = compress(level3[67:34], level3[33:0], level2_second[33:0]);

  logic [33:0] reduce_sum;
  logic [33:0] reduce_carry;
  logic [8:0]  reduce_exp;
  logic        reduce_nan;
  logic        reduce_head;

  always_ff @(posedge reduce_clock) begin
    reduce_sum <= level4[67:34];
    reduce_carry <= level4[33:0];
    reduce_exp <= align_exp;
    reduce_nan <= align_nan;
    reduce_head <= align_head;
  end

  // CARRY-PROPAGATE SUM
  // Eight terms below 2^30 each keep the magnitude within 33 bits.
  logic [33:0] total;
  logic [32:0] total_next_magnitude;

  assign total = reduce_sum + reduce_carry;
  assign total_next_magnitude = total[33] ? 33'(-total) : total[32:0];

  logic [32:0] total_magnitude;
  logic        total_negative;
  logic [8:0]  total_exp;
  logic        total_nan;
  logic        total_head;

  always_ff @(posedge total_clock) begin
    total_magnitude <= total_next_magnitude;
    total_negative <= total[33];
    total_exp <= reduce_exp;
    total_nan <= reduce_nan;
    total_head <= reduce_head;
  end

  // NORMALIZATION
  logic [32:0] shifted;
  logic [5:0]  leading_zeros;

  always_comb begin
    shifted = total_magnitude;
    leading_zeros = 6'd0;
    for (int step = 32; step >= 1; step = step / 2) begin
      if ((shifted >> (33 - step)) == '0) begin
        shifted = shifted << step;
        leading_zeros = leading_zeros + 6'(step);
      end
    end
  end

  logic [32:0]        normal_sig;
  logic signed [10:0] normal_exp;  // FP32 biased, before rounding
  logic               normal_zero;
  logic               normal_negative;
  logic               normal_nan;
  logic               normal_head;

  always_ff @(posedge normal_clock) begin
    normal_sig <= shifted;
    normal_exp <= $signed({2'b00, total_exp}) - 11'sd123 - $signed({5'd0, leading_zeros});
    normal_zero <= total_magnitude == '0;
    normal_negative <= total_negative;
    normal_nan <= total_nan;
    normal_head <= total_head;
  end

  // FP32 ROUNDING
  // The 1/L fields are picked here, a stage ahead of their use, to keep the
  // head select off the multiplier paths.
  aru_pkg::head_params_t params;

  assign params = normal_head ? params1 : params0;

  logic [24:0]        rounded;
  logic               round_up;
  logic signed [10:0] rounded_exp;

  assign round_up = normal_sig[8] && (normal_sig[7:0] != '0 || normal_sig[9]);
  assign rounded = {1'b0, normal_sig[32:9]} + 25'(round_up);
  assign rounded_exp = normal_exp + 11'(rounded[24]);

  logic [23:0] round_sig;
  logic [7:0]  round_exp;
  logic        round_zero;
  logic        round_inf;
  logic        round_negative;
  logic        round_nan;
  logic        round_recip_sign;
  logic [10:0] round_recip_exp;
  logic [24:0] round_recip_man;

  always_ff @(posedge round_clock) begin
    round_sig <= rounded[24] ? 24'h800000 : rounded[23:0];
    round_exp <= rounded_exp[7:0];
    round_zero <= normal_zero || (rounded_exp <= 11'sd0);
    round_inf <= !normal_zero && (rounded_exp >= 11'sd255);
    round_negative <= normal_negative;
    round_nan <= normal_nan || params.invalid;
    round_recip_sign <= params.recip_sign;
    round_recip_exp <= params.recip_exp;
    round_recip_man <= params.recip_man;
  end

  // PRODUCT WITH 1/L
  // The 24 x 25 product is split into two partial products here and added
  // in the last stage, so neither stage holds a whole multiplier.
  logic [36:0]        scaled_low;
  logic [35:0]        scaled_high;
  logic signed [11:0] scaled_exp;  // product weight is 2^(scaled_exp - 150)
  logic               scaled_sign;
  logic               scaled_zero;
  logic               scaled_inf;
  logic               scaled_nan;

  always_ff @(posedge scaled_clock) begin
    scaled_low <= round_sig * round_recip_man[12:0];
    scaled_high <= round_sig * round_recip_man[24:13];
    scaled_exp <= $signed({4'd0, round_exp}) + 12'($signed(round_recip_exp));
    scaled_sign <= round_negative ^ round_recip_sign;
    scaled_zero <= round_zero;
    scaled_inf <= round_inf;
    scaled_nan <= round_nan;
  end

  // BF16 ROUNDING
  logic [47:0]        scaled_product;
  logic [7:0]         kept;
  logic               guard;
  logic               sticky;
  logic [8:0]         kept_rounded;
  logic signed [11:0] result_exp;

  assign scaled_product = 48'(scaled_low + {scaled_high, 13'd0});

  always_comb begin
    if (scaled_product[47]) begin
      kept = scaled_product[47:40];
      guard = scaled_product[39];
      sticky = scaled_product[38:0] != '0;
    end else begin
      kept = scaled_product[46:39];
      guard = scaled_product[38];
      sticky = scaled_product[37:0] != '0;
    end
    kept_rounded = {1'b0, kept} + 9'(guard && (sticky || kept[0]));
    result_exp = scaled_exp + 12'sd23 + 12'(scaled_product[47]) + 12'(kept_rounded[8]);
  end

  logic [15:0] result_next;

  always_comb begin
    if (scaled_nan) begin
      result_next = 16'h7FC0;
    end else if (scaled_zero) begin
      result_next = 16'h0000;
    end else if (scaled_inf || result_exp >= 12'sd255) begin
      result_next = {scaled_sign, 15'h7F80};
    end else if (result_exp <= 12'sd0) begin
      result_next = 16'h0000;
    end else begin
      result_next = {scaled_sign, result_exp[7:0], kept_rounded[8] ? 7'd0 : kept_rounded[6:0]};
    end
  end

  always_ff @(posedge result_clock) begin
    out_result <= result_next;
  end

endmodule
