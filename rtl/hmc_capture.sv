module hmc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        arm,
  input  logic [9:0]  align,
  input  logic [31:0] basis_i,
  input  logic [31:0] basis_q,

  output logic        fifo_request,
  output logic        fifo_prime,
  output logic        fifo_pop,
  input  logic [4:0]  fifo_level,
  input  logic [24:0] fifo_head,
  input  logic        obs_reset,

  output logic        capture_done,
  output logic        capture_fail,
  output logic        slip,
  output logic [4:0]  fifo_fill,

  output logic        cap_i_write,
  output logic [8:0]  cap_i_addr,
  output logic [31:0] cap_i_wdata,
  output logic        cap_q_write,
  output logic [8:0]  cap_q_addr,
  output logic [31:0] cap_q_wdata,
  output logic        cap_obs_write,
  output logic [8:0]  cap_obs_addr,
  output logic [31:0] cap_obs_wdata
);

  logic              active;
  logic [10:0]       count;
  logic              basis_window;
  logic [8:0]        basis_address;
  logic              obs_window;
  logic [8:0]        obs_address;
  logic              popping;

  logic              basis_open;
  logic              basis_close;
  logic              obs_open;
  logic              obs_close;
  logic              align_short;
  logic              level_wrapped;
  logic              fill_taken;
  logic signed [5:0] drift;
  logic              slip_event;
  logic              slip_pending;
  logic              closed;
  logic              fail_event;
  logic [11:0]       head_i;
  logic [11:0]       head_q;

  // windows, counted from the edge after run_start
  assign basis_open = active & (count == 11'd1);
  assign basis_close = basis_window & (basis_address == 9'd511);
  assign obs_open = active & (count == {1'b0, align} + 11'd1);
  assign obs_close = obs_window & (obs_address == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      basis_window <= 1'b0;
      basis_address <= '0;
      obs_window <= 1'b0;
      obs_address <= '0;
      closed <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      if (run_start) begin
        active <= 1'b1;
        count <= '0;
      end else if (obs_close) begin
        active <= 1'b0;
      end else if (active) begin
        count <= count + 11'd1;
      end

      if (run_start) begin
        basis_address <= '0;
      end else if (basis_window) begin
        basis_address <= basis_address + 9'd1;
      end

      if (basis_open) begin
        basis_window <= 1'b1;
      end else if (basis_close) begin
        basis_window <= 1'b0;
      end

      if (run_start) begin
        obs_address <= '0;
      end else if (obs_window) begin
        obs_address <= obs_address + 9'd1;
      end

      if (obs_open) begin
        obs_window <= 1'b1;
      end else if (obs_close) begin
        obs_window <= 1'b0;
      end

      closed <= obs_close;
      capture_done <= closed;
    end
  end

  // fifo enable runs from arm to the end of capture, run_start bridges the edge where arm clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_request <= 1'b0;
    end else begin
      fifo_request <= arm | run_start | (active & ~obs_close);
    end
  end

  // prime at the start, pop from half full until the end
  // A level above 16 is the write pointer moving back on rst_obs_n, seen before the reset
  // itself. It fails the capture and is never taken as a fill.
  assign fifo_prime = run_start;
  assign level_wrapped = fifo_level[4] & (fifo_level[3:0] != 4'd0);
  assign fifo_pop = active & ~capture_fail & ~level_wrapped & (popping | fifo_level[4] | fifo_level[3]);

  // an empty fifo is caught here too, since the primed level is at least 8
  assign drift = $signed({1'b0, fifo_level}) - $signed({1'b0, fifo_fill});
  assign slip_event = fifo_pop & popping & ((drift > 6'sd1) | (drift < -6'sd1));

  assign align_short = (align < 10'd16);
  assign fail_event = obs_reset | level_wrapped | slip_event | (obs_window & ~(fifo_pop & fifo_head[24]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popping <= 1'b0;
      fifo_fill <= '0;
      capture_fail <= 1'b0;
    end else if (run_start) begin
      popping <= 1'b0;
      fifo_fill <= '0;
      capture_fail <= align_short | obs_reset;
    end else if (active) begin
      if (fifo_pop & ~popping) begin
        popping <= 1'b1;
        fifo_fill <= fifo_level;
      end else if (fill_taken & obs_reset) begin
        fifo_fill <= '0;
      end
      if (fail_event) begin
        capture_fail <= 1'b1;
      end
    end
  end

  // The write pointer's jump to zero can reach this side an edge before obs_reset, and a level
  // between 8 and 16 made by the jump looks like a primed FIFO. A fill taken at that edge is
  // cleared when the reset shows at the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_taken <= 1'b0;
    end else begin
      fill_taken <= active & fifo_pop & ~popping;
    end
  end

  // the write pointer jumps on rst_obs_n and its synchronizer can show the jump an edge before the reset,
  // so slip is decided an edge late and dropped when the reset is seen. capture_done waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
      slip <= 1'b0;
    end else begin
      slip_pending <= active & slip_event;
      if (run_start) begin
        slip <= 1'b0;
      end else if (slip_pending & ~obs_reset) begin
        slip <= 1'b1;
      end
    end
  end

  // macro writes, the observation window trails by align
  assign head_i = fifo_head[23:12];
  assign head_q = fifo_head[11:0];

  assign cap_i_write = basis_window;
  assign cap_i_addr = basis_address;
  assign cap_i_wdata = basis_i;
  assign cap_q_write = basis_window;
  assign cap_q_addr = basis_address;
  assign cap_q_wdata = basis_q;
  assign cap_obs_write = obs_window & fifo_pop;
  assign cap_obs_addr = obs_address;
  assign cap_obs_wdata = {{4{head_q[11]}}, head_q, {4{head_i[11]}}, head_i};

endmodule
