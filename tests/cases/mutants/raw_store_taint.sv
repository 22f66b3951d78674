// Marks of the lagging raw read

module raw_store_taint
  import dms_pkg::*;
(
  input  logic                clk,
  input  logic                rst_any,
  input  logic                adv_any,
  input  logic [10:0]         width_any,
  input  logic [11:0]         height_any,
  input  logic [RAW_BITS-1:0] pixel_any,
  input  logic                close_any,
  input  logic [1:0]          rb_step_any,
  input  pos_t                rb_idle_any
);

  // inputs change only at the clock edge, and the first cycle is a reset
  logic                rst = 1'b1;
  logic                adv;
  logic [RAW_BITS-1:0] in_pixel;
  params_t             params;

  always_ff @(posedge clk) begin
    rst <= rst_any;
    adv <= adv_any && !rst_any;
    in_pixel <= pixel_any;
  end

  // The geometry changes only with a reset.
  always_ff @(posedge clk) begin
    if (rst_any) begin
      params <= PARAMS_RESET;
      params.width <= width_any;
      params.height <= height_any;
    end
  end

  always_comb begin
    if (!rst) begin
`ifdef SMALL
      assume (params.width >= 11'd6 && params.width <= 11'd16);
      assume (params.height >= 12'd3 && params.height <= 12'd16);
`else
      assume (params.width >= 11'd6 && params.width <= 11'd1280);
      assume (params.height >= 12'd3);
`endif
    end
  end

  // Newest-row stream as pipe_ctrl gives it: raster order from (0, 0) on
  // every beat, live from the first beat, back to (0, 0) when a stripe closes.
  logic [ROW_BITS-1:0] row;
  logic [COL_BITS-1:0] col;
  pos_t                in_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      col <= '0;
      in_pos.live <= 1'b0;
    end else begin
      if (close_any) begin
        row <= '0;
        col <= '0;
      end else if (adv && col == params.width - 11'd1) begin
        row <= row + 1'b1;
        col <= '0;
      end else if (adv) begin
        col <= col + 1'b1;
      end
      if (adv) begin
        in_pos <= '{live: 1'b1, row: row, col: col};
      end
    end
  end

  // Lagging stream: in each beat it steps in raster order, starts again at
  // (0, 0), or carries no pixel with any position. Any lag behind the newest
  // row is allowed.
  pos_t rb_in_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_in_pos.live <= 1'b0;
    end else if (adv) begin
      case (rb_step_any)
        2'd0: begin
          if (rb_in_pos.col == params.width - 11'd1) begin
            rb_in_pos.row <= rb_in_pos.row + 1'b1;
            rb_in_pos.col <= '0;
          end else begin
            rb_in_pos.col <= rb_in_pos.col + 1'b1;
          end
        end
        2'd1: begin
          rb_in_pos <= '{live: 1'b1, row: '0, col: '0};
        end
        default: begin
          rb_in_pos <= '{live: 1'b0, row: rb_idle_any.row, col: rb_idle_any.col};
        end
      endcase
    end
  end

  // The lagging stream stops only in the drain rows below the stripe, at the
  // close, and goes without pixels for rows before the next stripe starts it
  // again, because the newest row leads it by rows. Ask for four beats, which
  // flush the current words and the window.
  logic [2:0] rb_idle;

  always_ff @(posedge clk) begin
    if (rst || rb_in_pos.live) begin
      rb_idle <= '0;
    end else if (adv && rb_idle != 3'd4) begin
      rb_idle <= rb_idle + 3'd1;
    end
  end

  always_comb begin
    if (!rst && rb_in_pos.live) begin
      assume (rb_in_pos.col < params.width);
    end
    if (!rst && adv && rb_step_any == 2'd1) begin
      assume (!rb_in_pos.live && rb_idle == 3'd4);
    end
    if (!rst && adv && rb_step_any[1] && rb_in_pos.live) begin
      assume (ROW_BITS'(params.height) <= rb_in_pos.row);
    end
  end

  pos_t                          green_pos;
  logic [4:0][4:0][RAW_BITS-1:0] green_win;
  pos_t                          rb_pos;
  logic [2:0][2:0][RAW_BITS-1:0] rb_win;

  raw_store original (
    .clk      (clk),
    .rst      (rst),
    .adv      (adv),
    .scan_en  (1'b0),
    .params   (params),
    .in_pos   (in_pos),
    .in_pixel (in_pixel),
    .green_pos(green_pos),
    .green_win(green_win),
    .rb_in_pos(rb_in_pos),
    .rb_pos   (rb_pos),
    .rb_win   (rb_win)
  );

  // The mutant differs from the original only in the reads of macro 3 that
  // one of them issues alone. Follow those reads to their data, and mark
  // each register that then may hold other data in the mutant.
  logic       alone;
  logic [3:1] alone_issued;
  logic       both_load;
  logic       one_load;

`ifdef DEFERRAL_LOST
  assign alone = adv && original.rb_deferred[3] && !(original.rb_want[3] && !original.blocked[3]);
  assign one_load = alone_issued[3];
  assign both_load = original.rb_ready[3] && !alone_issued[3];
`else
  assign alone = original.rb_want[3] && original.blocked[3];
  assign one_load = alone_issued[3] && !original.rb_ready[3];
  assign both_load = original.rb_ready[3];
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      alone_issued <= '0;
    end else begin
      alone_issued <= {alone_issued[2:1], alone};
    end
  end

  // marks of the next word, the current word and the window
  logic       next_marked = 1'b0;
  logic       current_marked = 1'b0;
  logic [2:0] source_marked;
  logic [2:0] column_marked;
  logic [2:0][2:0] window_marked;

  always_ff @(posedge clk) begin
    if (one_load) begin
      next_marked <= 1'b1;
    end else if (both_load) begin
      next_marked <= 1'b0;
    end
    if (original.rb_load) begin
      current_marked <= original.rb_from_head ? 1'b0 : next_marked;
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      source_marked[row] = current_marked && original.rb_ring[(3 + 6 + 1 - row) % 6];
    end
    column_marked = source_marked;
    if (original.rb_row_start[0]) begin
      column_marked[0] = source_marked[2];
    end
    if (original.rb_row_end[0]) begin
      column_marked[2] = source_marked[0];
    end
  end

  window_columns #(
    .RADIUS(1),
    .ROWS  (3),
    .BITS  (1)
  ) marks (
    .clk         (clk),
    .rst         (rst),
    .adv         (adv),
    .scan_en     (1'b0),
    .column      (column_marked),
    .column_start(original.rb_column_start),
    .window      (window_marked)
  );

  // no marked pixel in the window of a live center inside the stripe
  always_comb begin
    if (!rst && rb_pos.live && rb_pos.row < ROW_BITS'(params.height)) begin
      assert (window_marked == '0);
    end
  end

  // reach the term and a marked next word
  always_comb begin
    if (!rst) begin
      cover (alone);
      cover (next_marked);
    end
  end

`ifdef INVARIANTS
  // Rules that make the check inductive. Each lagging position is one beat
  // ahead of the next one down the pipeline, starts again only at (0, 0) and
  // stops only below the stripe.
  function automatic logic follows(pos_t later, pos_t earlier, logic [10:0] width);
    if (earlier.col == width - 11'd1) begin
      follows = later.row == earlier.row + 1'b1 && later.col == '0;
    end else begin
      follows = later.row == earlier.row && later.col == earlier.col + 1'b1;
    end
  endfunction

  pos_t [4:0] stage;
  logic [2:0] phase;
  logic       macro_used;
  logic       deferred;
  logic [3:1] in_flight;
  logic       refill_in_time;

  assign stage = {original.rb_pos, original.rb_center, original.rb_column_pos,
                  original.rb_entry_pos, rb_in_pos};
  assign phase = original.rb_position.phase;
  assign macro_used = original.rb_ring[2] || original.rb_ring[3] || original.rb_ring[4];
  assign deferred = original.rb_deferred[3];
  assign in_flight = {original.rb_ready[3], original.rb_landing[3], original.rb_issued[3]};
  assign refill_in_time = (deferred && phase == 3'd0)
                       || (in_flight[1] && phase <= 3'd1)
                       || (in_flight[2] && phase <= 3'd2)
                       || (in_flight[3] && phase <= 3'd3);

  // registered flags of the lagging stream
  always_comb begin
    if (!rst) begin
      for (int slot = 0; slot < 5; slot++) begin
        assert (original.rb_phase[slot] == (phase == 3'(slot)));
      end
      for (int macro = 0; macro < 6; macro++) begin
        assert (original.rb_ring[macro] == (original.rb_position.base == 3'(macro)));
      end
      for (int index = 0; index < 3; index++) begin
        assert (original.rb_column_start[index] == (original.rb_column_pos.col == COL_BITS'(index)));
      end
    end
  end

  // positions and line ends
  always_comb begin
    if (!rst) begin
      assert (original.rb_position.last_column == params.width - 11'd1);
      if (original.rb_column_pos.live) begin
        assert (original.rb_line_end == (original.rb_column_pos.col == params.width - 11'd1));
      end
      for (int index = 0; index < 5; index++) begin
        if (stage[index].live) begin
          assert (stage[index].col < params.width);
        end
      end
      for (int index = 1; index < 5; index++) begin
        if (stage[index].live && stage[index-1].live) begin
          assert (follows(stage[index-1], stage[index], params.width));
        end
        if (stage[index-1].live && !stage[index].live) begin
          assert (stage[index-1].row == '0 && stage[index-1].col == '0);
        end
        if (stage[index].live && stage[index].row < ROW_BITS'(params.height)) begin
          assert (stage[index-1].live);
        end
      end
    end
  end

  // A marked next word waits only in rows that do not use macro 3, or with a
  // read of macro 3 under way that lands before the current word ends.
  always_comb begin
    if (!rst && original.rb_column_pos.live) begin
      assert (!(current_marked && macro_used));
      assert (column_marked == '0);
      if (macro_used) begin
        if (next_marked) begin
          assert (refill_in_time);
        end
        if (alone_issued[1]) begin
          assert (deferred && phase == 3'd0);
        end
        if (alone_issued[2]) begin
          assert ((deferred && phase == 3'd0) || (in_flight[1] && phase <= 3'd1));
        end
        if (alone_issued[3]) begin
          assert (refill_in_time || in_flight[3]);
        end
      end
    end
    if (!rst && original.rb_center.live) begin
      assert (marks.early[0] == '0);
      if (original.rb_center.col != '0) begin
        assert (marks.held[2] == '0);
      end
    end
    if (!rst && rb_pos.live && rb_pos.row < ROW_BITS'(params.height)) begin
      assert (marks.held[1] == '0);
    end
  end
`endif

endmodule
