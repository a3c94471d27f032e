module hmc_mac_lane #(
  parameter int WIDTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid,
  input  logic                    first,
  input  logic [7:0]              address,
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  output logic                    rd_en,
  output logic [7:0]              rd_addr,
  input  logic [31:0]             rd_data,
  output logic                    wr_en,
  output logic [7:0]              wr_addr,
  output logic [31:0]             wr_data,
  output logic                    sat
);

  localparam int PRODUCT_WIDTH = 2 * WIDTH;
  localparam int UPPER_WIDTH = 32 - PRODUCT_WIDTH;
  localparam logic [UPPER_WIDTH-1:0] UPPER_MAX = {1'b0, {(UPPER_WIDTH - 1){1'b1}}};

  logic                            issue_valid;
  logic                            issue_first;
  logic [7:0]                      issue_address;
  logic signed [WIDTH-1:0]         operand_a;
  logic signed [WIDTH-1:0]         operand_b;

  logic                            write_valid;
  logic                            write_first;
  logic [7:0]                      write_address;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic [31:0]                     bank_word;

  logic [31:0]                     product_word;
  logic [PRODUCT_WIDTH:0]          low_sum;
  logic [UPPER_WIDTH-1:0]          upper;
  logic [UPPER_WIDTH-1:0]          upper_plus;
  logic [UPPER_WIDTH-1:0]          upper_minus;
  logic [UPPER_WIDTH-1:0]          upper_sum;
  logic                            increment;
  logic                            decrement;
  logic                            overflow;
  logic [31:0]                     sum;

  // read at the operand edge, the first pass needs no read
  assign rd_en = valid & ~first;
  assign rd_addr = address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_valid <= valid;
      write_valid <= issue_valid;
    end
  end

  // operands, then product
  always_ff @(posedge clk) begin
    issue_first <= first;
    issue_address <= address;
    operand_a <= a;
    operand_b <= b;
    write_first <= issue_first;
    write_address <= issue_address;
    product <= operand_a * operand_b;
  end

  // read data is valid only after the falling edge, so nothing sits in front of this register
  always_ff @(posedge clk) begin
    bank_word <= rd_data;
  end

  // saturating add, carry-select on the bits above the product, which move by one at most
  assign low_sum = {1'b0, bank_word[PRODUCT_WIDTH-1:0]} + {1'b0, product};
  assign upper = bank_word[31:PRODUCT_WIDTH];
  assign upper_plus = upper + 1'b1;
  assign upper_minus = upper - 1'b1;
  assign increment = low_sum[PRODUCT_WIDTH] & ~product[PRODUCT_WIDTH-1];
  assign decrement = ~low_sum[PRODUCT_WIDTH] & product[PRODUCT_WIDTH-1];
  assign overflow = (increment & (upper == UPPER_MAX)) | (decrement & (upper == ~UPPER_MAX));
  assign upper_sum = increment ? upper_plus : (decrement ? upper_minus : upper);
  assign sum = overflow ? {upper[UPPER_WIDTH-1], {31{~upper[UPPER_WIDTH-1]}}} : {upper_sum, low_sum[PRODUCT_WIDTH-1:0]};
  assign product_word = {{UPPER_WIDTH{product[PRODUCT_WIDTH-1]}}, product};

  assign wr_en = write_valid;
  assign wr_addr = write_address;
  assign wr_data = write_first ? product_word : sum;

  // sticky saturation, cleared by the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat <= 1'b0;
    end else if (write_valid) begin
      sat <= ~write_first & (sat | overflow);
    end
  end

endmodule
