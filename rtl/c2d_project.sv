// Projection of the depth ray into color pixels and perspective division (stages c2 to c10).
module c2d_project (
    input  logic               clk,
    input  logic               core_rst_n,
    input  logic               scan_en,
    input  logic               adv,
    // stage c1
    input  logic               ray_valid,
    input  logic [15:0]        ray_depth,
    input  logic signed [31:0] ray_x,
    input  logic signed [31:0] ray_y,
    input  logic signed [31:0] ray_z,
    input  logic               ray_sof,
    input  logic               ray_row_odd,
    input  logic               ray_row_last,
    // configuration
    input  logic signed [31:0] base_x,
    input  logic signed [31:0] base_y,
    input  logic signed [31:0] base_z,
    input  logic [4:0]         disp_shift,
    input  logic               cfg_ok,
    // stage c10
    output logic               persp_valid,
    output logic [15:0]        persp_depth,
    output logic signed [19:0] persp_du,
    output logic signed [19:0] persp_dv,
    output logic [7:0]         persp_disp,
    output logic               persp_ok,
    output logic               persp_sof,
    output logic               persp_row_odd,
    output logic               persp_row_last,
    output logic               project_busy
);

  // Stage k of the pipeline is index k - 2 below.
  localparam int STAGES = 9;

  // STAGE FLAGS
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] ok;
  logic [STAGES-1:0] sof;
  logic [STAGES-1:0] row_odd;
  logic [STAGES-1:0] row_last;
  logic [STAGES-1:0] prev_valid;
  logic              z_above;  // Z >= 4096 at c3
  logic [STAGES-1:3] clip;     // a value clipped on its way into the stage

  assign prev_valid = {valid[STAGES-2:0], ray_valid};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid <= '0;
      ok <= '0;
      sof <= '0;
      row_odd <= '0;
      row_last <= '0;
    end else if (adv) begin
      valid <= prev_valid;
      ok[0] <= ray_valid & cfg_ok & (ray_depth != '0);
      ok[1] <= valid[0] & ok[0];
      ok[2] <= valid[1] & ok[1] & z_above;
      ok[STAGES-1:3] <= valid[STAGES-2:2] & ok[STAGES-2:2] & ~clip[STAGES-1:3];
      sof <= prev_valid & {sof[STAGES-2:0], ray_sof};
      row_odd <= prev_valid & {row_odd[STAGES-2:0], ray_row_odd};
      row_last <= prev_valid & {row_last[STAGES-2:0], ray_row_last};
    end
  end

  assign project_busy = |valid;

  // CLOCK GATES
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] gclk;

  assign load = {STAGES{adv}} & prev_valid;

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    c2d_clock_gate u_cg (
        .clk        (clk),
        .enable     (load[s]),
        .test_enable(scan_en),
        .gated_clk  (gclk[s])
    );
  end

  // DEPTH DELAY LINE
  logic [15:0] depth [STAGES+1];  // depth[s + 1] is held in stage s + 2

  assign depth[0] = ray_depth;

  for (genvar s = 0; s < STAGES; s++) begin : g_depth
    logic [15:0] depth_q;

    always_ff @(posedge gclk[s]) begin
      depth_q <= depth[s];
    end

    assign depth[s+1] = depth_q;
  end

  // C2 PARTIAL PRODUCTS
  // Each axis is d * (r >> 8), split by depth byte.
  logic signed [31:0] ray [3];
  logic signed [31:0] base [3];
  logic signed [31:0] part_low [3];
  logic signed [31:0] part_high [3];
  logic signed [40:0] coord [3];  // c3: X, Y, Z

  assign ray[0] = ray_x;
  assign ray[1] = ray_y;
  assign ray[2] = ray_z;
  assign base[0] = base_x;
  assign base[1] = base_y;
  assign base[2] = base_z;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic signed [23:0] ray_mm;

    assign ray_mm = ray[a][31:8];

    always_ff @(posedge gclk[0]) begin
      part_low[a] <= $signed({1'b0, ray_depth[7:0]}) * ray_mm;
      part_high[a] <= $signed({1'b0, ray_depth[15:8]}) * ray_mm;
    end

    // C3 SUM
    always_ff @(posedge gclk[1]) begin
      coord[a] <= 41'(part_low[a]) + (41'(part_high[a]) <<< 8) + 41'(base[a]);
    end
  end

  assign z_above = !coord[2][40] && (coord[2][39:12] != '0);

  // C4 TO C8 RECIPROCAL
  logic [5:0]  lead;
  logic [15:0] y1;

  c2d_recip u_recip (
      .stage_clk(gclk[6:2]),
      .z        (coord[2][39:0]),
      .lead     (lead),
      .y1       (y1)
  );

  // C4 HOLD
  logic signed [40:0] x_q4;
  logic signed [40:0] y_q4;

  always_ff @(posedge gclk[2]) begin
    x_q4 <= coord[0];
    y_q4 <= coord[1];
  end

  // C5 SCALE
  // X and Y are brought to 24 bits with s = n - 11 while the reciprocal runs.
  function automatic logic signed [23:0] scale_down(logic signed [40:0] value, logic [5:0] shift);
    logic signed [40:0] shifted;
    shifted = value >>> shift;
    if (shifted > 41'sd8388607) begin
      return 24'sh7fffff;
    end
    if (shifted < -41'sd8388608) begin
      return 24'sh800000;
    end
    return shifted[23:0];
  endfunction

  logic [5:0]         shift;
  logic signed [23:0] xs [5];  // xs[0] is formed from c4, xs[s] is held in stage c4 + s
  logic signed [23:0] ys [5];
  logic [5:0]         lead_q [5];

  function automatic logic scale_clips(logic signed [40:0] value, logic [5:0] amount);
    logic signed [40:0] shifted;
    shifted = value >>> amount;
    return (shifted > 41'sd8388607) || (shifted < -41'sd8388608);
  endfunction

  assign shift = lead - 6'd11;
  assign xs[0] = scale_down(x_q4, shift);
  assign ys[0] = scale_down(y_q4, shift);
  assign lead_q[0] = lead;

  for (genvar s = 0; s < 4; s++) begin : g_scaled
    logic signed [23:0] xs_q;
    logic signed [23:0] ys_q;
    logic [5:0]         lead_d;

    always_ff @(posedge gclk[s+3]) begin
      xs_q <= xs[s];
      ys_q <= ys[s];
      lead_d <= lead_q[s];
    end

    assign xs[s+1] = xs_q;
    assign ys[s+1] = ys_q;
    assign lead_q[s+1] = lead_d;
  end

  // C9 PERSPECTIVE PRODUCTS AND DISPARITY
  logic signed [31:0] x_low;
  logic signed [31:0] x_high;
  logic signed [31:0] y_low;
  logic signed [31:0] y_high;
  logic signed [7:0]  disp_exp;
  logic [7:0]         disp_shifted;
  logic [7:0]         disp;
  logic [7:0]         disp_q;

  assign disp_exp = $signed({2'b0, lead_q[4]}) + 8'sd4 - $signed({3'b0, disp_shift});
  assign disp_shifted = 8'(y1 >> disp_exp[3:0]);

  // The reciprocal stays below 2**16, so a shift of 8 or more needs no clamp.
  always_comb begin
    if (disp_exp < 8'sd8) begin
      disp = 8'd255;
    end else if (disp_exp > 8'sd15) begin
      disp = 8'd0;
    end else begin
      disp = disp_shifted;
    end
  end

  always_ff @(posedge gclk[7]) begin
    x_low <= xs[4] * $signed({1'b0, y1[7:0]});
    x_high <= xs[4] * $signed({1'b0, y1[15:8]});
    y_low <= ys[4] * $signed({1'b0, y1[7:0]});
    y_high <= ys[4] * $signed({1'b0, y1[15:8]});
    disp_q <= disp;
  end

  // C10 QUOTIENTS
  function automatic logic signed [19:0] quotient(logic signed [31:0] low, logic signed [31:0] high);
    logic signed [39:0] product;
    logic signed [20:0] shifted;
    product = 40'(low) + (40'(high) <<< 8);
    shifted = 21'(product >>> 19);
    if (shifted > 21'sd524287) begin
      return 20'sh7ffff;
    end
    if (shifted < -21'sd524288) begin
      return 20'sh80000;
    end
    return shifted[19:0];
  endfunction

  function automatic logic quotient_clips(logic signed [31:0] low, logic signed [31:0] high);
    logic signed [39:0] product;
    logic signed [20:0] shifted;
    product = 40'(low) + (40'(high) <<< 8);
    shifted = 21'(product >>> 19);
    return (shifted > 21'sd524287) || (shifted < -21'sd524288);
  endfunction

  // CLIPPED VALUES
  // A pixel whose coordinate was clipped is taken as outside the image, so it
  // leaves with ok low, like a pixel without a valid depth.
  always_comb begin
    clip = '0;
    clip[3] = scale_clips(x_q4, shift) | scale_clips(y_q4, shift);
    clip[8] = quotient_clips(x_low, x_high) | quotient_clips(y_low, y_high);
  end

  always_ff @(posedge gclk[8]) begin
    persp_du <= quotient(x_low, x_high);
    persp_dv <= quotient(y_low, y_high);
    persp_disp <= disp_q;
  end

  // OUTPUTS
  assign persp_valid = valid[STAGES-1];
  assign persp_depth = depth[STAGES];
  assign persp_ok = ok[STAGES-1];
  assign persp_sof = sof[STAGES-1];
  assign persp_row_odd = row_odd[STAGES-1];
  assign persp_row_last = row_last[STAGES-1];

endmodule
