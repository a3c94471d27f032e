module hmc_basis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s0_valid,
  input  logic [11:0] s0_i,
  input  logic [11:0] s0_q,
  output logic        basis_valid,
  output logic [31:0] basis_i,
  output logic [31:0] basis_q
);

  logic               valid1;
  logic signed [11:0] x1_i;
  logic signed [11:0] x1_q;
  logic        [22:0] square_i;
  logic        [22:0] square_q;

  logic               valid2;
  logic signed [11:0] x2_i;
  logic signed [11:0] x2_q;
  logic signed [24:0] sum_a;
  logic signed [24:0] sum_b;
  logic signed [24:0] sum_c;
  logic signed [12:0] coef_a;
  logic signed [12:0] coef_b;
  logic signed [12:0] coef_c;

  logic               valid3;
  logic signed [11:0] x3_i;
  logic signed [11:0] x3_q;
  logic signed [23:0] product_1;
  logic signed [23:0] product_2;
  logic signed [23:0] product_3;
  logic signed [23:0] product_4;

  logic signed [9:0]  cube_i;
  logic signed [9:0]  cube_q;
  logic signed [9:0]  power_i;
  logic signed [9:0]  power_q;

  // e1 squares, unsigned because (-2048)^2 needs all 23 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      x1_i <= '0;
      x1_q <= '0;
      square_i <= '0;
      square_q <= '0;
    end else begin
      valid1 <= s0_valid;
      x1_i <= s0_i;
      x1_q <= s0_q;
      square_i <= 23'($signed(s0_i) * $signed(s0_i));
      square_q <= 23'($signed(s0_q) * $signed(s0_q));
    end
  end

  // e2 a, b, c in q2.10
  assign sum_a = $signed({2'b00, square_i}) - 25'sd3 * $signed({2'b00, square_q});
  assign sum_b = 25'sd3 * $signed({2'b00, square_i}) - $signed({2'b00, square_q});
  assign sum_c = $signed({2'b00, square_i}) + $signed({2'b00, square_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      x2_i <= '0;
      x2_q <= '0;
      coef_a <= '0;
      coef_b <= '0;
      coef_c <= '0;
    end else begin
      valid2 <= valid1;
      x2_i <= x1_i;
      x2_q <= x1_q;
      coef_a <= round_12(sum_a);
      coef_b <= round_12(sum_b);
      coef_c <= round_12(sum_c);
    end
  end

  // e3 products, q3.21 held in 24 bits because abs(p) <= 2^22
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      x3_i <= '0;
      x3_q <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
      product_4 <= '0;
    end else begin
      valid3 <= valid2;
      x3_i <= x2_i;
      x3_q <= x2_q;
      product_1 <= x2_i * coef_a;
      product_2 <= x2_q * coef_b;
      product_3 <= x2_i * coef_c;
      product_4 <= x2_q * coef_c;
    end
  end

  // e4 basis register
  assign cube_i = round_saturate(product_1);
  assign cube_q = round_saturate(product_2);
  assign power_i = round_saturate(product_3);
  assign power_q = round_saturate(product_4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
      basis_i <= '0;
      basis_q <= '0;
    end else begin
      basis_valid <= valid3;
      basis_i <= {power_i, cube_i, x3_i};
      basis_q <= {power_q, cube_q, x3_q};
    end
  end

  function automatic logic signed [12:0] round_12(input logic signed [24:0] value);
    return 13'((value + 25'sd2048) >>> 12);
  endfunction

  function automatic logic signed [9:0] round_saturate(input logic signed [23:0] value);
    logic signed [10:0] rounded;
    rounded = 11'((value + 24'sd4096) >>> 13);
    // the rounded value spans -512 to 512 over every input, so only +512 clips
    return (rounded == 11'sd512) ? 10'sd511 : rounded[9:0];
  endfunction

endmodule
