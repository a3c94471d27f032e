module hmc_top #(
  parameter int TAPS = 2,
  localparam int NT = 12 * TAPS
) (
  input  logic        tx_in_valid,
  output logic        tx_in_ready,
  input  logic [11:0] tx_in_i,
  input  logic [11:0] tx_in_q,
  input  logic        tx_in_trigger,
  input  logic        tx_in_rx_slot,

  output logic        tx_out_valid,
  output logic [11:0] tx_out_i,
  output logic [11:0] tx_out_q,

  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  input  logic        hclk,
  input  logic        rst_ahb_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots and resets
  logic core_clk;
  logic obs_clk;
  logic ahb_clk;
  logic core_rst_n;
  logic obs_rst_n;
  logic ahb_rst_n;

  // region clocks and enables
  logic free_clk;
  logic tx_clk;
  logic cap_clk;
  logic acc_clk;
  logic sol_clk;
  logic tx_enable;
  logic cap_enable;
  logic acc_enable;
  logic sol_enable;

  // transmit datapath
  logic               s0_valid;
  logic [11:0]        s0_i;
  logic [11:0]        s0_q;
  logic               basis_valid;
  logic [31:0]        basis_i;
  logic [31:0]        basis_q;
  logic [8*NT-1:0]    taps;
  logic [22*NT-1:0]   prod;
  logic               main_valid;
  logic [11:0]        main_i;
  logic [11:0]        main_q;

  // taps
  logic [8*NT-1:0]    tap_new;
  logic [16*NT-1:0]   tap_acc;
  logic               tap_load;
  logic               tap_request;
  logic               tap_clear;
  logic               acc_write;
  logic [5:0]         acc_write_index;
  logic [15:0]        acc_write_data;

  // engine
  logic               arm;
  logic               run_start;
  logic               capture_done;
  logic               capture_fail;
  logic               slip;
  logic [4:0]         fifo_fill;
  logic               acc_start;
  logic               acc_done;
  logic               acc_sat;
  logic               solve_start;
  logic               solve_done;
  logic               solve_fail;
  logic               delta_valid;
  logic [5:0]         delta_index;
  logic [31:0]        delta_value;
  logic               update_done;

  // configuration
  logic [9:0]         align;
  logic [2:0]         step;
  logic [31:0]        diag_load;
  logic [31:0]        obs_gain;
  logic [15:0]        pivot_min;

  // observation fifo
  logic               fifo_request;
  logic               fifo_prime;
  logic               fifo_pop;
  logic [4:0]         fifo_level;
  logic [24:0]        fifo_head;
  logic               obs_reset;

  // bridge
  logic               bridge_request;
  logic [13:0]        bridge_address;
  logic               bridge_write;
  logic [31:0]        bridge_write_data;
  logic               bridge_acknowledge;
  logic               bridge_error;
  logic [31:0]        bridge_read_data;
  logic               core_irq;

  // memory owners
  logic               select_capture;
  logic               select_accumulate;
  logic               select_solver;
  logic [2:0]         capture_write;
  logic [2:0][8:0]    capture_address;
  logic [2:0][31:0]   capture_write_data;
  logic [2:0]         replay_read;
  logic [2:0][8:0]    replay_address;
  logic [2:0]         firmware_capture_read;
  logic [3:0]         firmware_bank_read;
  logic [8:0]         firmware_address;
  logic [3:0]         lane_rd_en;
  logic [3:0][7:0]    lane_rd_addr;
  logic [3:0]         lane_wr_en;
  logic [3:0][7:0]    lane_wr_addr;
  logic [3:0][31:0]   lane_wr_data;
  logic [3:0]         solver_rd_en;
  logic [3:0][7:0]    solver_rd_addr;
  logic [3:0]         solver_wr_en;
  logic [3:0][7:0]    solver_wr_addr;
  logic [3:0][31:0]   solver_wr_data;

  // macro ports
  logic [2:0]         cap_cs;
  logic [2:0]         cap_we;
  logic [2:0][8:0]    cap_addr;
  logic [2:0][31:0]   cap_wdata;
  logic [2:0][31:0]   cap_rdata;
  logic [3:0]         bank_rd_en;
  logic [3:0][7:0]    bank_rd_addr;
  logic [3:0][31:0]   bank_rd_data;
  logic [3:0]         bank_wr_en;
  logic [3:0][7:0]    bank_wr_addr;
  logic [3:0][31:0]   bank_wr_data;

  // chains are stitched by scan insertion
  assign scan_out = '0;

  // clock roots
  hmc_clock_mux u_mux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  hmc_clock_mux u_mux_obs (
    .clk_func (clk_obs),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (obs_clk)
  );

  hmc_clock_mux u_mux_hclk (
    .clk_func (hclk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (ahb_clk)
  );

  // reset synchronizers
  hmc_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  hmc_reset_sync u_reset_obs (
    .clk       (obs_clk),
    .rst_in_n  (rst_obs_n),
    .test_mode (test_mode),
    .rst_out_n (obs_rst_n)
  );

  hmc_reset_sync u_reset_ahb (
    .clk       (ahb_clk),
    .rst_in_n  (rst_ahb_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // region gates
  hmc_clock_gate u_gate_free (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  hmc_clock_gate u_gate_tx (
    .clk         (core_clk),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  hmc_clock_gate u_gate_cap (
    .clk         (core_clk),
    .enable      (cap_enable),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  hmc_clock_gate u_gate_acc (
    .clk         (core_clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  hmc_clock_gate u_gate_sol (
    .clk         (core_clk),
    .enable      (sol_enable),
    .test_enable (scan_en),
    .gated_clk   (sol_clk)
  );

  // transmit region
  hmc_tx_input u_tx_input (
    .clk         (tx_clk),
    .rst_n       (core_rst_n),
    .tx_in_valid (tx_in_valid),
    .tx_in_i     (tx_in_i),
    .tx_in_q     (tx_in_q),
    .ready       (tx_in_ready),
    .s0_valid    (s0_valid),
    .s0_i        (s0_i),
    .s0_q        (s0_q)
  );

  hmc_basis u_basis (
    .clk         (tx_clk),
    .rst_n       (core_rst_n),
    .s0_valid    (s0_valid),
    .s0_i        (s0_i),
    .s0_q        (s0_q),
    .basis_valid (basis_valid),
    .basis_i     (basis_i),
    .basis_q     (basis_q)
  );

  hmc_wl_fir #(
    .TAPS (TAPS)
  ) u_wl_fir (
    .clk         (tx_clk),
    .rst_n       (core_rst_n),
    .basis_valid (basis_valid),
    .basis_i     (basis_i),
    .basis_q     (basis_q),
    .taps        (taps),
    .prod        (prod),
    .main_valid  (main_valid),
    .main_i      (main_i),
    .main_q      (main_q)
  );

  hmc_tap_regs #(
    .TAPS (TAPS)
  ) u_tap_regs (
    .clk      (tx_clk),
    .rst_n    (core_rst_n),
    .tap_load (tap_load),
    .tap_new  (tap_new),
    .taps     (taps)
  );

  hmc_tx_sum #(
    .TAPS (TAPS)
  ) u_tx_sum (
    .clk          (tx_clk),
    .rst_n        (core_rst_n),
    .prod         (prod),
    .main_valid   (main_valid),
    .main_i       (main_i),
    .main_q       (main_q),
    .tx_out_valid (tx_out_valid),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q)
  );

  // capture region
  hmc_capture u_capture (
    .clk           (cap_clk),
    .rst_n         (core_rst_n),
    .run_start     (run_start),
    .arm           (arm),
    .align         (align),
    .basis_i       (basis_i),
    .basis_q       (basis_q),
    .fifo_request  (fifo_request),
    .fifo_prime    (fifo_prime),
    .fifo_pop      (fifo_pop),
    .fifo_level    (fifo_level),
    .fifo_head     (fifo_head),
    .obs_reset     (obs_reset),
    .capture_done  (capture_done),
    .capture_fail  (capture_fail),
    .slip          (slip),
    .fifo_fill     (fifo_fill),
    .cap_i_write   (capture_write[0]),
    .cap_i_addr    (capture_address[0]),
    .cap_i_wdata   (capture_write_data[0]),
    .cap_q_write   (capture_write[1]),
    .cap_q_addr    (capture_address[1]),
    .cap_q_wdata   (capture_write_data[1]),
    .cap_obs_write (capture_write[2]),
    .cap_obs_addr  (capture_address[2]),
    .cap_obs_wdata (capture_write_data[2])
  );

  hmc_obs_fifo u_obs_fifo (
    .clk           (cap_clk),
    .rst_n         (core_rst_n),
    .clk_obs       (obs_clk),
    .rst_obs_n     (obs_rst_n),
    .scan_en       (scan_en),
    .obs_valid     (obs_valid),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .write_request (fifo_request),
    .prime         (fifo_prime),
    .pop           (fifo_pop),
    .fill          (fifo_level),
    .head          (fifo_head),
    .obs_reset     (obs_reset)
  );

  hmc_sram_512x32 u_cap_i (
    .clk   (cap_clk),
    .cs    (cap_cs[0]),
    .we    (cap_we[0]),
    .addr  (cap_addr[0]),
    .wdata (cap_wdata[0]),
    .rdata (cap_rdata[0])
  );

  hmc_sram_512x32 u_cap_q (
    .clk   (cap_clk),
    .cs    (cap_cs[1]),
    .we    (cap_we[1]),
    .addr  (cap_addr[1]),
    .wdata (cap_wdata[1]),
    .rdata (cap_rdata[1])
  );

  hmc_sram_512x32 u_cap_obs (
    .clk   (cap_clk),
    .cs    (cap_cs[2]),
    .we    (cap_we[2]),
    .addr  (cap_addr[2]),
    .wdata (cap_wdata[2]),
    .rdata (cap_rdata[2])
  );

  // accumulation region
  hmc_gram #(
    .TAPS (TAPS)
  ) u_gram (
    .clk           (acc_clk),
    .rst_n         (core_rst_n),
    .acc_start     (acc_start),
    .obs_gain      (obs_gain),
    .acc_done      (acc_done),
    .acc_sat       (acc_sat),
    .cap_i_read    (replay_read[0]),
    .cap_i_addr    (replay_address[0]),
    .cap_i_rdata   (cap_rdata[0]),
    .cap_q_read    (replay_read[1]),
    .cap_q_addr    (replay_address[1]),
    .cap_q_rdata   (cap_rdata[1]),
    .cap_obs_read  (replay_read[2]),
    .cap_obs_addr  (replay_address[2]),
    .cap_obs_rdata (cap_rdata[2]),
    .bank_rd_en    (lane_rd_en),
    .bank_rd_addr  (lane_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (lane_wr_en),
    .bank_wr_addr  (lane_wr_addr),
    .bank_wr_data  (lane_wr_data)
  );

  hmc_sram_256x32 u_bank0 (
    .clk     (acc_clk),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0]),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0])
  );

  hmc_sram_256x32 u_bank1 (
    .clk     (acc_clk),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1]),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1])
  );

  hmc_sram_256x32 u_bank2 (
    .clk     (acc_clk),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2]),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2])
  );

  hmc_sram_256x32 u_bank3 (
    .clk     (acc_clk),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_rd_data[3]),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3])
  );

  // solver region
  hmc_solver #(
    .TAPS (TAPS)
  ) u_solver (
    .clk         (sol_clk),
    .rst_n       (core_rst_n),
    .solve_start (solve_start),
    .acc_sat     (acc_sat),
    .diag_load   (diag_load),
    .pivot_min   (pivot_min),
    .solve_done  (solve_done),
    .solve_fail  (solve_fail),
    .rd_en       (solver_rd_en),
    .rd_addr     (solver_rd_addr),
    .rd_data     (bank_rd_data),
    .wr_en       (solver_wr_en),
    .wr_addr     (solver_wr_addr),
    .wr_data     (solver_wr_data),
    .delta_valid (delta_valid),
    .delta_index (delta_index),
    .delta_value (delta_value)
  );

  hmc_tap_update #(
    .TAPS (TAPS)
  ) u_tap_update (
    .clk             (sol_clk),
    .rst_n           (core_rst_n),
    .step            (step),
    .delta_valid     (delta_valid),
    .delta_index     (delta_index),
    .delta_value     (delta_value),
    .tap_load        (tap_load),
    .tap_clear       (tap_clear),
    .acc_write       (acc_write),
    .acc_write_index (acc_write_index),
    .acc_write_data  (acc_write_data),
    .tap_request     (tap_request),
    .update_done     (update_done),
    .tap_new         (tap_new),
    .tap_acc         (tap_acc)
  );

  // free branch
  hmc_ctrl #(
    .TAPS (TAPS)
  ) u_ctrl (
    .clk                   (free_clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tx_in_rx_slot         (tx_in_rx_slot),
    .tx_in_trigger         (tx_in_trigger),
    .tx_in_ready           (tx_in_ready),
    .tx_enable             (tx_enable),
    .cap_enable            (cap_enable),
    .acc_enable            (acc_enable),
    .sol_enable            (sol_enable),
    .bridge_request        (bridge_request),
    .bridge_address        (bridge_address),
    .bridge_write          (bridge_write),
    .bridge_write_data     (bridge_write_data),
    .bridge_acknowledge    (bridge_acknowledge),
    .bridge_error          (bridge_error),
    .bridge_read_data      (bridge_read_data),
    .irq                   (core_irq),
    .taps                  (taps),
    .tap_acc               (tap_acc),
    .tap_request           (tap_request),
    .tap_load              (tap_load),
    .tap_clear             (tap_clear),
    .acc_write             (acc_write),
    .acc_write_index       (acc_write_index),
    .acc_write_data        (acc_write_data),
    .arm                   (arm),
    .run_start             (run_start),
    .capture_done          (capture_done),
    .capture_fail          (capture_fail),
    .slip                  (slip),
    .fifo_fill             (fifo_fill),
    .acc_start             (acc_start),
    .acc_done              (acc_done),
    .acc_sat               (acc_sat),
    .solve_start           (solve_start),
    .solve_done            (solve_done),
    .solve_fail            (solve_fail),
    .delta_valid           (delta_valid),
    .update_done           (update_done),
    .align                 (align),
    .step                  (step),
    .diag_load             (diag_load),
    .obs_gain              (obs_gain),
    .pivot_min             (pivot_min),
    .select_capture        (select_capture),
    .select_accumulate     (select_accumulate),
    .select_solver         (select_solver),
    .firmware_capture_read (firmware_capture_read),
    .firmware_bank_read    (firmware_bank_read),
    .firmware_address      (firmware_address),
    .cap_rdata             (cap_rdata),
    .bank_rd_data          (bank_rd_data)
  );

  hmc_mem_arb u_mem_arb (
    .select_capture        (select_capture),
    .select_accumulate     (select_accumulate),
    .select_solver         (select_solver),
    .capture_write         (capture_write),
    .capture_address       (capture_address),
    .capture_write_data    (capture_write_data),
    .replay_read           (replay_read),
    .replay_address        (replay_address),
    .firmware_capture_read (firmware_capture_read),
    .firmware_address      (firmware_address),
    .cap_cs                (cap_cs),
    .cap_we                (cap_we),
    .cap_addr              (cap_addr),
    .cap_wdata             (cap_wdata),
    .lane_rd_en            (lane_rd_en),
    .lane_rd_addr          (lane_rd_addr),
    .lane_wr_en            (lane_wr_en),
    .lane_wr_addr          (lane_wr_addr),
    .lane_wr_data          (lane_wr_data),
    .solver_rd_en          (solver_rd_en),
    .solver_rd_addr        (solver_rd_addr),
    .solver_wr_en          (solver_wr_en),
    .solver_wr_addr        (solver_wr_addr),
    .solver_wr_data        (solver_wr_data),
    .firmware_bank_read    (firmware_bank_read),
    .bank_rd_en            (bank_rd_en),
    .bank_rd_addr          (bank_rd_addr),
    .bank_wr_en            (bank_wr_en),
    .bank_wr_addr          (bank_wr_addr),
    .bank_wr_data          (bank_wr_data)
  );

  // hclk
  hmc_ahb u_ahb (
    .clk                (ahb_clk),
    .rst_n              (ahb_rst_n),
    .test_mode          (test_mode),
    .rst_core_n         (rst_core_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hready             (ahb_hready),
    .hwdata             (ahb_hwdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .irq                (ahb_irq),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .core_irq           (core_irq)
  );

endmodule
