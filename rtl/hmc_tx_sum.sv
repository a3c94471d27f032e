module hmc_tx_sum #(
  parameter int TAPS = 3,
  localparam int NT = 12 * TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [22*NT-1:0] prod,
  input  logic             main_valid,
  input  logic [11:0]      main_i,
  input  logic [11:0]      main_q,
  output logic             tx_out_valid,
  output logic [11:0]      tx_out_i,
  output logic [11:0]      tx_out_q
);

  // one partial sum per basis, 2 TAPS products each
  localparam int GROUP = 2 * TAPS;

  // The rounding half, the +1 of every inverted x-basis product and the +2 owed to the
  // two inversions at e8 are placed in the zero low bits of x * 2^9 to avoid extra adders.
  localparam logic [8:0] OFFSET = 9'(256 + GROUP + 2);

  logic               sum_valid;
  logic [8:0][25:0]   term_i [0:2];
  logic [8:0][25:0]   term_q [0:2];
  logic signed [25:0] partial_i [0:2];
  logic signed [25:0] partial_q [0:2];
  logic        [25:0] difference_sum_i;
  logic        [25:0] difference_sum_q;
  logic        [25:0] difference_carry_i;
  logic        [25:0] difference_carry_q;
  logic        [16:0] upper_i;
  logic        [16:0] upper_q;

  // e7 terms, the main path joins the x basis group with its products inverted
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      term_i[g] = '0;
      term_q[g] = '0;
    end
    term_i[0][GROUP] = {{5{main_i[11]}}, main_i, OFFSET};
    term_q[0][GROUP] = {{5{main_q[11]}}, main_q, OFFSET};
    for (int j = 0; j < GROUP; j++) begin
      term_i[0][j] = ~26'($signed(prod[22*j +: 22]));
      term_q[0][j] = ~26'($signed(prod[22*(NT/2+j) +: 22]));
    end
    for (int g = 1; g < 3; g++) begin
      for (int j = 0; j < GROUP; j++) begin
        term_i[g][j] = 26'($signed(prod[22*(g*GROUP+j) +: 22]));
        term_q[g][j] = 26'($signed(prod[22*(NT/2+g*GROUP+j) +: 22]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= main_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      partial_i[g] <= tree_sum(term_i[g]);
      partial_q[g] <= tree_sum(term_q[g]);
    end
  end

  // e8 output register, partial 0 minus the other two
  assign difference_sum_i = sum3(partial_i[0], ~partial_i[1], ~partial_i[2]);
  assign difference_sum_q = sum3(partial_q[0], ~partial_q[1], ~partial_q[2]);
  assign difference_carry_i = carry3(partial_i[0], ~partial_i[1], ~partial_i[2]);
  assign difference_carry_q = carry3(partial_q[0], ~partial_q[1], ~partial_q[2]);
  assign upper_i = 17'((difference_sum_i + difference_carry_i) >> 9);
  assign upper_q = 17'((difference_sum_q + difference_carry_q) >> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_out_valid <= 1'b0;
      tx_out_i <= '0;
      tx_out_q <= '0;
    end else begin
      tx_out_valid <= sum_valid;
      tx_out_i <= sum_valid ? saturate(upper_i) : '0;
      tx_out_q <= sum_valid ? saturate(upper_q) : '0;
    end
  end

  function automatic logic [25:0] sum3(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [25:0] carry3(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // carry-save reduction of nine terms, then one carry-propagate add
  function automatic logic [25:0] tree_sum(input logic [8:0][25:0] term);
    logic [5:0][25:0] level1;
    logic [3:0][25:0] level2;
    logic [2:0][25:0] level3;
    for (int j = 0; j < 3; j++) begin
      level1[2*j] = sum3(term[3*j], term[3*j+1], term[3*j+2]);
      level1[2*j+1] = carry3(term[3*j], term[3*j+1], term[3*j+2]);
    end
    for (int j = 0; j < 2; j++) begin
      level2[2*j] = sum3(level1[3*j], level1[3*j+1], level1[3*j+2]);
      level2[2*j+1] = carry3(level1[3*j], level1[3*j+1], level1[3*j+2]);
    end
    level3[0] = sum3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return sum3(level3[0], level3[1], level3[2]) + carry3(level3[0], level3[1], level3[2]);
  endfunction

  // the round half is already in the sum, so only the clip remains
  function automatic logic [11:0] saturate(input logic [16:0] value);
    if (value[16:11] == 6'b000000 || value[16:11] == 6'b111111) begin
      return value[11:0];
    end
    return value[16] ? 12'h800 : 12'h7ff;
  endfunction

endmodule
