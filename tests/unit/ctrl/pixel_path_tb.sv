// Pixel path control testbench

module pixel_path_tb;
  import dms_pkg::*;

  localparam int COPIES = 3;
  localparam int DELAY = 9;
  localparam int ROW_DELAY = 6;
  localparam int MAX_ROWS = 16;
  localparam int MAX_COLS = 128;

  // run options
  int seed = 1;
  int stripes = 24;
  bit with_reset = 0;
  bit reset_checking = 1'b0;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.455 clk = ~clk;

  // design under test
  logic                rst;
  logic                port_enable;
  params_t             params;
  logic [15:0]         s_axis_tdata = '0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tuser = 1'b0;
  logic                s_axis_tlast = 1'b0;
  logic                s_axis_tready;
  logic [31:0]         m_axis_tdata;
  logic                m_axis_tvalid;
  logic                m_axis_tuser;
  logic                m_axis_tlast;
  logic                m_axis_tready = 1'b0;
  logic                pop;
  logic                in_valid;
  logic [RAW_BITS-1:0] in_pixel;
  logic                in_user;
  logic                in_last;
  logic [2:0]          in_level;
  logic                out_room;
  logic                stripe_done;
  logic                out_empty;
  logic                copy_request = 1'b0;
  logic                copy_now;
  logic                port_open;
  logic [COPIES-1:0]   adv;
  pos_t                raw_pos;
  logic [RAW_BITS-1:0] raw_pixel;
  logic                tlast_early;
  logic                tlast_missing;
  logic                tuser_in_stripe;
  logic                stripe_open;
  pos_t                end_pos;
  logic [OUT_BITS-1:0] end_luma;
  logic [OUT_BITS-1:0] end_cb;
  logic [OUT_BITS-1:0] end_cr;

  reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .port_enable(port_enable)
  );

  pix_in u_pix_in (
    .clk          (clk),
    .rst          (rst),
    .port_enable  (port_enable),
    .scan_en      (1'b0),
    .params       (params),
    .stripe_open  (stripe_open),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pop          (pop),
    .in_valid     (in_valid),
    .in_pixel     (in_pixel),
    .in_user      (in_user),
    .in_last      (in_last),
    .in_level     (in_level),
    .port_open    (port_open)
  );

  pipe_ctrl #(
    .COPIES(COPIES)
  ) u_pipe_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .params         (params),
    .in_valid       (in_valid),
    .in_pixel       (in_pixel),
    .in_user        (in_user),
    .in_last        (in_last),
    .in_level       (in_level),
    .pop            (pop),
    .out_room       (out_room),
    .stripe_done    (stripe_done),
    .out_empty      (out_empty),
    .port_open      (port_open),
    .copy_request   (copy_request),
    .copy_now       (copy_now),
    .adv            (adv),
    .pos            (raw_pos),
    .pixel          (raw_pixel),
    .tlast_early    (tlast_early),
    .tlast_missing  (tlast_missing),
    .tuser_in_stripe(tuser_in_stripe),
    .stripe_open    (stripe_open)
  );

  pix_out u_pix_out (
    .clk          (clk),
    .rst          (rst),
    .adv          (adv[2]),
    .port_enable  (port_enable),
    .scan_en      (1'b0),
    .params       (params),
    .luma_pos     (end_pos),
    .luma         (end_luma),
    .chroma_pos   (end_pos),
    .cb           (end_cb),
    .cr           (end_cr),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .out_room     (out_room),
    .stripe_done  (stripe_done),
    .out_empty    (out_empty)
  );

  // Stand-in for the datapath: it keeps the stripe's pixels, and puts out
  // row r - 6 while input row r passes, DELAY beats later, as the real
  // pipeline does.
  logic [RAW_BITS-1:0] frame [MAX_ROWS][MAX_COLS];
  pos_t                stage_pos [DELAY];
  logic [29:0]         stage_value [DELAY];

  always_ff @(posedge clk) begin
    if (adv[1]) begin
      if (raw_pos.live && raw_pos.row < ROW_BITS'(MAX_ROWS)) begin
        frame[raw_pos.row][raw_pos.col[6:0]] <= raw_pixel;
      end
      stage_pos[0].live <= raw_pos.live && raw_pos.row >= ROW_BITS'(ROW_DELAY);
      stage_pos[0].row <= raw_pos.row - ROW_BITS'(ROW_DELAY);
      stage_pos[0].col <= raw_pos.col;
      stage_value[0] <= value_of(frame[4'(raw_pos.row - ROW_BITS'(ROW_DELAY))][raw_pos.col[6:0]],
                                 raw_pos.row - ROW_BITS'(ROW_DELAY), raw_pos.col);
      for (int k = 1; k < DELAY; k++) begin
        stage_pos[k] <= stage_pos[k - 1];
        stage_value[k] <= stage_value[k - 1];
      end
    end
    if (rst) begin
      for (int k = 0; k < DELAY; k++) begin
        stage_pos[k].live <= 1'b0;
      end
    end
  end

  assign end_pos = stage_pos[DELAY - 1];
  assign {end_cr, end_cb, end_luma} = stage_value[DELAY - 1];

  function automatic logic [29:0] value_of(logic [RAW_BITS-1:0] pixel, logic [ROW_BITS-1:0] row,
                                           logic [COL_BITS-1:0] col);
    return {col[9:0], pixel[11:10], row[7:0], pixel[9:0]};
  endfunction

  // result keeping
  int errors = 0;
  int checks_failed [string];

  function automatic void fail(string check, string message);
    errors++;
    if (!checks_failed.exists(check)) begin
      checks_failed[check] = 0;
    end
    checks_failed[check]++;
    if (checks_failed[check] <= 5) begin
      $display("ERROR %0.1f ns [%s] %s", $realtime, check, message);
    end
  endfunction

  // geometry of each stripe
  int stripe_width [$];
  int stripe_height [$];

  // source beats, with the stripe position or -1 for a beat to be dropped
  typedef struct {
    logic [15:0] data;
    logic        user;
    logic        last;
    int          stripe;
    int          row;
    int          col;
  } source_beat_t;

  source_beat_t source_queue [$];

  typedef struct {
    int          stripe;
    int          row;
    int          col;
    logic [11:0] pixel;
  } expected_beat_t;

  expected_beat_t expected_queue [$];

  int expected_tlast_early = 0;
  int expected_tlast_missing = 0;
  int expected_tuser_in_stripe = 0;
  int seen_tlast_early = 0;
  int seen_tlast_missing = 0;
  int seen_tuser_in_stripe = 0;

  // stripe making
  task automatic make_stripe(int stripe, int width, int height, bit faults);
    int junk;
    int fault_row [3];
    int fault_col;
    fault_row[0] = 1;
    fault_row[1] = $urandom_range(2, height - 1);
    fault_row[2] = $urandom_range(2, height - 1);
    fault_col = $urandom_range(1, width - 2);
    junk = $urandom_range(0, 4);
    for (int k = 0; k < junk; k++) begin
      source_beat_t beat;
      beat.data = 16'($urandom);
      beat.user = 1'b0;
      beat.last = 1'($urandom_range(0, 1));
      beat.stripe = stripe;
      beat.row = -1;
      beat.col = -1;
      source_queue.push_back(beat);
    end
    for (int row = 0; row < height; row++) begin
      for (int col = 0; col < width; col++) begin
        source_beat_t beat;
        beat.data = 16'($urandom);
        beat.user = row == 0 && col == 0;
        beat.last = col == width - 1;
        beat.stripe = stripe;
        beat.row = row;
        beat.col = col;
        // one fault of each kind on its own row, and a few more at random
        if (faults && row == fault_row[0] && col == fault_col) begin
          beat.last = 1'b1;
          expected_tlast_early++;
        end else if (faults && row == fault_row[1] && col == width - 1) begin
          beat.last = 1'b0;
          expected_tlast_missing++;
        end else if (faults && row == fault_row[2] && col == fault_col) begin
          beat.user = 1'b1;
          expected_tuser_in_stripe++;
        end else if (faults && !(row == 0 && col == 0) && $urandom_range(0, 299) == 0) begin
          if (col != width - 1) begin
            beat.last = 1'b1;
            expected_tlast_early++;
          end else begin
            beat.last = 1'b0;
            expected_tlast_missing++;
          end
        end
        source_queue.push_back(beat);
      end
    end
  endtask

  // traffic modes of the stripe that is being accepted
  int output_mode = 0;
  int input_mode = 0;

  function automatic bit input_wants();
    case (input_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 9) < 8;
      default: return $urandom_range(0, 9) < 3;
    endcase
  endfunction

  int stall_left = 0;

  function automatic bit output_wants();
    case (output_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 1) == 1;
      2: return $urandom_range(0, 9) != 0;
      3: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(0, 59) == 0) begin
          stall_left = $urandom_range(5, 80);
        end
        return 1'b1;
      end
      default: return !m_axis_tready;
    endcase
  endfunction

  // re-commits of the active set
  bit recommit = 1'b0;
  int recommits_asked = 0;
  int recommits_made = 0;

  // source driver
  bit          source_enable = 1'b0;
  int          accepted_stripe = -1;
  int          accepted_row = -1;
  int          accepted_col = -1;
  bit          accept_window = 1'b0;
  bit          drain_window = 1'b0;
  int          drain_stripe = -1;
  int          tuser_accepted_stripe = -1;
  longint      cycle = 0;
  int          ready_high_run = 0;
  longint      last_in_cycle = 0;
  int          reopen_left = 0;

  function automatic bit is_last_of(source_beat_t beat);
    return beat.row == stripe_height[beat.stripe] - 1 && beat.col == stripe_width[beat.stripe] - 1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (m_axis_tready) begin
      ready_high_run++;
    end else begin
      ready_high_run = 0;
    end

    // input rules, on the values of the cycle that ends here
    if (reset_checking) begin
      accept_window = 1'b0;
      drain_window = 1'b0;
    end else if (rst_n && !rst) begin
      if (accept_window && !s_axis_tready) begin
        if (output_mode == 0) begin
          fail("ready_held", $sformatf("s_axis_tready low in stripe %0d with m_axis_tready held high",
                                       accepted_stripe));
        end
        if (ready_high_run >= 4) begin
          fail("ready_after_stall", $sformatf("s_axis_tready low %0d cycles after m_axis_tready rose",
                                              ready_high_run - 1));
        end
      end
      if (drain_window && s_axis_tready) begin
        fail("drain_ready", $sformatf("s_axis_tready high in the drain of stripe %0d", drain_stripe));
      end
      if (u_pix_in.push && !pop && u_pix_in.count == 3'd4) begin
        fail("fifo_overrun", "beat pushed into a full input FIFO");
      end
    end

    // accepted beat
    if (s_axis_tvalid && s_axis_tready) begin
      source_beat_t beat;
      beat = source_queue.pop_front();
      if (beat.row >= 0) begin
        expected_beat_t expect_beat;
        expect_beat.stripe = beat.stripe;
        expect_beat.row = beat.row;
        expect_beat.col = beat.col;
        expect_beat.pixel = beat.data[11:0];
        expected_queue.push_back(expect_beat);
        accepted_stripe = beat.stripe;
        accepted_row = beat.row;
        accepted_col = beat.col;
        if (beat.row == 0 && beat.col == 0) begin
          accept_window = 1'b1;
          tuser_accepted_stripe = beat.stripe;

          // Ask for the stripe's own set again as the port takes its TUSER
          // beat. That copy must wait until the stripe has closed.
          if (!with_reset && !copy_request && copies_made == beat.stripe + 1 && $urandom_range(0, 1) == 1) begin
            recommit = 1'b1;
            copy_request <= 1'b1;
            recommits_asked++;
          end
          input_mode = $urandom_range(0, 2);
          output_mode = beat.stripe % 4 == 0 ? 0 : $urandom_range(0, 4);
          if (beat.stripe % 4 == 0) begin
            input_mode = 0;
          end
        end
        if (is_last_of(beat)) begin
          last_in_cycle = cycle;
          accept_window = 1'b0;
          drain_window = 1'b1;
          drain_stripe = beat.stripe;
        end
      end
      s_axis_tvalid <= 1'b0;
    end

    // present the next beat, holding one that has not transferred
    if (!(s_axis_tvalid && !s_axis_tready) && source_enable && source_queue.size() > 0 && input_wants()) begin
      if (!(source_queue[0].row == 0 && source_queue[0].col == 0 && source_queue[0].stripe >= copies_asked)) begin
        s_axis_tdata <= source_queue[0].data;
        s_axis_tuser <= source_queue[0].user;
        s_axis_tlast <= source_queue[0].last;
        s_axis_tvalid <= 1'b1;
      end
    end

    m_axis_tready <= output_wants();
  end

  // ready must be back within 4 cycles after a stripe's last output beat
  always @(negedge clk) begin
    if (reopen_left > 0) begin
      if (s_axis_tready || reset_checking) begin
        reopen_left = 0;
      end else begin
        reopen_left--;
        if (reopen_left == 0) begin
          fail("reopen", "s_axis_tready not back within 4 cycles after the last output beat");
        end
      end
    end
  end

  // output checking
  int beats_out = 0;
  int stripes_closed = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      expected_beat_t expect_beat;
      logic [31:0] expect_data;
      if (expected_queue.size() == 0) begin
        fail("order", "output beat with nothing expected");
      end else begin
        expect_beat = expected_queue.pop_front();
        expect_data = {2'b00, value_of(expect_beat.pixel, ROW_BITS'(expect_beat.row), COL_BITS'(expect_beat.col))};
        if (m_axis_tdata !== expect_data) begin
          fail("order", $sformatf("stripe %0d (%0d, %0d): data %h, expected %h", expect_beat.stripe,
                                  expect_beat.row, expect_beat.col, m_axis_tdata, expect_data));
        end
        if (m_axis_tuser !== (expect_beat.row == 0 && expect_beat.col == 0)) begin
          fail("order", $sformatf("stripe %0d (%0d, %0d): tuser %b", expect_beat.stripe, expect_beat.row,
                                  expect_beat.col, m_axis_tuser));
        end
        if (m_axis_tlast !== (expect_beat.col == stripe_width[expect_beat.stripe] - 1)) begin
          fail("order", $sformatf("stripe %0d (%0d, %0d): tlast %b", expect_beat.stripe, expect_beat.row,
                                  expect_beat.col, m_axis_tlast));
        end
        beats_out++;
        if (expect_beat.row == stripe_height[expect_beat.stripe] - 1
            && expect_beat.col == stripe_width[expect_beat.stripe] - 1) begin
          if (drain_window && drain_stripe == expect_beat.stripe) begin
            drain_window = 1'b0;
          end
          if (output_mode == 0 && cycle - last_in_cycle > 6 * (stripe_width[expect_beat.stripe] + 8) + 64) begin
            fail("drain_time", $sformatf("stripe %0d drained in %0d cycles", expect_beat.stripe, cycle - last_in_cycle));
          end
          reopen_left = 4;
          stripes_closed++;
          $display("%0.1f ns: stripe %0d out, %0d x %0d, modes in %0d out %0d", $realtime,
                   expect_beat.stripe, stripe_width[expect_beat.stripe], stripe_height[expect_beat.stripe],
                   input_mode, output_mode);
        end
      end
    end
  end

  // stripe errors, parameter copies and replicated enables
  int copies_asked = 0;
  int copies_made = 0;
  params_t pending_params;

  always @(posedge clk) begin
    if (!rst) begin
      seen_tlast_early += int'(tlast_early);
      seen_tlast_missing += int'(tlast_missing);
      seen_tuser_in_stripe += int'(tuser_in_stripe);
      if (adv != {COPIES{adv[0]}}) begin
        fail("adv_copies", "copies of the advance enable differ");
      end
      if (copy_now && (stripe_open || port_open || adv[0])) begin
        fail("copy_point", "parameter copy inside a stripe, open at the port or here, or in a cycle that takes a beat");
      end
      if (copy_now && !copy_request) begin
        fail("copy_point", "copy without a request");
      end
    end
    if (copy_now && copy_request) begin
      params <= pending_params;
      copy_request <= 1'b0;
      if (recommit) begin
        recommits_made++;
      end else begin
        copies_made++;
      end
      recommit = 1'b0;
    end
  end

  // Ask for the copy of stripe k's set no later than its TUSER is accepted,
  // so that the copy always lands before the TUSER is taken.
  task automatic ask_copy(int stripe);
    pending_params = PARAMS_RESET;
    pending_params.width = 11'(stripe_width[stripe]);
    pending_params.height = 12'(stripe_height[stripe]);
    copy_request <= 1'b1;
    recommit = 1'b0;
    copies_asked = stripe + 1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stripes=%d", stripes));
    with_reset = $test$plusargs("reset");
    void'($urandom(seed));
    $display("pixel_path_tb: seed %0d, %0d stripes%s", seed, stripes, with_reset ? ", with a reset" : "");

    for (int k = 0; k < stripes; k++) begin
      int widths [4] = '{64, 65, 71, 80};
      int heights [4] = '{8, 9, 11, 12};
      if (with_reset && k > 0) begin
        stripe_width.push_back(stripe_width[0]);
        stripe_height.push_back(stripe_height[0]);
      end else begin
        stripe_width.push_back(widths[$urandom_range(0, 3)]);
        stripe_height.push_back(heights[$urandom_range(0, 3)]);
      end
    end
    params = PARAMS_RESET;

    // reset for a few cycles, released between edges
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    source_enable = 1'b1;

    for (int k = 0; k < stripes; k++) begin
      make_stripe(k, stripe_width[k], stripe_height[k], k % 3 == 2);
    end
  end

  // Ask for the copy of each stripe's set while the previous stripe is
  // accepted, in its drain, or after it has closed with its TUSER held back,
  // but never before the previous stripe has opened on its own set.
  initial begin
    @(posedge source_enable);
    for (int k = 0; k < stripes; k++) begin
      if (k > 0) begin
        wait (copies_made == k && stripe_open);
        case (with_reset ? 0 : $urandom_range(0, 2))
          0: repeat ($urandom_range(0, 300)) @(posedge clk);
          1: begin
            wait (accepted_stripe == k - 1 && !accept_window);
            repeat ($urandom_range(0, 50)) @(posedge clk);
          end
          default: begin
            wait (stripes_closed >= k && !stripe_open);
            repeat ($urandom_range(0, 5)) @(posedge clk);
          end
        endcase
      end
      if (with_reset && k > 0) begin
        copies_asked = stripes;
        break;
      end
      ask_copy(k);
    end
  end

  // reset in the middle of a stripe

  initial begin
    if (with_reset) begin
      wait (accepted_stripe == stripes / 2 && accepted_row == 3);
      #0.3 rst_n = 1'b0;
      reset_checking = 1'b1;
      repeat ($urandom_range(3, 6)) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
  end

  int low_edges = 0;
  int high_edges = 0;

  always @(posedge clk) begin
    if (reset_checking) begin
      if (!rst_n) begin
        low_edges++;
        high_edges = 0;
      end else begin
        high_edges++;
      end
      if ((rst_n ? high_edges <= 4 : low_edges >= 3) && (s_axis_tready || m_axis_tvalid)) begin
        fail("reset_ports", $sformatf("handshake output high during reset (low edge %0d, high edge %0d)",
                                      low_edges, high_edges));
      end
      if (high_edges == 3 && (u_pix_in.count != 0 || u_pipe_ctrl.open)) begin
        fail("reset_state", "state not yet cleared");
      end
      if (low_edges == 1 && !rst_n) begin
        $display("%0.1f ns: reset in stripe %0d, source stopped", $realtime, accepted_stripe);
        source_enable = 1'b0;
        s_axis_tvalid <= 1'b0;
      end
      if (high_edges == 1) begin
        restart_after_reset();
      end
      if (high_edges == 5) begin
        $display("%0.1f ns: reset over", $realtime);
        reset_checking = 1'b0;
      end
    end
  end

  task automatic restart_after_reset();
    int first;
    // abandon the stripe that was cut, and stream the rest afresh
    first = accepted_stripe + 1;
    source_queue.delete();
    expected_queue.delete();
    accept_window = 1'b0;
    drain_window = 1'b0;
    stripes_closed = first;
    for (int k = first; k < stripes; k++) begin
      make_stripe(k, stripe_width[k], stripe_height[k], 1'b0);
    end
    source_enable = 1'b1;
  endtask

  // end of run
  initial begin
    longint limit;
    limit = 400000;
    wait (source_enable);
    while (cycle < limit && !(stripes_closed == stripes && expected_queue.size() == 0 && !stripe_open)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      fail("close", $sformatf("timeout with %0d of %0d stripes closed", stripes_closed, stripes));
    end
    if (expected_queue.size() != 0) begin
      fail("close", $sformatf("%0d beats never came out", expected_queue.size()));
    end
    if (stripe_open || u_pix_in.accept_hold) begin
      fail("close", "stripe still open at the end");
    end
    if (!with_reset) begin
      if (seen_tlast_early != expected_tlast_early || seen_tlast_missing != expected_tlast_missing
          || seen_tuser_in_stripe != expected_tuser_in_stripe) begin
        fail("errors", $sformatf("error pulses %0d/%0d/%0d, expected %0d/%0d/%0d", seen_tlast_early,
                                 seen_tlast_missing, seen_tuser_in_stripe, expected_tlast_early,
                                 expected_tlast_missing, expected_tuser_in_stripe));
      end
    end
    $display("pixel_path_tb: %0d beats out, %0d stripes, errors %0d/%0d/%0d, %0d copies, %0d of %0d re-commits, %0d cycles",
             beats_out, stripes_closed, seen_tlast_early, seen_tlast_missing, seen_tuser_in_stripe,
             copies_made, recommits_made, recommits_asked, cycle);
    foreach (checks_failed[name]) begin
      $display("check %s failed %0d times", name, checks_failed[name]);
    end
    if (errors == 0) begin
      $display("PASS pixel_path_tb seed %0d", seed);
    end else begin
      $display("FAIL pixel_path_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
