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
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ALIGN = 16'h000C;
  localparam logic [15:0] ADDRESS_UNMAPPED = 16'h002C;
  localparam logic [15:0] ADDRESS_CAPTURE = 16'h4000;
  localparam logic [31:0] IDENTITY = 32'h484D_4301;
  localparam logic [31:0] ALIGN_RESET = 32'd64;
  localparam logic [31:0] ALIGN_BEFORE = 32'h3A5;
  localparam logic [31:0] ALIGN_WRITTEN = 32'h15A;
  localparam logic [31:0] CTRL_ARM = 32'h01;
  localparam logic [31:0] CTRL_TRIGGER = 32'h02;

  // access kinds
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KINDS = 6;
  localparam string KIND_NAMES [KINDS] = '{"read", "write", "unmapped read", "ID write", "capture read while BUSY",
                                          "ALIGN write while BUSY"};
  localparam bit KIND_WRITES [KINDS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam logic [15:0] KIND_ADDRESSES [KINDS] = '{ADDRESS_ALIGN, ADDRESS_ALIGN, ADDRESS_UNMAPPED, ADDRESS_ID,
                                                     ADDRESS_CAPTURE, ADDRESS_ALIGN};
  localparam bit KIND_REFUSED [KINDS] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
  localparam bit KIND_BUSY [KINDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};

  // The slave registers a first ERROR cycle no sooner than the third edge after rst_core_n falls,
  // so a transfer ends ERROR no sooner than 4 edges after the first edge after the fall.
  localparam int ERROR_EDGES = 4;

  logic        clk_core = 1'b0;
  logic        clk_obs = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_obs_n = 1'b1;
  logic        rst_ahb_n = 1'b1;
  logic        rx_slot = 1'b1;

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
    .tx_in_rx_slot (rx_slot),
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

  int failures = 0;
  int kind_trials [KINDS] = '{default: 0};
  int kind_failures [KINDS] = '{default: 0};
  string current;

  task automatic fail(input string text);
    failures++;
    $display("error: %s", text);
  endtask

  // one transfer, from the address phase at the next slave edge to the end of its data phase
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit done, output bit error, output logic [31:0] read_data,
                          output int last_edge);
    int waits;
    string access;
    if (write)
      access = $sformatf("write of %h", address);
    else
      access = $sformatf("read of %h", address);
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
      if (error && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail($sformatf("%s: %s: ERROR first cycle followed by hreadyout %b, hresp %b", current, access,
                       ahb_hreadyout, ahb_hresp));
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        if (ahb_hresp === 1'b1 && !error)
          fail($sformatf("%s: %s: ERROR response without its first cycle", current, access));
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
    last_edge = edges;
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

  // rst_core_n falls just before edge A + cycle of an access whose address phase ends at edge A
  task automatic trial(input int kind, input int cycle, input int mix);
    string what;
    bit write;
    bit done;
    bit error;
    bit next_done;
    bit next_error;
    bit ok;
    bit align_error;
    bit id_error;
    bit status_error;
    logic [31:0] data;
    logic [31:0] next_data;
    logic [31:0] id_data;
    logic [31:0] align;
    logic [31:0] status;
    int first_edge;
    int fall_edge;
    int last_edge;
    int next_last_edge;
    int other_edge;
    int taken;
    int failures_before;
    write = KIND_WRITES[kind];
    what = $sformatf("%s, rst_core_n in cycle %0d, mix %0d", KIND_NAMES[kind], cycle, mix);
    current = what;
    failures_before = failures;

    // A trigger is taken only in the TX state OPEN, which CTRL.TX_OPEN does not give, so rx_slot
    // is lowered for the busy kinds and the gate opens while ALIGN is written.
    rx_slot = !KIND_BUSY[kind];
    transfer(1'b1, ADDRESS_ALIGN, ALIGN_BEFORE, done, error, data, other_edge);
    if (!done || error)
      fail($sformatf("%s: ALIGN could not be set before the trial", what));

    // arm, then trigger with ARM still set, since a write of both from idle misses the trigger
    if (KIND_BUSY[kind]) begin
      transfer(1'b1, ADDRESS_CTRL, CTRL_ARM, done, error, data, other_edge);
      if (!done || error)
        fail($sformatf("%s: CTRL could not be armed before the trial", what));
      transfer(1'b1, ADDRESS_CTRL, CTRL_ARM | CTRL_TRIGGER, done, error, data, other_edge);
      if (!done || error)
        fail($sformatf("%s: CTRL.TRIGGER could not be written before the trial", what));
      transfer(1'b0, ADDRESS_STATUS, 32'h0, ok, status_error, status, other_edge);
      if (!ok || status_error || status[0] !== 1'b1)
        fail($sformatf("%s: the engine is not BUSY before the trial: done %b, ERROR %b, STATUS %h", what, ok,
                       status_error, status));
    end

    repeat (4) @(posedge dut.u_ahb.clk);
    #0.001;
    first_edge = edges + 1;
    fall_edge = first_edge + cycle;
    fork
      begin
        transfer(write, KIND_ADDRESSES[kind], ALIGN_WRITTEN, done, error, data, last_edge);
        transfer(1'b0, ADDRESS_ID, 32'h0, next_done, next_error, next_data, next_last_edge);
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
    if (KIND_REFUSED[kind] && done && !error)
      fail($sformatf("%s: the refused access ended OKAY at edge %0d", what, last_edge - first_edge));
    if (kind == KIND_READ && done && !error && data != ALIGN_BEFORE)
      fail($sformatf("%s: read OKAY with %h", what, data));
    if (!KIND_REFUSED[kind] && done && error && last_edge < fall_edge + ERROR_EDGES)
      fail($sformatf("%s: ERROR ended at edge %0d, and a fall before edge %0d gives it from edge %0d on", what,
                     last_edge - first_edge, cycle, cycle + ERROR_EDGES));
    if (!next_done)
      fail($sformatf("%s: the next access had no response after %0d wait states", what, TIMEOUT));
    if (next_done && !next_error && next_data != IDENTITY)
      fail($sformatf("%s: the next access read ID OKAY with %h", what, next_data));
    if (next_done && next_error && next_last_edge < fall_edge + ERROR_EDGES)
      fail($sformatf("%s: the next access ended ERROR at edge %0d, and a fall before edge %0d gives it from edge %0d on",
                     what, next_last_edge - first_edge, cycle, cycle + ERROR_EDGES));

    // after the reset every access completes
    repeat (8) @(posedge dut.u_ahb.clk);
    transfer(1'b0, ADDRESS_ALIGN, 32'h0, ok, align_error, align, other_edge);
    if (!ok || align_error)
      fail($sformatf("%s: ALIGN read after the reset: done %b, ERROR %b", what, ok, align_error));
    else if (!(align == ALIGN_RESET || (kind == KIND_WRITE && done && !error && align == ALIGN_WRITTEN)))
      fail($sformatf("%s: ALIGN reads %h after the reset, access %s", what, align, error ? "ERROR" : "OKAY"));
    transfer(1'b0, ADDRESS_ID, 32'h0, ok, id_error, id_data, other_edge);
    if (!ok || id_error || id_data != IDENTITY)
      fail($sformatf("%s: ID read after the reset: done %b, ERROR %b, data %h", what, ok, id_error, id_data));
    $display("trial %0d %0d %0d %0d %0d %0d %0d", kind, cycle, mix, taken, done && error,
             next_done && next_error, failures - failures_before);
    rx_slot = 1'b1;
    if (failures != failures_before)
      reset_all();
    kind_failures[kind] += failures != failures_before;
  endtask

  initial begin
    int trials;
    $timeformat(-9, 2, " ns", 0);
    #1 reset_all();
    trials = 0;
    for (int kind = 0; kind < KINDS; kind++)
      for (int cycle = 0; cycle <= LAST_CYCLE; cycle++)
        for (int mix = 0; mix < MIXES + RANDOM_MIXES; mix++) begin
          trial(kind, cycle, mix);
          kind_trials[kind]++;
          trials++;
        end
    for (int kind = 0; kind < KINDS; kind++)
      $display("count %0d %0d %0d", kind, kind_trials[kind], kind_failures[kind]);
    $display("summary %0d %0d", trials, failures);
    $finish;
  end

endmodule
