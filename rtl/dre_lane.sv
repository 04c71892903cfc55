// Iteration lane

module dre_lane (
  input  logic        clk,
  input  logic [11:0] left_pixel,
  input  logic [11:0] center_pixel,
  input  logic [11:0] right_pixel,
  input  logic [11:0] up_pixel,
  input  logic [11:0] down_pixel,
  input  logic [11:0] threshold,
  input  logic [12:0] threshold_negative,
  input  logic [1:0]  step_select,
  input  logic        bypass,
  input  logic [11:0] late_iterate,
  input  logic [3:0]  late_weight,
  output logic [11:0] result,
  output logic [3:0]  result_weight
);

  localparam int WIDE_BITS = 27;

  logic signed [12:0] right_diff_q;
  logic signed [12:0] left_diff_q;
  logic signed [12:0] down_diff_q;
  logic signed [12:0] up_diff_q;
  logic signed [12:0] right_clamp_q;
  logic signed [12:0] left_clamp_q;
  logic signed [12:0] down_clamp_q;
  logic signed [12:0] up_clamp_q;
  logic [WIDE_BITS*2-1:0] divergence_partial;
  logic [14:0] divergence_d;
  logic signed [14:0] divergence_q;
  logic [WIDE_BITS-1:0] product_sum;
  logic [WIDE_BITS-1:0] product_carry;
  logic [3:0]         weight;
  logic [WIDE_BITS-1:0] terms [9];
  logic [WIDE_BITS-1:0] level1 [6];
  logic [WIDE_BITS-1:0] level2 [4];
  logic [WIDE_BITS-1:0] level3 [2];
  logic [WIDE_BITS-1:0] total_sum_d;
  logic [WIDE_BITS-1:0] total_carry_d;
  logic [WIDE_BITS-1:0] total_sum_q;
  logic [WIDE_BITS-1:0] total_carry_q;
  logic [3:0]           weight_q;
  logic                 low_carry;
  logic                 low_carry_q;
  logic [14:0]          high_sum_q;
  logic [14:0]          high_carry_q;
  logic [3:0]           late_weight_q;
  logic [14:0]          sum;

  // take forward and backward differences
  always_ff @(posedge clk) begin
    right_diff_q <= $signed({1'b0, right_pixel}) - $signed({1'b0, center_pixel});
    left_diff_q <= $signed({1'b0, center_pixel}) - $signed({1'b0, left_pixel});
    down_diff_q <= $signed({1'b0, down_pixel}) - $signed({1'b0, center_pixel});
    up_diff_q <= $signed({1'b0, center_pixel}) - $signed({1'b0, up_pixel});
  end

  // clamp to the threshold
  function automatic logic signed [12:0] clamp(input logic signed [12:0] value,
                                               input logic [11:0] limit,
                                               input logic signed [12:0] limit_negative);
    if (value > $signed({1'b0, limit})) begin
      clamp = $signed({1'b0, limit});
    end else if (value < limit_negative) begin
      clamp = limit_negative;
    end else begin
      clamp = value;
    end
  endfunction

  always_ff @(posedge clk) begin
    right_clamp_q <= clamp(right_diff_q, threshold, threshold_negative);
    left_clamp_q <= clamp(left_diff_q, threshold, threshold_negative);
    down_clamp_q <= clamp(down_diff_q, threshold, threshold_negative);
    up_clamp_q <= clamp(up_diff_q, threshold, threshold_negative);
  end

  // reduce three operands to two
  function automatic logic [WIDE_BITS*2-1:0] carry_save(input logic [WIDE_BITS-1:0] a,
                                                        input logic [WIDE_BITS-1:0] b,
                                                        input logic [WIDE_BITS-1:0] c);
    logic [WIDE_BITS-2:0] carry;
    carry = (a[WIDE_BITS-2:0] & b[WIDE_BITS-2:0])
          | (a[WIDE_BITS-2:0] & c[WIDE_BITS-2:0])
          | (b[WIDE_BITS-2:0] & c[WIDE_BITS-2:0]);
    carry_save = {carry, 1'b0, a ^ b ^ c};
  endfunction

  // add with a Sklansky carry tree
  // The carry tree is written out because synthesis maps the + operator as a
  // ripple chain, which is too slow at these widths.
  function automatic logic [WIDE_BITS-1:0] fast_sum(input logic [WIDE_BITS-1:0] a,
                                                  input logic [WIDE_BITS-1:0] b,
                                                  input logic carry_in);
    logic [WIDE_BITS-1:0] generate_bits;
    logic [WIDE_BITS-1:0] propagate_bits;
    logic [WIDE_BITS-1:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int level = 0; (1 << level) < WIDE_BITS; level++) begin
      for (int i = 0; i < WIDE_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_bits[i] = generate_bits[i]
            | (propagate_bits[i] & generate_bits[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1]);
          propagate_bits[i] = propagate_bits[i]
            & propagate_bits[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    fast_sum = half_sum ^ {generate_bits[WIDE_BITS-2:0], carry_in};
  endfunction

  // sum the divergence
  // Both subtrahends are inverted, and the missing 2 enters as the free low
  // carry bit and the carry-in.
  always_comb begin
    divergence_partial = carry_save(WIDE_BITS'(right_clamp_q),
                                    WIDE_BITS'(down_clamp_q),
                                    ~WIDE_BITS'(left_clamp_q));
    divergence_partial = carry_save(divergence_partial[WIDE_BITS-1:0],
                                    divergence_partial[WIDE_BITS*2-1:WIDE_BITS] | WIDE_BITS'(1),
                                    ~WIDE_BITS'(up_clamp_q));
    divergence_d = 15'(fast_sum(divergence_partial[WIDE_BITS-1:0],
                                divergence_partial[WIDE_BITS*2-1:WIDE_BITS], 1'b1));
  end

  always_ff @(posedge clk) begin
    divergence_q <= divergence_d;
  end

  // multiply by the step
  dre_step_mult u_step (
    .clk(clk),
    .step_select(step_select),
    .divergence(divergence_q),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  // multiply by the weight and add the shifted iterate, all in carry-save form
  // The sum (u << 12) + q + 2048 fits 27 bits, so its upper 15 bits are
  // u + delta exactly, and only one carry crosses bit 12.
  assign weight = bypass ? 4'd0 : late_weight;

  always_comb begin
    terms[0] = weight[0] ? product_sum : '0;
    terms[1] = weight[0] ? product_carry : '0;
    terms[2] = weight[1] ? product_sum << 1 : '0;
    terms[3] = weight[1] ? product_carry << 1 : '0;
    terms[4] = weight[2] ? product_sum << 2 : '0;
    terms[5] = weight[2] ? product_carry << 2 : '0;
    terms[6] = weight[3] ? product_sum << 3 : '0;
    terms[7] = weight[3] ? product_carry << 3 : '0;
    terms[8] = {3'b000, late_iterate, 12'h800};
    {level1[1], level1[0]} = carry_save(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = carry_save(terms[3], terms[4], terms[5]);
    {level1[5], level1[4]} = carry_save(terms[6], terms[7], terms[8]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    {total_carry_d, total_sum_d} = carry_save(level3[0], level3[1], level2[3]);
  end

  always_ff @(posedge clk) begin
    total_sum_q <= total_sum_d;
    total_carry_q <= total_carry_d;
    weight_q <= late_weight;
  end

  // resolve the carry out of the fraction
  assign low_carry = 1'(fast_sum(WIDE_BITS'(total_sum_q[11:0]),
                                 WIDE_BITS'(total_carry_q[11:0]), 1'b0) >> 12);

  always_ff @(posedge clk) begin
    low_carry_q <= low_carry;
    high_sum_q <= total_sum_q[WIDE_BITS-1:12];
    high_carry_q <= total_carry_q[WIDE_BITS-1:12];
    late_weight_q <= weight_q;
  end

  // add the integer part and saturate
  assign sum = 15'(fast_sum(WIDE_BITS'(high_sum_q), WIDE_BITS'(high_carry_q), low_carry_q));

  always_ff @(posedge clk) begin
    if (sum[14]) begin
      result <= 12'd0;
    end else if (sum[13:12] != 2'b00) begin
      result <= 12'd4095;
    end else begin
      result <= sum[11:0];
    end
    result_weight <= late_weight_q;
  end

endmodule
