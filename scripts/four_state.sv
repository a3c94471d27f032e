`timescale 1ns / 1ps

module four_state;

  localparam int RESET_CYCLES = 16;
  localparam int CORE_CYCLES = 400;
  localparam int READ_TIMEOUT = 40;
  localparam int REPORTS = 10;

  logic        clk_core = 1'b0;
  logic        clk_obs = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        rst_ahb_n = 1'b1;

  logic        tx_in_valid = 1'b0;
  logic [11:0] tx_in_i = '0;
  logic [11:0] tx_in_q = '0;
  logic        tx_in_rx_slot = 1'b0;
  wire         tx_in_ready;
  wire         tx_out_valid;
  wire  [11:0] tx_out_i;
  wire  [11:0] tx_out_q;

  logic        obs_valid = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'd2;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         ahb_irq;

  hmc_top dut (
    .tx_in_valid   (tx_in_valid),
    .tx_in_ready   (tx_in_ready),
    .tx_in_i       (tx_in_i),
    .tx_in_q       (tx_in_q),
    .tx_in_trigger (1'b0),
    .tx_in_rx_slot (tx_in_rx_slot),
    .tx_out_valid  (tx_out_valid),
    .tx_out_i      (tx_out_i),
    .tx_out_q      (tx_out_q),
    .clk_obs       (clk_obs),
    .rst_obs_n     (rst_obs_n),
    .obs_valid     (obs_valid),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .hclk          (hclk),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // clocks
  // clk_obs runs at the clk_core rate with its own phase, since the two are asynchronous.
  always #6.666 clk_core = !clk_core;

  initial begin
    #2.1;
    forever #6.666 clk_obs = !clk_obs;
  end

  always #10 hclk = !hclk;

  // resets held for the minimum length and released between edges
  // They fall at 1 ns rather than start low, because an initial value makes no edge for
  // the asynchronous resets.
  initial begin
    #1 {rst_core_n, rst_obs_n, rst_ahb_n} = 3'b000;
  end

  initial begin
    #1 repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
  end

  initial begin
    #1 repeat (RESET_CYCLES) @(posedge clk_obs);
    @(negedge clk_obs) rst_obs_n = 1'b1;
  end

  initial begin
    #1 repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk) rst_ahb_n = 1'b1;
  end

  // traffic
  // Samples are offered in every cycle, and a receive slot closes and reopens the TX gate.
  int core_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    tx_in_valid <= 1'b1;
    tx_in_i <= 12'(core_cycle * 37);
    tx_in_q <= 12'(-core_cycle * 53);
    tx_in_rx_slot <= core_cycle >= 120 && core_cycle < 180;
  end

  always @(negedge clk_obs) begin
    obs_valid <= 1'b1;
    obs_i <= obs_i + 12'd29;
    obs_q <= obs_q - 12'd17;
  end

  // unknown outputs at every edge of their clock
  int samples = 0;
  int unknowns = 0;

  task automatic look(input string name, input logic [31:0] value);
    samples++;
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORTS) $display("unknown %t %s %0h", $realtime, name, value);
    end
  endtask

  int valid_edges = 0;
  int closed_edges = 0;

  always @(posedge clk_core) begin
    valid_edges += tx_out_valid === 1'b1;
    closed_edges += rst_core_n && tx_in_ready === 1'b0;
    look("tx_in_ready", tx_in_ready);
    look("tx_out_valid", tx_out_valid);
    look("tx_out_i", tx_out_i);
    look("tx_out_q", tx_out_q);
  end

  // The AHB response registers have no asynchronous reset and hold their reset values from the
  // second hclk edge in reset (Godavari-HMC interface, AHB transfers), so the first two sampled
  // edges with rst_ahb_n low are left out for them.
  int ahb_reset_edges = 0;

  always @(posedge hclk) begin
    ahb_reset_edges = rst_ahb_n ? 0 : ahb_reset_edges + 1;
    if (rst_ahb_n || ahb_reset_edges > 2) begin
      look("ahb_hreadyout", ahb_hreadyout);
      look("ahb_hresp", ahb_hresp);
    end
    look("ahb_hrdata", ahb_hrdata);
    look("ahb_irq", ahb_irq);
  end

  // one register read
  task automatic ahb_read(input logic [15:0] address);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) $display("error: the address phase of %h ended with hreadyout %b", address, ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < READ_TIMEOUT);
    $display("read %h %h %b %b", address, ahb_hrdata, ahb_hresp, ahb_hreadyout);
  endtask

  initial begin
    wait (!rst_ahb_n);
    wait (rst_ahb_n && rst_core_n);
    repeat (20) @(posedge hclk);
    ahb_read(16'h0000);
    ahb_read(16'h0008);
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (CORE_CYCLES) @(posedge clk_core);
    #1;
    $display("summary %0d %0d %0d %0d", samples, unknowns, valid_edges, closed_edges);
    $finish;
  end

endmodule
