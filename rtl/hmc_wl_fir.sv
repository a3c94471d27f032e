module hmc_wl_fir #(
  parameter int TAPS = 3,
  localparam int NT = 12 * TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             basis_valid,
  input  logic [31:0]      basis_i,
  input  logic [31:0]      basis_q,
  input  logic [8*NT-1:0]  taps,
  output logic [22*NT-1:0] prod,
  output logic             main_valid,
  output logic [11:0]      main_i,
  output logic [11:0]      main_q
);

  logic        delay_valid;
  logic [31:0] delay_i [1:TAPS-1];
  logic [31:0] delay_q [1:TAPS-1];
  logic [31:0] line_i [0:TAPS-1];
  logic [31:0] line_q [0:TAPS-1];

  // e5 delay line, the basis register is tap d = 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      for (int d = 1; d < TAPS; d++) begin
        delay_i[d] <= '0;
        delay_q[d] <= '0;
      end
    end else begin
      delay_valid <= basis_valid;
      delay_i[1] <= basis_i;
      delay_q[1] <= basis_q;
      for (int d = 2; d < TAPS; d++) begin
        delay_i[d] <= delay_i[d-1];
        delay_q[d] <= delay_q[d-1];
      end
    end
  end

  always_comb begin
    line_i[0] = basis_i;
    line_q[0] = basis_q;
    for (int d = 1; d < TAPS; d++) begin
      line_i[d] = delay_i[d];
      line_q[d] = delay_q[d];
    end
  end

  // e6 main path, x(n) sits in the first delay register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else begin
      main_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    main_i <= delay_i[1][11:0];
    main_q <= delay_q[1][11:0];
  end

  // e6 products, c selects w_II, w_IQ, w_QI, w_QQ
  for (genvar k = 0; k < 3; k++) begin : g_basis
    localparam int LOW = (k == 0) ? 0 : 2 + 10 * k;
    localparam int WIDTH = (k == 0) ? 12 : 10;
    localparam int SHIFT = (k == 0) ? 0 : 3;

    for (genvar d = 0; d < TAPS; d++) begin : g_delay
      for (genvar c = 0; c < 4; c++) begin : g_coef
        localparam int T = 4 * (k * TAPS + d) + c;
        localparam int P = (c / 2) * (NT / 2) + 2 * (k * TAPS + d) + (c % 2);

        logic signed [7:0]         tap;
        logic signed [WIDTH-1:0]   component;
        logic signed [WIDTH+7:0]   product;

        assign tap = taps[8*T +: 8];
        assign component = (c % 2 == 0) ? line_i[d][LOW +: WIDTH] : line_q[d][LOW +: WIDTH];

        always_ff @(posedge clk) begin
          product <= tap * component;
        end

        assign prod[22*P +: 22] = 22'(product) <<< SHIFT;
      end
    end
  end

endmodule
