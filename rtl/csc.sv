// Color space conversion

module csc
  import dms_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                adv,
  input  logic                scan_en,
  input  params_t             params,
  input  pos_t                in_pos,
  input  logic [RAW_BITS-1:0] red,
  input  logic [RAW_BITS-1:0] green,
  input  logic [RAW_BITS-1:0] blue,
  output pos_t                pos,
  output logic [OUT_BITS-1:0] luma,
  output logic [OUT_BITS-1:0] cb,
  output logic [OUT_BITS-1:0] cr
);

  localparam int DEPTH = 5;
  localparam int HALF_BITS = RAW_BITS / 2;
  localparam int PRODUCT_BITS = 12 + HALF_BITS;
  localparam int SUM_BITS = 26;
  localparam int SCALE_BITS = 11;
  localparam int SCALED_BITS = SUM_BITS - SCALE_BITS;

  logic gclk;

  clock_gate gate (
    .clk    (clk),
    .en     (adv | rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  position_delay #(
    .DEPTH(DEPTH)
  ) position (
    .clk   (gclk),
    .rst   (rst),
    .in_pos(in_pos),
    .pos   (pos)
  );

  // clamp to the output range
  function automatic logic [OUT_BITS-1:0] saturate(logic signed [SCALED_BITS-1:0] scaled);
    if (scaled < 0) begin
      return '0;
    end
    if (scaled > (1 << OUT_BITS) - 1) begin
      return '1;
    end
    return scaled[OUT_BITS-1:0];
  endfunction

  // fold three operands into a carry-save pair
  function automatic logic [1:0][SUM_BITS-1:0] compress(
    logic [SUM_BITS-1:0] first,
    logic [SUM_BITS-1:0] second,
    logic [SUM_BITS-1:0] third
  );
    return {first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1};
  endfunction

  logic [2:0][RAW_BITS-1:0] color;
  logic [2:0][RAW_BITS-1:0] sample;
  logic [2:0][2:0][PRODUCT_BITS-1:0] low_product;
  logic [2:0][2:0][PRODUCT_BITS-1:0] high_product;
  logic [2:0][SUM_BITS-1:0] row_sum;
  logic [2:0][SUM_BITS-1:0] row_carry;
  logic [2:0][SCALED_BITS-1:0] scaled;

  assign color = {blue, green, red};

  // Register the samples beside the multipliers. Run 6 placed the design
  // with 89 ps missing from rb_refine's outputs through the wire and the
  // fanout into the half products.
  always_ff @(posedge gclk) begin
    sample <= color;
  end

  // multiply by each half of the color sample
  // A whole 12 x 12 product missed the period by 75 ps after placement, and
  // so did the sum of three products in the next stage.
  always_ff @(posedge gclk) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        low_product[row][column] <= $signed(params.csc_coef[3 * row + column]) * $signed({1'b0, sample[column][HALF_BITS-1:0]});
        high_product[row][column] <= $signed(params.csc_coef[3 * row + column]) * $signed({1'b0, sample[column][RAW_BITS-1:HALF_BITS]});
      end
    end
  end

  // reduce the six half products, the rounding half and the offset to a carry-save pair
  // The offset is added above the scale point, which equals adding it after the shift.
  always_ff @(posedge gclk) begin
    for (int row = 0; row < 3; row++) begin
      logic [1:0][SUM_BITS-1:0] low;
      logic [1:0][SUM_BITS-1:0] high;
      logic [1:0][SUM_BITS-1:0] merged;
      logic [1:0][SUM_BITS-1:0] pair;
      logic [1:0][SUM_BITS-1:0] last;
      low = compress(SUM_BITS'($signed(low_product[row][0])), SUM_BITS'($signed(low_product[row][1])),
                     SUM_BITS'($signed(low_product[row][2])));
      high = compress(SUM_BITS'($signed(high_product[row][0])) << HALF_BITS,
                      SUM_BITS'($signed(high_product[row][1])) << HALF_BITS,
                      SUM_BITS'($signed(high_product[row][2])) << HALF_BITS);
      merged = compress(low[0], low[1], high[0]);
      pair = compress(merged[0], merged[1], high[1]);
      last = compress(pair[0], pair[1], SUM_BITS'($signed({params.csc_offset[row], 11'd1024})));
      row_sum[row] <= last[0];
      row_carry[row] <= last[1];
    end
  end

  // add the pair and scale
  always_ff @(posedge gclk) begin
    for (int row = 0; row < 3; row++) begin
      scaled[row] <= SCALED_BITS'($signed(row_sum[row] + row_carry[row]) >>> SCALE_BITS);
    end
  end

  // clamp
  always_ff @(posedge gclk) begin
    luma <= saturate(scaled[0]);
    cb <= saturate(scaled[1]);
    cr <= saturate(scaled[2]);
  end

endmodule
