module hmc_tap_regs #(
  parameter int TAPS = 3,
  localparam int NT = 12 * TAPS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tap_load,
  input  logic [8*NT-1:0] tap_new,
  output logic [8*NT-1:0] taps
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (tap_load) begin
      taps <= tap_new;
    end
  end

endmodule
