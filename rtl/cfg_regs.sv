// Register file

module cfg_regs
  import dms_pkg::*;
#(
  parameter int LUMA_TAPS = 25
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output params_t     committed,
  output logic        commit_request,
  input  logic        commit_ack,
  input  logic        pix_restart,
  input  logic        stripe_open,
  input  logic [2:0]  stripe_errors
);

  localparam int STAGED_FIRST = 4;
  localparam int STAGED_WORDS = 24;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_ERROR = 10'd3;

  localparam logic [31:0] ID = 32'h444D_5300 | 32'(LUMA_TAPS & 8'hFF);

  typedef logic [STAGED_WORDS-1:0][31:0] words_t;

  // lay a parameter set out as register words
  function automatic words_t to_words(params_t set);
    words_t words;
    words = '0;
    words[0][10:0] = set.width;
    words[1][11:0] = set.height;
    words[2][1:0] = set.cfa;
    words[3][13:0] = set.green_threshold;
    for (int k = 0; k < 9; k++) begin
      words[4 + k][11:0] = set.csc_coef[k];
    end
    for (int k = 0; k < 3; k++) begin
      words[13 + k][10:0] = set.csc_offset[k];
    end
    words[16][2:0] = set.luma_shift;
    words[17][0] = set.chroma_enable;
    words[18][9:0] = set.chroma_edge_threshold;
    words[19][2:0] = set.chroma_edge_shift;
    for (int k = 0; k < 4; k++) begin
      words[20 + k] = set.luma_weight[4 * k +: 4];
    end
    return words;
  endfunction

  // gather a parameter set from register words
  function automatic params_t to_params(words_t words);
    params_t set;
    set.width = words[0][10:0];
    set.height = words[1][11:0];
    set.cfa = words[2][1:0];
    set.green_threshold = words[3][13:0];
    for (int k = 0; k < 9; k++) begin
      set.csc_coef[k] = words[4 + k][11:0];
    end
    for (int k = 0; k < 3; k++) begin
      set.csc_offset[k] = words[13 + k][10:0];
    end
    set.luma_shift = words[16][2:0];
    set.chroma_enable = words[17][0];
    set.chroma_edge_threshold = words[18][9:0];
    set.chroma_edge_shift = words[19][2:0];
    for (int k = 0; k < 4; k++) begin
      set.luma_weight[4 * k +: 4] = words[20 + k];
    end
    return set;
  endfunction

  localparam words_t FIELD_MASK = to_words('1);
  localparam words_t RESET_WORDS = to_words(PARAMS_RESET);

  // port registers
  logic        port_req;
  logic        port_we;
  logic [9:0]  port_index;
  logic [31:0] port_wdata;

  always_ff @(posedge clk) begin
    port_req <= cfg_req;
    port_we <= cfg_we;
    port_index <= cfg_addr[11:2];
    port_wdata <= cfg_wdata;
  end

  // four-phase handshake
  logic ack;
  logic access;
  logic write;
  logic read;

  // An access is made only at the edge that raises the acknowledge, and
  // never while the port is held off by a reset, so a request held across a
  // reset is served once, after it.
  assign access = port_req && !ack && port_enable;
  assign write = access && port_we;
  assign read = access && !port_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= (ack || access) && port_req;
    end
  end

  // staged bank
  words_t staged;

  for (genvar k = 0; k < STAGED_WORDS; k++) begin : staged_word
    logic        gclk;
    logic        load;
    logic [31:0] word;

    assign load = write && port_index == 10'(STAGED_FIRST + k);

    clock_gate gate (
      .clk    (clk),
      .en     (load || rst),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        word <= RESET_WORDS[k];
      end else begin
        word <= port_wdata & FIELD_MASK[k];
      end
    end

    assign staged[k] = word;
  end

  // commit
  logic     busy;
  logic     geometry_ok;
  logic     commit_write;
  logic     accept;
  logic     refused_busy;
  logic     refused_geometry;
  logic     dropped;
  params_t  staged_set;

  assign staged_set = to_params(staged);
  assign busy = commit_request || commit_ack || pix_restart;
  // HEIGHT_MAX is the largest 12-bit value, so only the minimum height is checked
  assign geometry_ok = staged_set.width >= 11'(WIDTH_MIN) && staged_set.width <= 11'(WIDTH_MAX)
                       && staged_set.height >= 12'(HEIGHT_MIN);
  assign commit_write = write && port_index == INDEX_CONTROL && port_wdata[0];
  assign accept = commit_write && !busy && geometry_ok;
  assign refused_busy = commit_write && busy;
  assign refused_geometry = commit_write && !geometry_ok;

  // A commit accepted just before a pixel reset reached this side is closed
  // unapplied, so flag it for software to commit again.
  assign dropped = commit_request && !commit_ack && pix_restart;

  // The request drops without an acknowledge when the pixel side restarts,
  // because that side forgets any request it saw before its reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= accept || (commit_request && !commit_ack && !pix_restart);
    end
  end

  // committed bank, frozen while a commit is open
  logic committed_gclk;

  clock_gate committed_gate (
    .clk    (clk),
    .en     (accept),
    .test_en(scan_en),
    .gclk   (committed_gclk)
  );

  always_ff @(posedge committed_gclk) begin
    committed <= staged_set;
  end

  // error flags, a set wins over the clear of a read
  logic [5:0] error;
  logic [5:0] error_events;

  assign error_events = {dropped, refused_geometry, refused_busy, stripe_errors};

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else if (read && port_index == INDEX_ERROR) begin
      error <= error_events;
    end else begin
      error <= error | error_events;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (port_index)
      INDEX_ID: read_value = ID;
      INDEX_STATUS: read_value = {30'd0, stripe_open, busy};
      INDEX_ERROR: read_value = {26'd0, error};
      default: begin
        if (port_index >= 10'(STAGED_FIRST) && port_index < 10'(STAGED_FIRST + STAGED_WORDS)) begin
          read_value = staged[5'(port_index - 10'(STAGED_FIRST))];
        end
      end
    endcase
  end

  // The read data register is loaded by an access and cleared when the
  // acknowledge falls, so it is zero whenever the acknowledge is low.
  logic        rdata_gclk;
  logic [31:0] rdata;

  clock_gate rdata_gate (
    .clk    (clk),
    .en     (access || (ack && !port_req) || rst),
    .test_en(scan_en),
    .gclk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (read && !rst) begin
      rdata <= read_value;
    end else begin
      rdata <= '0;
    end
  end

  assign cfg_ack = ack && port_enable;
  assign cfg_rdata = rdata & {32{port_enable}};

endmodule
