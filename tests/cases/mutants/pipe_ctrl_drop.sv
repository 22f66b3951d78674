// Drop term of pipe_ctrl

module pipe_ctrl_drop
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_any,
  input  logic        port_enable_any,
  input  params_t     params_any,
  input  logic [15:0] tdata_any,
  input  logic        tvalid_any,
  input  logic        tuser_any,
  input  logic        tlast_any,
  input  logic        out_room_any,
  input  logic        stripe_done_any,
  input  logic        out_empty_any,
  input  logic        copy_request_any
);

  // inputs change only at the clock edge, and the first cycle is a reset
  logic        rst = 1'b1;
  logic        port_enable;
  params_t     params;
  logic [15:0] tdata;
  logic        tvalid;
  logic        tuser;
  logic        tlast;
  logic        out_room;
  logic        stripe_done;
  logic        out_empty;
  logic        copy_request;

  always_ff @(posedge clk) begin
    rst <= rst_any;
    port_enable <= port_enable_any;
    params <= params_any;
    tdata <= tdata_any;
    tvalid <= tvalid_any;
    tuser <= tuser_any;
    tlast <= tlast_any;
    out_room <= out_room_any;
    stripe_done <= stripe_done_any;
    out_empty <= out_empty_any;
    copy_request <= copy_request_any;
  end

  // A scan_en held high reloads the FIFO slots in every cycle. The scan_on
  // task uses it to show that the check fails when the head can move.
`ifdef SCAN_ON
  localparam logic SCAN = 1'b1;
`else
  localparam logic SCAN = 1'b0;
`endif

  // FIFO and control as dms connects them
  logic                pop;
  logic                in_valid;
  logic [RAW_BITS-1:0] in_pixel;
  logic                in_user;
  logic                in_last;
  logic [2:0]          in_level;
  logic                tready;
  logic                copy_now;
  logic                port_open;
  logic [11:0]         adv;
  pos_t                pos;
  logic [RAW_BITS-1:0] pixel;
  logic [2:0]          errors;
  logic                stripe_open;

  pix_in u_pix_in (
    .clk          (clk),
    .rst          (rst),
    .port_enable  (port_enable),
    .scan_en      (SCAN),
    .params       (params),
    .stripe_open  (stripe_open),
    .s_axis_tdata (tdata),
    .s_axis_tvalid(tvalid),
    .s_axis_tuser (tuser),
    .s_axis_tlast (tlast),
    .s_axis_tready(tready),
    .pop          (pop),
    .in_valid     (in_valid),
    .in_pixel     (in_pixel),
    .in_user      (in_user),
    .in_last      (in_last),
    .in_level     (in_level),
    .port_open    (port_open)
  );

  pipe_ctrl #(
    .COPIES(12)
  ) u_pipe_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (SCAN),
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
    .pos            (pos),
    .pixel          (pixel),
    .tlast_early    (errors[0]),
    .tlast_missing  (errors[1]),
    .tuser_in_stripe(errors[2]),
    .stripe_open    (stripe_open)
  );

  // start from a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The mutant drops the head when !open && advance && in_valid && !in_user.
  // An advance outside a stripe is only the one that takes the armed TUSER
  // beat, which is still at the head, so that term must never be true.
  always_comb begin
    if (reset_seen) begin
      assert (!(!stripe_open && adv[0] && in_valid && !in_user));
      assert (!(!stripe_open && adv[0]) || (in_valid && in_user));

      // FIFO and drain facts that make the proof inductive
      assert (!u_pipe_ctrl.drain || u_pipe_ctrl.open);
      assert (!u_pipe_ctrl.taking || in_valid);
      assert (u_pix_in.count <= 3'd4);
      assert (u_pix_in.write_ptr == u_pix_in.read_ptr + u_pix_in.count[1:0]);
      assert (!u_pix_in.ready || u_pix_in.count + 3'(u_pix_in.port_ready) <= 3'd3);
      assert (!u_pix_in.port_ready || u_pix_in.count <= 3'd3);
    end
  end

endmodule
