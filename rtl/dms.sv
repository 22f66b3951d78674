// DMS partition top level

module dms
  import dms_pkg::*;
#(
  parameter int LUMA_TAPS = 13
) (
  input  logic        clk_pix,
  input  logic        clk_cfg,
  input  logic        rst_pix_n,
  input  logic        rst_cfg_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // advance enable copies, one a unit; copy 0 is pipe_ctrl's own
  localparam int ADV_RAW_STORE = 1;
  localparam int ADV_GREEN_INTERP = 2;
  localparam int ADV_DIFF_STORE = 3;
  localparam int ADV_VAR_BLEND = 4;
  localparam int ADV_RB_REFINE = 5;
  localparam int ADV_CSC = 6;
  localparam int ADV_LUMA_STORE = 7;
  localparam int ADV_CHROMA_STORE = 8;
  localparam int ADV_LUMA_NR = 9;
  localparam int ADV_CHROMA_NR = 10;
  localparam int ADV_PIX_OUT = 11;
  localparam int ADV_COPIES = 12;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic rst_pix;
  logic rst_cfg;
  logic pix_port_enable;
  logic cfg_port_enable;

  reset_sync u_pix_reset (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .rst        (rst_pix),
    .port_enable(pix_port_enable)
  );

  reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .rst        (rst_cfg),
    .port_enable(cfg_port_enable)
  );

  // register file and parameter crossing
  params_t    params;
  params_t    committed;
  logic       commit_request;
  logic       commit_ack;
  logic       pix_restart;
  logic       open_status;
  logic [2:0] error_events;
  logic       copy_request;
  logic       copy_now;
  logic [2:0] error_pulses;
  logic       stripe_open;

  cfg_regs #(
    .LUMA_TAPS(LUMA_TAPS)
  ) u_cfg_regs (
    .clk           (clk_cfg),
    .rst           (rst_cfg),
    .port_enable   (cfg_port_enable),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .committed     (committed),
    .commit_request(commit_request),
    .commit_ack    (commit_ack),
    .pix_restart   (pix_restart),
    .stripe_open   (open_status),
    .stripe_errors (error_events)
  );

  cfg_cdc u_cfg_cdc (
    .clk_pix       (clk_pix),
    .rst_pix       (rst_pix),
    .clk_cfg       (clk_cfg),
    .rst_cfg       (rst_cfg),
    .scan_en       (scan_en),
    .committed     (committed),
    .commit_request(commit_request),
    .commit_ack    (commit_ack),
    .pix_restart   (pix_restart),
    .open_status   (open_status),
    .error_events  (error_events),
    .copy_now      (copy_now),
    .error_pulses  (error_pulses),
    .stripe_open   (stripe_open),
    .copy_request  (copy_request),
    .params        (params)
  );

  // pixel input and pipeline control
  logic [ADV_COPIES-1:0] adv;
  logic                  pop;
  logic                  in_valid;
  logic [RAW_BITS-1:0]   in_pixel;
  logic                  in_user;
  logic                  in_last;
  logic [2:0]            in_level;
  logic                  port_open;
  logic                  out_room;
  logic                  stripe_done;
  logic                  out_empty;
  pos_t                  raw_in_pos;
  logic [RAW_BITS-1:0]   raw_in_pixel;

  pix_in u_pix_in (
    .clk          (clk_pix),
    .rst          (rst_pix),
    .port_enable  (pix_port_enable),
    .scan_en      (scan_en),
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
    .COPIES(ADV_COPIES)
  ) u_pipe_ctrl (
    .clk            (clk_pix),
    .rst            (rst_pix),
    .scan_en        (scan_en),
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
    .pos            (raw_in_pos),
    .pixel          (raw_in_pixel),
    .tlast_early    (error_pulses[0]),
    .tlast_missing  (error_pulses[1]),
    .tuser_in_stripe(error_pulses[2]),
    .stripe_open    (stripe_open)
  );

  // raw store and green interpolation
  pos_t                          green_pos;
  logic [4:0][4:0][RAW_BITS-1:0] green_win;
  pos_t                          rb_in_pos;
  pos_t                          rb_pos;
  logic [2:0][2:0][RAW_BITS-1:0] rb_win;

  raw_store u_raw_store (
    .clk      (clk_pix),
    .rst      (rst_pix),
    .adv      (adv[ADV_RAW_STORE]),
    .scan_en  (scan_en),
    .params   (params),
    .in_pos   (raw_in_pos),
    .in_pixel (raw_in_pixel),
    .green_pos(green_pos),
    .green_win(green_win),
    .rb_in_pos(rb_in_pos),
    .rb_pos   (rb_pos),
    .rb_win   (rb_win)
  );

  pos_t                 diff_in_pos;
  logic [DIFF_BITS-1:0] diff_in_dh;
  logic [DIFF_BITS-1:0] diff_in_dv;
  logic                 diff_in_hint_h;
  logic                 diff_in_hint_v;

  green_interp u_green_interp (
    .clk    (clk_pix),
    .rst    (rst_pix),
    .adv    (adv[ADV_GREEN_INTERP]),
    .scan_en(scan_en),
    .params (params),
    .in_pos (green_pos),
    .win    (green_win),
    .pos    (diff_in_pos),
    .dh     (diff_in_dh),
    .dv     (diff_in_dv),
    .hint_h (diff_in_hint_h),
    .hint_v (diff_in_hint_v)
  );

  // difference store and blend
  pos_t                           blend_in_pos;
  logic [4:0][4:0][DIFF_BITS-1:0] dh_win;
  logic [4:0][4:0][DIFF_BITS-1:0] dv_win;
  logic                           blend_hint_h;
  logic                           blend_hint_v;

  diff_store u_diff_store (
    .clk      (clk_pix),
    .rst      (rst_pix),
    .adv      (adv[ADV_DIFF_STORE]),
    .scan_en  (scan_en),
    .params   (params),
    .in_pos   (diff_in_pos),
    .in_dh    (diff_in_dh),
    .in_dv    (diff_in_dv),
    .in_hint_h(diff_in_hint_h),
    .in_hint_v(diff_in_hint_v),
    .pos      (blend_in_pos),
    .dh_win   (dh_win),
    .dv_win   (dv_win),
    .hint_h   (blend_hint_h),
    .hint_v   (blend_hint_v)
  );

  pos_t                           refine_in_pos;
  logic [2:0][2:0][DIFF_BITS-1:0] blended;

  var_blend u_var_blend (
    .clk    (clk_pix),
    .rst    (rst_pix),
    .adv    (adv[ADV_VAR_BLEND]),
    .scan_en(scan_en),
    .params (params),
    .in_pos (blend_in_pos),
    .dh_win (dh_win),
    .dv_win (dv_win),
    .hint_h (blend_hint_h),
    .hint_v (blend_hint_v),
    .pos    (refine_in_pos),
    .bd     (blended)
  );

  // red and blue, then color space
  pos_t                csc_in_pos;
  logic [RAW_BITS-1:0] red;
  logic [RAW_BITS-1:0] green;
  logic [RAW_BITS-1:0] blue;

  rb_refine u_rb_refine (
    .clk      (clk_pix),
    .rst      (rst_pix),
    .adv      (adv[ADV_RB_REFINE]),
    .scan_en  (scan_en),
    .params   (params),
    .in_pos   (refine_in_pos),
    .bd       (blended),
    .rb_in_pos(rb_in_pos),
    .rb_pos   (rb_pos),
    .rb_win   (rb_win),
    .pos      (csc_in_pos),
    .red      (red),
    .green    (green),
    .blue     (blue)
  );

  pos_t                ycc_pos;
  logic [OUT_BITS-1:0] ycc_luma;
  logic [OUT_BITS-1:0] ycc_cb;
  logic [OUT_BITS-1:0] ycc_cr;

  csc u_csc (
    .clk    (clk_pix),
    .rst    (rst_pix),
    .adv    (adv[ADV_CSC]),
    .scan_en(scan_en),
    .params (params),
    .in_pos (csc_in_pos),
    .red    (red),
    .green  (green),
    .blue   (blue),
    .pos    (ycc_pos),
    .luma   (ycc_luma),
    .cb     (ycc_cb),
    .cr     (ycc_cr)
  );

  // luma and chroma stores
  pos_t                          luma_win_pos;
  logic [4:0][4:0][OUT_BITS-1:0] luma_win;
  pos_t                          chroma_win_pos;
  logic [2:0][2:0][OUT_BITS-1:0] cb_win;
  logic [2:0][2:0][OUT_BITS-1:0] cr_win;

  luma_store u_luma_store (
    .clk    (clk_pix),
    .rst    (rst_pix),
    .adv    (adv[ADV_LUMA_STORE]),
    .scan_en(scan_en),
    .params (params),
    .in_pos (ycc_pos),
    .in_luma(ycc_luma),
    .pos    (luma_win_pos),
    .win    (luma_win)
  );

  chroma_store u_chroma_store (
    .clk    (clk_pix),
    .rst    (rst_pix),
    .adv    (adv[ADV_CHROMA_STORE]),
    .scan_en(scan_en),
    .params (params),
    .in_pos (ycc_pos),
    .in_cb  (ycc_cb),
    .in_cr  (ycc_cr),
    .pos    (chroma_win_pos),
    .cb_win (cb_win),
    .cr_win (cr_win)
  );

  // noise reduction
  pos_t                luma_pos;
  logic [OUT_BITS-1:0] luma;
  pos_t                chroma_pos;
  logic [OUT_BITS-1:0] cb;
  logic [OUT_BITS-1:0] cr;

  luma_nr #(
    .LUMA_TAPS(LUMA_TAPS)
  ) u_luma_nr (
    .clk    (clk_pix),
    .rst    (rst_pix),
    .adv    (adv[ADV_LUMA_NR]),
    .scan_en(scan_en),
    .params (params),
    .in_pos (luma_win_pos),
    .win    (luma_win),
    .pos    (luma_pos),
    .luma   (luma)
  );

  chroma_nr u_chroma_nr (
    .clk     (clk_pix),
    .rst     (rst_pix),
    .adv     (adv[ADV_CHROMA_NR]),
    .scan_en (scan_en),
    .params  (params),
    .in_pos  (chroma_win_pos),
    .cb_win  (cb_win),
    .cr_win  (cr_win),
    .luma_pos(luma_win_pos),
    .luma_win(luma_win),
    .pos     (chroma_pos),
    .cb      (cb),
    .cr      (cr)
  );

  // pixel output
  pix_out u_pix_out (
    .clk          (clk_pix),
    .rst          (rst_pix),
    .adv          (adv[ADV_PIX_OUT]),
    .port_enable  (pix_port_enable),
    .scan_en      (scan_en),
    .params       (params),
    .luma_pos     (luma_pos),
    .luma         (luma),
    .chroma_pos   (chroma_pos),
    .cb           (cb),
    .cr           (cr),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .out_room     (out_room),
    .stripe_done  (stripe_done),
    .out_empty    (out_empty)
  );

endmodule
