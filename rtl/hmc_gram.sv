module hmc_gram #(
  parameter int TAPS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             acc_start,
  input  logic [31:0]      obs_gain,
  output logic             acc_done,
  output logic             acc_sat,

  output logic             cap_i_read,
  output logic [8:0]       cap_i_addr,
  input  logic [31:0]      cap_i_rdata,
  output logic             cap_q_read,
  output logic [8:0]       cap_q_addr,
  input  logic [31:0]      cap_q_rdata,
  output logic             cap_obs_read,
  output logic [8:0]       cap_obs_addr,
  input  logic [31:0]      cap_obs_rdata,

  output logic [3:0]       bank_rd_en,
  output logic [3:0][7:0]  bank_rd_addr,
  input  logic [3:0][31:0] bank_rd_data,
  output logic [3:0]       bank_wr_en,
  output logic [3:0][7:0]  bank_wr_addr,
  output logic [3:0][31:0] bank_wr_data
);

  localparam int N = 6 * TAPS;
  localparam int GRAM_ENTRIES = N * (N + 1) / 2;
  localparam int ENTRIES = GRAM_ENTRIES + 2 * N;
  localparam int SLOTS = (ENTRIES + 3) / 4;
  localparam int OPERANDS = N + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FIRST_SAMPLE = TAPS - 2;
  localparam int LAST_SAMPLE = 510;

  logic                  starting;
  logic                  basis_read;
  logic [8:0]            basis_address;
  logic                  basis_arrived;
  logic                  basis_shift;
  logic                  obs_read;
  logic [8:0]            obs_address;
  logic                  obs_arrived;
  logic                  obs_landed;
  logic                  prologue_last;
  logic                  more;
  logic                  fetch_basis;
  logic                  fetch_obs;

  logic [31:0]           basis_data_i;
  logic [31:0]           basis_data_q;
  logic [23:0]           obs_data;
  logic [7:0]            unused_sign;
  logic [31:0]           window_i [TAPS];
  logic [31:0]           window_q [TAPS];

  logic [5:0]            step;
  logic signed [15:0]    gain;
  logic signed [11:0]    observation;
  logic signed [11:0]    observation_other;
  logic signed [21:0]    product_high;
  logic signed [21:0]    product_low;
  logic signed [27:0]    product;
  logic signed [28:0]    sum;
  logic signed [11:0]    error_i;
  logic signed [11:0]    error_q;

  logic                  passing;
  logic                  first;
  logic [SLOT_BITS-1:0]  slot;
  logic [8:0]            sample;
  logic                  pass_end;
  logic                  finish_issue;
  logic                  finish_product;
  logic [3:0]            lane_sat;

  logic signed [11:0]    operand [OPERANDS];
  logic [SLOTS-1:0]      slot_hot;

  // capture reads for the next sample
  assign prologue_last = starting & basis_read & (basis_address == 9'(TAPS - 1));
  assign more = (sample != 9'(LAST_SAMPLE));
  assign fetch_basis = passing & more & (slot == SLOT_BITS'(SLOTS - 4));
  assign fetch_obs = passing & more & (slot == SLOT_BITS'(SLOTS - 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_read <= 1'b0;
      basis_address <= '0;
      obs_read <= 1'b0;
      obs_address <= '0;
    end else begin
      if (acc_start) begin
        basis_read <= 1'b1;
        basis_address <= '0;
      end else if (starting & basis_read & ~prologue_last) begin
        basis_address <= basis_address + 9'd1;
      end else if (fetch_basis) begin
        basis_read <= 1'b1;
        basis_address <= basis_address + 9'd1;
      end else begin
        basis_read <= 1'b0;
      end

      if (prologue_last) begin
        obs_read <= 1'b1;
        obs_address <= 9'(FIRST_SAMPLE);
      end else if (fetch_obs) begin
        obs_read <= 1'b1;
        obs_address <= obs_address + 9'd1;
      end else begin
        obs_read <= 1'b0;
      end
    end
  end

  assign cap_i_read = basis_read;
  assign cap_i_addr = basis_address;
  assign cap_q_read = basis_read;
  assign cap_q_addr = basis_address;
  assign cap_obs_read = obs_read;
  assign cap_obs_addr = obs_address;

  // read data is valid only after the falling edge, so nothing sits in front of these registers
  always_ff @(posedge clk) begin
    basis_data_i <= cap_i_rdata;
    basis_data_q <= cap_q_rdata;
    obs_data <= {cap_obs_rdata[27:16], cap_obs_rdata[11:0]};
  end

  // sign copies of the observation halves
  assign unused_sign = {cap_obs_rdata[31:28], cap_obs_rdata[15:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_arrived <= 1'b0;
      basis_shift <= 1'b0;
      obs_arrived <= 1'b0;
      obs_landed <= 1'b0;
    end else begin
      basis_arrived <= basis_read;
      basis_shift <= basis_arrived;
      obs_arrived <= obs_read;
      obs_landed <= obs_arrived;
    end
  end

  // basis window, delay d holds word n + 1 - d
  always_ff @(posedge clk) begin
    if (basis_shift) begin
      window_i[0] <= basis_data_i;
      window_q[0] <= basis_data_q;
      for (int d = 1; d < TAPS; d++) begin
        window_i[d] <= window_i[d-1];
        window_q[d] <= window_q[d-1];
      end
    end
  end

  // regressors
  for (genvar k = 0; k < 3; k++) begin : g_basis
    for (genvar d = 0; d < TAPS; d++) begin : g_delay
      assign operand[2 * (k * TAPS + d)] = basis_field(window_i[d], k);
      assign operand[2 * (k * TAPS + d) + 1] = basis_field(window_q[d], k);
    end
  end

  assign operand[N] = error_i;
  assign operand[N + 1] = error_q;

  // error, one multiplier over four steps
  // The product is registered as two halves and joined in the sum's stage, because the
  // full 16 x 12 multiply missed the cycle at the slow corner after placement.
  assign product = (28'(product_high) <<< 6) + 28'(product_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:0], obs_landed};
    end
  end

  always_ff @(posedge clk) begin
    gain <= (step[0] | step[2]) ? obs_gain[31:16] : obs_gain[15:0];

    if (obs_landed) begin
      observation <= obs_data[11:0];
      observation_other <= obs_data[23:12];
    end else if (step[0] | step[2]) begin
      observation <= observation_other;
      observation_other <= observation;
    end

    product_high <= gain * $signed(observation[11:6]);
    product_low <= gain * $signed({1'b0, observation[5:0]});

    if (step[1] | step[3]) begin
      sum <= 29'(product);
    end else if (step[2]) begin
      sum <= sum - 29'(product);
    end else if (step[4]) begin
      sum <= sum + 29'(product);
    end

    if (step[3]) begin
      error_i <= error_value(sum, window_i[1][11:0]);
    end
    if (step[5]) begin
      error_q <= error_value(sum, window_q[1][11:0]);
    end
  end

  // sample passes, each starting as its observation word lands
  assign pass_end = passing & (slot == SLOT_BITS'(SLOTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
      passing <= 1'b0;
      first <= 1'b0;
      slot <= '0;
      sample <= '0;
      finish_issue <= 1'b0;
      finish_product <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      if (acc_start) begin
        starting <= 1'b1;
      end else if (obs_arrived) begin
        starting <= 1'b0;
      end

      if (obs_arrived) begin
        passing <= 1'b1;
        first <= starting;
        slot <= '0;
        sample <= starting ? 9'(FIRST_SAMPLE) : sample + 9'd1;
      end else if (pass_end) begin
        passing <= 1'b0;
      end else if (passing) begin
        slot <= slot + 1'b1;
      end

      finish_issue <= pass_end & ~obs_arrived;
      finish_product <= finish_issue;
      acc_done <= finish_product;
    end
  end

  // slot decode shared by the operand selects
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_hot[s] = (slot == SLOT_BITS'(s));
  end

  // lanes, entry m on lane m mod 4 at word m div 4
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam bit LAST_SLOT_USED = (4 * (SLOTS - 1) + lane < ENTRIES);

    logic                valid;
    logic [OPERANDS-1:0] row_select;
    logic [OPERANDS-1:0] column_select;
    logic signed [11:0]  operand_a;
    logic signed [11:0]  operand_b;

    for (genvar p = 0; p < OPERANDS; p++) begin : g_operand
      localparam logic [SLOTS-1:0] ROW_SLOTS = schedule_slots(lane, p, 1'b0);
      localparam logic [SLOTS-1:0] COLUMN_SLOTS = schedule_slots(lane, p, 1'b1);
      assign row_select[p] = |(ROW_SLOTS & slot_hot);
      assign column_select[p] = |(COLUMN_SLOTS & slot_hot);
    end

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int p = 0; p < OPERANDS; p++) begin
        operand_a = operand_a | (operand[p] & {12{row_select[p]}});
        operand_b = operand_b | (operand[p] & {12{column_select[p]}});
      end
    end

    assign valid = passing & (LAST_SLOT_USED | (slot != SLOT_BITS'(SLOTS - 1)));

    hmc_mac_lane #(
      .WIDTH (12)
    ) u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .valid   (valid),
      .first   (first),
      .address (8'(slot)),
      .a       (operand_a),
      .b       (operand_b),
      .rd_en   (bank_rd_en[lane]),
      .rd_addr (bank_rd_addr[lane]),
      .rd_data (bank_rd_data[lane]),
      .wr_en   (bank_wr_en[lane]),
      .wr_addr (bank_wr_addr[lane]),
      .wr_data (bank_wr_data[lane]),
      .sat     (lane_sat[lane])
    );
  end

  assign acc_sat = |lane_sat;

  function automatic logic signed [11:0] basis_field(input logic [31:0] word, input int basis);
    case (basis)
      0: return word[11:0];
      1: return {{2{word[21]}}, word[21:12]};
      default: return {{2{word[31]}}, word[31:22]};
    endcase
  endfunction

  function automatic logic signed [11:0] error_value(input logic signed [28:0] value, input logic signed [11:0] x);
    logic signed [16:0] rounded;
    logic signed [16:0] difference;
    rounded = 17'((value + 29'sd4096) >>> 13);
    difference = rounded - 17'(x);
    if (difference > 17'sd2047) begin
      return 12'sd2047;
    end else if (difference < -17'sd2048) begin
      return -12'sd2048;
    end
    return difference[11:0];
  endfunction

  // gram entries by rows, then the cross entries (i, eI) and (i, eQ)
  function automatic int entry_row(input int entry);
    int count;
    int result;
    count = 0;
    result = (entry - GRAM_ENTRIES) / 2;
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        if (count == entry) begin
          result = i;
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic int entry_column(input int entry);
    int count;
    int result;
    count = 0;
    result = N + (entry - GRAM_ENTRIES) % 2;
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        if (count == entry) begin
          result = j;
        end
        count++;
      end
    end
    return result;
  endfunction

  // slots in which a lane takes operand p
  function automatic logic [SLOTS-1:0] schedule_slots(input int lane, input int p, input bit column);
    logic [SLOTS-1:0] slots;
    int entry;
    slots = '0;
    for (int s = 0; s < SLOTS; s++) begin
      entry = 4 * s + lane;
      if (entry < ENTRIES) begin
        slots[s] = column ? (entry_column(entry) == p) : (entry_row(entry) == p);
      end
    end
    return slots;
  endfunction

endmodule
