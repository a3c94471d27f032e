`timescale 1ns / 1ps

module scan_flush;

  localparam int PERIOD = 40;
  localparam int MAX_CYCLES = 65536;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string      stimulus_file;
  int         cycles;

  // shift mode, functional clocks parked and resets held off by the tester
  hmc_top dut (
    .tx_in_valid   (1'b0),
    .tx_in_ready   (),
    .tx_in_i       (12'd0),
    .tx_in_q       (12'd0),
    .tx_in_trigger (1'b0),
    .tx_in_rx_slot (1'b0),
    .tx_out_valid  (),
    .tx_out_i      (),
    .tx_out_q      (),
    .clk_obs       (1'b0),
    .rst_obs_n     (1'b1),
    .obs_valid     (1'b0),
    .obs_i         (12'd0),
    .obs_q         (12'd0),
    .hclk          (1'b0),
    .rst_ahb_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .ahb_irq       (),
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan_out is sampled and scan_in changes 10 ns before each rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("error: +stimulus and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("error: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);

    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("out %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      #(PERIOD / 4);
    end
    $display("done %0d", cycles);
    $finish;
  end

endmodule

// the macros are in no chain, so they are left as empty boxes
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
endmodule

// The Liberty gives the clock gate no function. The enable latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  logic enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
