// Scalar unit that turns the eight {max, sum} pairs of a slot into the merge parameters.
module aru_scalar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [2:0]            start_slot,
  output logic                  busy,
  output logic                  ms_req,
  output logic [6:0]            ms_addr,
  input  logic                  ms_gnt,
  input  logic                  ms_rvalid,
  input  logic [63:0]           ms_rdata,
  output logic                  done,
  output aru_pkg::head_params_t res
);

  localparam int DEVICES = aru_pkg::DEVICES;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    LOOP,
    RECIPROCAL
  } state_t;

  // CONTROL
  state_t     state;
  logic [2:0] slot;
  logic [3:0] issue_count;    // reads granted
  logic [3:0] capture_count;  // entries processed
  logic [3:0] maximum_count;  // entries folded into the maxima
  logic [3:0] step;           // loop step, device of the scale factor
  logic [1:0] phase;          // loop phase within a step
  logic [3:0] tick;           // reciprocal sequence
  logic       capture_valid;
  logic       entry_valid;

  logic loop_last;
  logic reciprocal_last;

  assign loop_last = step == 4'd9 && phase == 2'd0;
  assign reciprocal_last = tick == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      issue_count <= 4'd0;
      capture_count <= 4'd0;
      maximum_count <= 4'd0;
      step <= 4'd0;
      phase <= 2'd0;
      tick <= 4'd0;
      capture_valid <= 1'b0;
      entry_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      capture_valid <= ms_rvalid;
      entry_valid <= capture_valid;
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            issue_count <= 4'd0;
            capture_count <= 4'd0;
            maximum_count <= 4'd0;
          end
        end

        READ: begin
          if (ms_req && ms_gnt) begin
            issue_count <= issue_count + 4'd1;
          end
          if (capture_valid) begin
            capture_count <= capture_count + 4'd1;
          end
          if (entry_valid) begin
            maximum_count <= maximum_count + 4'd1;
          end
          if (entry_valid && maximum_count == 4'd7) begin
            state <= LOOP;
            step <= 4'd0;
            phase <= 2'd0;
          end
        end

        LOOP: begin
          if (phase == 2'd2) begin
            phase <= 2'd0;
            step <= step + 4'd1;
          end else begin
            phase <= phase + 2'd1;
          end
          if (loop_last) begin
            state <= RECIPROCAL;
            tick <= 4'd0;
          end
        end

        RECIPROCAL: begin
          tick <= tick + 4'd1;
          if (reciprocal_last) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign ms_req = state == READ && issue_count != 4'd8;
  assign ms_addr = {1'b0, slot, issue_count[2:0]};

  // WORK CLOCK
  logic work_clock;

  aru_clock_gate work_gate (
    .clk     (clk),
    .en      (start || busy),
    .scan_en (scan_en),
    .gclk    (work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (state == IDLE) begin
      slot <= start_slot;
    end
  end

  // ENTRY CAPTURE
  logic [63:0] capture_data;

  always_ff @(posedge work_clock) begin
    if (ms_rvalid) begin
      capture_data <= ms_rdata;
    end
  end

  // ENTRY DECODE
  logic [31:0] entry_max;
  logic [31:0] entry_sum;
  logic        max_special;
  logic        max_absent;
  logic        max_zero;
  logic        entry_bad;

  assign entry_max = capture_data[63:32];
  assign entry_sum = capture_data[31:0];
  assign max_special = entry_max[30:23] == 8'hFF;
  assign max_absent = max_special && entry_max[22:0] == '0 && entry_max[31];
  assign max_zero = entry_max[30:23] == 8'd0;
  assign entry_bad = (max_special && !max_absent) || entry_sum[30:23] == 8'hFF;

  // FIXED-POINT MAX
  logic [23:0]        max_sig;
  logic [7:0]         right_shift;
  logic [54:0]        max_shifted;
  logic [24:0]        max_floor;
  logic signed [24:0] entry_fixed;

  assign max_sig = {1'b1, entry_max[22:0]};
  assign right_shift = 8'd134 - entry_max[30:23];
  assign max_shifted = {max_sig, 31'd0} >> (right_shift > 8'd31 ? 5'd31 : right_shift[4:0]);
  assign max_floor = {1'b0, max_shifted[54:31]} + 25'(entry_max[31] && max_shifted[30:0] != '0);

  always_comb begin
    if (max_zero) begin
      entry_fixed = 25'sd0;
    end else if (entry_max[30:23] > 8'd134) begin  // beyond Q9.16, clamped
      entry_fixed = entry_max[31] ? -25'sd16777216 : 25'sd16777215;
    end else if (entry_max[31]) begin
      entry_fixed = -$signed(max_floor);
    end else begin
      entry_fixed = $signed(max_floor);
    end
  end

  // ENTRY STORE
  logic signed [24:0] device_fixed [DEVICES];
  logic [31:0]        device_sum [DEVICES];
  logic [DEVICES-1:0] device_present;
  logic               head_invalid;
  logic signed [24:0] entry_fixed_last;
  logic [31:0]        entry_max_last;
  logic               entry_present_last;

  always_ff @(posedge work_clock) begin
    if (state == IDLE) begin
      head_invalid <= 1'b0;
    end else if (capture_valid) begin
      device_fixed[capture_count[2:0]] <= entry_fixed;
      device_sum[capture_count[2:0]] <= entry_sum;
      device_present[capture_count[2:0]] <= !max_special;
      head_invalid <= head_invalid || entry_bad;
    end

    if (capture_valid) begin
      entry_fixed_last <= entry_fixed;
      entry_max_last <= max_zero ? 32'd0 : entry_max;
      entry_present_last <= !max_special;
    end
  end

  // GLOBAL MAX
  // Zeros and subnormals arrive here already cleared to +0.
  function automatic logic [31:0] order_key(logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  logic               any_present;
  logic [31:0]        maximum_bits;
  logic signed [24:0] maximum_fixed;

  always_ff @(posedge work_clock) begin
    if (state == IDLE) begin
      any_present <= 1'b0;
    end else if (entry_valid && entry_present_last) begin
      any_present <= 1'b1;
      if (!any_present || order_key(entry_max_last) > order_key(maximum_bits)) begin
        maximum_bits <= entry_max_last;
      end
      if (!any_present || entry_fixed_last > maximum_fixed) begin
        maximum_fixed <= entry_fixed_last;
      end
    end
  end

  // SCALE FACTOR
  logic [25:0] distance;
  logic [9:0]  distance_exp;
  logic [7:0]  distance_index;
  logic [6:0]  table_fraction;
  logic [10:0] scale_drop;
  logic        scale_zero;
  logic [15:0] scale_value;
  logic [31:0] step_sum;
  logic        step_sum_zero;

  assign distance = 26'(maximum_fixed) - 26'(device_fixed[step[2:0]]);
  assign distance_exp = distance[25:16];
  assign distance_index = distance[15:8];
  assign scale_drop = {1'b0, distance_exp} + 11'(distance_index != 8'd0);
  assign scale_zero = head_invalid || !device_present[step[2:0]] || scale_drop > 11'd126;

  aru_exp2_table exp2_table (
    .index (distance_index),
    .value (table_fraction)
  );

  always_comb begin
    if (scale_zero) begin
      scale_value = 16'h0000;
    end else if (distance_index == 8'd0) begin
      scale_value = {1'b0, 8'(8'd127 - scale_drop[7:0]), 7'd0};
    end else begin
      scale_value = {1'b0, 8'(8'd127 - scale_drop[7:0]), table_fraction};
    end
  end

  assign step_sum = device_sum[step[2:0]];
  assign step_sum_zero = step_sum[30:23] == 8'd0;

  logic scale_step;

  assign scale_step = state == LOOP && phase == 2'd0 && step <= 4'd7;

  // SHARED MULTIPLIER
  // Operands split four ways and partial products summed a cycle later, so
  // a product is ready two cycles after its operands are loaded.
  logic [31:0]      multiplier_a;
  logic [31:0]      multiplier_b;
  logic [3:0][39:0] partial;
  logic [63:0]      product_next;

  assign product_next = 64'(partial[0]) + {16'd0, partial[1], 8'd0} + {8'd0, partial[2], 16'd0} + {partial[3], 24'd0};

  always_ff @(posedge work_clock) begin
    for (int part = 0; part < 4; part++) begin
      partial[part] <= multiplier_a * multiplier_b[8*part +: 8];
    end
  end

  // PRODUCT TERM
  logic [8:0] term_exp_sum;  // biased by 254
  logic       term_sign;
  logic       term_zero;

  always_ff @(posedge work_clock) begin
    if (scale_step) begin
      term_exp_sum <= {1'b0, scale_value[14:7]} + {1'b0, step_sum[30:23]};
      term_sign <= step_sum[31];
      term_zero <= scale_zero || step_sum_zero;
    end
  end

  logic               loop_active;
  logic               addend_step;
  logic               align_step;
  logic               add_step;
  logic               round_step;

  assign loop_active = state == LOOP;
  assign addend_step = loop_active && phase == 2'd2 && step <= 4'd7;
  assign align_step = loop_active && phase == 2'd1 && step >= 4'd1 && step <= 4'd8;
  assign add_step = loop_active && phase == 2'd2 && step >= 4'd1 && step <= 4'd8;
  assign round_step = loop_active && phase == 2'd0 && step >= 4'd2;

  logic [31:0]       addend_sig;
  logic signed [9:0] addend_exp;  // weight of bit 31
  logic              addend_sign;
  logic              addend_zero;

  always_ff @(posedge work_clock) begin
    if (addend_step) begin
      addend_sig <= product_next[31] ? product_next[31:0] : {product_next[30:0], 1'b0};
      addend_exp <= $signed({1'b0, term_exp_sum}) - 10'sd254 + 10'(product_next[31]);
      addend_sign <= term_sign;
      addend_zero <= term_zero;
    end
  end

  // ACCUMULATOR
  logic [23:0]       acc_sig;
  logic [7:0]        acc_field;
  logic              acc_sign;
  logic              acc_zero;
  logic              acc_inf;
  logic signed [9:0] acc_exp;

  assign acc_exp = $signed({2'b00, acc_field}) - 10'sd127;

  // ALIGNMENT
  // Bits shifted below the window collapse into one sticky bit, which keeps
  // the single rounding exact because the window holds two guard places.
  logic              addend_larger;
  logic [31:0]       large_sig;
  logic [31:0]       small_sig;
  logic signed [9:0] large_exp;
  logic signed [9:0] exp_difference;
  logic [5:0]        small_shift;
  logic [66:0]       small_extended;

  assign addend_larger = acc_zero || addend_exp >= acc_exp;
  assign large_sig = addend_larger ? addend_sig : {acc_sig, 8'd0};
  assign small_sig = addend_larger ? (acc_zero ? 32'd0 : {acc_sig, 8'd0}) : addend_sig;
  assign large_exp = addend_larger ? addend_exp : acc_exp;
  assign exp_difference = addend_larger ? addend_exp - acc_exp : acc_exp - addend_exp;
  assign small_shift = exp_difference > 10'sd35 ? 6'd35 : exp_difference[5:0];
  assign small_extended = {1'b0, small_sig, 34'd0} >> small_shift;

  logic [34:0]       align_large;
  logic [34:0]       align_small;
  logic signed [9:0] align_exp;
  logic              align_sign;
  logic              align_subtract;
  logic              align_skip;

  always_ff @(posedge work_clock) begin
    if (align_step) begin
      align_large <= {1'b0, large_sig, 2'd0};
      align_small <= {small_extended[66:33], small_extended[32:0] != '0};
      align_exp <= large_exp;
      align_sign <= addend_larger ? addend_sign : acc_sign;
      align_subtract <= addend_sign ^ acc_sign;
      align_skip <= addend_zero || acc_inf;
    end
  end

  // ADDITION
  logic [35:0] sum_value;
  logic [35:0] large_minus_small;
  logic [35:0] small_minus_large;

  assign sum_value = {1'b0, align_large} + {1'b0, align_small};
  assign large_minus_small = {1'b0, align_large} - {1'b0, align_small};
  assign small_minus_large = {1'b0, align_small} - {1'b0, align_large};

  logic [35:0]       add_value;
  logic signed [9:0] add_exp;
  logic              add_sign;
  logic              add_skip;

  always_ff @(posedge work_clock) begin
    if (add_step) begin
      if (!align_subtract) begin
        add_value <= sum_value;
        add_sign <= align_sign;
      end else if (large_minus_small[35]) begin
        add_value <= small_minus_large;
        add_sign <= !align_sign;
      end else begin
        add_value <= large_minus_small;
        add_sign <= align_sign;
      end
      add_exp <= align_exp;
      add_skip <= align_skip;
    end
  end

  // NORMALIZE AND ROUND
  logic [35:0]        normal_value;
  logic [5:0]         normal_zeros;
  logic [24:0]        rounded_sig;
  logic signed [10:0] rounded_field;

  always_comb begin
    normal_value = add_value;
    normal_zeros = 6'd0;
    for (int step_size = 32; step_size >= 1; step_size = step_size / 2) begin
      if ((normal_value >> (36 - step_size)) == '0) begin
        normal_value = normal_value << step_size;
        normal_zeros = normal_zeros + 6'(step_size);
      end
    end
  end

  assign rounded_sig = {1'b0, normal_value[35:12]} + 25'(normal_value[11] && (normal_value[10:0] != '0 || normal_value[12]));
  assign rounded_field = 11'(add_exp) + 11'sd129 - 11'(normal_zeros) + 11'(rounded_sig[24]);

  always_ff @(posedge work_clock) begin
    if (state == READ) begin
      acc_zero <= 1'b1;
      acc_inf <= 1'b0;
      acc_sign <= 1'b0;
      acc_field <= 8'd0;
      acc_sig <= 24'd0;
    end else if (round_step && !add_skip) begin
      if (add_value == '0 || rounded_field <= 11'sd0) begin
        acc_zero <= 1'b1;
        acc_sign <= 1'b0;
      end else if (rounded_field >= 11'sd255) begin
        acc_zero <= 1'b0;
        acc_inf <= 1'b1;
        acc_sign <= add_sign;
      end else begin
        acc_zero <= 1'b0;
        acc_sign <= add_sign;
        acc_field <= rounded_field[7:0];
        acc_sig <= rounded_sig[24] ? 24'h800000 : rounded_sig[23:0];
      end
    end
  end

  // RECIPROCAL
  // Newton steps on the shared multiplier, two cycles a product: X*Y ready
  // at ticks 2 and 6, Y*E at ticks 4 and 8.
  logic [9:0]  seed;
  logic [31:0] newton_y;
  logic [31:0] newton_p;
  logic [31:0] newton_e;
  logic        reciprocal_active;

  aru_recip_seed recip_seed (
    .index (acc_sig[22:17]),
    .value (seed)
  );

  assign reciprocal_active = state == RECIPROCAL;
  assign newton_p = product_next[61:30];
  assign newton_e = 32'h8000_0000 - newton_p;

  always_ff @(posedge work_clock) begin
    if (scale_step) begin
      multiplier_a <= {24'd0, !scale_zero, scale_value[6:0]};
      multiplier_b <= {8'd0, !step_sum_zero, step_sum[22:0]};
    end else if (reciprocal_active && tick == 4'd0) begin
      multiplier_a <= {1'b0, acc_sig, 7'd0};
      multiplier_b <= {2'd0, seed, 20'd0};
      newton_y <= {2'd0, seed, 20'd0};
    end else if (reciprocal_active && (tick == 4'd2 || tick == 4'd6)) begin
      multiplier_a <= newton_y;
      multiplier_b <= newton_e;
    end else if (reciprocal_active && tick == 4'd4) begin
      multiplier_a <= {1'b0, acc_sig, 7'd0};
      multiplier_b <= newton_p;
      newton_y <= newton_p;
    end
  end

  // RESULTS
  logic reciprocal_invalid;

  assign reciprocal_invalid = head_invalid || acc_zero || acc_inf;

  always_ff @(posedge work_clock) begin
    if (scale_step) begin
      res.scale[step[2:0]] <= scale_value;
    end

    if (reciprocal_active && reciprocal_last) begin
      res.invalid <= reciprocal_invalid;
      res.recip_sign <= !reciprocal_invalid && acc_sign;
      res.recip_exp <= reciprocal_invalid ? 11'sd0 : 11'sd103 - $signed({3'd0, acc_field});
      res.recip_man <= reciprocal_invalid ? 25'd0 : product_next[60:36];

      if (head_invalid) begin
        res.m_out <= 32'h7FC0_0000;
        res.l_out <= 32'h7FC0_0000;
      end else begin
        res.m_out <= any_present ? maximum_bits : 32'hFF80_0000;
        if (acc_zero) begin
          res.l_out <= 32'd0;
        end else if (acc_inf) begin
          res.l_out <= {acc_sign, 8'hFF, 23'd0};
        end else begin
          res.l_out <= {acc_sign, acc_field, acc_sig[22:0]};
        end
      end
    end
  end

  // PROTOCOL CHECKS
  start_while_busy: assert property (@(posedge clk) disable iff (rst) start |-> !busy);
  data_without_read: assert property (@(posedge clk) disable iff (rst) ms_rvalid |-> state == READ);

endmodule
