module hmc_obs_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        scan_en,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  input  logic        write_request,
  input  logic        prime,
  input  logic        pop,
  output logic [4:0]  fill,
  output logic [24:0] head,
  output logic        obs_reset
);

  logic        write_enable;
  logic        obs_alive;
  logic        storage_clk;
  logic [4:0]  write_pointer;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;
  logic [24:0] storage [16];

  logic [4:0]  write_gray_sync;
  logic [4:0]  write_pointer_sync;
  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic        obs_running;

  // write side, clk_obs
  hmc_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (clk_obs),
    .rst_n (rst_obs_n),
    .d     (write_request),
    .q     (write_enable)
  );

  hmc_clock_gate u_storage_gate (
    .clk         (clk_obs),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge storage_clk or negedge rst_obs_n) begin
    if (!rst_obs_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // every enabled edge writes, valid or not
  always_ff @(posedge storage_clk) begin
    storage[write_pointer[3:0]] <= {obs_valid, obs_i, obs_q};
  end

  // the reset crosses as a level from its own flop
  always_ff @(posedge clk_obs or negedge rst_obs_n) begin
    if (!rst_obs_n) begin
      obs_alive <= 1'b0;
    end else begin
      obs_alive <= 1'b1;
    end
  end

  // read side, clk_core
  hmc_sync #(
    .WIDTH (5)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  hmc_sync #(
    .WIDTH (1)
  ) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (obs_alive),
    .q     (obs_running)
  );

  assign obs_reset = ~obs_running;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_binary
    assign write_pointer_sync[bit_index] = ^write_gray_sync[4:bit_index];
  end

  assign fill = write_pointer_sync - read_pointer;
  assign read_next = prime ? write_pointer_sync : read_pointer + 5'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_next;
    end
  end

  // the head is reloaded every cycle, so a word caught mid-write is replaced before it can be popped
  always_ff @(posedge clk) begin
    head <= storage[read_next[3:0]];
  end

endmodule
