`timescale 1ns / 1ps

module ahb_core_reset;

  localparam real CORE_PERIOD = 13.333;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SETUP_WINDOW = 0.1;
  localparam int RESET_CYCLES = 20;
  localparam int TIMEOUT = 200;
  localparam int LAST_CYCLE = 16;
  localparam int RANDOM_MIXES = 12;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_ALIGN = 16'h000C;
  localparam logic [31:0] IDENTITY = 32'h484D_4301;
  localparam logic [31:0] ALIGN_RESET = 32'd64;
  localparam logic [31:0] ALIGN_BEFORE = 32'h3A5;
  localparam logic [31:0] ALIGN_WRITTEN = 32'h15A;

  logic        clk_core = 1'b0;
  logic        clk_obs = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        rst_ahb_n = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        data_phase = 1'b0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  hmc_top dut (
    .tx_in_valid   (1'b0),
    .tx_in_ready   (),
    .tx_in_i       (12'd0),
    .tx_in_q       (12'd0),
    .tx_in_trigger (1'b0),
    .tx_in_rx_slot (1'b1),
    .tx_out_valid  (),
    .tx_out_i      (),
    .tx_out_q      (),
    .clk_obs       (clk_obs),
    .rst_obs_n     (rst_obs_n),
    .obs_valid     (1'b0),
    .obs_i         (12'd0),
    .obs_q         (12'd0),
    .hclk          (hclk),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // A second slave runs beside the real one with rst_core_n and the core side's response held
  // at their values from before the reset falls. At the first edge after the fall each flop of
  // the real slave then takes the shadow's value (from before the fall) or its own, so that the
  // edge is sampled as a flop in its setup window may sample it.
  `include "shadow.svh"

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #2.1;
    forever #(CORE_PERIOD / 2) clk_obs = !clk_obs;
  end

  // hclk drifts against clk_core, so the trials meet the core side at many phases
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  int edges = 0;

  always @(posedge dut.u_ahb.clk) edges++;

  // one transfer, from the address phase at the next slave edge to the end of its data phase
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit done, output bit error, output logic [31:0] read_data);
    int waits;
    @(negedge dut.u_ahb.clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge dut.u_ahb.clk);
    @(negedge dut.u_ahb.clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    data_phase = 1'b1;
    waits = 0;
    error = 1'b0;
    done = 1'b0;
    forever begin
      @(posedge dut.u_ahb.clk);
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        if (ahb_hresp === 1'b1 && !error)
          $display("error: ERROR response to %h without its first cycle", address);
        error = ahb_hresp === 1'b1;
        read_data = ahb_hrdata;
        break;
      end
      error = ahb_hresp === 1'b1;
      waits++;
      if (waits > TIMEOUT)
        break;
    end
    @(negedge dut.u_ahb.clk);
    data_phase = 1'b0;
  endtask

  task automatic reset_all();
    {rst_core_n, rst_obs_n, rst_ahb_n} = 3'b000;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge clk_obs) rst_obs_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge hclk) rst_ahb_n = 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("error: %s", text);
  endtask

  // rst_core_n falls just before edge A + cycle of an access whose address phase ends at edge A
  task automatic trial(input bit write, input int cycle, input int mix);
    string what;
    bit done;
    bit error;
    bit next_done;
    bit next_error;
    bit ok;
    bit align_error;
    bit id_error;
    logic [31:0] data;
    logic [31:0] next_data;
    logic [31:0] id_data;
    logic [31:0] align;
    int first_edge;
    int taken;
    int failures_before;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    what = $sformatf("%s, rst_core_n in cycle %0d, mix %0d", kind, cycle, mix);
    failures_before = failures;

    transfer(1'b1, ADDRESS_ALIGN, ALIGN_BEFORE, done, error, data);
    if (!done || error)
      fail($sformatf("%s: ALIGN could not be set before the trial", what));
    repeat (4) @(posedge dut.u_ahb.clk);
    #0.001;
    first_edge = edges + 1;
    fork
      begin
        transfer(write, ADDRESS_ALIGN, ALIGN_WRITTEN, done, error, data);
        transfer(1'b0, ADDRESS_ID, 32'h0, next_done, next_error, next_data);
      end
      begin
        wait (edges == first_edge + cycle - 1);
        #(HCLK_PERIOD - SETUP_WINDOW - 0.01);
        shadow_freeze();
        #0.01;
        rst_core_n = 1'b0;
        #0.005;
        shadow_held();
        @(posedge dut.u_ahb.clk);
        #0.001;
        shadow_mix(mix, taken);
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
    join

    // the access: ERROR and no effect, or OKAY and the right data
    if (!done)
      fail($sformatf("%s: no response after %0d wait states", what, TIMEOUT));
    if (!write && done && !error && data != ALIGN_BEFORE && data != ALIGN_RESET)
      fail($sformatf("%s: read OKAY with %h", what, data));
    if (!next_done)
      fail($sformatf("%s: the next access had no response after %0d wait states", what, TIMEOUT));
    if (next_done && !next_error && next_data != IDENTITY)
      fail($sformatf("%s: the next access read ID OKAY with %h", what, next_data));

    // after the reset every access completes
    repeat (8) @(posedge dut.u_ahb.clk);
    transfer(1'b0, ADDRESS_ALIGN, 32'h0, ok, align_error, align);
    if (!ok || align_error)
      fail($sformatf("%s: ALIGN read after the reset: done %b, ERROR %b", what, ok, align_error));
    else if (!(align == ALIGN_RESET || (write && done && !error && align == ALIGN_WRITTEN)))
      fail($sformatf("%s: ALIGN reads %h after the reset, access %s", what, align, error ? "ERROR" : "OKAY"));
    transfer(1'b0, ADDRESS_ID, 32'h0, ok, id_error, id_data);
    if (!ok || id_error || id_data != IDENTITY)
      fail($sformatf("%s: ID read after the reset: done %b, ERROR %b, data %h", what, ok, id_error, id_data));
    $display("trial %0d %0d %0d %0d %0d %0d %0d", write, cycle, mix, taken, done && error,
             next_done && next_error, failures - failures_before);
    if (failures != failures_before)
      reset_all();
  endtask

  initial begin
    int trials;
    $timeformat(-9, 2, " ns", 0);
    #1 reset_all();
    trials = 0;
    for (int write = 0; write < 2; write++)
      for (int cycle = 0; cycle <= LAST_CYCLE; cycle++)
        for (int mix = 0; mix < MIXES + RANDOM_MIXES; mix++) begin
          trial(write[0], cycle, mix);
          trials++;
        end
    $display("summary %0d %0d", trials, failures);
    $finish;
  end

endmodule
