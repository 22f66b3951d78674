// DMS scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 10.0;
  localparam real CFG_OFFSET = 3.0;
  localparam int ERRORS_SHOWN = 4;

  // ports, every input at a defined value
  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_pix_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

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

  // clocks at the shift period
  // clk_cfg lags clk_pix by 3 ns, so that no edge or strobe of one clock
  // meets an edge of the other.
  always #(PERIOD / 2) clk_pix = ~clk_pix;

  initial begin
    #(CFG_OFFSET);
    forever #(PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // chain table, three words a chain: length, parity, clock (0 clk_pix, 1 clk_cfg)
  logic [31:0] table_words [0:3 * CHAINS - 1];
  int length [CHAINS];
  bit parity [CHAINS];
  bit domain [CHAINS];
  string table_file;
  int margin = 100;
  int cycles;
  logic [CHAINS - 1:0] pattern [];

  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int done_cycles [2];
  int progress_step = 200;

  // Sample scan_out and drive scan_in a quarter period ahead of each rising
  // edge. The falling-edge flops at the chain heads then take the new bit
  // on the falling edge after that rising edge, which keeps the chain's
  // length in rising edges.
  task automatic shift_domain(input bit which);
    string name = which ? "clk_cfg" : "clk_pix";
    logic [CHAINS - 1:0] word;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (which) @(negedge clk_cfg);
      else @(negedge clk_pix);
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        if (domain[k] != which || cycle < length[k]) continue;
        word = pattern[cycle - length[k]];
        check_bit(k, cycle, scan_out[k], word[k] ^ parity[k]);
      end
      if (cycle < cycles) begin
        word = pattern[cycle];
        for (int k = 0; k < CHAINS; k++) begin
          if (domain[k] == which) scan_in[k] = word[k];
        end
      end
      if (cycle % progress_step == 0 && cycle > 0)
        $display("scan: %s cycle %0d of %0d, %0d bits compared so far", name, cycle, cycles, total_compared());
    end
    done_cycles[which] = cycles;
  endtask

  task automatic check_bit(input int k, input int cycle, input logic seen, input logic expected);
    compared[k]++;
    if (seen === expected) return;
    if (seen === 1'bx || seen === 1'bz) unknown[k]++;
    else wrong[k]++;
    if (first_bad[k] < 0) first_bad[k] = cycle;
    if (unknown[k] + wrong[k] <= ERRORS_SHOWN)
      $display("ERROR %0.1f ns: scan_out[%0d] is %b at shift %0d, expected %b (bit %0d of the pattern)",
               $realtime, k, seen, cycle, expected, cycle - length[k]);
  endtask

  function automatic int total_compared();
    total_compared = 0;
    foreach (compared[k]) total_compared += compared[k];
  endfunction

  // Fill the pattern from a 32-bit xorshift, 12 fresh bits a cycle, so
  // every chain gets a stream of its own.
  task automatic make_pattern(input int seed);
    logic [31:0] state = seed;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[cycle] = state[CHAINS - 1:0];
    end
  endtask

  initial begin
    int seed = 32'h5ca1ab1e;
    int longest = 0;
    bit failed = 0;
    string clock_name;
    string parity_name;

    // read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%h", seed));
    foreach (table_words[i]) table_words[i] = 'x;
    $readmemh(table_file, table_words);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown({table_words[3 * k], table_words[3 * k + 1], table_words[3 * k + 2]})) begin
        $display("ERROR chain %0d is missing from %s", k, table_file);
        $display("SCAN FAIL");
        $finish;
      end
      length[k] = table_words[3 * k];
      parity[k] = table_words[3 * k + 1][0];
      domain[k] = table_words[3 * k + 2][0];
      if (length[k] > longest) longest = length[k];
      first_bad[k] = -1;
    end
    cycles = longest + margin;
    make_pattern(seed);
    $display("scan: %0d chains from %s, longest %0d flops, %0d shift cycles on each clock, seed %h",
             CHAINS, table_file, longest, cycles, seed);

    // shift both domains at once
    fork
      shift_domain(0);
      shift_domain(1);
    join

    // verdict per chain
    for (int k = 0; k < CHAINS; k++) begin
      clock_name = domain[k] ? "clk_cfg" : "clk_pix";
      parity_name = parity[k] ? "odd " : "even";
      if (compared[k] > 0 && wrong[k] == 0 && unknown[k] == 0) begin
        $display("scan: chain %2d %s length %5d parity %s: PASS, %0d bits compared", k, clock_name, length[k],
                 parity_name, compared[k]);
      end else begin
        failed = 1;
        $display("scan: chain %2d %s length %5d parity %s: FAIL, %0d of %0d bits wrong and %0d unknown, first at shift %0d",
                 k, clock_name, length[k], parity_name, wrong[k], compared[k], unknown[k], first_bad[k]);
      end
    end
    $display("scan: %0d clk_pix and %0d clk_cfg shift cycles, %0d bits compared", done_cycles[0], done_cycles[1],
             total_compared());
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    real watchdog_ns = 1.0e7;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("ERROR watchdog: no end after %0.0f ns", watchdog_ns);
    $display("SCAN FAIL");
    $finish;
  end

endmodule
