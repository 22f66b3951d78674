// DMS block testbench

module dms_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam int STAGED_COUNT = 24;
  localparam int REG_WIDTH = 0;
  localparam int REG_HEIGHT = 1;
  localparam int REG_CFA = 2;

  localparam logic [31:0] STATUS_COMMIT_BUSY = 32'h1;
  localparam logic [31:0] STATUS_STRIPE_OPEN = 32'h2;
  localparam logic [31:0] ERROR_TLAST_EARLY = 32'h01;
  localparam logic [31:0] ERROR_TLAST_MISSING = 32'h02;
  localparam logic [31:0] ERROR_TUSER_IN_STRIPE = 32'h04;
  localparam logic [31:0] ERROR_REFUSED_BUSY = 32'h08;
  localparam logic [31:0] ERROR_REFUSED_GEOMETRY = 32'h10;
  localparam logic [31:0] ERROR_COMMIT_DROPPED = 32'h20;
  localparam logic [31:0] ERROR_DEFINED = 32'h3F;

  // COMMIT_DROPPED expected after a clk_pix reset
  localparam int DROP_NEVER = 0;
  localparam int DROP_ALWAYS = 1;
  localparam int DROP_EITHER = 2;

  // test cases
  localparam int CASE_COUNT = 15;
  localparam int WL_A = 0;
  localparam int WL_B = 1;
  localparam int S64_A = 2;
  localparam int S64_B = 3;
  localparam int S67_C = 4;
  localparam int S64_H8 = 5;
  localparam int EDGES = 6;
  localparam int S1280_C = 7;
  localparam int W65_A = 8;
  localparam int W66_B = 9;
  localparam int W68_C = 10;
  localparam int W69_A = 11;
  localparam int W70_B = 12;
  localparam int W658_B = 13;
  localparam int W1279_C = 14;
  localparam int NO_CASE = -1;
  localparam int PIXELS_MAX = 1280 * 8;
  localparam int TALL_WIDTH = 64;
  localparam int TALL_HEIGHT = 4095;
  localparam int BEATS_MAX = TALL_WIDTH * TALL_HEIGHT + 256;
  localparam int PAIRS_MAX = 64;

  // m_axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PERIODIC = 4;

  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_FATAL = 60;

  // ports
  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  dms dut (
    .clk_pix      (clk_pix),
    .clk_cfg      (clk_cfg),
    .rst_pix_n    (rst_pix_n),
    .rst_cfg_n    (rst_cfg_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  real watchdog_deadline_ns = 1.0e6;
  int error_count = 0;
  bit monitors_on = 1'b0;
  int luma_taps = 0;

  // test case store
  string case_name [CASE_COUNT];
  int case_width [CASE_COUNT];
  int case_height [CASE_COUNT];
  logic [11:0] case_raw [CASE_COUNT][PIXELS_MAX];
  logic [31:0] case_out [CASE_COUNT][PIXELS_MAX];
  logic [31:0] case_param [CASE_COUNT][STAGED_COUNT];
  logic [31:0] load_buffer [PIXELS_MAX + 2];
  logic [31:0] staged_value [STAGED_COUNT];

  // pseudo-random streams
  logic [31:0] random_state = 32'h1;
  logic [31:0] ready_state = 32'h2;

  // cycle counts
  int pix_cycle = 0;
  int m_ready_run = 0;
  int pix_reset_edges = 0;
  int pix_high_edges = 0;
  int cfg_reset_edges = 0;
  int cfg_high_edges = 0;

  // m_axis_tready driver settings
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_period = 5;
  int ready_phase = 0;
  int ready_count = 0;

  // expected stripes, oldest first
  typedef struct {
    int expect_case;
    int other_case;
    int width;
    int height;
    int serial;
    bit flat;
    logic [31:0] flat_word;
    int check_beats;  // compare only this many first beats, 0 for all
  } stripe_t;
  stripe_t expect_queue [$];
  int in_stamp_queue [$];
  int stripes_opened = 0;
  int stripes_completed = 0;
  int stripes_abandoned = 0;
  int last_matched_case = NO_CASE;

  // output checker state
  int out_index = 0;
  int mismatch_expect = 0;
  int mismatch_other = 0;
  int first_bad_expect = -1;
  int first_bad_other = -1;
  logic [31:0] first_got_expect = '0;
  logic [31:0] first_got_other = '0;
  int latency_max = 0;
  int stripe_latency_max = 0;
  bit hold_pending = 1'b0;
  logic [33:0] hold_beat = '0;
  bit drain_active = 1'b0;
  bit drain_bound_check = 1'b0;
  int drain_max = 0;
  int output_last_cycle = 0;
  bit rise_pending = 1'b0;
  int first_in_cycle = 0;
  int last_commit_cycle = -100000;
  int output_index_now = 0;

  // stripes as the input port counts them
  int port_serial = 0;
  bit port_open = 1'b0;
  int port_beats = 0;
  int port_pixels = 0;
  int port_full_cycle = 0;
  int port_close_cycle = 0;
  bit port_report = 1'b0;

  // TUSER beats and ready gaps seen at the input port, per stripe of a back-to-back run
  localparam int WATCH_MAX = 3;
  int tuser_seen = 0;
  real tuser_time [WATCH_MAX];
  int tuser_cycle [WATCH_MAX];
  int ready_lows [WATCH_MAX];
  int ready_low_first [WATCH_MAX];

  // clk_pix reset edges in time
  real pix_fall_time = 0.0;
  real pix_rise_time = 0.0;

  // input side state
  logic [15:0] beat_data [BEATS_MAX];
  logic beat_user [BEATS_MAX];
  logic beat_last [BEATS_MAX];
  int beat_pixel [BEATS_MAX];
  int beat_width [BEATS_MAX];
  int beat_pixels [BEATS_MAX];
  int beat_count = 0;
  int pixels_sent = 0;
  bit stream_abort = 1'b0;
  int gap_percent = 0;
  int gap_max = 1;
  int gap_pixels [$];
  int gap_length = 1;
  int line_stall_cycles = 0;
  int line_start_cycle = 0;
  int line_period_max = 0;
  int last_in_cycle = 0;
  int first_taken_cycle = -1;

  // register port state
  logic [31:0] cfg_data = '0;
  bit cfg_stop = 1'b0;
  bit ack_seen = 1'b0;
  bit req_seen = 1'b0;
  bit req_rose = 1'b0;
  bit req_dropped = 1'b0;
  int cfg_reads = 0;
  int cfg_edge_count = 0;
  real ack_rise_time = 0.0;

  // error reporting
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == ERRORS_FATAL) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Draw from own xorshift generators seeded by +seed, because gate-level runs reseed $urandom.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int ready_draw(int limit);
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return int'(ready_state % 32'(limit));
  endfunction

  // staged register map
  function automatic logic [11:0] staged_address(int index);
    return 12'h010 + 12'(4 * index);
  endfunction

  function automatic logic [31:0] staged_mask(int index);
    case (index)
      0: return 32'h7FF;
      1: return 32'hFFF;
      2: return 32'h3;
      3: return 32'h3FFF;
      13, 14, 15: return 32'h7FF;
      16: return 32'h7;
      17: return 32'h1;
      18: return 32'h3FF;
      19: return 32'h7;
      20, 21, 22, 23: return 32'hFFFF_FFFF;
      default: return 32'hFFF;
    endcase
  endfunction

  function automatic logic [31:0] staged_reset(int index);
    case (index)
      0: return 32'd1280;
      1: return 32'd2160;
      2: return 32'd0;
      3: return 32'd512;
      4: return 32'd109;
      5: return 32'd366;
      6: return 32'd37;
      7: return 32'hFC5;
      8: return 32'hF3B;
      9: return 32'd256;
      10: return 32'd256;
      11: return 32'hF17;
      12: return 32'hFE9;
      13: return 32'd0;
      14: return 32'd512;
      15: return 32'd512;
      16: return 32'd2;
      17: return 32'd1;
      18: return 32'd64;
      19: return 32'd2;
      20: return 32'h539B_E1FF;
      21: return 32'h0103_0B23;
      default: return 32'd0;
    endcase
  endfunction

  // A held clock stops low at its next rising edge and goes on in phase.
  bit pix_clock_held = 1'b0;
  bit cfg_clock_held = 1'b0;

  // clocks
  initial begin : pixel_clock
    real high_ns;
    real low_ns;
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk_pix = !pix_clock_held;
      #(high_ns) clk_pix = 1'b0;
    end
  end

  // odd phase offset against clk_pix
  initial begin : register_clock
    #(1.37);
    forever begin
      #(2.5) clk_cfg = !cfg_clock_held;
      #(2.5) clk_cfg = 1'b0;
    end
  end

  // watchdog
  initial begin : watchdog
    forever begin
      #(200.0);
      if ($realtime > watchdog_deadline_ns) begin
        fail_now($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_deadline_ns));
      end
    end
  end

  // Drive every bench input on the falling edge. Verilator lets a flop see a timed process's
  // nonblocking write in the same time step, so inputs that change on the rising edge would race.
  always @(negedge clk_pix) begin : ready_driver
    ready_count <= ready_count + 1;
    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= ready_draw(100) < ready_percent;
      READY_TOGGLE: m_axis_tready <= !m_axis_tready;
      READY_PERIODIC: m_axis_tready <= (ready_count % ready_period) != ready_phase;
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // pixel-domain monitor and output checker
  always @(posedge clk_pix) begin : pixel_monitor
    bit quiet;
    bit normal;
    stripe_t stripe;
    int pixels;
    int row;
    int column;
    logic [31:0] expect_word;
    logic [31:0] other_word;
    int latency;
    int drain;

    pix_cycle <= pix_cycle + 1;
    m_ready_run <= m_axis_tready ? m_ready_run + 1 : 0;

    // count edges since assertion and release
    if (!rst_pix_n) begin
      pix_reset_edges = pix_high_edges > 0 ? 1 : pix_reset_edges + 1;
      pix_high_edges = 0;
    end else if (pix_high_edges < 1000000) begin
      pix_reset_edges = pix_reset_edges + 1;
      pix_high_edges = pix_high_edges + 1;
    end
    quiet = (!rst_pix_n && pix_reset_edges >= 4) || (rst_pix_n && pix_high_edges <= 4);
    normal = rst_pix_n && pix_high_edges > 4;

    // check handshake outputs in reset
    if (quiet) begin
      if (s_axis_tready) begin
        report_error($sformatf("s_axis_tready high during clk_pix reset (edge %0d from assertion, %0d from release)", pix_reset_edges, pix_high_edges));
      end
      if (m_axis_tvalid) begin
        report_error($sformatf("m_axis_tvalid high during clk_pix reset (edge %0d from assertion, %0d from release)", pix_reset_edges, pix_high_edges));
      end
    end

    // abandon open stripes at edge 4
    if (pix_reset_edges == 4) begin
      if (expect_queue.size() > 0) begin
        $display("clk_pix reset: %0d stripe(s) abandoned, %0d beats of the oldest seen", expect_queue.size(), out_index);
      end
      stripes_abandoned += expect_queue.size();
      expect_queue.delete();
      in_stamp_queue.delete();
      out_index = 0;
      output_index_now = 0;
      mismatch_expect = 0;
      mismatch_other = 0;
      first_bad_expect = -1;
      first_bad_other = -1;
      drain_active = 1'b0;
      port_open = 1'b0;
      port_serial = stripes_opened;
    end

    // count the beats that the input port takes, before the output can close a stripe
    if (monitors_on && s_axis_tvalid && s_axis_tready) begin
      port_transfer();
    end

    // check a stalled beat holds
    if (hold_pending && normal && monitors_on) begin
      if (!m_axis_tvalid) begin
        report_error("m_axis_tvalid fell without a transfer");
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != hold_beat) begin
        report_error($sformatf("m_axis beat changed while stalled: %h to %h", hold_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      end
    end
    hold_pending = normal && m_axis_tvalid && !m_axis_tready;
    hold_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // check s_axis_tready after the close
    if (rise_pending) begin
      if (!normal || s_axis_tready) begin
        rise_pending = 1'b0;
      end else if (pix_cycle > output_last_cycle + 4) begin
        report_error("s_axis_tready still low 4 cycles after the stripe closed, with no commit to copy");
        rise_pending = 1'b0;
      end
    end

    // check s_axis_tready in the drain
    if (drain_active && pix_cycle > last_in_cycle && normal && s_axis_tready) begin
      report_error("s_axis_tready high before the last output beat of the stripe");
    end

    // compare each output beat
    if (monitors_on && !quiet && m_axis_tvalid && m_axis_tready) begin
      if (expect_queue.size() == 0) begin
        report_error($sformatf("output beat %h with no stripe open (user %0d, last %0d)", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end else begin
        stripe = expect_queue[0];
        pixels = stripe.width * stripe.height;
        row = out_index / stripe.width;
        column = out_index % stripe.width;
        if (m_axis_tuser != (out_index == 0)) begin
          report_error($sformatf("stripe %0d row %0d column %0d: m_axis_tuser %0d", stripe.serial, row, column, m_axis_tuser));
        end
        if (m_axis_tlast != (column == stripe.width - 1)) begin
          report_error($sformatf("stripe %0d row %0d column %0d: m_axis_tlast %0d", stripe.serial, row, column, m_axis_tlast));
        end
        expect_word = stripe.flat ? stripe.flat_word : case_out[stripe.expect_case][out_index];
        if (stripe.check_beats > 0 && out_index >= stripe.check_beats) begin
          expect_word = m_axis_tdata;
        end
        if (m_axis_tdata != expect_word) begin
          if (stripe.flat) begin
            report_error($sformatf("flat stripe %0d row %0d column %0d: expected %h, got %h", stripe.serial, row, column, expect_word, m_axis_tdata));
          end
          if (mismatch_expect == 0) begin
            first_bad_expect = out_index;
            first_got_expect = m_axis_tdata;
          end
          mismatch_expect++;
          if (stripe.other_case == NO_CASE && !stripe.flat) begin
            report_error($sformatf("stripe %0d (%s) row %0d column %0d: expected %h, got %h",
                                   stripe.serial, case_name[stripe.expect_case], row, column, expect_word, m_axis_tdata));
          end
        end
        if (stripe.other_case != NO_CASE) begin
          other_word = case_out[stripe.other_case][out_index];
          if (stripe.check_beats > 0 && out_index >= stripe.check_beats) begin
            other_word = m_axis_tdata;
          end
          if (m_axis_tdata != other_word) begin
            if (mismatch_other == 0) begin
              first_bad_other = out_index;
              first_got_other = m_axis_tdata;
            end
            mismatch_other++;
          end
        end
        if (in_stamp_queue.size() > 0) begin
          latency = pix_cycle - in_stamp_queue.pop_front();
          if (latency > stripe_latency_max) begin
            stripe_latency_max = latency;
          end
        end else begin
          report_error($sformatf("stripe %0d: output beat %0d before its input", stripe.serial, out_index));
        end
        out_index++;
        output_index_now = out_index;
        if (out_index == pixels) begin
          drain = pix_cycle - last_in_cycle;
          output_last_cycle = pix_cycle;
          rise_pending = last_commit_cycle < first_in_cycle - 200;
          port_close(stripe);
          finish_stripe(stripe, drain);
          expect_queue.pop_front();
          out_index = 0;
          output_index_now = 0;
          mismatch_expect = 0;
          mismatch_other = 0;
          drain_active = 1'b0;
        end
      end
    end
  end

  // open a stripe at its TUSER beat and count its beats up to the close
  function automatic void port_transfer();
    if (!port_open) begin
      if (!s_axis_tuser) begin
        return;
      end
      port_open = 1'b1;
      port_beats = 0;
      port_pixels = -1;
      foreach (expect_queue[i]) begin
        if (expect_queue[i].serial == port_serial) begin
          port_pixels = expect_queue[i].width * expect_queue[i].height;
        end
      end
      if (port_pixels < 0) begin
        report_error($sformatf("a stripe opened at the input port with no stripe %0d expected", port_serial));
      end else if (port_report) begin
        $display("stripe %0d: input port took the TUSER beat at cycle %0d, %0d cycles after the previous close",
                 port_serial, pix_cycle, pix_cycle - port_close_cycle);
      end
    end
    port_beats++;
    if (port_beats == port_pixels) begin
      port_full_cycle = pix_cycle;
    end else if (port_beats == port_pixels + 1) begin
      report_error($sformatf("stripe %0d: input port took beat %0d (tuser %0d) at cycle %0d, %0d cycles after the last pixel, before the stripe closed",
                             port_serial, port_beats, s_axis_tuser, pix_cycle, pix_cycle - port_full_cycle));
    end
  endfunction

  function automatic void port_close(stripe_t stripe);
    if (!port_open || stripe.serial != port_serial) begin
      report_error($sformatf("stripe %0d closed at the output while the input port %s stripe %0d",
                             stripe.serial, pick(port_open, "counts", "waits for"), port_serial));
    end else if (port_beats != stripe.width * stripe.height) begin
      report_error($sformatf("stripe %0d: input port took %0d beats from its TUSER beat to its close, expected %0d x %0d = %0d",
                             stripe.serial, port_beats, stripe.width, stripe.height, stripe.width * stripe.height));
    end else if (port_report) begin
      $display("stripe %0d: input port took %0d beats, the last at cycle %0d, and none until the close at cycle %0d",
               stripe.serial, port_beats, port_full_cycle, pix_cycle);
    end
    port_open = 1'b0;
    port_serial = stripe.serial + 1;
    port_close_cycle = pix_cycle;
  endfunction

  function automatic void finish_stripe(stripe_t stripe, int drain);
    int bound;
    int matched;
    bit good;
    good = mismatch_expect == 0 || (stripe.other_case != NO_CASE && mismatch_other == 0);
    matched = mismatch_expect == 0 ? stripe.expect_case : good ? stripe.other_case : NO_CASE;
    if (!good) begin
      if (stripe.other_case == NO_CASE) begin
        report_error($sformatf("stripe %0d (%s): %0d of %0d beats wrong, first at row %0d column %0d",
                               stripe.serial, stripe.flat ? "flat" : case_name[stripe.expect_case], mismatch_expect, stripe.width * stripe.height,
                               first_bad_expect / stripe.width, first_bad_expect % stripe.width));
      end else begin
        report_error($sformatf("stripe %0d matches neither %s (%0d wrong, first row %0d column %0d: expected %h, got %h) nor %s (%0d wrong, first row %0d column %0d: expected %h, got %h)",
                               stripe.serial,
                               case_name[stripe.expect_case], mismatch_expect, first_bad_expect / stripe.width, first_bad_expect % stripe.width,
                               case_out[stripe.expect_case][first_bad_expect], first_got_expect,
                               case_name[stripe.other_case], mismatch_other, first_bad_other / stripe.width, first_bad_other % stripe.width,
                               case_out[stripe.other_case][first_bad_other], first_got_other));
      end
    end
    last_matched_case = matched;
    stripes_completed++;
    if (stripe_latency_max > latency_max) begin
      latency_max = stripe_latency_max;
    end
    if (drain > drain_max) begin
      drain_max = drain;
    end
    bound = 6 * (stripe.width + 8) + 64;
    if (drain_bound_check && drain > bound) begin
      report_error($sformatf("stripe %0d: drain of %0d cycles, over the %0d allowed", stripe.serial, drain, bound));
    end
    $display("stripe %0d done at %0.1f ns: %0d x %0d, %s, latency %0d cycles, drain %0d cycles",
             stripe.serial, $realtime, stripe.width, stripe.height,
             !good ? "MISMATCH" : stripe.flat ? $sformatf("every word %h", stripe.flat_word) : {"equals ", case_name[matched]},
             stripe_latency_max, drain);
    stripe_latency_max = 0;
  endfunction

  // note when rst_pix_n falls and rises
  always @(negedge rst_pix_n) begin
    pix_fall_time = $realtime;
  end

  always @(posedge rst_pix_n) begin
    pix_rise_time = $realtime;
  end

  // time of the clk_cfg edge that performs each access
  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
  end

  // register-domain monitor
  always @(posedge clk_cfg) begin : register_monitor
    bit quiet;
    bit normal;

    cfg_edge_count++;

    if (!rst_cfg_n) begin
      cfg_reset_edges = cfg_high_edges > 0 ? 1 : cfg_reset_edges + 1;
      cfg_high_edges = 0;
    end else if (cfg_high_edges < 1000000) begin
      cfg_reset_edges = cfg_reset_edges + 1;
      cfg_high_edges = cfg_high_edges + 1;
    end
    quiet = (!rst_cfg_n && cfg_reset_edges >= 4) || (rst_cfg_n && cfg_high_edges <= 4);
    normal = rst_cfg_n && cfg_high_edges > 4;

    if (quiet && cfg_ack) begin
      report_error($sformatf("cfg_ack high during clk_cfg reset (edge %0d from assertion, %0d from release)", cfg_reset_edges, cfg_high_edges));
    end

    // check the four-phase handshake
    if (monitors_on && normal) begin
      if (!cfg_ack && cfg_rdata != 0) begin
        report_error($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      end
      if (!cfg_ack && ack_seen && !req_dropped) begin
        report_error("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_req && !req_seen) begin
        req_rose = 1'b1;
      end
      if (!cfg_req) begin
        req_dropped = 1'b1;
      end
      if (cfg_ack && !ack_seen) begin
        if (!cfg_req) begin
          report_error("cfg_ack rose with no request");
        end
        if (!req_rose) begin
          report_error("cfg_ack rose twice for one request");
        end
        req_rose = 1'b0;
        req_dropped = 1'b0;
      end
    end else begin
      req_rose = cfg_req;
      req_dropped = 1'b1;
    end
    ack_seen = cfg_ack;
    req_seen = cfg_req;
  end

  // test case loading
  task automatic load_case(int index);
    string base;
    string out_name;
    int width;
    int height;
    int pairs;
    int found;
    base = {"tests/cases/", case_name[index]};
    out_name = luma_taps == 25 ? {base, ".out.hex"} : $sformatf("%s.out%0d.hex", base, luma_taps);

    for (int i = 0; i < PIXELS_MAX + 2; i++) begin
      load_buffer[i] = 32'hFFFF_FFFF;
    end
    $readmemh({base, ".raw.hex"}, load_buffer);
    width = int'(load_buffer[0]);
    height = int'(load_buffer[1]);
    if (load_buffer[0] == 32'hFFFF_FFFF || width < 64 || width > 1280 || height < 8 || width * height > PIXELS_MAX) begin
      fail_now($sformatf("%s.raw.hex: no usable geometry (%h x %h)", base, load_buffer[0], load_buffer[1]));
    end
    case_width[index] = width;
    case_height[index] = height;
    for (int i = 0; i < width * height; i++) begin
      if (load_buffer[i + 2] > 32'hFFF) begin
        fail_now($sformatf("%s.raw.hex: pixel %0d missing or over 12 bits", base, i));
      end
      case_raw[index][i] = load_buffer[i + 2][11:0];
    end

    for (int i = 0; i < PIXELS_MAX + 2; i++) begin
      load_buffer[i] = 32'hFFFF_FFFF;
    end
    $readmemh(out_name, load_buffer);
    for (int i = 0; i < width * height; i++) begin
      if (load_buffer[i][31:30] != 2'b00) begin
        fail_now($sformatf("%s: word %0d missing or with bits 31:30 set", out_name, i));
      end
      case_out[index][i] = load_buffer[i];
    end
    if (load_buffer[width * height] != 32'hFFFF_FFFF) begin
      fail_now($sformatf("%s: more than %0d words", out_name, width * height));
    end

    // registers not in the file keep their reset values
    for (int i = 0; i < PIXELS_MAX + 2; i++) begin
      load_buffer[i] = 32'hFFFF_FFFF;
    end
    $readmemh({base, ".regs.hex"}, load_buffer);
    pairs = int'(load_buffer[0]);
    if (load_buffer[0] == 32'hFFFF_FFFF || pairs > PAIRS_MAX) begin
      fail_now($sformatf("%s.regs.hex: no usable count", base));
    end
    for (int i = 0; i < STAGED_COUNT; i++) begin
      case_param[index][i] = staged_reset(i);
    end
    for (int pair = 0; pair < pairs; pair++) begin
      found = -1;
      for (int i = 0; i < STAGED_COUNT; i++) begin
        if (load_buffer[1 + 2 * pair] == 32'(staged_address(i))) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail_now($sformatf("%s.regs.hex: address %h is no staged register", base, load_buffer[1 + 2 * pair]));
      end
      case_param[index][found] = load_buffer[2 + 2 * pair] & staged_mask(found);
    end
    if (case_param[index][REG_WIDTH] != 32'(width) || case_param[index][REG_HEIGHT] != 32'(height)) begin
      fail_now($sformatf("%s: registers give %0d x %0d, the image %0d x %0d", base,
                         case_param[index][REG_WIDTH], case_param[index][REG_HEIGHT], width, height));
    end
  endtask

  // one register access
  task automatic cfg_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    cfg_data = '0;
    @(negedge clk_cfg);
    if (!rst_cfg_n || cfg_stop) begin
      return;
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : random_word();
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!cfg_ack && rst_cfg_n && !cfg_stop && waited < 40);
    if (!rst_cfg_n || cfg_stop) begin
      return;
    end
    if (!cfg_ack) begin
      fail_now($sformatf("no cfg_ack within %0d clk_cfg cycles for %s of %h", waited, write ? "a write" : "a read", address));
    end
    cfg_data = cfg_rdata;

    // release the request and scramble its lines
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = random_word() % 2 == 0;
    cfg_addr = random_word()[11:0];
    cfg_wdata = random_word();
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack && rst_cfg_n && waited < 40);
    if (cfg_ack) begin
      fail_now("cfg_ack stays high after cfg_req fell");
    end
  endtask

  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
    cfg_access(1'b1, address, data);
  endtask

  task automatic cfg_read(logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0);
    data = cfg_data;
    cfg_reads++;
  endtask

  task automatic cfg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic stage_case(int index);
    for (int i = 0; i < STAGED_COUNT; i++) begin
      cfg_write(staged_address(i), case_param[index][i]);
      staged_value[i] = case_param[index][i];
    end
  endtask

  task automatic commit_request();
    last_commit_cycle = pix_cycle;
    cfg_write(ADDR_CONTROL, 32'h1);
  endtask

  // poll STATUS until no commit is open
  task automatic wait_commit_idle(string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      reads++;
    end while ((status & STATUS_COMMIT_BUSY) != 0 && reads < 400);
    if ((status & STATUS_COMMIT_BUSY) != 0) begin
      fail_now($sformatf("%s: STATUS.COMMIT_BUSY still set after %0d reads", what, reads));
    end
  endtask

  // read ERROR, compare, and read it again to see it cleared
  task automatic check_errors(logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read(ADDR_ERROR, data);
    if ((data & ~ERROR_DEFINED) != 0) begin
      report_error($sformatf("%s: ERROR reads %h, bits above 5 set", what, data));
    end
    if (data !== expected) begin
      report_error($sformatf("%s: ERROR reads %h, expected %h", what, data, expected));
    end else begin
      $display("%s: fault bits %h, cleared by the read", what, data);
    end
    cfg_read(ADDR_ERROR, data);
    if (data !== 32'h0) begin
      report_error($sformatf("%s: ERROR reads %h after a read, expected it cleared", what, data));
    end
  endtask

  // read ERROR after a clk_pix reset: bit 5 as the rule asks, the other bits exactly
  task automatic check_dropped(logic [31:0] others, int rule, string what, output bit dropped);
    logic [31:0] data;
    cfg_read(ADDR_ERROR, data);
    dropped = (data & ERROR_COMMIT_DROPPED) != 0;
    if ((data & ~ERROR_DEFINED) != 0) begin
      report_error($sformatf("%s: ERROR reads %h, bits above 5 set", what, data));
    end
    if ((data & ~ERROR_COMMIT_DROPPED) !== others) begin
      report_error($sformatf("%s: ERROR reads %h, expected %h besides COMMIT_DROPPED", what, data, others));
    end
    if (rule == DROP_ALWAYS && !dropped) begin
      report_error($sformatf("%s: ERROR reads %h, expected COMMIT_DROPPED for the commit open at the reset", what, data));
    end else if (rule == DROP_NEVER && dropped) begin
      report_error($sformatf("%s: ERROR reads %h, COMMIT_DROPPED set with no commit open at the reset", what, data));
    end else begin
      $display("%s: fault bits %h, COMMIT_DROPPED %s", what, data,
               pick(rule == DROP_ALWAYS, "expected", pick(rule == DROP_NEVER, "not expected", "allowed")));
    end
    cfg_read(ADDR_ERROR, data);
    if (data !== 32'h0) begin
      report_error($sformatf("%s: ERROR reads %h after a read, expected it cleared", what, data));
    end
  endtask

  // Poll STATUS until it shows no commit open or rst_pix_n falls. Only a read performed before the
  // fall counts as closed, because COMMIT_BUSY reads 1 once the reset is seen on clk_cfg.
  task automatic status_until_fall(output bit closed);
    logic [31:0] status;
    real start_fall;
    start_fall = pix_fall_time;
    closed = 1'b0;
    while (rst_pix_n && pix_fall_time == start_fall && !closed) begin
      cfg_read(ADDR_STATUS, status);
      closed = (status & STATUS_COMMIT_BUSY) == 0 && (pix_fall_time == start_fall || ack_rise_time < pix_fall_time);
    end
  endtask

  task automatic commit_case(int index, string what);
    stage_case(index);
    commit_request();
    wait_commit_idle(what);
    check_errors(32'h0, {what, " commit"});
  endtask

  // build a stripe's beats with faults; returns the ERROR bits they raise
  function automatic logic [31:0] build_stripe(bit append, int index, int preamble, int trailer,
                                               int early_count, int missing_count, int user_count);
    int width;
    int pixels;
    int base;
    int pick;
    logic [31:0] errors;
    width = case_width[index];
    pixels = width * case_height[index];
    errors = '0;
    if (!append) begin
      beat_count = 0;
    end

    for (int i = 0; i < preamble; i++) begin
      beat_data[beat_count] = random_word()[15:0];
      beat_user[beat_count] = 1'b0;
      beat_last[beat_count] = random_below(4) == 0;
      beat_pixel[beat_count] = -1;
      beat_count++;
    end
    base = beat_count;
    for (int p = 0; p < pixels; p++) begin
      beat_data[beat_count] = {random_word()[3:0], case_raw[index][p]};
      beat_user[beat_count] = p == 0;
      beat_last[beat_count] = (p % width) == width - 1;
      beat_pixel[beat_count] = p;
      beat_width[beat_count] = width;
      beat_pixels[beat_count] = pixels;
      beat_count++;
    end

    // add early TLAST
    for (int i = 0; i < early_count; i++) begin
      pick = random_below(pixels);
      if (pick % width == width - 1) begin
        pick = pick - 1 - random_below(width - 1);
      end
      beat_last[base + pick] = 1'b1;
      errors = errors | ERROR_TLAST_EARLY;
    end

    // drop TLAST, the last line first
    for (int i = 0; i < missing_count; i++) begin
      pick = i == 0 ? case_height[index] - 1 : random_below(case_height[index]);
      beat_last[base + pick * width + width - 1] = 1'b0;
      errors = errors | ERROR_TLAST_MISSING;
    end

    // add TUSER inside, first at a line start
    for (int i = 0; i < user_count; i++) begin
      pick = i == 0 ? width * (1 + random_below(case_height[index] - 1)) : 1 + random_below(pixels - 1);
      beat_user[base + pick] = 1'b1;
      errors = errors | ERROR_TUSER_IN_STRIPE;
    end

    for (int i = 0; i < trailer; i++) begin
      beat_data[beat_count] = random_word()[15:0];
      beat_user[beat_count] = 1'b0;
      beat_last[beat_count] = random_below(3) == 0;
      beat_pixel[beat_count] = -1;
      beat_count++;
    end
    return errors;
  endfunction

  // build loose beats without TUSER
  function automatic void build_loose(int count);
    beat_count = 0;
    for (int i = 0; i < count; i++) begin
      beat_data[beat_count] = random_word()[15:0];
      beat_user[beat_count] = 1'b0;
      beat_last[beat_count] = random_below(4) == 0;
      beat_pixel[beat_count] = -1;
      beat_count++;
    end
  endfunction

  function automatic void expect_stripe(int index, int other);
    stripe_t stripe;
    stripe.expect_case = index;
    stripe.other_case = other;
    stripe.width = case_width[index];
    stripe.height = case_height[index];
    stripe.serial = stripes_opened;
    stripe.flat = 1'b0;
    stripe.flat_word = '0;
    stripe.check_beats = 0;
    stripes_opened++;
    expect_queue.push_back(stripe);
  endfunction

  // one output channel of a gray pixel, where R = G = B
  function automatic logic [9:0] gray_channel(logic [31:0] c_r, logic [31:0] c_g, logic [31:0] c_b,
                                              logic [31:0] offset, int value);
    int sum;
    int result;
    sum = (int'($signed(c_r[11:0])) + int'($signed(c_g[11:0])) + int'($signed(c_b[11:0]))) * value;
    result = ((sum + 1024) >>> 11) + int'($signed(offset[10:0]));
    return result < 0 ? 10'd0 : result > 1023 ? 10'd1023 : 10'(result);
  endfunction

  // A flat field reaches the matrix as gray (no gradient, difference or filter changes it),
  // so every output word is the matrix of the staged set applied to the one value.
  task automatic send_flat(int value);
    stripe_t stripe;
    int width;
    int pixels;
    width = int'(staged_value[REG_WIDTH]);
    pixels = width * int'(staged_value[REG_HEIGHT]);
    beat_count = 0;
    for (int p = 0; p < pixels; p++) begin
      beat_data[beat_count] = {random_word()[3:0], 12'(value)};
      beat_user[beat_count] = p == 0;
      beat_last[beat_count] = (p % width) == width - 1;
      beat_pixel[beat_count] = p;
      beat_width[beat_count] = width;
      beat_pixels[beat_count] = pixels;
      beat_count++;
    end
    stripe.expect_case = NO_CASE;
    stripe.other_case = NO_CASE;
    stripe.width = width;
    stripe.height = int'(staged_value[REG_HEIGHT]);
    stripe.serial = stripes_opened;
    stripe.flat = 1'b1;
    stripe.check_beats = 0;
    stripe.flat_word = {2'b00,
                        gray_channel(staged_value[10], staged_value[11], staged_value[12], staged_value[15], value),
                        gray_channel(staged_value[7], staged_value[8], staged_value[9], staged_value[14], value),
                        gray_channel(staged_value[4], staged_value[5], staged_value[6], staged_value[13], value)};
    stripes_opened++;
    expect_queue.push_back(stripe);
    stream_beats();
  endtask

  function automatic void note_transfer(int beat);
    int pixel;
    pixel = beat_pixel[beat];
    if (first_taken_cycle < 0) begin
      first_taken_cycle = pix_cycle;
    end
    if (pixel < 0) begin
      return;
    end
    pixels_sent = pixel + 1;
    in_stamp_queue.push_back(pix_cycle);
    if (pixel == 0) begin
      first_in_cycle = pix_cycle;
    end
    if (pixel % beat_width[beat] == 0) begin
      if (pixel > 0 && pix_cycle - line_start_cycle > line_period_max) begin
        line_period_max = pix_cycle - line_start_cycle;
      end
      line_start_cycle = pix_cycle;
    end
    if (pixel == beat_pixels[beat] - 1) begin
      last_in_cycle = pix_cycle;
      drain_active = 1'b1;
    end
  endfunction

  function automatic void note_stall(int beat);
    int pixel;
    int run;
    pixel = beat_pixel[beat];
    if (pixel <= 0) begin
      return;
    end
    if (pixel % beat_width[beat] != 0) begin
      line_stall_cycles++;
    end
    run = m_axis_tready ? m_ready_run + 1 : 0;
    if (run >= 4 && rst_pix_n && pix_high_edges > 4) begin
      report_error($sformatf("s_axis_tready low at pixel %0d with m_axis_tready high for %0d cycles", pixel, run));
    end
  endfunction

  // offer the beats, pausing only after transfers
  task automatic stream_beats();
    int next;
    int gap;
    next = 0;
    gap = 0;
    pixels_sent = 0;
    first_taken_cycle = -1;
    while (next < beat_count) begin
      @(negedge clk_pix);
      if (gap == 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat_data[next];
        s_axis_tuser = beat_user[next];
        s_axis_tlast = beat_last[next];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = random_word()[15:0];
        s_axis_tuser = random_word() % 2 == 0;
        s_axis_tlast = random_word() % 2 == 0;
      end
      @(posedge clk_pix);
      if (stream_abort) begin
        return;
      end
      if (gap > 0) begin
        gap--;
      end else if (s_axis_tready) begin
        note_transfer(next);
        next++;
        if (gap_percent > 0 && random_below(100) < gap_percent) begin
          gap = 1 + random_below(gap_max);
        end
        if (next < beat_count && beat_pixel[next] inside {gap_pixels}) begin
          gap = gap_length;
        end
      end else begin
        note_stall(next);
      end
    end
    @(negedge clk_pix);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_stripe(int image, int index, int other);
    void'(build_stripe(1'b0, image, 0, 0, 0, 0, 0));
    expect_stripe(index, other);
    stream_beats();
  endtask

  task automatic send_case(int index);
    send_stripe(index, index, NO_CASE);
  endtask

  task automatic send_loose(int count);
    build_loose(count);
    stream_beats();
  endtask

  // wait for a number of completed stripes
  task automatic wait_stripes(int count, int cycles, string what);
    int waited;
    waited = 0;
    while (stripes_completed + stripes_abandoned < count && waited < cycles) begin
      @(posedge clk_pix);
      waited++;
    end
    if (stripes_completed + stripes_abandoned < count) begin
      fail_now($sformatf("%s: %0d of %0d stripes complete after %0d cycles, stripe at beat %0d",
                         what, stripes_completed, count, cycles, out_index));
    end
  endtask

  task automatic wait_pixels_sent(int count);
    while (pixels_sent < count) begin
      @(posedge clk_pix);
    end
  endtask

  task automatic wait_output_index(int count);
    while (output_index_now < count) begin
      @(posedge clk_pix);
    end
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  task automatic wait_pix_cycles(int count);
    repeat (count) @(posedge clk_pix);
  endtask

  // reset clk_pix; returns at edge 3 after release
  task automatic pix_reset(int low_edges);
    #(period_ns * 0.3);
    rst_pix_n = 1'b0;
    $display("clk_pix reset asserted at %0.3f ns for %0d edges, s_axis_tvalid %0d, m_axis_tvalid %0d, %0d output beats of the stripe seen",
             $realtime, low_edges, s_axis_tvalid, m_axis_tvalid, output_index_now);

    // stop the stream at edge 4
    fork
      begin
        repeat (4) @(posedge clk_pix);
        stream_abort = 1'b1;
      end
    join_none
    repeat (low_edges) @(posedge clk_pix);
    #(period_ns * (0.2 + 0.05 * real'(random_below(12))));
    rst_pix_n = 1'b1;
    repeat (3) @(posedge clk_pix);
    stream_abort = 1'b0;
  endtask

  // reset clk_cfg; returns at edge 3 after release
  task automatic cfg_reset(int low_edges, bit keep_request = 1'b0);
    cfg_stop = 1'b1;
    rst_cfg_n = 1'b0;
    $display("clk_cfg reset asserted at %0.3f ns for %0d edges, cfg_req %0d, cfg_ack %0d%s",
             $realtime, low_edges, cfg_req, cfg_ack, keep_request ? ", request held" : "");

    // reset the requester too
    fork
      begin
        @(negedge clk_cfg);
        cfg_req = cfg_req && keep_request;
      end
      repeat (low_edges) @(posedge clk_cfg);
    join
    #(1.0 + 0.25 * real'(random_below(12)));
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);
    cfg_stop = 1'b0;
  endtask

  // offer loose beats right after a clk_pix reset
  task automatic send_after_pix_reset(string what);
    int offered;
    offered = pix_cycle;
    send_loose(6);
    if (first_taken_cycle < 0 || first_taken_cycle - offered > 6) begin
      report_error($sformatf("%s: the beat offered after edge 3 was not taken by edge 9 (%0d)", what, first_taken_cycle - offered + 3));
    end else begin
      $display("%s: the beat offered after edge 3 was taken at edge %0d", what, first_taken_cycle - offered + 3);
    end
  endtask

  // workload: two full-width stripes, the second set committed during the first stripe
  task automatic test_workload();
    drain_bound_check = 1'b1;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    commit_case(WL_A, "wl_a");
    fork
      begin
        void'(build_stripe(1'b0, WL_A, 0, 0, 0, 0, 0));
        void'(build_stripe(1'b1, WL_B, 0, 0, 0, 0, 0));
        expect_stripe(WL_A, NO_CASE);
        expect_stripe(WL_B, NO_CASE);
        stream_beats();
      end
      begin
        wait_pixels_sent(1);
        stage_case(WL_B);
        commit_request();
        check_errors(32'h0, "commit during wl_a");
      end
    join
    wait_stripes(2, 40000, "workload");
    wait_commit_idle("workload");
    cfg_expect(ADDR_STATUS, 32'h0, "after the workload");
    check_errors(32'h0, "after the workload");
    if (latency_max > 8 * line_period_max + 96) begin
      report_error($sformatf("latency %0d cycles over 8 line periods of %0d plus 96", latency_max, line_period_max));
    end
    $display("FIGURE line_stall_cycles %0d", line_stall_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE line_period_cycles %0d", line_period_max);
    $display("FIGURE drain_cycles %0d", drain_max);
  endtask

  // random backpressure with gaps in s_axis_tvalid
  task automatic test_backpressure();
    int cases [4];
    int percents [4];
    cases = '{S67_C, EDGES, S64_A, S64_H8};
    percents = '{50, 80, 25, 65};
    gap_max = 4;
    for (int i = 0; i < 4; i++) begin
      commit_case(cases[i], case_name[cases[i]]);
      ready_mode = READY_RANDOM;
      ready_percent = percents[i];
      gap_percent = 10 + 10 * i;
      $display("stripe %s with m_axis_tready high %0d%% of cycles, gaps after %0d%% of beats",
               case_name[cases[i]], ready_percent, gap_percent);
      send_case(cases[i]);
      wait_stripes(i + 1, 40000, case_name[cases[i]]);
    end

    // pauses of the source at line ends and before the last pixel, with m_axis_tready held high
    ready_mode = READY_HIGH;
    gap_percent = 0;
    for (int length = 1; length <= 3; length++) begin
      gap_pixels = '{63, 64, 319, 320, 510, 511};
      gap_length = length;
      $display("stripe s64_h8 with m_axis_tready high and %0d-cycle pauses before pixels 63, 64, 319, 320, 510 and 511", length);
      send_case(S64_H8);
      wait_stripes(4 + length, 10000, "pauses in s_axis_tvalid");
    end
    gap_pixels.delete();

    // long stalls
    ready_mode = READY_RANDOM;
    ready_percent = 5;
    gap_percent = 0;
    $display("stripe s64_h8 with m_axis_tready high 5%% of cycles");
    send_case(S64_H8);
    wait_stripes(8, 40000, "long stalls");
    ready_mode = READY_HIGH;
    check_errors(32'h0, "after backpressure");
  endtask

  // toggling and periodic m_axis_tready
  task automatic test_toggle();
    gap_max = 3;
    commit_case(EDGES, "edges");
    ready_mode = READY_TOGGLE;
    gap_percent = 0;
    $display("stripe edges with m_axis_tready toggling every cycle");
    send_case(EDGES);
    wait_stripes(1, 40000, "toggling");

    commit_case(S64_B, "s64_b");
    for (int i = 0; i < 4; i++) begin
      ready_mode = READY_PERIODIC;
      ready_period = 5 + i % 2;
      ready_phase = i;
      gap_percent = i * 10;
      $display("stripe s64_b with m_axis_tready low one cycle in %0d, phase %0d", ready_period, ready_phase);
      send_case(S64_B);
      wait_stripes(2 + i, 40000, "periodic ready");
    end

    commit_case(S67_C, "s67_c");
    ready_mode = READY_TOGGLE;
    gap_percent = 30;
    $display("stripe s67_c with m_axis_tready toggling and gaps in s_axis_tvalid");
    send_case(S67_C);
    wait_stripes(6, 40000, "toggling with gaps");
    ready_mode = READY_HIGH;
    check_errors(32'h0, "after toggling");
  endtask

  // one malformed stripe and its ERROR bits
  task automatic malformed_stripe(int index, int preamble, int trailer, int early_count, int missing_count,
                                  int user_count, string what);
    logic [31:0] errors;
    errors = build_stripe(1'b0, index, preamble, trailer, early_count, missing_count, user_count);
    expect_stripe(index, NO_CASE);
    $display("%s: %0d loose beats before, %0d after, %0d early TLAST, %0d missing TLAST, %0d TUSER inside",
             what, preamble, trailer, early_count, missing_count, user_count);
    stream_beats();
    wait_stripes(stripes_opened, 40000, what);
    wait_cfg_cycles(12);
    check_errors(errors, what);
  endtask

  // early and missing TLAST, TUSER inside a stripe, beats before the first TUSER
  task automatic test_malformed();
    logic [31:0] seen;
    logic [31:0] data;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    commit_case(S67_C, "s67_c");
    malformed_stripe(S67_C, 20, 5, 0, 0, 0, "loose beats around a stripe");
    malformed_stripe(S67_C, 0, 0, 3, 0, 0, "early TLAST");
    malformed_stripe(S67_C, 0, 0, 0, 2, 0, "missing TLAST");
    malformed_stripe(S67_C, 0, 0, 0, 0, 2, "TUSER inside");
    malformed_stripe(S67_C, 7, 0, 2, 2, 3, "every fault");

    // poll ERROR while faults arrive, so that events meet reads
    commit_case(EDGES, "edges");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 10;
    gap_max = 3;
    expect_stripe(EDGES, NO_CASE);
    void'(build_stripe(1'b0, EDGES, 3, 3, 20, 6, 20));
    seen = '0;
    fork
      stream_beats();
      begin
        while (stripes_completed < stripes_opened) begin
          cfg_read(ADDR_ERROR, data);
          if ((data & ~32'h7) != 0) begin
            report_error($sformatf("ERROR reads %h while only stripe faults arrive", data));
          end
          seen = seen | data;
        end
      end
    join
    wait_cfg_cycles(12);
    cfg_read(ADDR_ERROR, data);
    seen = seen | data;
    if (seen != 32'h7) begin
      report_error($sformatf("ERROR reads during faults gathered %h, expected 7", seen));
    end else begin
      $display("reads during the faults gathered every fault bit");
    end
    ready_mode = READY_HIGH;
    check_errors(32'h0, "after the polled stripe");
  endtask

  // clk_pix reset in mid-stripe, in the drain with the output stalled, and at the shortest length
  task automatic test_reset_pix();
    logic [31:0] data;
    ready_mode = READY_HIGH;
    commit_case(S64_A, "s64_a");
    send_case(S64_A);
    wait_stripes(1, 10000, "first stripe");

    // mid-stripe, a beat on offer
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(450 + random_below(250));
        @(posedge clk_pix);
        pix_reset(6 + random_below(6));
      end
    join
    send_after_pix_reset("reset in mid-stripe");
    cfg_expect(ADDR_WIDTH, 32'd64, "register file after clk_pix reset");
    wait_commit_idle("after clk_pix reset");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after clk_pix reset");
    commit_request();
    wait_commit_idle("commit after clk_pix reset");
    check_errors(32'h0, "commit after clk_pix reset");
    send_case(S64_A);
    wait_stripes(stripes_opened, 10000, "stripe after clk_pix reset");

    // in the drain, with an output beat waiting
    commit_case(EDGES, "edges");
    fork
      send_case(EDGES);
      begin
        wait_pixels_sent(case_width[EDGES] * case_height[EDGES]);
        wait_pix_cycles(100);
        ready_mode = READY_LOW;
        wait (m_axis_tvalid && !m_axis_tready);
        wait_pix_cycles(3);
        @(posedge clk_pix);
        pix_reset(4);
      end
    join
    ready_mode = READY_HIGH;
    send_after_pix_reset("reset in the drain");
    wait_commit_idle("after the drain reset");
    commit_case(EDGES, "edges again");
    send_case(EDGES);
    wait_stripes(stripes_opened, 10000, "stripe after the drain reset");

    // a commit written while clk_pix is in reset is refused
    @(posedge clk_pix);
    fork
      pix_reset(200);
      begin
        #(40.0);
        cfg_read(ADDR_STATUS, data);
        if ((data & STATUS_COMMIT_BUSY) == 0) begin
          report_error($sformatf("STATUS %h while clk_pix is in reset, expected COMMIT_BUSY", data));
        end
        commit_request();
        check_errors(ERROR_REFUSED_BUSY, "commit written while clk_pix is in reset");
      end
    join
    send_after_pix_reset("long reset");
    wait_commit_idle("after the long reset");

    // shortest reset, three edges
    @(posedge clk_pix);
    pix_reset(3);
    send_after_pix_reset("three-edge reset");
    wait_commit_idle("after the three-edge reset");
    commit_case(S64_B, "s64_b");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_case(S64_B);
    wait_stripes(stripes_opened, 10000, "stripe after the short reset");
    ready_mode = READY_HIGH;
    check_errors(32'h0, "end of clk_pix resets");
  endtask

  // register traffic that the clk_cfg reset interrupts
  task automatic register_traffic();
    logic [31:0] data;
    int index;
    while (!cfg_stop) begin
      index = random_below(STAGED_COUNT);
      if (random_below(2) == 0) begin
        cfg_read(staged_address(index), data);
      end else begin
        cfg_write(staged_address(index), case_param[S64_A][index]);
      end
    end
  endtask

  // clk_cfg reset during register traffic while a stripe streams
  task automatic test_reset_cfg();
    logic [31:0] data;
    int held;
    ready_mode = READY_HIGH;
    commit_case(S64_A, "s64_a");

    // during a request, then a read in the first cycle after edge 3
    fork
      send_case(S64_A);
      register_traffic();
      begin
        wait_pixels_sent(100);
        wait (cfg_req && !cfg_ack);
        @(posedge clk_cfg);
        #(1.3);
        cfg_reset(5);
        cfg_read(ADDR_WIDTH, data);
        if (data != 32'd1280) begin
          report_error($sformatf("first read after clk_cfg reset: WIDTH %0d, expected its reset value 1280", data));
        end else begin
          $display("the read raised after edge 3 returns the reset WIDTH");
        end
        cfg_expect(ADDR_ERROR, 32'h0, "ERROR after clk_cfg reset");
        cfg_expect(ADDR_STATUS, STATUS_STRIPE_OPEN, "STATUS during the stripe after clk_cfg reset");
      end
    join
    wait_stripes(stripes_opened, 10000, "stripe across clk_cfg reset");

    // the pixel side keeps its active set
    send_case(S64_A);
    wait_stripes(stripes_opened, 10000, "stripe after clk_cfg reset");

    // while the acknowledge is high, then a write in the first cycle after edge 3
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(200);
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = ADDR_ID;
        do @(posedge clk_cfg); while (!cfg_ack);
        #(0.7);
        cfg_reset(4);
        cfg_write(ADDR_HEIGHT, 32'd12);
        cfg_expect(ADDR_HEIGHT, 32'd12, "write raised after edge 3 of clk_cfg reset");
        $display("the write raised after edge 3 took effect");
      end
    join
    wait_stripes(stripes_opened, 10000, "second stripe across clk_cfg reset");

    // a write request held across the reset is served once, after it
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(200);
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = 1'b1;
        cfg_addr = ADDR_HEIGHT;
        cfg_wdata = 32'd24;
        @(posedge clk_cfg);
        #(0.7);
        cfg_reset(4, 1'b1);
        held = 0;
        while (!cfg_ack && held < 20) begin
          @(posedge clk_cfg);
          held++;
        end
        if (!cfg_ack) begin
          fail_now("a request held across clk_cfg reset got no cfg_ack");
        end
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        do @(posedge clk_cfg); while (cfg_ack);
        cfg_expect(ADDR_HEIGHT, 32'd24, "write held across clk_cfg reset");
        $display("the write held across the reset was served after it");
      end
    join
    wait_stripes(stripes_opened, 10000, "stripe across the held request");

    // shortest reset, during a write while the stripe drains
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(case_width[S64_A] * case_height[S64_A]);
        wait_pix_cycles(30);
        fork
          cfg_write(ADDR_WIDTH, 32'd100);
          begin
            wait (cfg_req);
            #(3.1);
            cfg_reset(3);
          end
        join
        cfg_expect(ADDR_STATUS, STATUS_STRIPE_OPEN, "STATUS in the drain after clk_cfg reset");
      end
    join
    wait_stripes(stripes_opened, 10000, "third stripe across clk_cfg reset");
    cfg_expect(ADDR_WIDTH, 32'd1280, "WIDTH after clk_cfg reset");
    ready_mode = READY_HIGH;
    commit_case(S64_B, "s64_b after clk_cfg resets");
    send_case(S64_B);
    wait_stripes(stripes_opened, 10000, "stripe after clk_cfg resets");
    check_errors(32'h0, "end of clk_cfg resets");
  endtask

  // stage and commit while the output is stalled, so that the stripe holds the commit open
  task automatic commit_held(int index, string what);
    logic [31:0] status;
    ready_mode = READY_LOW;
    stage_case(index);
    commit_request();
    cfg_read(ADDR_STATUS, status);
    if (status != (STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN)) begin
      report_error($sformatf("%s: STATUS %h after a commit during the stripe, expected %h", what, status,
                             STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN));
    end
    check_errors(32'h0, what);
    ready_mode = READY_HIGH;
  endtask

  // Hold one clock so that a commit open at the fall of rst_pix_n has a known fate. With clk_pix held
  // after the copy, clk_cfg sees the acknowledge but not its fall, so the commit is open and applied.
  // With clk_cfg held from before the copy, it is open and not acknowledged, so it must be dropped.
  task automatic commit_clock_hold(int active);
    logic [31:0] status;
    int other;
    int closed_before;
    bit dropped;
    bit hold_pixel;
    for (int round = 0; round < 2; round++) begin
      hold_pixel = round == 0;
      other = active == S64_A ? S64_B : S64_A;
      closed_before = stripes_completed;
      $display("clk_pix reset with the commit of %s open and clk_%s held", case_name[other], pick(hold_pixel, "pix", "cfg"));

      // commit held by a stripe, then clk_cfg held while the stripe is still open
      fork
        send_stripe(S64_A, active, NO_CASE);
        begin
          wait_pixels_sent(1);
          commit_held(other, "commit held by a stripe");
          if (!hold_pixel) begin
            if (stripes_completed != closed_before) begin
              report_error("clock hold: the stripe that holds the commit closed before clk_cfg was held");
            end
            cfg_clock_held = 1'b1;
          end
        end
      join
      wait_stripes(stripes_opened, 10000, "stripe that holds the commit");

      // The TUSER beat is taken only after the copy, and the FIFO holds fewer than 8 beats, so 8
      // transfers show the copy done and the acknowledge raised on clk_pix.
      fork
        send_stripe(S64_A, other, NO_CASE);
        begin
          wait_pixels_sent(8);
          if (hold_pixel) begin
            @(negedge clk_pix);
            pix_clock_held = 1'b1;
            wait_cfg_cycles(12);
            cfg_read(ADDR_STATUS, status);
            if ((status & STATUS_COMMIT_BUSY) == 0) begin
              report_error($sformatf("clock hold: STATUS %h with clk_pix held after the copy, expected COMMIT_BUSY", status));
            end
            @(negedge clk_cfg);
            pix_clock_held = 1'b0;
            @(posedge clk_pix);
          end
          pix_reset(3 + random_below(10));
          if (!hold_pixel) begin
            wait_pix_cycles(4);
            cfg_clock_held = 1'b0;
          end
        end
      join
      wait_stripes(stripes_opened, 10000, "stripe across the held clock");

      // the acknowledged commit counts as applied, the other one is dropped
      wait_commit_idle("after the held clock");
      wait_cfg_cycles(12);
      check_dropped(32'h0, hold_pixel ? DROP_NEVER : DROP_ALWAYS,
                    $sformatf("clk_pix reset with clk_%s held, commit open at the fall", pick(hold_pixel, "pix", "cfg")),
                    dropped);

      // the active set is back at reset values
      commit_case(active, "commit after the held clock");
      send_stripe(S64_A, active, NO_CASE);
      wait_stripes(stripes_opened, 10000, "stripe after the held clock");
      check_errors(32'h0, "after the held clock");
    end
  endtask

  // reset one domain at a time around the close of a stripe that holds a commit open
  task automatic commit_phase_sweep(bit pixel_domain);
    real offsets [17];
    int active;
    int other;
    int closed_before;
    int pixels;
    int rule;
    int drops;
    bit held_done;
    bit closed;
    bit dropped;
    real close_time;
    offsets = '{-300.0, -20.0, -12.0, -6.0, -2.0, 1.0, 3.0, 6.0, 9.0, 13.0, 17.0, 22.0, 28.0, 35.0, 45.0, 55.0, 65.0};
    pixels = case_width[S64_A] * case_height[S64_A];
    ready_mode = READY_HIGH;
    commit_case(S64_A, "s64_a");

    // how long COMMIT_BUSY stays set after the stripe that holds the commit closes
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(1);
        commit_held(S64_B, "commit held by a stripe");
      end
    join
    wait_stripes(stripes_opened, 10000, "first stripe");
    close_time = $realtime;
    wait_commit_idle("commit at stripe close");
    $display("STATUS.COMMIT_BUSY read low %0.1f ns after the stripe closed", $realtime - close_time);
    active = S64_B;
    drops = 0;

    foreach (offsets[i]) begin
      other = active == S64_A ? S64_B : S64_A;
      closed_before = stripes_completed;
      held_done = 1'b0;
      closed = 1'b0;
      $display("%s reset %0.1f ns from the close of the stripe that holds the commit of %s",
               pixel_domain ? "clk_pix" : "clk_cfg", offsets[i], case_name[other]);
      fork
        send_stripe(S64_A, active, NO_CASE);
        begin
          wait_pixels_sent(1);
          commit_held(other, "commit held by a stripe");
          held_done = 1'b1;
        end

        // watch the held commit close between the stripe's close and the reset
        if (pixel_domain) begin
          wait (held_done && (stripes_completed != closed_before || !rst_pix_n));
          status_until_fall(closed);
        end
        begin
          if (offsets[i] < 0.0) begin
            wait_output_index(pixels + int'(offsets[i] / period_ns));
            #(0.3 * period_ns);
          end else begin
            while (stripes_completed == closed_before) begin
              @(posedge clk_pix);
            end
            #(offsets[i]);
          end
          if (pixel_domain) begin
            pix_reset(3 + random_below(10));
            send_after_pix_reset("after clk_pix reset");
          end else begin
            cfg_reset(3 + random_below(3));
            wait_commit_idle("after clk_cfg reset");
          end
        end
      join
      wait_stripes(stripes_opened, 10000, "stripe across the reset");

      if (pixel_domain) begin
        // A commit whose stripe the reset abandoned was never copied, so it must be reported dropped.
        // After the stripe closed it may be reported either way, unless STATUS showed it closed before
        // the fall. The flag then follows whether the acknowledge reached clk_cfg before the reset did,
        // which COMMIT_BUSY does not show, and the reset returns the active set to its reset values.
        wait_commit_idle("after clk_pix reset");
        wait_cfg_cycles(12);
        rule = stripes_completed == closed_before ? DROP_ALWAYS : closed ? DROP_NEVER : DROP_EITHER;
        check_dropped(32'h0, rule, $sformatf("clk_pix reset %0.1f ns from the close, %s", offsets[i],
                      pick(stripes_completed == closed_before, "stripe abandoned",
                           pick(closed, "commit seen closed before the fall", "commit open at the last read"))), dropped);
        drops += dropped;

        // the active set is back at reset values, so commit a known one again
        active = random_below(2) == 0 ? S64_A : S64_B;
        commit_case(active, "commit after clk_pix reset");
        send_stripe(S64_A, active, NO_CASE);
        wait_stripes(stripes_opened, 10000, "stripe after the new commit");
      end else begin
        // either set may be active, but only as a whole
        send_stripe(S64_A, active, other);
        wait_stripes(stripes_opened, 10000, "stripe after clk_cfg reset");
        active = last_matched_case == NO_CASE ? active : last_matched_case;
        $display("the stripe after the reset ran on %s", case_name[active]);
      end
      check_errors(32'h0, "after the reset");
    end
    if (pixel_domain) begin
      $display("%0d of %0d clk_pix resets reported a dropped commit", drops, $size(offsets));
      commit_clock_hold(active);
    end
  endtask

  // commits during a stripe and its drain, refused while open, staged writes while open
  task automatic test_commit_stripe();
    int pixels;
    real write_done;
    pixels = case_width[S64_A] * case_height[S64_A];
    ready_mode = READY_HIGH;
    commit_case(S64_A, "s64_a");

    // during the stripe: applies from the next one
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(pixels / 2);
        commit_held(S64_B, "commit during the stripe");
      end
    join
    send_case(S64_B);
    wait_stripes(stripes_opened, 20000, "commit during the stripe");

    // during the drain
    stage_case(S64_A);
    fork
      send_stripe(S64_A, S64_B, NO_CASE);
      begin
        wait_pixels_sent(pixels);
        wait_pix_cycles(20);
        commit_request();
        write_done = $realtime;
        if (stripes_completed != stripes_opened - 1) begin
          report_error("the commit meant for the drain came after the stripe closed");
        end
        cfg_expect(ADDR_STATUS, STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN, "commit during the drain");
      end
    join
    wait_stripes(stripes_opened, 10000, "commit during the drain");
    $display("commit written in the drain at %0.1f ns, before the stripe closed at %0.1f ns", write_done, $realtime);
    send_case(S64_A);
    wait_stripes(stripes_opened, 10000, "stripe after the drain commit");

    // a second commit is refused while one is open; staged writes go on into the staged bank
    stage_case(S64_B);
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(100);
        ready_mode = READY_LOW;
        commit_request();
        commit_request();
        check_errors(ERROR_REFUSED_BUSY, "second commit while one is open");

        // refused for both reasons
        cfg_write(ADDR_WIDTH, 32'd63);
        commit_request();
        check_errors(ERROR_REFUSED_BUSY | ERROR_REFUSED_GEOMETRY, "commit while open with width 63");

        stage_case(S64_A);
        cfg_write(staged_address(REG_CFA), case_param[S67_C][REG_CFA] ^ 32'h3);
        cfg_expect(ADDR_STATUS, STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN, "commit still open");
        ready_mode = READY_HIGH;
      end
    join
    wait_stripes(stripes_opened, 10000, "stripe holding the refused commits");
    wait_commit_idle("open commit");
    cfg_expect(staged_address(REG_CFA), case_param[S67_C][REG_CFA] ^ 32'h3, "staged CFA written while the commit was open");
    send_case(S64_B);
    wait_stripes(stripes_opened, 10000, "stripe after the refused commits");
    check_errors(32'h0, "end of commit tests");
  endtask

  // Watch the input port over back-to-back stripes: the edge that takes each TUSER beat, and each
  // cycle between it and the stripe's last pixel in which s_axis_tready is low.
  task automatic watch_port(int count, int pixels, int cycles);
    int beats;
    int waited;
    tuser_seen = 0;
    beats = 0;
    waited = 0;
    while ((tuser_seen < count || beats > 0) && waited < cycles) begin
      @(posedge clk_pix);
      waited++;
      if (beats == 0) begin
        if (s_axis_tvalid && s_axis_tready && s_axis_tuser) begin
          tuser_time[tuser_seen] = $realtime;
          tuser_cycle[tuser_seen] = pix_cycle;
          ready_lows[tuser_seen] = 0;
          ready_low_first[tuser_seen] = -1;
          tuser_seen++;
          beats = 1;
        end
      end else begin
        if (!m_axis_tready) begin
          report_error($sformatf("port watch: m_axis_tready low %0d cycles after a TUSER beat", pix_cycle - tuser_cycle[tuser_seen - 1]));
        end
        if (!s_axis_tready) begin
          if (ready_lows[tuser_seen - 1] == 0) begin
            ready_low_first[tuser_seen - 1] = pix_cycle - tuser_cycle[tuser_seen - 1];
          end
          ready_lows[tuser_seen - 1]++;
        end else if (s_axis_tvalid) begin
          beats++;
        end
        if (beats == pixels) begin
          beats = 0;
        end
      end
    end
    if (tuser_seen < count || beats > 0) begin
      report_error($sformatf("port watch: %0d of %0d TUSER beats taken and %0d beats of the last stripe after %0d cycles",
                             tuser_seen, count, beats, cycles));
    end
  endtask

  // report the stripes in which s_axis_tready fell
  function automatic void check_ready_gaps(int first, string mark [WATCH_MAX]);
    for (int i = 0; i < tuser_seen; i++) begin
      if (ready_lows[i] > 0) begin
        report_error($sformatf("stripe %0d: s_axis_tready low in %0d cycle(s) inside the stripe with m_axis_tready high, the first at %s+%0d",
                               first + i, ready_lows[i], mark[i], ready_low_first[i]));
      end
    end
  endfunction

  // Run one trial: a stripe on the active set, the stripe whose TUSER beat the port takes at edge E,
  // and a stripe that must run on the other set, back to back, with the commit of the other set
  // accepted at a clk_cfg edge inside the clk_pix cycle that ends at edge E + offset.
  task automatic tuser_trial(int active, int other, int offset, int span, real lead_ns,
                             real pix_period, real cfg_period, output int used);
    string mark [WATCH_MAX];
    string name;
    int first;
    int pixels;
    int delay;
    int edge_index;
    real cfg_edge;
    real start;
    real tuser;
    real aim;
    real accept;
    real miss;
    real best_error;
    real best_accept;
    real accepted;
    real achieved;
    mark = '{"S", "E", "R"};
    name = {"offset ", signed_text(offset)};
    pixels = case_width[S64_A] * case_height[S64_A];
    stage_case(other);

    // Pick the start delay and clk_cfg edge nearest the middle of the cycle. With 5 ns against
    // 0.909 ns, clk_cfg edges take two phases half a clk_pix cycle apart, so they miss by a quarter at most.
    @(posedge clk_cfg);
    cfg_edge = $realtime;
    @(posedge clk_pix);
    start = $realtime;
    best_error = 1.0e9;
    delay = 0;
    best_accept = 0.0;
    for (int candidate = 0; candidate < 12; candidate++) begin
      tuser = start + real'(candidate + span) * pix_period;
      aim = tuser + (real'(offset) - 0.5) * pix_period;
      accept = cfg_edge + real'($rtoi((aim - cfg_edge) / cfg_period + 0.5)) * cfg_period;
      miss = accept > aim ? accept - aim : aim - accept;
      if (miss < best_error) begin
        best_error = miss;
        delay = candidate;
        best_accept = accept;
      end
    end
    repeat (delay) @(posedge clk_pix);

    // queue the stripes
    first = stripes_opened;
    void'(build_stripe(1'b0, S64_A, 0, 0, 0, 0, 0));
    void'(build_stripe(1'b1, S64_A, 0, 0, 0, 0, 0));
    void'(build_stripe(1'b1, S64_A, 0, 0, 0, 0, 0));
    expect_stripe(active, NO_CASE);
    expect_stripe(active, other);
    expect_stripe(other, NO_CASE);
    used = NO_CASE;
    fork
      stream_beats();
      watch_port(3, pixels, 10000);
      begin
        if (best_accept - lead_ns < $realtime) begin
          fail_now($sformatf("%s: the commit would have to start %0.3f ns ago", name, $realtime - best_accept + lead_ns));
        end
        #(best_accept - lead_ns - $realtime + 0.1);
        commit_request();
        accepted = ack_rise_time;
      end
      begin
        wait_stripes(first + 2, 10000, "boundary stripe");
        used = last_matched_case;
      end
    join
    wait_stripes(first + 3, 10000, "stripe after the boundary");
    if (tuser_seen < 2) begin
      fail_now($sformatf("%s: edge E not seen at the port", name));
    end

    // where the commit landed against the measured E
    achieved = accepted - tuser_time[1];
    edge_index = int'($ceil(achieved / pix_period));
    $display("%s: E at cycle %0d (%0d after the first stripe's TUSER beat), commit accepted at %0.3f ns, %s%0.3f ns or %s%0.2f cycles from E, in the cycle before edge E%s",
             name, tuser_cycle[1], tuser_cycle[1] - tuser_cycle[0], accepted,
             pick(achieved > 0.0, "+", ""), achieved, pick(achieved > 0.0, "+", ""), achieved / pix_period,
             signed_text(edge_index));
    if (edge_index != offset) begin
      report_error($sformatf("%s: commit accepted %0.3f ns from E (planned %0.3f ns), inside the cycle before edge E%s",
                             name, achieved, best_accept - (start + real'(delay + span) * pix_period),
                             signed_text(edge_index)));
    end

    // the stripe keeps the set that was active when the port took its TUSER beat
    check_ready_gaps(first, mark);
    if (achieved > 0.0 && used == other) begin
      report_error($sformatf("%s: stripe %0d ran on %s, committed %0.3f ns after the port took its TUSER beat",
                             name, first + 1, case_name[other], achieved));
    end
    $display("%s: stripe %0d ran on %s; s_axis_tready low in %0d cycle(s) inside it%s",
             name, first + 1,
             pick(used == active, {case_name[active], ", the old set"},
                  pick(used == other, {case_name[other], ", the new set"}, "neither set")),
             ready_lows[1], pick(ready_lows[1] > 0, $sformatf(", the first at E+%0d", ready_low_first[1]), ""));
    wait_commit_idle(name);
    check_errors(32'h0, name);
  endtask

  // commits accepted from 8 cycles before to 8 after the edge that takes a stripe's TUSER beat
  task automatic test_commit_tuser();
    string mark [WATCH_MAX];
    string sets;
    int pixels;
    int span;
    int active;
    int other;
    int used;
    real lead_ns;
    real pix_period;
    real cfg_period;
    real start;
    watchdog_deadline_ns = $realtime + 200000.0;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    pixels = case_width[S64_A] * case_height[S64_A];
    mark = '{"S", "E", "R"};

    // measure both clock periods
    @(posedge clk_pix);
    start = $realtime;
    @(posedge clk_pix);
    pix_period = $realtime - start;
    @(posedge clk_cfg);
    start = $realtime;
    @(posedge clk_cfg);
    cfg_period = $realtime - start;

    // measure the lead from a clk_cfg edge to the edge that accepts a commit started there
    stage_case(S64_A);
    @(posedge clk_cfg);
    start = $realtime;
    commit_request();
    lead_ns = ack_rise_time - start;
    wait_commit_idle("s64_a");
    check_errors(32'h0, "s64_a commit");
    $display("clk_pix period %0.3f ns, clk_cfg period %0.3f ns, commit accepted %0.1f ns after the clk_cfg edge that starts it",
             pix_period, cfg_period, lead_ns);

    // calibrate E on two stripes with no commit
    @(posedge clk_pix);
    start = $realtime;
    void'(build_stripe(1'b0, S64_A, 0, 0, 0, 0, 0));
    void'(build_stripe(1'b1, S64_A, 0, 0, 0, 0, 0));
    expect_stripe(S64_A, NO_CASE);
    expect_stripe(S64_A, NO_CASE);
    fork
      stream_beats();
      watch_port(2, pixels, 10000);
    join
    wait_stripes(stripes_opened, 10000, "calibration stripes");
    if (tuser_seen != 2) begin
      fail_now($sformatf("calibration: E not measured, the port took %0d TUSER beat(s)", tuser_seen));
    end
    span = int'((tuser_time[1] - start) / pix_period);
    if (tuser_cycle[1] - tuser_cycle[0] < pixels) begin
      fail_now($sformatf("calibration: second TUSER beat %0d cycles after the first, inside the first stripe", tuser_cycle[1] - tuser_cycle[0]));
    end
    check_ready_gaps(stripes_opened - 2, mark);
    $display("calibration: E %0d cycles after the first stripe's TUSER beat, %0d after the clk_pix edge before the run",
             tuser_cycle[1] - tuser_cycle[0], span);

    // sweep the commit across E, switching sets in every trial
    active = S64_A;
    sets = "";
    for (int offset = -8; offset <= 8; offset++) begin
      other = active == S64_A ? S64_B : S64_A;
      tuser_trial(active, other, offset, span, lead_ns, pix_period, cfg_period, used);
      sets = {sets, " ", signed_text(offset), ":", pick(used == active, "old", pick(used == other, "new", "none"))};
      active = other;
    end
    $display("set of the stripe opened at E, by offset:%s", sets);
  endtask

  // widths 64 and 1280, refused geometries leave the active set
  task automatic refuse_geometry(int width, int height, string what);
    for (int i = 0; i < STAGED_COUNT; i++) begin
      cfg_write(staged_address(i), case_param[S67_C][i]);
    end
    cfg_write(ADDR_WIDTH, 32'(width));
    cfg_write(ADDR_HEIGHT, 32'(height));
    commit_request();
    wait_cfg_cycles(4);
    cfg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    check_errors(ERROR_REFUSED_GEOMETRY, what);
  endtask

  task automatic test_geometry();
    ready_mode = READY_HIGH;
    commit_case(S64_H8, "s64_h8");
    send_case(S64_H8);
    wait_stripes(stripes_opened, 10000, "s64_h8");

    refuse_geometry(63, 9, "width 63");
    send_case(S64_H8);
    wait_stripes(stripes_opened, 10000, "stripe after width 63");
    refuse_geometry(1281, 9, "width 1281");
    send_case(S64_H8);
    wait_stripes(stripes_opened, 10000, "stripe after width 1281");
    refuse_geometry(67, 7, "height 7");
    refuse_geometry(67, 4096, "height 4096");
    refuse_geometry(2047, 0, "width 2047 and height 0");
    send_case(S64_H8);
    wait_stripes(stripes_opened, 10000, "stripe after bad heights");

    // the extremes of the ranges are accepted
    cfg_write(ADDR_WIDTH, 32'd1280);
    cfg_write(ADDR_HEIGHT, 32'd4095);
    commit_request();
    wait_commit_idle("1280 x 4095");
    check_errors(32'h0, "commit of 1280 x 4095");

    // stream a flat stripe of the greatest height, whose bottom rows pass row 4095 inside the pipeline
    for (int i = 0; i < STAGED_COUNT; i++) begin
      staged_value[i] = case_param[S67_C][i];
    end
    staged_value[REG_WIDTH] = TALL_WIDTH;
    staged_value[REG_HEIGHT] = TALL_HEIGHT;
    cfg_write(ADDR_WIDTH, TALL_WIDTH);
    cfg_write(ADDR_HEIGHT, TALL_HEIGHT);
    commit_request();
    wait_commit_idle("64 x 4095");
    check_errors(32'h0, "commit of 64 x 4095");
    watchdog_deadline_ns = $realtime + 400000.0;
    $display("flat stripe of %0d x %0d", TALL_WIDTH, TALL_HEIGHT);
    send_flat(2730);
    wait_stripes(stripes_opened, 300000, "64 x 4095");

    commit_case(S1280_C, "s1280_c");
    send_case(S1280_C);
    wait_stripes(stripes_opened, 30000, "s1280_c");
    refuse_geometry(1281, 8, "width 1281 after s1280_c");
    commit_case(S64_H8, "s64_h8 again");
    send_case(S64_H8);
    wait_stripes(stripes_opened, 10000, "s64_h8 again");
  endtask

  // a write whose request stays high for a number of cycles after cfg_ack
  task automatic held_write(logic [11:0] address, logic [31:0] data, int cycles);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    do @(posedge clk_cfg); while (!cfg_ack);
    repeat (cycles) begin
      @(posedge clk_cfg);
      if (!cfg_ack) begin
        report_error("cfg_ack fell while cfg_req was held");
      end
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);
  endtask

  // register port: map, read-back, unmapped addresses, back-to-back and early requests
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] unmapped [8];
    int gray_values [3];
    int rounding_coef [9];
    int rounding_offset [3];
    int rounding_values [2];
    bit early;
    gray_values = '{4095, 2730, 1365};
    rounding_coef = '{701, 445, -122, -301, 1211, 114, 347, 555, 122};
    rounding_offset = '{-512, -600, -400};
    rounding_values = '{1365, 2731};
    unmapped = '{32'h070, 32'h074, 32'h07C, 32'h0FC, 32'h100, 32'h400, 32'h800, 32'hFFC};

    // reset values
    for (int i = 0; i < STAGED_COUNT; i++) begin
      cfg_expect(staged_address(i), staged_reset(i), "reset value");
    end
    cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS");
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR");
    $display("every register holds its reset value");

    // read-back of every staged register, back to back
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < STAGED_COUNT; i++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : random_word();
        staged_value[i] = pattern & staged_mask(i);
        cfg_write(staged_address(i), pattern);
      end
      for (int i = 0; i < STAGED_COUNT; i++) begin
        cfg_expect(staged_address(i), staged_value[i], $sformatf("read-back round %0d", round));
      end
    end
    $display("every staged register reads back its written bits");

    // unmapped and read-only addresses ignore writes and the low address bits are ignored
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i][11:0], random_word());
      cfg_expect(unmapped[i][11:0], 32'h0, "unmapped address");
    end
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    cfg_expect(ADDR_ID, {24'h444D53, 8'(luma_taps)}, "ID after a write");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR after a write");
    for (int i = 0; i < STAGED_COUNT; i++) begin
      cfg_expect(staged_address(i) | 12'(1 + random_below(3)), staged_value[i], "unaligned address after unmapped writes");
    end
    cfg_write(ADDR_HEIGHT | 12'h3, 32'd77);
    cfg_expect(ADDR_HEIGHT, 32'd77, "write to an unaligned address");
    $display("unmapped addresses read 0 and ignore writes");

    // a request raised while cfg_ack is still high waits for it to fall
    refuse_geometry(63, 12, "refused commit");
    cfg_write(ADDR_WIDTH, 32'd63);
    commit_request();
    wait_cfg_cycles(4);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_ERROR;
    do @(posedge clk_cfg); while (!cfg_ack);
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    early = cfg_ack;
    while (cfg_ack) @(posedge clk_cfg);
    do @(posedge clk_cfg); while (!cfg_ack);
    if (data != ERROR_REFUSED_GEOMETRY || cfg_rdata != 32'h0) begin
      report_error($sformatf("second read of ERROR raised one cycle after the first: %h then %h, expected %h then 0",
                             data, cfg_rdata, ERROR_REFUSED_GEOMETRY));
    end else begin
      $display("a read raised %s was served once", early ? "while cfg_ack was still high" : "one cycle after cfg_req fell");
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);

    // a requester that holds cfg_req for a while after cfg_ack
    held_write(ADDR_CONTROL, 32'h1, 7);
    check_errors(ERROR_REFUSED_GEOMETRY, "held request for a refused commit");

    // writing 0 to CONTROL commits nothing
    stage_case(S64_A);
    cfg_write(ADDR_CONTROL, 32'h0);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 0 to CONTROL");
    check_errors(32'h0, "CONTROL written with 0");

    // one commit for one held write, then a stripe on it
    held_write(ADDR_CONTROL, 32'h1, 20);
    wait_commit_idle("held commit");
    check_errors(32'h0, "held commit");
    cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a commit");
    ready_mode = READY_HIGH;
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(10);
        cfg_expect(ADDR_STATUS, STATUS_STRIPE_OPEN, "STATUS during a stripe");
      end
    join
    wait_stripes(stripes_opened, 10000, "stripe after register tests");

    // every bit of each matrix coefficient and offset, set in one gray stripe and clear in another
    for (int set = 0; set < 2; set++) begin
      for (int i = 0; i < STAGED_COUNT; i++) begin
        staged_value[i] = case_param[S64_H8][i];
      end
      for (int row = 0; row < 3; row++) begin
        staged_value[4 + 3 * row] = set == 0 ? 32'h7FF : 32'h800;
        staged_value[5 + 3 * row] = set == 0 ? 32'h800 : 32'h7FF;
        staged_value[6 + 3 * row] = 32'(set == 0 ? 12'h064 + 12'(row) : ~(12'h064 + 12'(row)));
        staged_value[13 + row] = 32'(set == 0 ? 11'h155 + 11'(row) : 11'h2AA - 11'(row));
      end
      for (int i = 0; i < STAGED_COUNT; i++) begin
        cfg_write(staged_address(i), staged_value[i]);
      end
      commit_request();
      wait_commit_idle("gray set");
      foreach (gray_values[k]) begin
        send_flat(gray_values[k]);
        wait_stripes(stripes_opened, 10000, "gray stripe");
      end
    end

    // Make every row of the matrix sum to 1024, which puts each odd gray value exactly on a rounding
    // step, so that a product short by one code lowers its output sample.
    for (int i = 0; i < STAGED_COUNT; i++) begin
      staged_value[i] = case_param[S64_H8][i];
    end
    foreach (rounding_coef[k]) begin
      staged_value[4 + k] = 32'(12'(rounding_coef[k]));
    end
    foreach (rounding_offset[k]) begin
      staged_value[13 + k] = 32'(11'(rounding_offset[k]));
    end
    for (int i = 0; i < STAGED_COUNT; i++) begin
      cfg_write(staged_address(i), staged_value[i]);
    end
    commit_request();
    wait_commit_idle("rounding set");
    foreach (rounding_values[k]) begin
      $display("gray stripe of %0d on a matrix whose rows each sum to 1024", rounding_values[k]);
      send_flat(rounding_values[k]);
      wait_stripes(stripes_opened, 10000, "gray stripe on a rounding step");
    end

    // hold a commit open in a stalled stripe, refuse a second one, then reset clk_pix
    commit_case(S64_A, "s64_a");
    stage_case(S64_B);
    fork
      send_case(S64_A);
      begin
        wait_pixels_sent(100);
        ready_mode = READY_LOW;
        commit_request();
        commit_request();
        cfg_expect(ADDR_STATUS, STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN, "commit held open by a stalled stripe");
        @(posedge clk_pix);
        pix_reset(4);
      end
    join
    ready_mode = READY_HIGH;
    send_after_pix_reset("reset with a commit open");
    wait_commit_idle("after the clk_pix reset");
    wait_cfg_cycles(12);
    check_errors(ERROR_REFUSED_BUSY | ERROR_COMMIT_DROPPED, "refused commit and a clk_pix reset with one open");

    // reset clk_pix again with no commit open
    @(posedge clk_pix);
    pix_reset(4);
    wait_commit_idle("after the clk_pix reset with no commit open");
    wait_cfg_cycles(12);
    check_errors(32'h0, "clk_pix reset with no commit open");

    wait_cfg_cycles(4);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the stripe");
    check_errors(32'h0, "end of register tests");
  endtask

  // Choose between two words as strings, because a conditional of two literals pads the shorter one.
  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic string signed_text(int value);
    return $sformatf("%s%0d", pick(value >= 0, "+", ""), value);
  endfunction

  // Wait for stripes without stopping the run, so that a stripe that never closes is reported and
  // the test goes on after a reset.
  task automatic wait_stripes_within(int count, int cycles, output bit done);
    int waited;
    waited = 0;
    while (stripes_completed + stripes_abandoned < count && waited < cycles) begin
      @(posedge clk_pix);
      waited++;
    end
    done = stripes_completed + stripes_abandoned >= count;
  endtask

  task automatic wait_commit_within(string what, output int reads);
    logic [31:0] status;
    reads = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      reads++;
    end while ((status & STATUS_COMMIT_BUSY) != 0 && reads < 100);
    if ((status & STATUS_COMMIT_BUSY) != 0) begin
      report_error($sformatf("%s: STATUS.COMMIT_BUSY still set after %0d reads", what, reads));
    end
  endtask

  // Stream the first rows of wl_a, then filler, as a stripe of the reset size (1280 x 2160).
  // Rows 0 and 1 of the output depend on input rows 0 to 7 only, so they equal wl_a's own.
  task automatic send_reset_probe(int beats, int check_rows);
    stripe_t stripe;
    int width;
    int pixels;
    width = int'(staged_reset(REG_WIDTH));
    pixels = case_width[WL_A] * case_height[WL_A];
    beat_count = 0;
    for (int p = 0; p < beats; p++) begin
      beat_data[beat_count] = {random_word()[3:0], p < pixels ? case_raw[WL_A][p] : random_word()[11:0]};
      beat_user[beat_count] = p == 0;
      beat_last[beat_count] = (p % width) == width - 1;
      beat_pixel[beat_count] = p;
      beat_width[beat_count] = width;
      beat_pixels[beat_count] = width * int'(staged_reset(REG_HEIGHT));
      beat_count++;
    end
    stripe.expect_case = WL_A;
    stripe.other_case = NO_CASE;
    stripe.width = width;
    stripe.height = int'(staged_reset(REG_HEIGHT));
    stripe.serial = stripes_opened;
    stripe.flat = 1'b0;
    stripe.flat_word = '0;
    stripe.check_beats = check_rows * width;
    stripes_opened++;
    expect_queue.push_back(stripe);
    stream_beats();
  endtask

  // check that the next stripe runs on the reset set, then abandon it by a reset
  task automatic check_reset_set(string what);
    int waited;
    int rows_beats;
    rows_beats = 2 * int'(staged_reset(REG_WIDTH));
    send_reset_probe(case_width[WL_A] * case_height[WL_A] + 256, 2);
    waited = 0;
    while (output_index_now < rows_beats && waited < 4000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (output_index_now < rows_beats) begin
      report_error($sformatf("%s: %0d of the %0d beats of rows 0 and 1 came out of a stripe on the reset set",
                             what, output_index_now, rows_beats));
    end else if (mismatch_expect != 0) begin
      report_error($sformatf("%s: %0d of %0d beats of rows 0 and 1 differ from the reset set, the first at row %0d column %0d: expected %h, got %h",
                             what, mismatch_expect, rows_beats, first_bad_expect / 1280, first_bad_expect % 1280,
                             case_out[WL_A][first_bad_expect], first_got_expect));
    end else begin
      $display("%s: rows 0 and 1 of a 1280 x 2160 stripe equal the model on the reset set", what);
    end
    @(posedge clk_pix);
    pix_reset(3 + random_below(4));
  endtask

  // Check that a 64-wide set is not active: 768 beats give no output beat on the reset set,
  // where the first output needs six rows of 1280. Abandon the stripe by a reset.
  task automatic check_not_applied(string what, output bit applied);
    send_reset_probe(case_width[S64_B] * case_height[S64_B], 2);
    wait_pix_cycles(1500);
    applied = output_index_now > 0;
    if (applied) begin
      report_error($sformatf("%s: %0d output beats from 768 input beats, so a 64-wide set is active", what, output_index_now));
    end
    @(posedge clk_pix);
    pix_reset(3 + random_below(4));
  endtask

  // three stripes with no gap between them, each on its own set committed during the one before
  task automatic back_to_back(int first_case, int second_case, int third_case);
    int first;
    int order [3];
    order = '{first_case, second_case, third_case};
    commit_case(first_case, case_name[first_case]);
    first = stripes_opened;
    for (int i = 0; i < 3; i++) begin
      void'(build_stripe(i > 0, order[i], 0, 0, 0, 0, 0));
      expect_stripe(order[i], NO_CASE);
    end
    $display("stripes %s, %s and %s back to back, m_axis_tready %s",
             case_name[first_case], case_name[second_case], case_name[third_case],
             pick(ready_mode == READY_HIGH, "high",
                  pick(ready_mode == READY_RANDOM, $sformatf("high %0d%% of cycles", ready_percent),
                       $sformatf("low one cycle in %0d", ready_period))));
    fork
      stream_beats();
      begin
        for (int i = 1; i < 3; i++) begin
          if (order[i] != order[i - 1]) begin
            stage_case(order[i]);
          end
          if (i == 1) begin
            wait_pixels_sent(1);
          end
          wait_commit_idle($sformatf("commit for stripe %0d", first + i - 1));
          if (stripes_completed + stripes_abandoned != first + i - 1) begin
            report_error($sformatf("the commit for stripe %0d came after stripe %0d closed", first + i, first + i - 1));
          end
          commit_request();
          cfg_expect(ADDR_STATUS, STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN, $sformatf("commit during stripe %0d", first + i - 1));
        end
      end
    join
    wait_stripes(first + 3, 40000, "back-to-back stripes");
    wait_commit_idle("after the back-to-back stripes");
    check_errors(32'h0, "after the back-to-back stripes");
  endtask

  // back-to-back stripes from a source that never drops s_axis_tvalid
  task automatic test_back_to_back();
    watchdog_deadline_ns = $realtime + 100000.0;
    port_report = 1'b1;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    back_to_back(S64_A, W68_C, S64_B);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    back_to_back(W69_A, W65_A, W69_A);
    ready_mode = READY_PERIODIC;
    ready_period = 4;
    ready_phase = 1;
    back_to_back(W70_B, W70_B, W66_B);
    ready_mode = READY_HIGH;
    port_report = 1'b0;
  endtask

  // widths with every remainder of the 5- and 6-pixel words, with and without backpressure
  task automatic test_widths();
    int cases [8];
    cases = '{W65_A, W66_B, S67_C, W68_C, W69_A, W70_B, W658_B, W1279_C};
    watchdog_deadline_ns = $realtime + 400000.0;
    gap_max = 3;
    foreach (cases[i]) begin
      commit_case(cases[i], case_name[cases[i]]);
      $display("width %0d (%0d mod 5, %0d mod 6), %0d rows, CFA %0d", case_width[cases[i]],
               case_width[cases[i]] % 5, case_width[cases[i]] % 6, case_height[cases[i]], case_param[cases[i]][REG_CFA]);

      ready_mode = READY_HIGH;
      gap_percent = 0;
      $display("%s with m_axis_tready high", case_name[cases[i]]);
      send_case(cases[i]);
      wait_stripes(stripes_opened, 20000, {case_name[cases[i]], " with m_axis_tready high"});

      ready_mode = READY_RANDOM;
      ready_percent = 45 + 8 * (i % 6);
      gap_percent = 15;
      $display("%s with m_axis_tready high %0d%% of cycles, gaps after 15%% of beats", case_name[cases[i]], ready_percent);
      send_case(cases[i]);
      wait_stripes(stripes_opened, 60000, {case_name[cases[i]], " with random m_axis_tready"});

      ready_mode = READY_TOGGLE;
      gap_percent = 25;
      $display("%s with m_axis_tready toggling, gaps after 25%% of beats", case_name[cases[i]]);
      send_case(cases[i]);
      wait_stripes(stripes_opened, 60000, {case_name[cases[i]], " with m_axis_tready toggling"});
    end
    ready_mode = READY_HIGH;
    gap_percent = 0;
    check_errors(32'h0, "after the widths");
  endtask

  // the rise and fall of rst_pix_n at planned times
  task automatic pix_reset_at(real fall_ns, real low_ns);
    #(fall_ns);
    rst_pix_n = 1'b0;
    #(low_ns);
    rst_pix_n = 1'b1;
  endtask

  // commit written in clk_pix reset, around its release and around its assertion
  task automatic test_commit_in_reset();
    logic [31:0] status;
    logic [31:0] errors;
    real access;
    real start;
    real fourth_edge;
    real fall;
    int reads;
    int busy_reads;
    int dropped;
    int refused;
    int closed_count;
    int open_count;
    real performed;
    bit applied;
    bit closed;
    bit done;
    watchdog_deadline_ns = $realtime + 250000.0;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    commit_case(S64_A, "s64_a");
    send_case(S64_A);
    wait_stripes(stripes_opened, 10000, "stripe before the resets");
    stage_case(S64_B);

    // write the commit and read STATUS while clk_pix is held in reset
    @(posedge clk_pix);
    fork
      pix_reset(400);
      begin
        #(25.0);
        busy_reads = 0;
        for (int i = 0; i < 3; i++) begin
          cfg_read(ADDR_STATUS, status);
          busy_reads += status == STATUS_COMMIT_BUSY;
        end
        commit_request();
        access = ack_rise_time - pix_fall_time;
        check_errors(ERROR_REFUSED_BUSY, "commit written while clk_pix is in reset");
        for (int i = 0; i < 3; i++) begin
          cfg_read(ADDR_STATUS, status);
          busy_reads += status == STATUS_COMMIT_BUSY;
        end
        if (rst_pix_n !== 1'b0) begin
          report_error("clk_pix reset ended before the reads in reset were done");
        end
        if (busy_reads != 6) begin
          report_error($sformatf("STATUS reads COMMIT_BUSY alone in %0d of 6 reads while clk_pix is in reset", busy_reads));
        end else begin
          $display("commit written %0.1f ns into clk_pix reset; STATUS reads COMMIT_BUSY in all 6 reads in reset", access);
        end
      end
    join
    wait_commit_within("after the long clk_pix reset", reads);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the long clk_pix reset");
    check_reset_set("stripe after the refused commit");
    wait_commit_within("after the probe", reads);
    commit_request();
    wait_commit_within("commit after the refused one", reads);
    check_errors(32'h0, "commit after the refused one");
    send_case(S64_B);
    wait_stripes(stripes_opened, 10000, "stripe on the later commit");

    // sweep the commit across the release of rst_pix_n
    refused = 0;
    for (int k = 0; k < 22; k++) begin
      start = -24.0 + 3.3 * real'(k);
      fork
        pix_reset_at(2.0, 80.0 + 0.37 * real'(k));
        begin
          #(82.0 + 0.37 * real'(k) + start);
          commit_request();
        end
      join
      access = ack_rise_time - pix_rise_time;
      wait_pix_cycles(10);
      cfg_read(ADDR_ERROR, errors);
      $display("release sweep: write performed %0.1f ns (%0.2f clk_cfg cycles) from the rise of rst_pix_n: %s",
               access, access / 5.0, pick(errors == 32'h0, "accepted with no flag", "refused and flagged"));
      if (errors == ERROR_REFUSED_BUSY) begin
        refused++;
        check_not_applied($sformatf("commit refused %0.1f ns from the rise of rst_pix_n", access), applied);
        wait_commit_within("after the refused commit", reads);
        commit_request();
        wait_commit_within("commit after the refused one", reads);
        check_errors(32'h0, "commit after the refused one");
        send_case(S64_B);
        wait_stripes(stripes_opened, 10000, "stripe on the later commit");
      end else if (errors == 32'h0) begin
        wait_commit_within("accepted commit", reads);
        send_case(S64_B);
        wait_stripes_within(stripes_opened, 3000, done);
        if (!done) begin
          report_error($sformatf("commit performed %0.1f ns from the rise of rst_pix_n was accepted without COMMIT_REFUSED_BUSY and is not active",
                                 access));
          @(posedge clk_pix);
          pix_reset(4);
        end
      end else begin
        report_error($sformatf("commit performed %0.1f ns from the rise of rst_pix_n: ERROR reads %h", access, errors));
      end
    end
    $display("release sweep: %0d commits refused and flagged, %0d accepted", refused, 22 - refused);
    check_errors(32'h0, "after the release sweep");

    // sweep the commit across the assertion of rst_pix_n
    dropped = 0;
    refused = 0;
    closed_count = 0;
    open_count = 0;
    for (int k = 0; k < 16; k++) begin
      start = -30.0 + 3.1 * real'(k);
      closed = 1'b0;
      fork
        pix_reset_at(40.0 + 0.29 * real'(k), 60.0);
        begin
          @(negedge rst_pix_n);
          repeat (4) @(posedge clk_pix);
          fourth_edge = $realtime;
        end
        begin
          #(40.0 + 0.29 * real'(k) + start);
          commit_request();
          performed = ack_rise_time;
          status_until_fall(closed);
        end
      join
      fall = pix_fall_time;
      access = performed - fall;
      wait_cfg_cycles(12);
      cfg_read(ADDR_ERROR, errors);
      wait_commit_within("commit across the assertion", reads);
      check_not_applied($sformatf("assertion sweep, write at %0.1f ns", access), applied);
      wait_cfg_cycles(12);
      check_errors(32'h0, "probe reset with no commit open");

      // Every commit is refused, applied or dropped. One performed after the fall is either refused
      // or dropped, and one performed before it, with no commit open, is accepted.
      if (errors == ERROR_REFUSED_BUSY) begin
        refused++;
        if (access < 0.0) begin
          report_error($sformatf("commit performed %0.1f ns before the fall of rst_pix_n, with no commit open, was refused", -access));
        end
      end else if (errors == ERROR_COMMIT_DROPPED) begin
        dropped++;
        if (closed) begin
          report_error($sformatf("commit performed %0.1f ns from the fall of rst_pix_n: COMMIT_DROPPED set, but STATUS showed it closed before the fall",
                                 access));
        end
      end else if (errors == 32'h0) begin
        if (access > 0.0) begin
          report_error($sformatf("commit performed %0.1f ns after the fall of rst_pix_n was accepted and lost without COMMIT_DROPPED",
                                 access));
        end else if (closed) begin
          closed_count++;
        end else begin
          open_count++;
        end
      end else begin
        report_error($sformatf("commit performed %0.1f ns from the fall of rst_pix_n: ERROR reads %h, expected %h, %h or 0",
                               access, errors, ERROR_REFUSED_BUSY, ERROR_COMMIT_DROPPED));
      end
      $display("assertion sweep: write performed %0.1f ns from the fall of rst_pix_n, registers reset from %0.1f ns: ERROR %h, %s, COMMIT_BUSY low after %0d reads, %s",
               access, fourth_edge - fall, errors,
               pick(errors == ERROR_REFUSED_BUSY, "refused", pick(errors == ERROR_COMMIT_DROPPED, "dropped",
                    pick(closed, "applied and closed before the fall", "accepted with no flag, open at the fall"))),
               reads, pick(applied, "APPLIED after the reset", "not active after the reset"));
    end
    $display("assertion sweep: %0d refused, %0d dropped, %0d closed before the fall, %0d performed before the fall, open at it and ERROR clear",
             refused, dropped, closed_count, open_count);
    check_errors(32'h0, "after the assertion sweep");
  endtask

  // Pulse rst_pix_n low for three clk_pix periods, starting at a phase after a clk_cfg edge.
  task automatic pix_pulse(real phase_ns);
    real low_time;
    int cfg_edges;
    int pix_edges;
    @(posedge clk_cfg);
    #(phase_ns);
    cfg_edges = cfg_edge_count;
    pix_edges = pix_cycle;
    rst_pix_n = 1'b0;
    low_time = $realtime;

    // stop the stream at edge 4
    fork
      begin
        repeat (4) @(posedge clk_pix);
        stream_abort = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk_pix);
    #(3.0 * period_ns + 0.02 - ($realtime - low_time));
    rst_pix_n = 1'b1;
    $display("clk_pix reset pulse %0.1f ns after a clk_cfg edge, %0.3f ns long, over %0d clk_pix edges and %0d clk_cfg edges",
             phase_ns, $realtime - low_time, pix_cycle - pix_edges, cfg_edge_count - cfg_edges);
    repeat (3) @(posedge clk_pix);
    stream_abort = 1'b0;
  endtask

  // shortest clk_pix reset while a commit waits for the stripe to close
  task automatic test_short_reset();
    real phases [6];
    logic [31:0] status;
    int reads;
    phases = '{0.3, 1.1, 1.9, 2.7, 3.5, 4.3};
    watchdog_deadline_ns = $realtime + 150000.0;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    foreach (phases[i]) begin
      commit_case(S64_A, "s64_a");
      stage_case(S64_B);
      fork
        send_case(S64_A);
        begin
          wait_pixels_sent(100);
          commit_request();
          cfg_read(ADDR_STATUS, status);
          if (status != (STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN)) begin
            report_error($sformatf("STATUS %h after a commit during the stripe, expected %h", status,
                                   STATUS_COMMIT_BUSY | STATUS_STRIPE_OPEN));
          end
          check_errors(32'h0, "commit waiting for the stripe");
          wait_pixels_sent(600);
          pix_pulse(phases[i]);
        end
      join
      wait_commit_within("commit open at the pulse", reads);
      $display("COMMIT_BUSY low after %0d STATUS reads", reads);
      wait_cfg_cycles(12);
      check_errors(ERROR_COMMIT_DROPPED, "after the pulse");
      wait_pix_cycles(200);
      check_reset_set($sformatf("stripe after the pulse at %0.1f ns", phases[i]));
      wait_commit_within("after the probe", reads);
    end
  endtask

  // the four directed cases in one run, each with its own verdict
  task automatic test_directed();
    string names [4];
    int errors_before;
    names = '{"back_to_back", "widths", "commit_in_reset", "short_reset"};
    foreach (names[i]) begin
      errors_before = error_count;
      $display("case %s", names[i]);
      case (names[i])
        "back_to_back": test_back_to_back();
        "widths": test_widths();
        "commit_in_reset": test_commit_in_reset();
        default: test_short_reset();
      endcase
      $display("case %s: %s, %0d errors", names[i], pick(error_count == errors_before, "pass", "FAIL"), error_count - errors_before);
    end
  endtask

  // main sequence
  initial begin : main
    logic [31:0] id;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    ready_state = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0001_0003);
    case_name[WL_A] = "wl_a";
    case_name[WL_B] = "wl_b";
    case_name[S64_A] = "s64_a";
    case_name[S64_B] = "s64_b";
    case_name[S67_C] = "s67_c";
    case_name[S64_H8] = "s64_h8";
    case_name[EDGES] = "edges";
    case_name[S1280_C] = "s1280_c";
    case_name[W65_A] = "w65_a";
    case_name[W66_B] = "w66_b";
    case_name[W68_C] = "w68_c";
    case_name[W69_A] = "w69_a";
    case_name[W70_B] = "w70_b";
    case_name[W658_B] = "w658_b";
    case_name[W1279_C] = "w1279_c";
    watchdog_deadline_ns = 150000.0;
    $display("test %s, seed %0d, clk_pix period %0.3f ns", test_name, seed, period_ns);

    // both resets from time zero, released apart
    #(42.3);
    rst_cfg_n = 1'b1;
    #(3.1);
    rst_pix_n = 1'b1;
    wait_cfg_cycles(4);
    monitors_on = 1'b1;

    cfg_read(ADDR_ID, id);
    luma_taps = int'(id[7:0]);
    $display("ID %h, LUMA_TAPS %0d", id, luma_taps);
    if (id[31:8] != 24'h444D53 || !(luma_taps inside {13, 21, 25})) begin
      fail_now($sformatf("ID reads %h", id));
    end
    for (int i = 0; i < CASE_COUNT; i++) begin
      load_case(i);
    end
    $display("loaded %0d test cases", CASE_COUNT);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "toggle": test_toggle();
      "malformed": test_malformed();
      "reset_pix": test_reset_pix();
      "reset_cfg": test_reset_cfg();
      "commit_cfg": commit_phase_sweep(1'b0);
      "commit_pix": commit_phase_sweep(1'b1);
      "commit_stripe": begin
        test_commit_stripe();
        test_commit_tuser();
      end
      "commit_tuser": test_commit_tuser();
      "geometry": test_geometry();
      "registers": test_registers();
      "back_to_back": test_back_to_back();
      "widths": test_widths();
      "commit_in_reset": test_commit_in_reset();
      "short_reset": test_short_reset();
      "directed": test_directed();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    // every opened stripe came out
    wait_pix_cycles(50);
    if (expect_queue.size() != 0) begin
      report_error($sformatf("%0d stripe(s) still open at the end", expect_queue.size()));
    end
    $display("%0d stripes checked, %0d register reads, %0d errors", stripes_completed, cfg_reads, error_count);
    $display("FIGURE cycles %0d", pix_cycle);
    if (error_count != 0) begin
      $display("test %s failed with %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
