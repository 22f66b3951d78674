// Pixel input port and FIFO

module pix_in
  import dms_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_enable,
  input  logic                scan_en,
  input  params_t             params,
  input  logic                stripe_open,

  input  logic [15:0]         s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  input  logic                pop,
  output logic                in_valid,
  output logic [RAW_BITS-1:0] in_pixel,
  output logic                in_user,
  output logic                in_last,
  output logic [2:0]          in_level,
  output logic                port_open
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic                user;
    logic                last;
    logic [RAW_BITS-1:0] pixel;
  } beat_t;

  // port registers
  beat_t port_beat;
  logic  port_valid;
  logic  port_ready;
  logic  push;

  always_ff @(posedge clk) begin
    port_beat.pixel <= s_axis_tdata[RAW_BITS-1:0];
    port_beat.user <= s_axis_tuser;
    port_beat.last <= s_axis_tlast;
    port_valid <= s_axis_tvalid;
    port_ready <= s_axis_tready;
  end

  assign push = port_valid && port_ready;

  // FIFO
  beat_t      stored [DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic [2:0] count_next;
  beat_t      head;

  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic  gclk;
    beat_t beat;

    clock_gate gate (
      .clk    (clk),
      .en     (push && write_ptr == 2'(k)),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      beat <= port_beat;
    end

    assign stored[k] = beat;
  end

  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      count <= count_next;
    end
  end

  assign head = stored[read_ptr];
  assign in_valid = count != 3'd0;
  assign in_pixel = head.pixel;
  assign in_user = head.user;
  assign in_last = head.last;
  assign in_level = count + 3'(push);

  // Count the stripe as it is accepted, so that the port closes right after
  // its last pixel and no beat of the next stripe waits through the drain.
  logic                accept_open;
  logic                accept_hold;
  logic                last_due;
  logic [11:0]         accept_row;
  logic [COL_BITS-1:0] accept_col;
  logic                step;
  logic                at_last_col;
  logic                at_last;
  logic                at_penultimate;
  logic                final_step;
  logic                open_next;
  logic                hold_next;
  logic                next_is_last;

  assign step = push && !accept_hold && (accept_open || port_beat.user);
  assign at_last_col = accept_col == params.width - 11'd1;
  assign at_last = accept_row == params.height - 12'd1 && at_last_col;
  assign at_penultimate = accept_row == params.height - 12'd1 && accept_col == params.width - 11'd2;
  assign final_step = push && last_due;
  assign open_next = (accept_open || step) && !final_step;
  assign hold_next = final_step || (accept_hold && stripe_open);
  assign next_is_last = step ? at_penultimate : at_last;

  // The port holds a stripe open from the cycle in which it takes the
  // opening TUSER beat into the FIFO until it has taken the last pixel.
  assign port_open = accept_open || step;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_open <= 1'b0;
      accept_hold <= 1'b0;
      last_due <= 1'b0;
      accept_row <= '0;
      accept_col <= '0;
    end else begin
      accept_open <= open_next;
      accept_hold <= hold_next;
      last_due <= open_next && next_is_last;
      if (final_step) begin
        accept_row <= '0;
        accept_col <= '0;
      end else if (step && at_last_col) begin
        accept_row <= accept_row + 12'd1;
        accept_col <= '0;
      end else if (step) begin
        accept_col <= accept_col + 11'd1;
      end
    end
  end

  // Ready is set only when every beat that may still arrive fits: the FIFO
  // after this cycle, a beat taken in this cycle and one in the next.
  logic ready;
  logic fits;

  assign fits = count_next + 3'(s_axis_tready) <= 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= fits && !hold_next;
    end
  end

  // Whether the last pixel of the stripe was taken in the previous cycle is
  // known only from the port registers, so it masks ready after its register.
  // A registered mask would either stall a source that pauses before its
  // last pixel or take a beat of the next stripe.
  assign s_axis_tready = ready && port_enable && !final_step;

endmodule
