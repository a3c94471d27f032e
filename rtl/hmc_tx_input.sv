module hmc_tx_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_in_valid,
  input  logic [11:0] tx_in_i,
  input  logic [11:0] tx_in_q,
  input  logic        ready,
  output logic        s0_valid,
  output logic [11:0] s0_i,
  output logic [11:0] s0_q
);

  logic accept;

  assign accept = tx_in_valid & ready;

  // an empty slot enters as zeros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_i <= '0;
      s0_q <= '0;
    end else begin
      s0_valid <= accept;
      s0_i <= accept ? tx_in_i : '0;
      s0_q <= accept ? tx_in_q : '0;
    end
  end

endmodule
