module hmc_tap_update #(
  parameter int TAPS = 3,
  localparam int NT = 12 * TAPS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       step,
  input  logic             delta_valid,
  input  logic [5:0]       delta_index,
  input  logic [31:0]      delta_value,

  input  logic             tap_load,
  input  logic             tap_clear,
  input  logic             acc_write,
  input  logic [5:0]       acc_write_index,
  input  logic [15:0]      acc_write_data,

  output logic             tap_request,
  output logic             update_done,
  output logic [8*NT-1:0]  tap_new,
  output logic [16*NT-1:0] tap_acc
);

  localparam logic [5:0] FIRST_OTHER = 6'(4 * TAPS);
  localparam logic [3:0] LAST_GROUP = 4'(3 * TAPS - 1);
  localparam int INDEX_BITS = $clog2(NT);

  logic [15:0] acc [NT];

  // group staging: a and b wait for e and c, then hold the tails t+3 and t+2
  logic [1:0]  position;
  logic [3:0]  group;
  logic        basis_x;
  logic [31:0] hold_a;
  logic [31:0] hold_b;
  logic [31:0] pair_left;
  logic [31:0] pair_right;
  logic        pair_carry;
  logic [31:0] pair_half;
  logic [1:0]  tail_count;
  logic [3:0]  tail_group;
  logic        tail_basis_x;
  logic        tail_last;

  logic        emit_valid;
  logic [5:0]  emit_index;
  logic [31:0] emit_value;
  logic        emit_plus_one;
  logic        emit_basis_x;
  logic        emit_last;

  assign position = delta_index[1:0];
  assign group = delta_index[5:2];
  assign basis_x = (delta_index < FIRST_OTHER);

  // floor((a - e) / 2) at position 3, floor((b + c) / 2) at position 2, as halves plus the low carry
  assign pair_left = (position == 2'd3) ? hold_a : hold_b;
  assign pair_right = (position == 2'd3) ? ~delta_value : delta_value;
  assign pair_carry = (position == 2'd3) ? (pair_left[0] | pair_right[0]) : (pair_left[0] & pair_right[0]);
  assign pair_half = {pair_left[31], pair_left[31:1]} + {pair_right[31], pair_right[31:1]} + 32'(pair_carry);

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      case (position)
        2'd0: hold_a <= delta_value;
        2'd1: hold_b <= delta_value;
        2'd2: hold_b <= basis_x ? pair_half : delta_value;
        default: hold_a <= basis_x ? ~pair_half : delta_value;
      endcase
    end
  end

  // e' = -a' is kept as ~a' and emitted with a carry-in of one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
      tail_group <= '0;
      tail_basis_x <= 1'b0;
      tail_last <= 1'b0;
      emit_valid <= 1'b0;
      emit_index <= '0;
      emit_plus_one <= 1'b0;
      emit_basis_x <= 1'b0;
      emit_last <= 1'b0;
    end else begin
      emit_valid <= 1'b0;
      emit_plus_one <= 1'b0;
      emit_last <= 1'b0;
      if (tail_count != 2'd0) begin
        tail_count <= tail_count - 2'd1;
      end
      if (tail_count == 2'd2) begin
        emit_valid <= 1'b1;
        emit_index <= {tail_group, 2'd3};
        emit_plus_one <= tail_basis_x;
        emit_basis_x <= tail_basis_x;
      end else if (tail_count == 2'd1) begin
        emit_valid <= 1'b1;
        emit_index <= {tail_group, 2'd2};
        emit_basis_x <= tail_basis_x;
        emit_last <= tail_last;
      end else if (delta_valid & position[1]) begin
        emit_valid <= 1'b1;
        emit_index <= {group, 1'b0, ~position[0]};
        emit_basis_x <= basis_x;
      end
      if (delta_valid & (position == 2'd3)) begin
        tail_count <= 2'd2;
        tail_group <= group;
        tail_basis_x <= basis_x;
        tail_last <= (group == LAST_GROUP);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_count == 2'd2) begin
      emit_value <= hold_a;
    end else if (tail_count == 2'd1) begin
      emit_value <= hold_b;
    end else if (basis_x) begin
      emit_value <= pair_half;
    end else begin
      emit_value <= (position == 2'd3) ? hold_a : hold_b;
    end
  end

  // round(v, s) = (floor(v / 2^(s-1)) + 1) >>> 1, with s - 1 = 2 or 5, plus STEP
  logic [3:0]  shift_less;
  logic [31:0] shifted;
  logic [11:0] low_mask;
  logic        carry_one;
  logic        clamp_high;
  logic        clamp_low;

  assign shift_less = (emit_basis_x ? 4'd2 : 4'd5) + {1'b0, step};
  assign shifted = $signed(emit_value) >>> shift_less;
  assign clamp_high = ~shifted[31] & (shifted[30:18] != '0);
  assign clamp_low = shifted[31] & (shifted[30:18] != '1);

  // a carry-in of one reaches the shifted value when the bits shifted out are all ones
  for (genvar i = 0; i < 12; i++) begin : g_low_mask
    assign low_mask[i] = emit_value[i] | (4'(i) >= shift_less);
  end
  assign carry_one = emit_plus_one & (&low_mask);

  logic        scaled_valid;
  logic [5:0]  scaled_index;
  logic        scaled_last;
  logic [18:0] scaled;
  logic        scaled_carry;

  always_ff @(posedge clk) begin
    scaled_index <= emit_index;
    scaled_carry <= carry_one;
    if (clamp_high) begin
      scaled <= 19'h3_FFFF;
    end else if (clamp_low) begin
      scaled <= 19'h4_0000;
    end else begin
      scaled <= shifted[18:0];
    end
  end

  logic [18:0] step_half;
  logic [15:0] change;
  logic        applied_valid;
  logic [5:0]  applied_index;
  logic        applied_last;
  logic [15:0] applied_change;
  logic [15:0] applied_acc;

  assign step_half = {scaled[18], scaled[18:1]} + 19'(scaled_carry | scaled[0]);
  assign change = (step_half[18:15] == 4'b0000) | (step_half[18:15] == 4'b1111) ? step_half[15:0] :
                  {step_half[18], {15{~step_half[18]}}};

  always_ff @(posedge clk) begin
    applied_index <= scaled_index;
    applied_change <= change;
    applied_acc <= acc[scaled_index[INDEX_BITS-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_last <= 1'b0;
      applied_valid <= 1'b0;
      applied_last <= 1'b0;
      update_done <= 1'b0;
      tap_request <= 1'b0;
    end else begin
      scaled_valid <= emit_valid;
      scaled_last <= emit_valid & emit_last;
      applied_valid <= scaled_valid;
      applied_last <= scaled_valid & scaled_last;
      update_done <= applied_last;
      if (applied_last) begin
        tap_request <= 1'b1;
      end else if (tap_load) begin
        tap_request <= 1'b0;
      end
    end
  end

  // accumulators: clear, firmware write, update
  logic [16:0] total;
  logic [15:0] updated;
  logic        write_any;
  logic [5:0]  write_index;
  logic [15:0] write_value;

  assign total = {applied_acc[15], applied_acc} + {applied_change[15], applied_change};
  assign updated = (total[16] == total[15]) ? total[15:0] : {total[16], {15{~total[16]}}};
  assign write_any = acc_write | applied_valid;
  assign write_index = acc_write ? acc_write_index : applied_index;
  assign write_value = acc_write ? acc_write_data : updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < NT; t++) begin
        acc[t] <= '0;
      end
    end else begin
      for (int t = 0; t < NT; t++) begin
        if (tap_clear) begin
          acc[t] <= '0;
        end else if (write_any & (write_index == 6'(t))) begin
          acc[t] <= write_value;
        end
      end
    end
  end

  // tap = sat8(round(acc, 8))
  for (genvar t = 0; t < NT; t++) begin : g_tap
    logic [8:0] rounded;
    assign rounded = {acc[t][15], acc[t][15:8]} + {8'd0, acc[t][7]};
    assign tap_new[8 * t +: 8] = (rounded[8] == rounded[7]) ? rounded[7:0] : 8'h7F;
    assign tap_acc[16 * t +: 16] = acc[t];
  end

endmodule
