// Complex multiply-accumulate lane

// The lane picks its basis value from the two history words of the read stream or from a tap-0
// register and registers it with the operand sums of a three-product complex multiply, then
// multiplies, then adds the complex product into its sum. The first lane cycle of a part starts
// a new sum.

module pimc_lane (
    input  logic               clk,
    input  logic               rst_n,

    // read stream stage
    input  logic               valid,
    input  logic               first,
    input  logic [        6:0] select,
    input  logic [       47:0] word0,
    input  logic [       47:0] word1,
    input  logic [       23:0] tap_third,
    input  logic [       23:0] tap_fifth,
    input  logic [       23:0] tap_cross,
    input  logic [       31:0] coefficient,

    output logic signed [29:0] sum_i,
    output logic signed [29:0] sum_q
);

  // basis value, one-hot select and zero when none
  logic [23:0] basis;

  always_comb begin
    basis = ({24{select[0]}} & word0[23:0]) | ({24{select[1]}} & word0[47:24])
          | ({24{select[2]}} & word1[23:0]) | ({24{select[3]}} & word1[47:24])
          | ({24{select[4]}} & tap_third) | ({24{select[5]}} & tap_fifth)
          | ({24{select[6]}} & tap_cross);
  end

  // operands: re = cI (bI + bQ) - bQ (cI + cQ), im = cI (bI + bQ) + bI (cQ - cI)
  logic               operand_valid;
  logic               operand_first;
  logic signed [11:0] basis_i;
  logic signed [11:0] basis_q;
  logic signed [12:0] basis_sum;
  logic signed [15:0] coef_i;
  logic signed [16:0] coef_sum;
  logic signed [16:0] coef_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_valid <= valid;
      operand_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    basis_i <= basis[11:0];
    basis_q <= basis[23:12];
    basis_sum <= 13'($signed(basis[11:0])) + 13'($signed(basis[23:12]));
    coef_i <= coefficient[15:0];
    coef_sum <= 17'($signed(coefficient[15:0])) + 17'($signed(coefficient[31:16]));
    coef_difference <= 17'($signed(coefficient[31:16])) - 17'($signed(coefficient[15:0]));
  end

  // multiply
  logic               product_valid;
  logic               product_first;
  logic signed [28:0] product_shared;
  logic signed [28:0] product_real;
  logic signed [28:0] product_imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  always_ff @(posedge clk) begin
    product_shared <= coef_i * basis_sum;
    product_real <= basis_q * coef_sum;
    product_imaginary <= basis_i * coef_difference;
  end

  // Complex add and accumulate. A complex product stays below 2^27 in magnitude and a part has
  // at most four of them, so 30 bits hold the sum exactly.
  logic signed [29:0] base_i;
  logic signed [29:0] base_q;

  assign base_i = product_first ? 30'sd0 : sum_i;
  assign base_q = product_first ? 30'sd0 : sum_q;

  // three operands in carry-save form, then one carry chain; -real is ~real plus one
  logic [29:0] save_i;
  logic [29:0] carry_i;
  logic [29:0] save_q;
  logic [29:0] carry_q;
  logic [29:0] shared;
  logic [29:0] real_inverted;
  logic [29:0] imaginary;

  assign shared = 30'(product_shared);
  assign real_inverted = ~30'(product_real);
  assign imaginary = 30'(product_imaginary);
  assign save_i = base_i ^ shared ^ real_inverted;
  assign carry_i = {(base_i[28:0] & shared[28:0]) | (base_i[28:0] & real_inverted[28:0])
                    | (shared[28:0] & real_inverted[28:0]), 1'b1};
  assign save_q = base_q ^ shared ^ imaginary;
  assign carry_q = {(base_q[28:0] & shared[28:0]) | (base_q[28:0] & imaginary[28:0])
                    | (shared[28:0] & imaginary[28:0]), 1'b0};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= $signed(save_i + carry_i);
      sum_q <= $signed(save_q + carry_q);
    end
  end

endmodule
