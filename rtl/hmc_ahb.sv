module hmc_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  output logic        bridge_request,
  output logic [13:0] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data,
  input  logic        core_irq
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  state_t state_taken;
  logic   window_error;
  logic   core_ready;
  logic   acknowledge_seen;
  logic   transfer;
  logic   legal;
  logic   address_phase;
  logic   request_next;

  // core reset as seen in hclk, asserted at once
  hmc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready)
  );

  hmc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_acknowledge),
    .q     (acknowledge_seen)
  );

  hmc_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (irq)
  );

  // address phase decode
  assign transfer = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & core_ready;
  assign address_phase = (state == IDLE) | (state == ERROR_LAST);

  always_comb begin
    state_next = state;
    request_next = bridge_request;
    case (state)
      IDLE, ERROR_LAST: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (!legal) begin
          state_next = ERROR_FIRST;
        end else if (!hwrite && !acknowledge_seen) begin
          state_next = WAIT;
          request_next = 1'b1;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_seen) begin
          state_next = WAIT;
          request_next = 1'b1;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end else if (acknowledge_seen && bridge_error) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end else if (acknowledge_seen) begin
          state_next = IDLE;
          request_next = 1'b0;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // the first error cycle of a transfer that met the reset's release
  always_ff @(posedge clk) begin
    window_error <= ~rst_n & transfer;
  end

  always_comb begin
    if (window_error) begin
      state_taken = ERROR_LAST;
    end else begin
      state_taken = state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hrdata <= '0;
      bridge_request <= 1'b0;
    end else begin
      state <= state_taken;
      bridge_request <= request_next;
      if (state == WAIT && acknowledge_seen && !bridge_write) begin
        hrdata <= bridge_read_data;
      end
    end
  end

  // response registers
  // rst_n stays low for two hclk edges after rst_ahb_n rises, and a master may start a transfer
  // in that time. The response registers therefore have no asynchronous reset. They answer such
  // a transfer with the two-cycle ERROR response, finish an ERROR that the reset cut in half, and
  // otherwise idle from the second edge in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= ~transfer;
      hresp <= transfer | window_error | (hresp & ~hreadyout);
    end else begin
      hreadyout <= (state_taken == IDLE) | (state_taken == ERROR_LAST);
      hresp <= (state_taken == ERROR_FIRST) | (state_taken == ERROR_LAST);
    end
  end

  // Address and write data have no reset, so an AHB reset in mid-request leaves them
  // stable for the core side. A request already seen there completes with them.
  always_ff @(posedge clk) begin
    if (address_phase && transfer) begin
      bridge_address <= haddr[15:2];
      bridge_write <= hwrite;
    end
    if (state == REQUEST && bridge_write) begin
      bridge_write_data <= hwdata;
    end
  end

endmodule
