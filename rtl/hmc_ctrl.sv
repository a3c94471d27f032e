module hmc_ctrl #(
  parameter int TAPS = 3,
  localparam int NT = 12 * TAPS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tx_in_rx_slot,
  input  logic             tx_in_trigger,
  output logic             tx_in_ready,

  output logic             tx_enable,
  output logic             cap_enable,
  output logic             acc_enable,
  output logic             sol_enable,

  input  logic             bridge_request,
  input  logic [13:0]      bridge_address,
  input  logic             bridge_write,
  input  logic [31:0]      bridge_write_data,
  output logic             bridge_acknowledge,
  output logic             bridge_error,
  output logic [31:0]      bridge_read_data,
  output logic             irq,

  input  logic [8*NT-1:0]  taps,
  input  logic [16*NT-1:0] tap_acc,
  input  logic             tap_request,
  output logic             tap_load,
  output logic             tap_clear,
  output logic             acc_write,
  output logic [5:0]       acc_write_index,
  output logic [15:0]      acc_write_data,

  output logic             arm,
  output logic             run_start,
  input  logic             capture_done,
  input  logic             capture_fail,
  input  logic             slip,
  input  logic [4:0]       fifo_fill,
  output logic             acc_start,
  input  logic             acc_done,
  input  logic             acc_sat,
  output logic             solve_start,
  input  logic             solve_done,
  input  logic             solve_fail,
  input  logic             delta_valid,
  input  logic             update_done,

  output logic [9:0]       align,
  output logic [2:0]       step,
  output logic [31:0]      diag_load,
  output logic [31:0]      obs_gain,
  output logic [15:0]      pivot_min,

  output logic             select_capture,
  output logic             select_accumulate,
  output logic             select_solver,
  output logic [2:0]       firmware_capture_read,
  output logic [3:0]       firmware_bank_read,
  output logic [8:0]       firmware_address,
  input  logic [2:0][31:0] cap_rdata,
  input  logic [3:0][31:0] bank_rd_data
);

  localparam int DRAIN = 8 + TAPS;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);
  localparam logic [31:0] IDENTITY = 32'h484D_4301;

  // register word addresses
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_ALIGN = 4'd3;
  localparam logic [3:0] REG_STEP = 4'd4;
  localparam logic [3:0] REG_DIAG_LOAD = 4'd5;
  localparam logic [3:0] REG_OBS_GAIN = 4'd6;
  localparam logic [3:0] REG_PIVOT_MIN = 4'd7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd8;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd9;
  localparam logic [3:0] REG_MISSED = 4'd10;

  typedef enum logic [1:0] {
    OPEN,
    CLOSING,
    CLOSED,
    OPENING
  } tx_state_t;

  // west control inputs
  logic rx_slot;
  logic trigger_port;

  // transmit gate
  tx_state_t               tx_state;
  tx_state_t               tx_state_next;
  logic [DRAIN_BITS-1:0]   drain_count;

  // register file
  logic        tx_open;
  logic        acc_only;
  logic        acc_only_run;
  logic        done;
  logic        missed;
  logic        slipped;
  logic        saturated;
  logic        solve_failed;
  logic        capture_failed;
  logic [6:1]  irq_enable;
  logic [15:0] missed_count;
  logic [6:1]  status_flags;
  logic [31:0] status_word;
  logic [2:0]  phase_code;

  // run phases, one-hot, idle when none is set
  logic phase_capture;
  logic phase_accumulate;
  logic phase_solve;
  logic phase_update;
  logic phase_idle;
  logic phase_capture_next;
  logic phase_accumulate_next;
  logic phase_solve_next;
  logic phase_update_next;

  // trigger
  logic trigger_command;
  logic trigger_allowed;
  logic trigger_pending;
  logic trigger_taken;
  logic trigger_missed;
  logic engine_busy;

  // run events
  logic capture_end;
  logic accumulate_end;
  logic solve_end;
  logic stream_start;
  logic update_end;
  logic run_end;
  logic accumulate_stop;

  // taps
  logic       tap_load_next;
  logic       command_clear;
  logic       command_load;

  // bridge, core side
  logic        request_seen;
  logic        access;
  logic        access_write;
  logic        access_read;
  logic [13:0] word;
  logic [31:0] write_data;
  logic        is_register;
  logic        is_tap;
  logic        is_tap_acc;
  logic        is_capture;
  logic        is_bank;
  logic [3:0]  register_index;
  logic [5:0]  tap_index;
  logic        protected_write;
  logic        write_error;
  logic        read_error;
  logic        write_ok;
  logic        memory_read;
  logic [31:0] register_value;
  logic [7:0]  tap_value;
  logic [15:0] tap_acc_value;
  logic        write_ctrl;
  logic        write_status;
  logic        write_missed;

  // firmware memory reads
  logic [6:0]       read_target;
  logic [2:0]       read_stage;
  logic             read_busy;
  logic             read_clk;
  logic [2:0][31:0] cap_word;
  logic [3:0][31:0] bank_word;
  logic [31:0]      memory_value;

  // west pin registers, free-running so they stay live with the gate closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_slot <= 1'b0;
      trigger_port <= 1'b0;
    end else begin
      rx_slot <= tx_in_rx_slot;
      trigger_port <= tx_in_trigger;
    end
  end

  // transmit gate state
  always_comb begin
    tx_state_next = tx_state;
    case (tx_state)
      OPEN: begin
        if (rx_slot) begin
          tx_state_next = CLOSING;
        end
      end
      CLOSING: begin
        if (!rx_slot) begin
          tx_state_next = OPEN;
        end else if (drain_count == DRAIN_BITS'(DRAIN)) begin
          tx_state_next = CLOSED;
        end
      end
      CLOSED: begin
        if (!rx_slot) begin
          tx_state_next = OPENING;
        end
      end
      default: begin
        tx_state_next = OPEN;
      end
    endcase
  end

  // The drain count starts at the edge that leaves OPEN. Ready is low in CLOSING, so
  // that edge carries the last sample the pipeline can hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= CLOSED;
      drain_count <= '0;
      tx_in_ready <= 1'b0;
    end else begin
      tx_state <= tx_state_next;
      tx_in_ready <= (tx_state_next == OPEN);
      if (tx_state != CLOSING) begin
        drain_count <= DRAIN_BITS'(1);
      end else begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  // core side of the bridge
  hmc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request_seen)
  );

  assign word = bridge_address;
  assign write_data = bridge_write_data;
  assign read_busy = |read_stage;
  assign access = request_seen & ~bridge_acknowledge & ~read_busy;
  assign access_write = access & bridge_write;
  assign access_read = access & ~bridge_write;

  // address decode
  assign register_index = word[3:0];
  assign tap_index = word[5:0];
  assign is_register = (word[13:4] == '0) & (register_index <= REG_MISSED);
  assign is_tap = (word[13:6] == 8'd1) & (tap_index < 6'(NT));
  assign is_tap_acc = (word[13:6] == 8'd2) & (tap_index < 6'(NT));
  assign is_capture = (word[13:11] == 3'b010) & (word[10:9] != 2'b11);
  assign is_bank = (word[13:10] == 4'b0110);

  // trigger
  assign phase_idle = ~(phase_capture | phase_accumulate | phase_solve | phase_update);
  assign trigger_pending = trigger_port | trigger_command;
  assign trigger_taken = trigger_pending & trigger_allowed;
  assign trigger_missed = trigger_pending & ~trigger_allowed;
  assign engine_busy = ~phase_idle | trigger_taken;

  // write checks
  always_comb begin
    protected_write = 1'b0;
    write_error = 1'b1;
    if (is_register) begin
      case (register_index)
        REG_CTRL: begin
          write_error = 1'b0;
          protected_write = write_data[4] | write_data[5];
        end
        REG_ALIGN, REG_STEP, REG_DIAG_LOAD, REG_OBS_GAIN, REG_PIVOT_MIN: begin
          write_error = 1'b0;
          protected_write = 1'b1;
        end
        REG_STATUS, REG_IRQ_ENABLE, REG_MISSED: begin
          write_error = 1'b0;
        end
        default: begin
          write_error = 1'b1;
        end
      endcase
    end else if (is_tap_acc) begin
      write_error = 1'b0;
      protected_write = 1'b1;
    end
    if (protected_write & engine_busy) begin
      write_error = 1'b1;
    end
  end

  assign write_ok = access_write & ~write_error;
  assign write_ctrl = write_ok & is_register & (register_index == REG_CTRL);
  assign write_status = write_ok & is_register & (register_index == REG_STATUS);
  assign write_missed = write_ok & is_register & (register_index == REG_MISSED);
  assign command_clear = write_ctrl & write_data[4];
  assign command_load = write_ctrl & write_data[5];

  // read checks, engine first for the memories
  assign read_error = ~(is_register | is_tap | is_tap_acc | is_capture | is_bank) |
                      ((is_capture | is_bank) & engine_busy);
  assign memory_read = access_read & (is_capture | is_bank) & ~engine_busy;

  // memory owners
  assign select_capture = phase_capture;
  assign select_accumulate = phase_accumulate;

  // run sequencing
  assign capture_end = phase_capture & capture_done;
  assign accumulate_end = phase_accumulate & acc_done;
  assign solve_end = phase_solve & solve_done;
  assign stream_start = phase_solve & delta_valid;
  assign update_end = phase_update & update_done;
  assign accumulate_stop = acc_only_run | acc_sat;
  assign run_end = (capture_end & capture_fail) | (accumulate_end & accumulate_stop) |
                   (solve_end & solve_fail) | update_end;

  always_comb begin
    phase_capture_next = phase_capture;
    phase_accumulate_next = phase_accumulate;
    phase_solve_next = phase_solve;
    phase_update_next = phase_update;
    if (trigger_taken) begin
      phase_capture_next = 1'b1;
    end
    if (capture_end) begin
      phase_capture_next = 1'b0;
      phase_accumulate_next = ~capture_fail;
    end
    if (accumulate_end) begin
      phase_accumulate_next = 1'b0;
      phase_solve_next = ~accumulate_stop;
    end
    // the update starts with the first streamed delta, which comes before solve_done
    if (stream_start | solve_end) begin
      phase_solve_next = 1'b0;
      phase_update_next = ~solve_end | ~solve_fail;
    end
    if (update_end) begin
      phase_update_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_capture <= 1'b0;
      phase_accumulate <= 1'b0;
      phase_solve <= 1'b0;
      phase_update <= 1'b0;
      select_solver <= 1'b0;
      trigger_command <= 1'b0;
      trigger_allowed <= 1'b0;
      acc_only_run <= 1'b0;
      run_start <= 1'b0;
      acc_start <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      phase_capture <= phase_capture_next;
      phase_accumulate <= phase_accumulate_next;
      phase_solve <= phase_solve_next;
      phase_update <= phase_update_next;
      select_solver <= phase_solve_next | phase_update_next;
      trigger_command <= write_ctrl & write_data[1];
      // The conditions are sampled at the edge that registers the trigger, so an ARM
      // written together with TRIGGER does not arm that trigger.
      trigger_allowed <= phase_idle & ~trigger_taken & arm & (tx_state == OPEN);
      if (trigger_taken) begin
        acc_only_run <= acc_only;
      end
      run_start <= trigger_taken;
      acc_start <= capture_end & ~capture_fail;
      solve_start <= accumulate_end & ~accumulate_stop;
    end
  end

  // control and configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      tx_open <= 1'b0;
      acc_only <= 1'b0;
      align <= 10'd64;
      step <= 3'd1;
      diag_load <= '0;
      obs_gain <= 32'h0000_2000;
      pivot_min <= 16'd16;
      irq_enable <= '0;
    end else begin
      if (write_ctrl) begin
        arm <= write_data[0];
        tx_open <= write_data[2];
        acc_only <= write_data[3];
      end else if (trigger_taken) begin
        arm <= 1'b0;
      end
      if (write_ok & is_register) begin
        case (register_index)
          REG_ALIGN: align <= write_data[9:0];
          REG_STEP: step <= write_data[2:0];
          REG_DIAG_LOAD: diag_load <= write_data;
          REG_OBS_GAIN: obs_gain <= write_data;
          REG_PIVOT_MIN: pivot_min <= write_data[15:0];
          REG_IRQ_ENABLE: irq_enable <= write_data[6:1];
          default: ;
        endcase
      end
    end
  end

  // status, a setting event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      missed <= 1'b0;
      slipped <= 1'b0;
      saturated <= 1'b0;
      solve_failed <= 1'b0;
      capture_failed <= 1'b0;
      missed_count <= '0;
      irq <= 1'b0;
    end else begin
      done <= (done & ~(write_status & write_data[1])) | run_end;
      missed <= (missed & ~(write_status & write_data[2])) | trigger_missed;
      slipped <= (slipped & ~(write_status & write_data[3])) | (capture_end & slip);
      saturated <= (saturated & ~(write_status & write_data[4])) | (accumulate_end & acc_sat);
      solve_failed <= (solve_failed & ~(write_status & write_data[5])) |
                      (accumulate_end & acc_sat & ~acc_only_run) | (solve_end & solve_fail);
      capture_failed <= (capture_failed & ~(write_status & write_data[6])) | (capture_end & capture_fail);
      if (write_missed) begin
        missed_count <= {15'd0, trigger_missed};
      end else if (trigger_missed && missed_count != 16'hFFFF) begin
        missed_count <= missed_count + 16'd1;
      end
      irq <= |(status_flags & irq_enable);
    end
  end

  assign status_flags = {capture_failed, solve_failed, saturated, slipped, missed, done};
  assign phase_code = phase_capture ? 3'd1 :
                      phase_accumulate ? 3'd2 :
                      phase_solve ? 3'd3 :
                      phase_update ? 3'd4 : 3'd0;
  assign status_word = {11'd0, fifo_fill, 5'd0, phase_code, (tx_state != CLOSED), status_flags, ~phase_idle};

  // tap loads after an update, a TAP_LOAD or a clear
  assign tap_load_next = (tap_request & ~tap_load) | command_load | tap_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_load <= 1'b0;
      tap_clear <= 1'b0;
      acc_write <= 1'b0;
      acc_write_index <= '0;
      acc_write_data <= '0;
    end else begin
      tap_load <= tap_load_next;
      tap_clear <= command_clear;
      acc_write <= write_ok & is_tap_acc;
      if (write_ok & is_tap_acc) begin
        acc_write_index <= tap_index;
        acc_write_data <= write_data[15:0];
      end
    end
  end

  // region gate enables, each set one edge ahead of the first edge its users need
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_enable <= 1'b0;
      cap_enable <= 1'b0;
      acc_enable <= 1'b0;
      sol_enable <= 1'b0;
    end else begin
      tx_enable <= (tx_state_next != CLOSED) | tx_open | tap_load_next;
      // CAP takes one more edge after a disarm so the capture unit drops its FIFO request
      cap_enable <= arm | (write_ctrl & write_data[0]) | phase_capture_next | phase_accumulate_next |
                    (memory_read & is_capture);
      acc_enable <= phase_accumulate_next | phase_solve_next | phase_update_next | (memory_read & is_bank);
      sol_enable <= phase_solve_next | phase_update_next | tap_request | tap_load_next | command_clear |
                    (write_ok & is_tap_acc);
    end
  end

  // firmware memory reads, issue to response in three edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_target <= '0;
      firmware_capture_read <= '0;
      firmware_bank_read <= '0;
      firmware_address <= '0;
    end else begin
      read_stage <= {read_stage[1:0], memory_read};
      firmware_capture_read <= '0;
      firmware_bank_read <= '0;
      if (memory_read) begin
        if (is_capture) begin
          read_target <= {4'd0, 3'(1 << word[10:9])};
          firmware_capture_read <= 3'(1 << word[10:9]);
          firmware_address <= word[8:0];
        end else begin
          read_target <= {4'(1 << word[9:8]), 3'd0};
          firmware_bank_read <= 4'(1 << word[9:8]);
          firmware_address <= {1'b0, word[7:0]};
        end
      end
    end
  end

  // The macros take the read at the edge that sets read_stage[1], so read_stage[1] opens the
  // gate for the next edge alone, the one that loads their data.
  hmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // macro data arrives after the falling edge, so nothing sits in front of these registers
  always_ff @(posedge read_clk) begin
    cap_word <= cap_rdata;
    bank_word <= bank_rd_data;
  end

  always_comb begin
    memory_value = '0;
    for (int m = 0; m < 3; m++) begin
      memory_value = memory_value | (cap_word[m] & {32{read_target[m]}});
    end
    for (int b = 0; b < 4; b++) begin
      memory_value = memory_value | (bank_word[b] & {32{read_target[3 + b]}});
    end
  end

  // register read
  assign tap_value = taps[8 * tap_index +: 8];
  assign tap_acc_value = tap_acc[16 * tap_index +: 16];

  always_comb begin
    register_value = '0;
    if (is_tap) begin
      register_value = {{24{tap_value[7]}}, tap_value};
    end else if (is_tap_acc) begin
      register_value = {{16{tap_acc_value[15]}}, tap_acc_value};
    end else begin
      case (register_index)
        REG_ID: register_value = IDENTITY;
        REG_CTRL: register_value = {28'd0, acc_only, tx_open, 1'b0, arm};
        REG_STATUS: register_value = status_word;
        REG_ALIGN: register_value = {22'd0, align};
        REG_STEP: register_value = {29'd0, step};
        REG_DIAG_LOAD: register_value = diag_load;
        REG_OBS_GAIN: register_value = obs_gain;
        REG_PIVOT_MIN: register_value = {16'd0, pivot_min};
        REG_IRQ_ENABLE: register_value = {25'd0, irq_enable, 1'b0};
        REG_IRQ_STATUS: register_value = {25'd0, status_flags & irq_enable, 1'b0};
        REG_MISSED: register_value = {16'd0, missed_count};
        default: register_value = '0;
      endcase
    end
  end

  // response, held while the acknowledge is up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
      bridge_error <= 1'b0;
      bridge_read_data <= '0;
    end else begin
      if (bridge_acknowledge) begin
        bridge_acknowledge <= request_seen;
      end else if (read_stage[2]) begin
        bridge_acknowledge <= 1'b1;
        bridge_error <= 1'b0;
        bridge_read_data <= memory_value;
      end else if (access_write) begin
        bridge_acknowledge <= 1'b1;
        bridge_error <= write_error;
      end else if (access_read & ~memory_read) begin
        bridge_acknowledge <= 1'b1;
        bridge_error <= read_error;
        bridge_read_data <= register_value;
      end
    end
  end

endmodule
