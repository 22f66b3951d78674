// Variance and blend

module var_blend
  import dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  adv,
  input  logic                  scan_en,
  input  params_t               params,
  input  pos_t                  in_pos,
  input  logic [4:0][4:0][10:0] dh_win,
  input  logic [4:0][4:0][10:0] dv_win,
  input  logic                  hint_h,
  input  logic                  hint_v,
  output pos_t                  pos,
  output logic [2:0][2:0][10:0] bd
);

  localparam int PLACE_BITS = ROW_BITS + COL_BITS;
  localparam int LAST = 12;
  localparam int MIDDLE_LAST = 11;

  logic beat_enable;
  logic gclk;

  assign beat_enable = adv | rst;

  clock_gate gate (
    .clk(clk),
    .en(beat_enable),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // folded partial products of a column of five squares
  function automatic logic [54:0][24:0] square_rows(input logic [4:0][10:0] column);
    logic [54:0][24:0] rows;
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 11; k++) begin
        logic [24:0] row;
        row = '0;
        row[2 * k] = column[i][k];
        for (int j = k + 1; j < 11; j++) begin
          row[k + j + 1] = column[i][k] & column[i][j];
        end
        rows[11 * i + k] = row;
      end
    end
    return rows;
  endfunction

  // rows of 25 times the square sum less the squared plain sum, with the
  // square sum still as a carry-save pair
  function automatic logic [22:0][29:0] variance_rows(
    input logic [26:0] squares_sum,
    input logic [26:0] squares_carry,
    input logic [15:0] sum
  );
    logic [22:0][29:0] rows;
    logic [29:0]       offset;
    rows[0] = {squares_sum[25:0], 4'd0};
    rows[1] = {squares_sum, 3'd0};
    rows[2] = 30'(squares_sum);
    rows[3] = {squares_carry[25:0], 4'd0};
    rows[4] = {squares_carry, 3'd0};
    rows[5] = 30'(squares_carry);
    offset = '0;

    // subtract each folded row as its complement within the row's own bits
    for (int k = 0; k < 16; k++) begin
      logic [29:0] row;
      logic [29:0] mask;
      row = '0;
      mask = '0;
      if (2 * k < 30) begin
        row[2 * k] = sum[k];
        mask[2 * k] = 1'b1;
      end
      for (int j = k + 1; j < 16; j++) begin
        if (k + j + 1 < 30) begin
          row[k + j + 1] = sum[k] & sum[j];
          mask[k + j + 1] = 1'b1;
        end
      end
      rows[6 + k] = ~row & mask;
      offset = offset - mask;
    end
    rows[22] = offset;
    return rows;
  endfunction

  // pick the five column sums of a window, mirrored at the row ends
  function automatic logic [4:0][26:0] square_columns(
    input logic [26:0] far_next,
    input logic [26:0] near_next,
    input logic [26:0] here,
    input logic [26:0] near_previous,
    input logic [26:0] far_previous,
    input logic [3:0]  edge_flags
  );
    logic [4:0][26:0] columns;
    columns[0] = edge_flags[0] ? far_next : edge_flags[1] ? here : far_previous;
    columns[1] = edge_flags[0] ? near_next : near_previous;
    columns[2] = here;
    columns[3] = edge_flags[3] ? near_previous : near_next;
    columns[4] = edge_flags[3] ? far_previous : edge_flags[2] ? here : far_next;
    return columns;
  endfunction

  // sum the five plain column sums of a window, mirrored at the row ends
  function automatic logic [15:0] plain_total(
    input logic [13:0] far_next,
    input logic [13:0] near_next,
    input logic [13:0] here,
    input logic [13:0] near_previous,
    input logic [13:0] far_previous,
    input logic [3:0]  edge_flags
  );
    logic [13:0] far_left;
    logic [13:0] near_left;
    logic [13:0] near_right;
    logic [13:0] far_right;
    far_left = edge_flags[0] ? far_next : edge_flags[1] ? here : far_previous;
    near_left = edge_flags[0] ? near_next : near_previous;
    near_right = edge_flags[3] ? near_previous : near_next;
    far_right = edge_flags[3] ? far_previous : edge_flags[2] ? here : far_next;
    return 16'(far_left) + 16'(near_left) + 16'(here) + 16'(near_right) + 16'(far_right);
  endfunction

  // one step of the restoring division, quotient bit on top
  function automatic logic [9:0] divide_step(
    input logic [8:0] remainder,
    input logic [8:0] divisor
  );
    logic [9:0] trial;

    // a remainder of 256 or more always takes the divisor once more
    trial = {1'b0, remainder[7:0], 1'b0} - {1'b0, divisor};
    if (remainder[8] || !trial[9]) begin
      return {1'b1, trial[8:0]};
    end else begin
      return {1'b0, remainder[7:0], 1'b0};
    end
  endfunction

  // (weight * diff + 256 * base + 128) >> 8, weight recoded to radix 4, left
  // as a carry-save pair for the next stage to add
  function automatic logic [1:0][20:0] blend_terms(
    input logic [8:0]  weight,
    input logic [11:0] diff,
    input logic [10:0] base
  );
    logic [10:0] digits;
    logic [20:0] sum;
    logic [20:0] carry;
    logic [20:0] correction;
    digits = {1'b0, weight, 1'b0};
    sum = 21'($signed({base, 8'd128}));
    carry = '0;
    correction = '0;
    for (int i = 0; i < 5; i++) begin
      logic [2:0]  group;
      logic        negative;
      logic [12:0] magnitude;
      logic [20:0] row;
      logic [20:0] next_sum;

      // negative rows enter as one's complement plus a correction bit
      group = digits[2 * i +: 3];
      negative = group[2] & ~(group[1] & group[0]);
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 13'($signed(diff));
        3'b011, 3'b100: magnitude = {diff, 1'b0};
        default: magnitude = '0;
      endcase
      row = 21'($signed(magnitude ^ {13{negative}})) << (2 * i);
      correction[2 * i] = negative;

      // fold the row in with a 3:2 compressor
      next_sum = sum ^ carry ^ row;
      carry = ((sum & carry) | (sum & row) | (carry & row)) << 1;
      sum = next_sum;
    end
    return {sum ^ carry ^ correction, ((sum & carry) | (sum & correction) | (carry & correction)) << 1};
  endfunction

  // pipeline registers, indexed by stage
  logic [LAST:1]         live;
  logic [PLACE_BITS-1:0] place [1:LAST];
  logic [1:0]            hint [1:9];
  logic [3:0]            edge_flags [1:10];
  logic [MIDDLE_LAST:1][2:0][10:0] middle_u;
  logic [MIDDLE_LAST:1][2:0][11:0] middle_diff;

  logic [24:0]           square_sum_h_1;
  logic [24:0]           square_carry_h_1;
  logic [24:0]           square_sum_u_1;
  logic [24:0]           square_carry_u_1;

  logic [26:0]           column_square_h [2:6];
  logic [26:0]           column_square_u [2:6];
  logic [13:0]           column_sum_h [1:6];
  logic [13:0]           column_sum_u [1:6];

  logic [26:0]           window_square_sum_h_5;
  logic [26:0]           window_square_carry_h_5;
  logic [26:0]           window_square_sum_u_5;
  logic [26:0]           window_square_carry_u_5;
  logic [15:0]           window_sum_h_5;
  logic [15:0]           window_sum_u_5;

  logic [29:0]           variance_sum_h_6;
  logic [29:0]           variance_carry_h_6;
  logic [29:0]           variance_sum_u_6;
  logic [29:0]           variance_carry_u_6;

  logic [8:0]            divisor_7;
  logic                  zero_share_7;
  logic [7:0]            share_u_7;

  logic [8:0]            divisor_8;
  logic [8:0]            remainder_8;
  logic [3:0]            quotient_8;

  logic [8:0]            divisor_9;
  logic [8:0]            remainder_9;
  logic [6:0]            quotient_9;

  logic [8:0]            weight_10;

  logic [2:0][2:0][1:0][20:0] blend_terms_11;
  logic [2:0][2:0][10:0] blend_12;

  assign pos = {live[LAST], place[LAST]};
  assign bd = blend_12;

  // stage 1: offset the center column by 1024, which leaves the variance unchanged
  logic [3:0]       edge_flags_1_next;
  logic [4:0][10:0] column_h;
  logic [4:0][10:0] column_u;
  logic [13:0]      column_sum_h_1_next;
  logic [13:0]      column_sum_u_1_next;
  logic [2:0][10:0] middle_u_1_next;
  logic [2:0][11:0] middle_diff_1_next;

  always_comb begin
    edge_flags_1_next[0] = in_pos.col == COL_BITS'(0);
    edge_flags_1_next[1] = in_pos.col == COL_BITS'(1);
    edge_flags_1_next[2] = in_pos.col == params.width - COL_BITS'(2);
    edge_flags_1_next[3] = in_pos.col == params.width - COL_BITS'(1);
    column_sum_h_1_next = '0;
    column_sum_u_1_next = '0;
    for (int i = 0; i < 5; i++) begin
      column_h[i] = {~dh_win[i][2][10], dh_win[i][2][9:0]};
      column_u[i] = {~dv_win[i][2][10], dv_win[i][2][9:0]};
      column_sum_h_1_next = column_sum_h_1_next + 14'(column_h[i]);
      column_sum_u_1_next = column_sum_u_1_next + 14'(column_u[i]);
    end
    for (int i = 0; i < 3; i++) begin
      middle_u_1_next[i] = dv_win[i + 1][2];
      middle_diff_1_next[i] = 12'($signed(dh_win[i + 1][2])) - 12'($signed(dv_win[i + 1][2]));
    end
  end

  // stage 1: squares of the column as carry-save pairs
  logic [24:0] square_sum_h_1_next;
  logic [24:0] square_carry_h_1_next;
  logic [24:0] square_sum_u_1_next;
  logic [24:0] square_carry_u_1_next;

  carry_save_tree #(.ROWS(55), .WIDTH(25)) square_tree_h (
    .rows(square_rows(column_h)),
    .sum(square_sum_h_1_next),
    .carry(square_carry_h_1_next)
  );

  carry_save_tree #(.ROWS(55), .WIDTH(25)) square_tree_u (
    .rows(square_rows(column_u)),
    .sum(square_sum_u_1_next),
    .carry(square_carry_u_1_next)
  );

  // stage 5: window sums of the beat in stage 4, from the columns of stages 2 to
  // 6; the square sums stay carry-save pairs. Beats come in raster order, so the
  // stages ahead hold the next columns of the same row; at the row ends the
  // window is folded back onto the row instead of reading the next row.
  logic [26:0] window_square_sum_h_5_next;
  logic [26:0] window_square_carry_h_5_next;
  logic [26:0] window_square_sum_u_5_next;
  logic [26:0] window_square_carry_u_5_next;
  logic [15:0] window_sum_h_5_next;
  logic [15:0] window_sum_u_5_next;

  carry_save_tree #(.ROWS(5), .WIDTH(27)) window_tree_h (
    .rows(square_columns(column_square_h[2], column_square_h[3], column_square_h[4],
                         column_square_h[5], column_square_h[6], edge_flags[4])),
    .sum(window_square_sum_h_5_next),
    .carry(window_square_carry_h_5_next)
  );

  carry_save_tree #(.ROWS(5), .WIDTH(27)) window_tree_u (
    .rows(square_columns(column_square_u[2], column_square_u[3], column_square_u[4],
                         column_square_u[5], column_square_u[6], edge_flags[4])),
    .sum(window_square_sum_u_5_next),
    .carry(window_square_carry_u_5_next)
  );

  always_comb begin
    window_sum_h_5_next = plain_total(column_sum_h[2], column_sum_h[3], column_sum_h[4],
                                      column_sum_h[5], column_sum_h[6], edge_flags[4]);
    window_sum_u_5_next = plain_total(column_sum_u[2], column_sum_u[3], column_sum_u[4],
                                      column_sum_u[5], column_sum_u[6], edge_flags[4]);
  end

  // stage 6: variances as carry-save pairs, 625 times the true variance; the
  // complemented rows wrap, so the pair is exact only modulo 2^30, which holds
  // every variance
  logic [29:0] variance_sum_h_6_next;
  logic [29:0] variance_carry_h_6_next;
  logic [29:0] variance_sum_u_6_next;
  logic [29:0] variance_carry_u_6_next;

  carry_save_tree #(.ROWS(23), .WIDTH(30)) variance_tree_h (
    .rows(variance_rows(window_square_sum_h_5, window_square_carry_h_5, window_sum_h_5)),
    .sum(variance_sum_h_6_next),
    .carry(variance_carry_h_6_next)
  );

  carry_save_tree #(.ROWS(23), .WIDTH(30)) variance_tree_u (
    .rows(variance_rows(window_square_sum_u_5, window_square_carry_u_5, window_sum_u_5)),
    .sum(variance_sum_u_6_next),
    .carry(variance_carry_u_6_next)
  );

  // stage 7: normalize both variances to 8 bits by the larger one
  logic [8:0] divisor_7_next;
  logic       zero_share_7_next;
  logic [7:0] share_u_7_next;

  always_comb begin
    logic [29:0] variance_h;
    logic [29:0] variance_u;
    logic [29:0] either;
    logic [7:0]  share_h;
    variance_h = variance_sum_h_6 + variance_carry_h_6;
    variance_u = variance_sum_u_6 + variance_carry_u_6;
    either = variance_h | variance_u;
    share_h = (either[29:8] == '0) ? variance_h[7:0] : '0;
    share_u_7_next = (either[29:8] == '0) ? variance_u[7:0] : '0;
    for (int shift = 1; shift <= 22; shift++) begin
      if (either[shift + 7] && (either >> (shift + 8)) == '0) begin
        share_h = share_h | variance_h[shift +: 8];
        share_u_7_next = share_u_7_next | variance_u[shift +: 8];
      end
    end
    divisor_7_next = {1'b0, share_h} + {1'b0, share_u_7_next};
    zero_share_7_next = share_h == '0;
  end

  // stage 8: first quotient bits; a zero horizontal share gives 256
  logic [8:0] remainder_8_next;
  logic [3:0] quotient_8_next;

  always_comb begin
    logic [9:0] step;
    quotient_8_next[3] = zero_share_7;
    remainder_8_next = zero_share_7 ? '0 : {1'b0, share_u_7};
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      step = divide_step(remainder_8_next, divisor_7);
      quotient_8_next[bit_index] = step[9];
      remainder_8_next = step[8:0];
    end
  end

  // stage 9: three more quotient bits
  logic [8:0] remainder_9_next;
  logic [6:0] quotient_9_next;

  always_comb begin
    logic [9:0] step;
    remainder_9_next = remainder_8;
    quotient_9_next = {quotient_8, 3'd0};
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      step = divide_step(remainder_9_next, divisor_8);
      quotient_9_next[bit_index] = step[9];
      remainder_9_next = step[8:0];
    end
  end

  // stage 10: last quotient bits, then the hints and the empty case
  logic [8:0] weight_10_next;

  always_comb begin
    logic [9:0] step;
    logic [8:0] remainder;
    logic [8:0] quotient;
    remainder = remainder_9;
    quotient = {quotient_9, 2'd0};
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      step = divide_step(remainder, divisor_9);
      quotient[bit_index] = step[9];
      remainder = step[8:0];
    end
    if (hint[9][1]) begin
      weight_10_next = 9'd256;
    end else if (hint[9][0]) begin
      weight_10_next = 9'd0;
    end else if (divisor_9 == '0) begin
      weight_10_next = 9'd128;
    end else begin
      weight_10_next = quotient;
    end
  end

  // stage 11: gather the 3x3 from stages 9 to 11 and weigh it
  // The blend takes two stages. In one it missed the period by 109 ps after
  // placement, in the weight's fanout, the recoding and a rippled final add.
  logic [2:0][2:0][1:0][20:0] blend_terms_11_next;

  always_comb begin
    logic [2:0][10:0] column_base [3];
    logic [2:0][11:0] column_diff [3];
    column_base[0] = edge_flags[10][0] ? middle_u[9] : middle_u[11];
    column_base[1] = middle_u[10];
    column_base[2] = edge_flags[10][3] ? middle_u[11] : middle_u[9];
    column_diff[0] = edge_flags[10][0] ? middle_diff[9] : middle_diff[11];
    column_diff[1] = middle_diff[10];
    column_diff[2] = edge_flags[10][3] ? middle_diff[11] : middle_diff[9];
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        blend_terms_11_next[i][j] = blend_terms(weight_10, column_diff[j][i], column_base[j][i]);
      end
    end
  end

  // move the live bits
  always_ff @(posedge gclk) begin
    if (rst) begin
      live <= '0;
    end else begin
      live <= {live[LAST-1:1], in_pos.live};
    end
  end

  // move the data
  always_ff @(posedge gclk) begin
    place[1] <= {in_pos.row, in_pos.col};
    hint[1] <= {hint_h, hint_v};
    edge_flags[1] <= edge_flags_1_next;
    middle_u[1] <= middle_u_1_next;
    middle_diff[1] <= middle_diff_1_next;
    square_sum_h_1 <= square_sum_h_1_next;
    square_carry_h_1 <= square_carry_h_1_next;
    square_sum_u_1 <= square_sum_u_1_next;
    square_carry_u_1 <= square_carry_u_1_next;
    column_sum_h[1] <= column_sum_h_1_next;
    column_sum_u[1] <= column_sum_u_1_next;

    for (int s = 2; s <= LAST; s++) begin
      place[s] <= place[s - 1];
    end
    for (int s = 2; s <= MIDDLE_LAST; s++) begin
      middle_u[s] <= middle_u[s - 1];
      middle_diff[s] <= middle_diff[s - 1];
    end
    for (int s = 2; s <= 9; s++) begin
      hint[s] <= hint[s - 1];
    end
    for (int s = 2; s <= 10; s++) begin
      edge_flags[s] <= edge_flags[s - 1];
    end

    column_square_h[2] <= 27'(square_sum_h_1) + 27'(square_carry_h_1);
    column_square_u[2] <= 27'(square_sum_u_1) + 27'(square_carry_u_1);
    for (int s = 3; s <= 6; s++) begin
      column_square_h[s] <= column_square_h[s - 1];
      column_square_u[s] <= column_square_u[s - 1];
    end
    for (int s = 2; s <= 6; s++) begin
      column_sum_h[s] <= column_sum_h[s - 1];
      column_sum_u[s] <= column_sum_u[s - 1];
    end

    window_square_sum_h_5 <= window_square_sum_h_5_next;
    window_square_carry_h_5 <= window_square_carry_h_5_next;
    window_square_sum_u_5 <= window_square_sum_u_5_next;
    window_square_carry_u_5 <= window_square_carry_u_5_next;
    window_sum_h_5 <= window_sum_h_5_next;
    window_sum_u_5 <= window_sum_u_5_next;

    variance_sum_h_6 <= variance_sum_h_6_next;
    variance_carry_h_6 <= variance_carry_h_6_next;
    variance_sum_u_6 <= variance_sum_u_6_next;
    variance_carry_u_6 <= variance_carry_u_6_next;

    divisor_7 <= divisor_7_next;
    zero_share_7 <= zero_share_7_next;
    share_u_7 <= share_u_7_next;

    divisor_8 <= divisor_7;
    remainder_8 <= remainder_8_next;
    quotient_8 <= quotient_8_next;

    divisor_9 <= divisor_8;
    remainder_9 <= remainder_9_next;
    quotient_9 <= quotient_9_next;

    weight_10 <= weight_10_next;

    blend_terms_11 <= blend_terms_11_next;

    // stage 12: add the carry-save pair
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        blend_12[i][j] <= 11'((blend_terms_11[i][j][0] + blend_terms_11[i][j][1]) >> 8);
      end
    end
  end

endmodule
