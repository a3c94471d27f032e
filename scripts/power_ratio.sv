`timescale 1ns/1ps

module power_ratio_dump;

  hmc_tb bench ();

  // activity of the design from +dump_from_ns on
  /* verilator tracing_off */
  real from_ns;
  string vcd_file;
  /* verilator tracing_on */

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_file=%s", vcd_file)) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(2, bench.dut);
    end
  end

endmodule

// Liberty gives this clock gate only as an integrated clock gate, so it has no
// function for read_liberty. The latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  /* verilator tracing_off */
  logic enable;
  /* verilator tracing_on */

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
