module hmc_mem_arb (
  input  logic             select_capture,
  input  logic             select_accumulate,
  input  logic             select_solver,

  input  logic [2:0]       capture_write,
  input  logic [2:0][8:0]  capture_address,
  input  logic [2:0][31:0] capture_write_data,
  input  logic [2:0]       replay_read,
  input  logic [2:0][8:0]  replay_address,
  input  logic [2:0]       firmware_capture_read,
  input  logic [8:0]       firmware_address,
  output logic [2:0]       cap_cs,
  output logic [2:0]       cap_we,
  output logic [2:0][8:0]  cap_addr,
  output logic [2:0][31:0] cap_wdata,

  input  logic [3:0]       lane_rd_en,
  input  logic [3:0][7:0]  lane_rd_addr,
  input  logic [3:0]       lane_wr_en,
  input  logic [3:0][7:0]  lane_wr_addr,
  input  logic [3:0][31:0] lane_wr_data,
  input  logic [3:0]       solver_rd_en,
  input  logic [3:0][7:0]  solver_rd_addr,
  input  logic [3:0]       solver_wr_en,
  input  logic [3:0][7:0]  solver_wr_addr,
  input  logic [3:0][31:0] solver_wr_data,
  input  logic [3:0]       firmware_bank_read,
  output logic [3:0]       bank_rd_en,
  output logic [3:0][7:0]  bank_rd_addr,
  output logic [3:0]       bank_wr_en,
  output logic [3:0][7:0]  bank_wr_addr,
  output logic [3:0][31:0] bank_wr_data
);

  // captures: capture unit, replay, else firmware
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      if (select_capture) begin
        cap_cs[m] = capture_write[m];
        cap_addr[m] = capture_address[m];
      end else if (select_accumulate) begin
        cap_cs[m] = replay_read[m];
        cap_addr[m] = replay_address[m];
      end else begin
        cap_cs[m] = firmware_capture_read[m];
        cap_addr[m] = firmware_address;
      end
      cap_we[m] = select_capture & capture_write[m];
      cap_wdata[m] = capture_write_data[m];
    end
  end

  // banks: lanes, solver, else firmware
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (select_accumulate) begin
        bank_rd_en[b] = lane_rd_en[b];
        bank_rd_addr[b] = lane_rd_addr[b];
        bank_wr_en[b] = lane_wr_en[b];
      end else if (select_solver) begin
        bank_rd_en[b] = solver_rd_en[b];
        bank_rd_addr[b] = solver_rd_addr[b];
        bank_wr_en[b] = solver_wr_en[b];
      end else begin
        bank_rd_en[b] = firmware_bank_read[b];
        bank_rd_addr[b] = firmware_address[7:0];
        bank_wr_en[b] = 1'b0;
      end
      bank_wr_addr[b] = select_accumulate ? lane_wr_addr[b] : solver_wr_addr[b];
      bank_wr_data[b] = select_accumulate ? lane_wr_data[b] : solver_wr_data[b];
    end
  end

endmodule
