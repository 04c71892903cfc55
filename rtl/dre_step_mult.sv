// Step constant multiplier

module dre_step_mult (
  input  logic               clk,
  input  logic [1:0]         step_select,
  input  logic signed [14:0] divergence,
  output logic [26:0]        product_sum,
  output logic [26:0]        product_carry
);

  localparam int PRODUCT_BITS = 27;

  logic [PRODUCT_BITS-1:0] d;
  logic [PRODUCT_BITS-1:0] term0;
  logic [PRODUCT_BITS-1:0] term1;
  logic [PRODUCT_BITS-1:0] term2;
  logic [PRODUCT_BITS-1:0] term3;
  logic [PRODUCT_BITS-1:0] first_sum;
  logic [PRODUCT_BITS-1:0] first_carry;

  // reduce three operands to two
  function automatic logic [PRODUCT_BITS*2-1:0] carry_save(input logic [PRODUCT_BITS-1:0] a,
                                                           input logic [PRODUCT_BITS-1:0] b,
                                                           input logic [PRODUCT_BITS-1:0] c);
    logic [PRODUCT_BITS-2:0] carry;
    carry = (a[PRODUCT_BITS-2:0] & b[PRODUCT_BITS-2:0])
          | (a[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0])
          | (b[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]);
    carry_save = {carry, 1'b0, a ^ b ^ c};
  endfunction

  assign d = PRODUCT_BITS'(divergence);

  // pick the shifted terms of the selected constant
  // 59 = 64 - 4 - 1, 45 = 32 + 8 + 4 + 1, 29 = 32 - 4 + 1, 13 = 8 + 4 + 1.
  // A negative term is the inverted operand. The ones that complete the
  // negations ride in the fourth term (2 for 59, 1 for 29).
  always_comb begin
    case (step_select)
      2'd0: begin
        term0 = d << 6;
        term1 = ~(d << 2);
        term2 = ~d;
        term3 = PRODUCT_BITS'(2);
      end
      2'd1: begin
        term0 = d << 5;
        term1 = d << 3;
        term2 = d << 2;
        term3 = d;
      end
      2'd2: begin
        term0 = d << 5;
        term1 = ~(d << 2);
        term2 = d;
        term3 = PRODUCT_BITS'(1);
      end
      default: begin
        term0 = d << 3;
        term1 = d << 2;
        term2 = d;
        term3 = '0;
      end
    endcase
  end

  // add them in carry-save form
  // The product keeps the full lane width, because a carry-save pair cannot be
  // sign-extended later.
  assign {first_carry, first_sum} = carry_save(term0, term1, term2);

  always_ff @(posedge clk) begin
    {product_carry, product_sum} <= carry_save(first_sum, first_carry, term3);
  end

endmodule
