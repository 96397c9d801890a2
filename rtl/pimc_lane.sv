// Complex multiply-accumulate lane

// The lane picks its basis value from the two history words of the read stream or from a tap-0
// register, multiplies it by its coefficient in one stage and adds the complex product into its
// sum in the next. The first lane cycle of a part starts a new sum.

module pimc_lane (
    input  logic               clk,
    input  logic               rst_n,

    // read stream stage
    input  logic               valid,
    input  logic               first,
    input  logic [        2:0] select,
    input  logic [       47:0] word0,
    input  logic [       47:0] word1,
    input  logic [       23:0] tap_third,
    input  logic [       23:0] tap_fifth,
    input  logic [       23:0] tap_cross,
    input  logic [       31:0] coefficient,

    output logic signed [31:0] sum_i,
    output logic signed [31:0] sum_q
);

  // basis value
  logic [23:0] basis;

  always_comb begin
    case (select)
      3'd0: basis = word0[23:0];
      3'd1: basis = word0[47:24];
      3'd2: basis = word1[23:0];
      3'd3: basis = word1[47:24];
      3'd4: basis = tap_third;
      3'd5: basis = tap_fifth;
      3'd6: basis = tap_cross;
      default: basis = 24'd0;
    endcase
  end

  logic signed [11:0] basis_i;
  logic signed [11:0] basis_q;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;

  assign basis_i = basis[11:0];
  assign basis_q = basis[23:12];
  assign coef_i = coefficient[15:0];
  assign coef_q = coefficient[31:16];

  // multiply
  logic               product_valid;
  logic               product_first;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= valid;
      product_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    product_ii <= basis_i * coef_i;
    product_qq <= basis_q * coef_q;
    product_iq <= basis_i * coef_q;
    product_qi <= basis_q * coef_i;
  end

  // complex add and accumulate
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  assign base_i = product_first ? 32'sd0 : sum_i;
  assign base_q = product_first ? 32'sd0 : sum_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= base_i + 32'(product_ii) - 32'(product_qq);
      sum_q <= base_q + 32'(product_iq) + 32'(product_qi);
    end
  end

endmodule
