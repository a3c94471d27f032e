module hmc_solver #(
  parameter int TAPS = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             solve_start,
  input  logic             acc_sat,
  input  logic [31:0]      diag_load,
  input  logic [15:0]      pivot_min,
  output logic             solve_done,
  output logic             solve_fail,

  output logic [3:0]       rd_en,
  output logic [3:0][7:0]  rd_addr,
  input  logic [3:0][31:0] rd_data,
  output logic [3:0]       wr_en,
  output logic [3:0][7:0]  wr_addr,
  output logic [3:0][31:0] wr_data,

  output logic             delta_valid,
  output logic [5:0]       delta_index,
  output logic [31:0]      delta_value
);

  localparam int N = 6 * TAPS;
  localparam int NT = 12 * TAPS;
  localparam int NG = N * (N + 1) / 2;

  localparam logic [4:0] LAST_INDEX = 5'(N - 1);
  localparam logic [4:0] FIRST_STEP = 5'(N - 1);
  localparam logic [5:0] LAST_DELTA = 6'(NT - 1);
  localparam logic [8:0] CROSS_BASE = 9'(NG);
  localparam logic [8:0] LAST_DIAGONAL = 9'(NG - 1);
  localparam logic [8:0] SIZE = 9'(N);
  localparam logic [31:0] ONE = 32'h0010_0000;

  // scratch words, present in all four banks
  localparam logic [2:0] VECTOR_BASE = 3'b100;
  localparam logic [2:0] PIVOT_BASE = 3'b101;

  // sign-extension constant of the high Booth half, bits 63:16 of the product
  localparam logic [47:0] SIGN_FIX = 48'hAAAA_AAAB_0000;

  typedef enum logic [3:0] {
    IDLE,
    DIAGONAL,
    SCALE,
    PIVOT,
    ELIMINATE,
    FORWARD,
    BACKWARD,
    STREAM,
    FINISH
  } phase_t;

  typedef struct packed {
    logic first;
    logic negate;
    logic last;
    logic pivot;
    logic diagonal;
  } tag_t;

  typedef struct packed {
    logic [1:0] bank;
    logic       constant;
    logic       pivot;
  } route_t;

  phase_t phase;
  phase_t phase_next;

  logic        issuing;
  logic        issue_fire;
  logic [5:0]  item;
  logic [5:0]  item_final;
  logic [5:0]  event_count;
  logic [4:0]  column;
  logic [4:0]  row;
  logic        side;
  logic [8:0]  diagonal_entry;
  logic [8:0]  row_entry;
  logic [8:0]  walk_entry;
  logic [4:0]  walk_step;
  logic [4:0]  walk_index;
  logic        walk_along_row;
  logic        pivot_low;
  logic        quotient_pending;
  logic        final_division;
  logic        again_pending;
  logic [7:0]  again_word;
  logic [8:0]  division_entry;

  logic        dot_start;
  logic [4:0]  column_next;
  logic [4:0]  row_next;
  logic        side_next;
  logic [8:0]  diagonal_next;
  logic [8:0]  row_entry_next;
  logic        fail_now;
  logic        divisor_load;
  logic        division_start;
  logic [8:0]  division_entry_next;
  logic        write_go;
  logic        write_all;
  logic        write_quotient;
  logic        write_again;
  logic [8:0]  write_entry;
  logic [7:0]  write_word;

  logic [8:0]  cross_entry;
  logic [8:0]  stream_entry;

  logic        item_a_read;
  logic [8:0]  item_a_entry;
  logic        item_a_scratch;
  logic [7:0]  item_scratch_word;
  logic        item_b_read;
  logic [7:0]  item_b_word;
  logic        item_b_pivot;
  logic        item_advance;
  tag_t        item_tag;
  logic [1:0]  item_a_bank;
  logic [7:0]  item_a_word;
  logic [1:0]  item_b_bank;

  tag_t        issue_tag;
  route_t      issue_route;
  tag_t        fetch_tag;
  route_t      fetch_route;
  tag_t        read_tag;
  route_t      read_route;
  logic [3:0][31:0] read_data;

  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;
  logic [31:0] operand_a;
  logic [15:0] booth_single;
  logic [15:0] booth_double;
  logic [15:0] booth_negative;
  tag_t        operand_tag;

  logic [47:0] low_sum;
  logic [47:0] low_carry;
  logic [47:0] high_sum;
  logic [47:0] high_carry;
  tag_t        partial_tag;

  logic [39:0] merge_sum;
  logic [39:0] merge_carry;
  logic [3:0]  merge_middle;
  logic        merge_carry_in;
  logic        merge_sticky;
  tag_t        merge_tag;

  logic [47:0] term;
  logic        term_carry;
  logic        term_sticky;
  logic        term_first;
  logic        term_last;
  logic        term_pivot;

  logic [47:0] acc;
  logic        acc_sticky;
  logic        acc_last;
  logic        acc_pivot;

  logic [31:0] result;
  logic        result_event;
  logic        result_low;

  logic        divider_busy;
  logic        divider_done;
  logic [4:0]  divider_count;
  logic [30:0] divider_remainder;
  logic [31:0] divider_shift;
  logic [30:0] divisor;
  logic        divider_sign;
  logic [31:0] quotient;
  logic        quotient_overflow;

  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y,
                                           input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
    return {carry, sum};
  endfunction

  // addresses of the right-hand side and of the tap-ordered solution
  assign cross_entry = CROSS_BASE + 9'({row, side});
  assign stream_entry = CROSS_BASE + 9'({item[5:2], item[0], item[1]});

  // item sequence of the current dot product
  always_comb begin
    item_a_read = 1'b1;
    item_a_entry = walk_entry;
    item_a_scratch = 1'b0;
    item_scratch_word = {PIVOT_BASE, row};
    item_b_read = 1'b0;
    item_b_word = {VECTOR_BASE, walk_index};
    item_b_pivot = 1'b0;
    item_advance = 1'b0;
    item_tag = '0;
    item_final = '0;
    case (phase)
      DIAGONAL: begin
        item_final = 6'd1;
        item_a_entry = diagonal_entry;
        item_a_read = (item == 6'd0);
        item_tag.first = (item == 6'd0);
        item_tag.last = (item == 6'd1);
        item_tag.diagonal = (item == 6'd1);
      end
      SCALE: begin
        item_final = 6'(column) - 6'd1;
        item_b_read = 1'b1;
        item_b_word = {PIVOT_BASE, walk_index};
        item_advance = 1'b1;
        item_tag.first = 1'b1;
        item_tag.last = 1'b1;
      end
      PIVOT: begin
        item_final = 6'(column) + 6'd1;
        if (item == 6'd0) begin
          item_a_entry = diagonal_entry;
          item_tag.first = 1'b1;
          item_tag.last = (column == 5'd0);
        end else if (item == item_final) begin
          // The last item subtracts floor(PIVOT_MIN G[j][j] / 2^16) from the unsaturated sum, so a pivot
          // below its bound ends negative, or zero with nonzero low product bits.
          item_a_entry = diagonal_entry;
          item_b_pivot = 1'b1;
          item_tag.negate = 1'b1;
          item_tag.last = 1'b1;
          item_tag.pivot = 1'b1;
        end else begin
          item_b_read = 1'b1;
          item_advance = 1'b1;
          item_tag.negate = 1'b1;
          item_tag.last = (item == 6'(column));
        end
      end
      ELIMINATE: begin
        item_final = 6'(column);
        if (item == 6'd0) begin
          item_a_entry = row_entry;
          item_tag.first = 1'b1;
          item_tag.last = (column == 5'd0);
        end else begin
          item_b_read = 1'b1;
          item_advance = 1'b1;
          item_tag.negate = 1'b1;
          item_tag.last = (item == item_final);
        end
      end
      FORWARD: begin
        item_final = 6'(row) + 6'd1;
        if (item == 6'd0) begin
          item_a_scratch = 1'b1;
          item_tag.first = 1'b1;
          item_tag.last = 1'b1;
        end else if (item == 6'd1) begin
          item_a_entry = cross_entry;
          item_tag.first = 1'b1;
          item_tag.last = (row == 5'd0);
        end else begin
          item_b_read = 1'b1;
          item_advance = 1'b1;
          item_tag.negate = 1'b1;
          item_tag.last = (item == item_final);
        end
      end
      BACKWARD: begin
        item_final = 6'(LAST_INDEX - row);
        if (item == 6'd0) begin
          item_a_entry = cross_entry;
          item_tag.first = 1'b1;
          item_tag.last = (row == LAST_INDEX);
        end else begin
          item_b_read = 1'b1;
          item_advance = 1'b1;
          item_tag.negate = 1'b1;
          item_tag.last = (item == item_final);
        end
      end
      STREAM: begin
        item_final = LAST_DELTA;
        item_a_entry = stream_entry;
        item_tag.first = 1'b1;
        item_tag.last = 1'b1;
      end
      default: begin
        item_a_read = 1'b0;
      end
    endcase
  end

  assign issue_fire = issuing & ~again_pending;
  assign item_a_bank = item_a_scratch ? 2'd0 : item_a_entry[1:0];
  assign item_a_word = item_a_scratch ? item_scratch_word : {1'b0, item_a_entry[8:2]};
  assign item_b_bank = item_a_bank + 2'd1;

  // phase sequencing
  always_comb begin
    phase_next = phase;
    dot_start = 1'b0;
    column_next = column;
    row_next = row;
    side_next = side;
    diagonal_next = diagonal_entry;
    row_entry_next = row_entry;
    fail_now = 1'b0;
    divisor_load = 1'b0;
    division_start = 1'b0;
    division_entry_next = division_entry;
    write_go = 1'b0;
    write_all = 1'b0;
    write_quotient = 1'b0;
    write_again = 1'b0;
    write_entry = diagonal_entry;
    write_word = {VECTOR_BASE, row};
    case (phase)
      IDLE: begin
        if (solve_start) begin
          column_next = '0;
          diagonal_next = '0;
          if (acc_sat) begin
            fail_now = 1'b1;
          end else begin
            phase_next = DIAGONAL;
            dot_start = 1'b1;
          end
        end
      end

      // G[j][j] plus the diagonal load, saturated, back into its slot
      DIAGONAL: begin
        if (result_event) begin
          write_go = 1'b1;
          dot_start = 1'b1;
          if (column == LAST_INDEX) begin
            phase_next = PIVOT;
            column_next = '0;
            diagonal_next = '0;
          end else begin
            column_next = column + 5'd1;
            diagonal_next = diagonal_entry + SIZE - 9'(column);
          end
        end
      end

      // W[k] = L[j][k] D[k]
      SCALE: begin
        if (result_event) begin
          write_go = 1'b1;
          write_all = 1'b1;
          write_word = {VECTOR_BASE, event_count[4:0]};
          if (event_count == 6'(column) - 6'd1) begin
            phase_next = PIVOT;
            dot_start = 1'b1;
          end
        end
      end

      // D[j], then the pivot test against the loaded diagonal
      PIVOT: begin
        if (result_event & (event_count == 6'd0)) begin
          divisor_load = 1'b1;
        end
        if (result_event & (event_count != 6'd0)) begin
          if (result_low | pivot_low) begin
            fail_now = 1'b1;
          end else begin
            write_go = 1'b1;
            write_again = 1'b1;
            dot_start = 1'b1;
            if (column == LAST_INDEX) begin
              phase_next = FORWARD;
              row_next = '0;
              side_next = 1'b0;
            end else begin
              phase_next = ELIMINATE;
              row_next = column + 5'd1;
              row_entry_next = diagonal_entry + 9'd1;
            end
          end
        end
      end

      // L[i][j] = div(u, D[j]), the next row is issued while the divider runs
      ELIMINATE: begin
        if (divider_done & ~quotient_overflow) begin
          write_go = 1'b1;
          write_quotient = 1'b1;
          write_entry = division_entry;
        end
        if (divider_done & quotient_overflow) begin
          fail_now = 1'b1;
        end else if ((result_event | quotient_pending) & ~divider_busy) begin
          division_start = 1'b1;
          division_entry_next = row_entry;
          if (row != LAST_INDEX) begin
            dot_start = 1'b1;
            row_next = row + 5'd1;
            row_entry_next = row_entry + 9'd1;
          end
        end else if (divider_done & final_division) begin
          phase_next = SCALE;
          dot_start = 1'b1;
          column_next = column + 5'd1;
          diagonal_next = diagonal_entry + SIZE - 9'(column);
        end
      end

      // z[i] into the vector, y[i] = div(z[i], D[i]) into the right-hand side slot
      FORWARD: begin
        if (result_event & (event_count == 6'd0)) begin
          divisor_load = 1'b1;
        end
        if (result_event & (event_count != 6'd0)) begin
          write_go = 1'b1;
          write_all = 1'b1;
          division_start = 1'b1;
          division_entry_next = cross_entry;
        end
        if (divider_done & quotient_overflow) begin
          fail_now = 1'b1;
        end else if (divider_done) begin
          write_go = 1'b1;
          write_quotient = 1'b1;
          write_entry = division_entry;
          if (row == LAST_INDEX) begin
            phase_next = BACKWARD;
            dot_start = 1'b1;
            diagonal_next = LAST_DIAGONAL;
          end else begin
            dot_start = 1'b1;
            row_next = row + 5'd1;
          end
        end
      end

      // w[i] into the right-hand side slot and the vector
      BACKWARD: begin
        if (result_event) begin
          write_go = 1'b1;
          write_again = 1'b1;
          write_entry = cross_entry;
          dot_start = 1'b1;
          if (row != 5'd0) begin
            row_next = row - 5'd1;
            diagonal_next = diagonal_entry - SIZE - 9'd1 + 9'(row);
          end else if (side == 1'b0) begin
            phase_next = FORWARD;
            side_next = 1'b1;
          end else begin
            phase_next = STREAM;
          end
        end
      end

      STREAM: begin
        if (result_event & (event_count == LAST_DELTA)) begin
          phase_next = FINISH;
        end
      end

      FINISH: begin
        phase_next = IDLE;
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
    if (fail_now) begin
      phase_next = FINISH;
      dot_start = 1'b0;
      division_start = 1'b0;
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      issuing <= 1'b0;
      item <= '0;
      event_count <= '0;
      column <= '0;
      row <= '0;
      side <= 1'b0;
      diagonal_entry <= '0;
      row_entry <= '0;
      pivot_low <= 1'b0;
      quotient_pending <= 1'b0;
      final_division <= 1'b0;
      division_entry <= '0;
      again_pending <= 1'b0;
      again_word <= '0;
      solve_done <= 1'b0;
      solve_fail <= 1'b0;
    end else begin
      phase <= phase_next;
      column <= column_next;
      row <= row_next;
      side <= side_next;
      diagonal_entry <= diagonal_next;
      row_entry <= row_entry_next;
      division_entry <= division_entry_next;
      solve_done <= (phase == FINISH);

      if (dot_start) begin
        issuing <= 1'b1;
        item <= '0;
      end else if (fail_now) begin
        issuing <= 1'b0;
      end else if (issue_fire) begin
        issuing <= (item != item_final);
        item <= item + 6'd1;
      end

      if (dot_start) begin
        event_count <= '0;
      end else if (result_event) begin
        event_count <= event_count + 6'd1;
      end

      if (divisor_load) begin
        pivot_low <= result_low;
      end

      if (division_start | fail_now) begin
        quotient_pending <= 1'b0;
        final_division <= (phase == ELIMINATE) & (row == LAST_INDEX);
      end else if (result_event & (phase == ELIMINATE)) begin
        quotient_pending <= 1'b1;
      end

      again_pending <= write_go & write_again;
      if (write_go & write_again) begin
        again_word <= (phase == PIVOT) ? {PIVOT_BASE, column} : {VECTOR_BASE, row};
      end

      if (solve_start & (phase == IDLE)) begin
        solve_fail <= 1'b0;
      end
      if (fail_now) begin
        solve_fail <= 1'b1;
      end
    end
  end

  // operand address walk: down a column of L, or along a row for the back substitution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_entry <= '0;
      walk_step <= '0;
      walk_index <= '0;
      walk_along_row <= 1'b0;
    end else if (dot_start) begin
      walk_along_row <= (phase_next == BACKWARD);
      walk_step <= FIRST_STEP;
      if (phase_next == BACKWARD) begin
        walk_entry <= diagonal_next + 9'd1;
        walk_index <= row_next + 5'd1;
      end else if ((phase_next == SCALE) | (phase_next == PIVOT)) begin
        walk_entry <= 9'(column_next);
        walk_index <= '0;
      end else begin
        walk_entry <= 9'(row_next);
        walk_index <= '0;
      end
    end else if (issue_fire & item_advance) begin
      walk_entry <= walk_entry + (walk_along_row ? 9'd1 : 9'(walk_step));
      walk_step <= walk_step - 5'd1;
      walk_index <= walk_index + 5'd1;
    end
  end

  // bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      issue_tag <= '0;
      issue_route <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rd_en[b] <= issue_fire & ((item_a_read & (item_a_bank == 2'(b))) | (item_b_read & (item_b_bank == 2'(b))));
      end
      issue_tag <= issue_fire ? item_tag : '0;
      issue_route.bank <= item_a_bank;
      issue_route.constant <= ~item_b_read;
      issue_route.pivot <= item_b_pivot;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      rd_addr[b] <= (item_a_bank == 2'(b)) ? item_a_word : item_b_word;
    end
  end

  // read data arrives after the falling edge and is registered as it is
  always_ff @(posedge clk) begin
    read_data <= rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tag <= '0;
      read_tag <= '0;
      operand_tag <= '0;
      partial_tag <= '0;
      merge_tag <= '0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_pivot <= 1'b0;
      acc_last <= 1'b0;
      acc_pivot <= 1'b0;
    end else begin
      fetch_tag <= issue_tag;
      read_tag <= fetch_tag;
      operand_tag <= read_tag;
      partial_tag <= operand_tag;
      merge_tag <= partial_tag;
      term_first <= merge_tag.first;
      term_last <= merge_tag.last;
      term_pivot <= merge_tag.pivot;
      acc_last <= term_last;
      acc_pivot <= term_pivot;
    end
  end

  always_ff @(posedge clk) begin
    fetch_route <= issue_route;
    read_route <= fetch_route;
  end

  // operands, multiplier B recoded to radix-4 Booth digits
  always_comb begin
    operand_a_next = read_data[read_route.bank];
    if (!read_route.constant) begin
      operand_b_next = read_data[read_route.bank + 2'd1];
    end else if (read_route.pivot) begin
      operand_b_next = {12'd0, pivot_min, 4'd0};
    end else begin
      operand_b_next = ONE;
    end
  end

  logic [32:0] operand_b_padded;

  assign operand_b_padded = {operand_b_next, 1'b0};

  always_ff @(posedge clk) begin
    operand_a <= operand_a_next;
    for (int r = 0; r < 16; r++) begin
      booth_single[r] <= operand_b_padded[2 * r + 1] ^ operand_b_padded[2 * r];
      booth_double[r] <= (operand_b_padded[2 * r +: 3] == 3'b011) | (operand_b_padded[2 * r +: 3] == 3'b100);
      booth_negative[r] <= operand_b_padded[2 * r + 2];
    end
  end

  // partial products of digits 0..7 and 8..15, each reduced to two rows
  logic [32:0] booth_row [16];
  logic [47:0] low_rows [9];
  logic [47:0] high_rows [9];

  for (genvar r = 0; r < 16; r++) begin : g_booth
    logic [32:0] magnitude;
    assign magnitude = ({33{booth_single[r]}} & {operand_a[31], operand_a}) |
                       ({33{booth_double[r]}} & {operand_a, 1'b0});
    assign booth_row[r] = magnitude ^ {33{booth_negative[r]}};
  end

  for (genvar r = 0; r < 8; r++) begin : g_low_rows
    if (r == 0) begin : g_first
      assign low_rows[r] = 48'({~booth_row[r][32], booth_row[r][31:0]});
    end else begin : g_next
      assign low_rows[r] = (48'({~booth_row[r][32], booth_row[r][31:0]}) << (2 * r)) |
                           (48'(booth_negative[r - 1]) << (2 * r - 2));
    end
  end
  assign low_rows[8] = 48'(booth_negative[7]) << 14;

  for (genvar r = 8; r < 16; r++) begin : g_high_rows
    if (r == 8) begin : g_first
      assign high_rows[r - 8] = 48'({~booth_row[r][32], booth_row[r][31:0]});
    end else begin : g_next
      assign high_rows[r - 8] = (48'({~booth_row[r][32], booth_row[r][31:0]}) << (2 * r - 16)) |
                                (48'(booth_negative[r - 1]) << (2 * r - 18));
    end
  end
  assign high_rows[8] = SIGN_FIX | (48'(booth_negative[15]) << 14);

  logic [47:0] low_level1 [6];
  logic [47:0] low_level2 [4];
  logic [47:0] low_level3 [3];
  logic [47:0] low_level4 [2];
  logic [47:0] high_level1 [6];
  logic [47:0] high_level2 [4];
  logic [47:0] high_level3 [3];
  logic [47:0] high_level4 [2];

  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign {low_level1[2 * g + 1], low_level1[2 * g]} = compress(low_rows[3 * g], low_rows[3 * g + 1],
                                                                 low_rows[3 * g + 2]);
    assign {high_level1[2 * g + 1], high_level1[2 * g]} = compress(high_rows[3 * g], high_rows[3 * g + 1],
                                                                   high_rows[3 * g + 2]);
  end
  for (genvar g = 0; g < 2; g++) begin : g_level2
    assign {low_level2[2 * g + 1], low_level2[2 * g]} = compress(low_level1[3 * g], low_level1[3 * g + 1],
                                                                 low_level1[3 * g + 2]);
    assign {high_level2[2 * g + 1], high_level2[2 * g]} = compress(high_level1[3 * g], high_level1[3 * g + 1],
                                                                   high_level1[3 * g + 2]);
  end
  assign {low_level3[1], low_level3[0]} = compress(low_level2[0], low_level2[1], low_level2[2]);
  assign low_level3[2] = low_level2[3];
  assign {high_level3[1], high_level3[0]} = compress(high_level2[0], high_level2[1], high_level2[2]);
  assign high_level3[2] = high_level2[3];
  assign {low_level4[1], low_level4[0]} = compress(low_level3[0], low_level3[1], low_level3[2]);
  assign {high_level4[1], high_level4[0]} = compress(high_level3[0], high_level3[1], high_level3[2]);

  always_ff @(posedge clk) begin
    low_sum <= low_level4[0];
    low_carry <= low_level4[1];
    high_sum <= high_level4[0];
    high_carry <= high_level4[1];
  end

  // merge the halves, resolve bits 23:0 for the floor shift and the pivot's sticky bit
  logic [47:0] merge_first_sum;
  logic [47:0] merge_first_carry;
  logic [47:0] merge_second_sum;
  logic [47:0] merge_second_carry;
  logic [24:0] low_total;

  assign {merge_first_carry, merge_first_sum} = compress(high_sum, high_carry, {16'd0, low_sum[47:16]});
  assign {merge_second_carry, merge_second_sum} = compress(merge_first_sum, merge_first_carry,
                                                           {16'd0, low_carry[47:16]});
  assign low_total = {1'b0, merge_second_sum[7:0], low_sum[15:0]} + {1'b0, merge_second_carry[7:0], low_carry[15:0]};

  always_ff @(posedge clk) begin
    merge_sum <= merge_second_sum[47:8];
    merge_carry <= merge_second_carry[47:8];
    merge_middle <= low_total[23:20];
    merge_carry_in <= low_total[24];
    merge_sticky <= |low_total[19:0];
  end

  // (a b) >>> 20, or the diagonal load, with the sign of the term applied
  logic [39:0] product_top;
  logic [43:0] product;
  logic [47:0] addend;

  assign product_top = merge_sum + merge_carry + 40'(merge_carry_in);
  assign product = {product_top, merge_middle};
  assign addend = merge_tag.diagonal ? {16'd0, diag_load} : {{4{product[43]}}, product};

  always_ff @(posedge clk) begin
    term <= addend ^ {48{merge_tag.negate}};
    term_carry <= merge_tag.negate;
    term_sticky <= merge_sticky;
  end

  // 48-bit accumulation
  always_ff @(posedge clk) begin
    acc <= (term_first ? 48'd0 : acc) + term + 48'(term_carry);
    acc_sticky <= term_sticky;
  end

  // saturation to 32 bits and the sign tests of the pivot
  logic acc_in_range;
  logic acc_zero;

  assign acc_in_range = (acc[47:31] == '0) | (acc[47:31] == '1);
  assign acc_zero = (acc == '0);

  always_ff @(posedge clk) begin
    if (acc_last & ~acc_pivot) begin
      result <= acc_in_range ? acc[31:0] : {acc[47], {31{~acc[47]}}};
    end
    result_low <= acc[47] | (acc_zero & (~acc_pivot | acc_sticky));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_event <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      result_event <= acc_last;
      delta_valid <= acc_last & (phase == STREAM);
    end
  end

  assign delta_index = event_count;
  assign delta_value = result;

  // radix-2 restoring divider: sign(u) floor(|u| 2^20 / d), quotient bit 31 flags overflow
  logic [31:0] magnitude;
  logic [31:0] partial_remainder;
  logic [31:0] trial;
  logic        trial_fits;

  assign magnitude = result[31] ? -result : result;
  assign partial_remainder = {divider_remainder, divider_shift[31]};
  assign trial = {1'b0, partial_remainder[30:0]} - {1'b0, divisor};
  assign trial_fits = partial_remainder[31] | ~trial[31];
  assign quotient_overflow = divider_shift[31];
  assign quotient = divider_sign ? -{1'b0, divider_shift[30:0]} : {1'b0, divider_shift[30:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      divider_done <= 1'b0;
      divider_count <= '0;
    end else begin
      divider_done <= divider_busy & (divider_count == 5'd31);
      if (division_start) begin
        divider_busy <= 1'b1;
        divider_count <= '0;
      end else if (divider_busy) begin
        divider_busy <= (divider_count != 5'd31);
        divider_count <= divider_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divisor_load) begin
      divisor <= result[30:0];
    end
    if (division_start) begin
      divider_sign <= result[31];
      divider_remainder <= {11'd0, magnitude[31:12]};
      divider_shift <= {magnitude[11:0], 20'd0};
    end else if (divider_busy) begin
      divider_remainder <= trial_fits ? trial[30:0] : partial_remainder[30:0];
      divider_shift <= {divider_shift[30:0], trial_fits};
    end
  end

  // bank writes: a slot, the same scratch word in all banks, or both in two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_en[b] <= again_pending | (write_go & (write_all | (write_entry[1:0] == 2'(b))));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_go) begin
        wr_addr[b] <= write_all ? write_word : {1'b0, write_entry[8:2]};
        wr_data[b] <= write_quotient ? quotient : result;
      end else if (again_pending) begin
        wr_addr[b] <= again_word;
      end
    end
  end

endmodule
