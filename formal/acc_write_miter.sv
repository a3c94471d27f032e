module acc_write_miter #(
  parameter int TAPS = 2,
  localparam int NT = 12 * TAPS
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             tx_in_rx_slot,
  input logic             tx_in_trigger,
  input logic             bridge_request,
  input logic [13:0]      bridge_address,
  input logic             bridge_write,
  input logic [31:0]      bridge_write_data,
  input logic [8*NT-1:0]  taps,
  input logic [16*NT-1:0] tap_acc,
  input logic             tap_request,
  input logic             capture_done,
  input logic             capture_fail,
  input logic             slip,
  input logic [4:0]       fifo_fill,
  input logic             acc_done,
  input logic             acc_sat,
  input logic             solve_done,
  input logic             solve_fail,
  input logic             delta_valid,
  input logic             update_done,
  input logic [2:0][31:0] cap_rdata,
  input logic [3:0][31:0] bank_rd_data
);

  localparam int WIDTH = 1 + 4 + 1 + 1 + 32 + 1 + 1 + 1 + 1 + 6 + 16 + 1 + 1 + 1 + 1 +
                         10 + 3 + 32 + 32 + 16 + 1 + 1 + 1 + 3 + 4 + 9;

  logic [WIDTH-1:0] seen [2];
  logic             acknowledge [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             tx_in_ready;
    logic             tx_enable;
    logic             cap_enable;
    logic             acc_enable;
    logic             sol_enable;
    logic             bridge_acknowledge;
    logic             bridge_error;
    logic [31:0]      bridge_read_data;
    logic             irq;
    logic             tap_load;
    logic             tap_clear;
    logic             acc_write;
    logic [5:0]       acc_write_index;
    logic [15:0]      acc_write_data;
    logic             arm;
    logic             run_start;
    logic             acc_start;
    logic             solve_start;
    logic [9:0]       align;
    logic [2:0]       step;
    logic [31:0]      diag_load;
    logic [31:0]      obs_gain;
    logic [15:0]      pivot_min;
    logic             select_capture;
    logic             select_accumulate;
    logic             select_solver;
    logic [2:0]       firmware_capture_read;
    logic [3:0]       firmware_bank_read;
    logic [8:0]       firmware_address;

    if (copy == 0) begin : g_design
      hmc_ctrl #(.TAPS(TAPS)) u_ctrl (.*);
    end else begin : g_mutant
      hmc_ctrl_mutant #(.TAPS(TAPS)) u_ctrl (.*);
    end

    // index and data count only with the strobe, as hmc_tap_update takes them
    assign seen[copy] = {tx_in_ready, tx_enable, cap_enable, acc_enable, sol_enable, bridge_acknowledge,
                         bridge_error, bridge_read_data, irq, tap_load, tap_clear, acc_write,
                         acc_write ? acc_write_index : 6'd0, acc_write ? acc_write_data : 16'd0,
                         arm, run_start, acc_start, solve_start, align, step, diag_load, obs_gain,
                         pivot_min, select_capture, select_accumulate, select_solver,
                         firmware_capture_read, firmware_bank_read, firmware_address};
    assign acknowledge[copy] = bridge_acknowledge;
  end

  // start in reset
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // bridge handshake as clk_core samples it
  logic        last_reset_n;
  logic        last_request;
  logic        last_acknowledge;
  logic [46:0] last_bridge;

  always @(posedge clk) begin
    last_reset_n <= rst_n;
    last_request <= bridge_request;
    last_acknowledge <= acknowledge[0];
    last_bridge <= {bridge_address, bridge_write, bridge_write_data};
  end

`ifndef FREE_BRIDGE
  always @(posedge clk) begin
    if (started && !last_request && bridge_request)
      assume (!last_acknowledge && !acknowledge[0]);
    if (started && last_reset_n && rst_n && last_request && !last_acknowledge)
      assume (bridge_request);
    if (started && last_request)
      assume ({bridge_address, bridge_write, bridge_write_data} == last_bridge);
  end
`endif

  always @*
    assert (seen[0] == seen[1]);

endmodule
