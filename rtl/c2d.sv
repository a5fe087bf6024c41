// Color-to-depth registration engine.
module c2d #(
    parameter int RADIAL_TERMS = 3
) (
    // CLOCKS AND RESETS
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // DEPTH IN
    input  logic        depth_in_valid,
    output logic        depth_in_ready,
    input  logic [15:0] depth_in_data,
    input  logic        depth_in_sof,

    // COLOR IN
    input  logic        color_in_valid,
    output logic        color_in_ready,
    input  logic [31:0] color_in_data,
    input  logic        color_in_sof,

    // OUTPUT
    output logic        out_valid,
    input  logic        out_ready,
    output logic [41:0] out_data,
    output logic        out_sof,

    // AHB-LITE SLAVE
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata
);

  // SCAN
  // The chains are stitched in the flow, which replaces this tie.
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  c2d_reset_sync u_reset_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .rst_n_out(core_rst_n)
  );

  // REGISTER FILE
  logic        commit_req;
  logic        commit_ack;
  logic        cfg_valid;
  logic        color_late;
  logic        reg_enable;
  logic [31:0] reg_ray0_x;
  logic [31:0] reg_ray0_y;
  logic [31:0] reg_ray0_z;
  logic [31:0] reg_dcol_x;
  logic [31:0] reg_dcol_y;
  logic [31:0] reg_dcol_z;
  logic [31:0] reg_drow_x;
  logic [31:0] reg_drow_y;
  logic [31:0] reg_drow_z;
  logic [31:0] reg_base_x;
  logic [31:0] reg_base_y;
  logic [31:0] reg_base_z;
  logic [19:0] reg_center_x;
  logic [19:0] reg_center_y;
  logic [17:0] reg_k1;
  logic [17:0] reg_k2;
  logic [17:0] reg_k3;
  logic [4:0]  reg_disp_shift;
  logic [7:0]  reg_margin;
  logic [8:0]  reg_pair_rows;

  c2d_regs #(
      .RADIAL_TERMS(RADIAL_TERMS)
  ) u_regs (
      .hclk          (hclk),
      .hresetn       (hresetn),
      .scan_en       (scan_en),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata),
      .commit_req    (commit_req),
      .commit_ack    (commit_ack),
      .cfg_valid     (cfg_valid),
      .color_late    (color_late),
      .reg_enable    (reg_enable),
      .reg_ray0_x    (reg_ray0_x),
      .reg_ray0_y    (reg_ray0_y),
      .reg_ray0_z    (reg_ray0_z),
      .reg_dcol_x    (reg_dcol_x),
      .reg_dcol_y    (reg_dcol_y),
      .reg_dcol_z    (reg_dcol_z),
      .reg_drow_x    (reg_drow_x),
      .reg_drow_y    (reg_drow_y),
      .reg_drow_z    (reg_drow_z),
      .reg_base_x    (reg_base_x),
      .reg_base_y    (reg_base_y),
      .reg_base_z    (reg_base_z),
      .reg_center_x  (reg_center_x),
      .reg_center_y  (reg_center_y),
      .reg_k1        (reg_k1),
      .reg_k2        (reg_k2),
      .reg_k3        (reg_k3),
      .reg_disp_shift(reg_disp_shift),
      .reg_margin    (reg_margin),
      .reg_pair_rows (reg_pair_rows)
  );

  // SHADOW SET
  logic        init_done;
  logic        sof_waiting;
  logic        pipe_busy;
  logic        load_pending;
  logic        entry_block;
  logic        cfg_ok;
  logic        late_pixel;
  logic [31:0] ray0_x;
  logic [31:0] ray0_y;
  logic [31:0] ray0_z;
  logic [31:0] dcol_x;
  logic [31:0] dcol_y;
  logic [31:0] dcol_z;
  logic [31:0] drow_x;
  logic [31:0] drow_y;
  logic [31:0] drow_z;
  logic [31:0] base_x;
  logic [31:0] base_y;
  logic [31:0] base_z;
  logic [19:0] center_x;
  logic [19:0] center_y;
  logic [17:0] k1;
  logic [17:0] k2;
  logic [17:0] k3;
  logic [4:0]  disp_shift;
  logic [7:0]  margin;
  logic [8:0]  pair_rows;

  c2d_cfg_sync u_cfg_sync (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .commit_req    (commit_req),
      .commit_ack    (commit_ack),
      .cfg_valid     (cfg_valid),
      .init_done     (init_done),
      .sof_waiting   (sof_waiting),
      .pipe_busy     (pipe_busy),
      .load_pending  (load_pending),
      .entry_block   (entry_block),
      .cfg_ok        (cfg_ok),
      .late_pixel    (late_pixel),
      .color_late    (color_late),
      .reg_enable    (reg_enable),
      .reg_ray0_x    (reg_ray0_x),
      .reg_ray0_y    (reg_ray0_y),
      .reg_ray0_z    (reg_ray0_z),
      .reg_dcol_x    (reg_dcol_x),
      .reg_dcol_y    (reg_dcol_y),
      .reg_dcol_z    (reg_dcol_z),
      .reg_drow_x    (reg_drow_x),
      .reg_drow_y    (reg_drow_y),
      .reg_drow_z    (reg_drow_z),
      .reg_base_x    (reg_base_x),
      .reg_base_y    (reg_base_y),
      .reg_base_z    (reg_base_z),
      .reg_center_x  (reg_center_x),
      .reg_center_y  (reg_center_y),
      .reg_k1        (reg_k1),
      .reg_k2        (reg_k2),
      .reg_k3        (reg_k3),
      .reg_disp_shift(reg_disp_shift),
      .reg_margin    (reg_margin),
      .reg_pair_rows (reg_pair_rows),
      .ray0_x        (ray0_x),
      .ray0_y        (ray0_y),
      .ray0_z        (ray0_z),
      .dcol_x        (dcol_x),
      .dcol_y        (dcol_y),
      .dcol_z        (dcol_z),
      .drow_x        (drow_x),
      .drow_y        (drow_y),
      .drow_z        (drow_z),
      .base_x        (base_x),
      .base_y        (base_y),
      .base_z        (base_z),
      .center_x      (center_x),
      .center_y      (center_y),
      .k1            (k1),
      .k2            (k2),
      .k3            (k3),
      .disp_shift    (disp_shift),
      .margin        (margin),
      .pair_rows     (pair_rows)
  );

  // RAY GENERATOR
  logic        adv;
  logic        raygen_busy;
  logic        ray_valid;
  logic [15:0] ray_depth;
  logic [31:0] ray_x;
  logic [31:0] ray_y;
  logic [31:0] ray_z;
  logic        ray_sof;
  logic        ray_row_odd;
  logic        ray_row_last;

  c2d_raygen u_raygen (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .depth_in_valid(depth_in_valid),
      .depth_in_ready(depth_in_ready),
      .depth_in_data (depth_in_data),
      .depth_in_sof  (depth_in_sof),
      .adv           (adv),
      .entry_block   (entry_block),
      .load_pending  (load_pending),
      .sof_waiting   (sof_waiting),
      .raygen_busy   (raygen_busy),
      .ray0_x        (ray0_x),
      .ray0_y        (ray0_y),
      .ray0_z        (ray0_z),
      .dcol_x        (dcol_x),
      .dcol_y        (dcol_y),
      .dcol_z        (dcol_z),
      .drow_x        (drow_x),
      .drow_y        (drow_y),
      .drow_z        (drow_z),
      .ray_valid     (ray_valid),
      .ray_depth     (ray_depth),
      .ray_x         (ray_x),
      .ray_y         (ray_y),
      .ray_z         (ray_z),
      .ray_sof       (ray_sof),
      .ray_row_odd   (ray_row_odd),
      .ray_row_last  (ray_row_last)
  );

  // PROJECTION, RECIPROCAL AND PERSPECTIVE
  logic        persp_valid;
  logic [15:0] persp_depth;
  logic [19:0] persp_du;
  logic [19:0] persp_dv;
  logic [7:0]  persp_disp;
  logic        persp_ok;
  logic        persp_sof;
  logic        persp_row_odd;
  logic        persp_row_last;
  logic        project_busy;

  c2d_project u_project (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .adv           (adv),
      .ray_valid     (ray_valid),
      .ray_depth     (ray_depth),
      .ray_x         (ray_x),
      .ray_y         (ray_y),
      .ray_z         (ray_z),
      .ray_sof       (ray_sof),
      .ray_row_odd   (ray_row_odd),
      .ray_row_last  (ray_row_last),
      .base_x        (base_x),
      .base_y        (base_y),
      .base_z        (base_z),
      .disp_shift    (disp_shift),
      .cfg_ok        (cfg_ok),
      .persp_valid   (persp_valid),
      .persp_depth   (persp_depth),
      .persp_du      (persp_du),
      .persp_dv      (persp_dv),
      .persp_disp    (persp_disp),
      .persp_ok      (persp_ok),
      .persp_sof     (persp_sof),
      .persp_row_odd (persp_row_odd),
      .persp_row_last(persp_row_last),
      .project_busy  (project_busy)
  );

  // DISTORTION
  logic        dist_valid;
  logic [15:0] dist_depth;
  logic [20:0] dist_u;
  logic [20:0] dist_v;
  logic [7:0]  dist_disp;
  logic        dist_ok;
  logic        dist_sof;
  logic        dist_row_odd;
  logic        dist_row_last;
  logic        distort_busy;

  c2d_distort #(
      .RADIAL_TERMS(RADIAL_TERMS)
  ) u_distort (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .adv           (adv),
      .persp_valid   (persp_valid),
      .persp_depth   (persp_depth),
      .persp_du      (persp_du),
      .persp_dv      (persp_dv),
      .persp_disp    (persp_disp),
      .persp_ok      (persp_ok),
      .persp_sof     (persp_sof),
      .persp_row_odd (persp_row_odd),
      .persp_row_last(persp_row_last),
      .k1            (k1),
      .k2            (k2),
      .k3            (k3),
      .center_x      (center_x),
      .center_y      (center_y),
      .dist_valid    (dist_valid),
      .dist_depth    (dist_depth),
      .dist_u        (dist_u),
      .dist_v        (dist_v),
      .dist_disp     (dist_disp),
      .dist_ok       (dist_ok),
      .dist_sof      (dist_sof),
      .dist_row_odd  (dist_row_odd),
      .dist_row_last (dist_row_last),
      .distort_busy  (distort_busy)
  );

  // ROW CACHE, OCCLUSION, FILTER AND OUTPUT QUEUE
  logic row_cache_busy;

  c2d_row_cache u_row_cache (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .color_in_valid(color_in_valid),
      .color_in_ready(color_in_ready),
      .color_in_data (color_in_data),
      .color_in_sof  (color_in_sof),
      .dist_valid    (dist_valid),
      .dist_depth    (dist_depth),
      .dist_u        (dist_u),
      .dist_v        (dist_v),
      .dist_disp     (dist_disp),
      .dist_ok       (dist_ok),
      .dist_sof      (dist_sof),
      .dist_row_odd  (dist_row_odd),
      .dist_row_last (dist_row_last),
      .pair_rows     (pair_rows),
      .margin        (margin),
      .adv           (adv),
      .init_done     (init_done),
      .row_cache_busy(row_cache_busy),
      .late_pixel    (late_pixel),
      .out_valid     (out_valid),
      .out_ready     (out_ready),
      .out_data      (out_data),
      .out_sof       (out_sof)
  );

  // LOAD DRAIN
  // The load waits only for the stages up to the issue point and for the
  // occlusion store, because pixels past the read stage no longer use the
  // configuration.
  assign pipe_busy = raygen_busy | project_busy | distort_busy | row_cache_busy;

endmodule
