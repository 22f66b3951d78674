// Pipeline control

module pipe_ctrl
  import dms_pkg::*;
#(
  parameter int COPIES = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  params_t             params,

  // input FIFO head
  input  logic                in_valid,
  input  logic [RAW_BITS-1:0] in_pixel,
  input  logic                in_user,
  input  logic                in_last,
  input  logic [2:0]          in_level,
  output logic                pop,

  // output side
  input  logic                out_room,
  input  logic                stripe_done,
  input  logic                out_empty,

  // parameter copy
  input  logic                port_open,
  input  logic                copy_request,
  output logic                copy_now,

  output logic [COPIES-1:0]   adv,
  output pos_t                pos,
  output logic [RAW_BITS-1:0] pixel,
  output logic                tlast_early,
  output logic                tlast_missing,
  output logic                tuser_in_stripe,
  output logic                stripe_open
);

  // own copy of the advance enable
  logic advance;

  assign advance = adv[0];

  // stripe state
  logic                open;
  logic                drain;
  logic                done;
  logic [ROW_BITS-1:0] row;
  logic [COL_BITS-1:0] col;

  logic at_last_col;
  logic at_last_row;
  logic taking;
  logic opening;
  logic last_take;
  logic close;
  logic drop;
  logic arm;
  logic open_next;
  logic drain_next;
  logic done_next;
  logic head_next;
  logic advance_next;

  assign at_last_col = col == params.width - 11'd1;
  assign at_last_row = row == ROW_BITS'(params.height - 12'd1);

  // A real pixel (or the opening TUSER beat) is taken in every advance
  // before the drain. Outside a stripe, beats without TUSER are dropped.
  assign taking = advance && !drain;
  assign opening = advance && !open;
  assign last_take = taking && at_last_row && at_last_col;
  assign close = drain && done && out_empty;
  assign drop = !open && !advance && in_valid && !in_user;
  assign pop = taking || drop;

  // The parameters are copied only while no stripe is open, neither here nor
  // at the port, which opens a stripe as it takes the TUSER beat, cycles
  // before that beat reaches the head of the FIFO. A stripe thus runs whole
  // on the set that was active when the port took its TUSER beat, and a
  // request that comes later waits for the stripe to close. A TUSER beat at
  // the head is armed one cycle before it is taken, and never in a cycle
  // that copies the parameters.
  assign copy_now = copy_request && !open && !advance && !port_open;
  assign arm = !open && !advance && in_valid && in_user && !copy_now;

  assign open_next = (open || opening) && !close;
  assign drain_next = (drain && !close) || last_take;
  assign done_next = (done || stripe_done) && !close;
  assign head_next = in_level > 3'(pop);

  assign advance_next = out_room && (arm
                                     || (open_next && !drain_next && head_next)
                                     || (drain_next && !done_next));

  // Every copy is its own register so that each unit gets its own driver.
  // The keep attribute stops synthesis from merging the equal registers.
  for (genvar k = 0; k < COPIES; k++) begin : copy
    logic advance_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        advance_copy <= 1'b0;
      end else begin
        advance_copy <= advance_next;
      end
    end

    assign adv[k] = advance_copy;
  end

  // stripe position of the next beat
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      drain <= 1'b0;
      done <= 1'b0;
      row <= '0;
      col <= '0;
    end else begin
      open <= open_next;
      drain <= drain_next;
      done <= done_next;
      if (close) begin
        row <= '0;
        col <= '0;
      end else if (advance && at_last_col) begin
        row <= row + 1'b1;
        col <= '0;
      end else if (advance) begin
        col <= col + 1'b1;
      end
    end
  end

  assign stripe_open = open;

  // beat into the raw store
  logic gclk;

  clock_gate gate (
    .clk    (clk),
    .en     (advance || rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      pos.live <= 1'b0;
    end else begin
      pos.live <= 1'b1;
    end
    pos.row <= row;
    pos.col <= col;
    pixel <= in_pixel;
  end

  // stripe errors against the programmed geometry
  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_early <= 1'b0;
      tlast_missing <= 1'b0;
      tuser_in_stripe <= 1'b0;
    end else begin
      tlast_early <= taking && in_last && !at_last_col;
      tlast_missing <= taking && !in_last && at_last_col;
      tuser_in_stripe <= taking && open && in_user;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst && taking) begin
      assert (in_valid) else $error("pipe_ctrl: pixel taken from an empty FIFO");
    end
    if (!rst && !open) begin
      assert (row == '0 && col == '0) else $error("pipe_ctrl: position not cleared outside a stripe");
    end
  end

endmodule
