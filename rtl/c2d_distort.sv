// Radial lens distortion of the color coordinate and principal point offset.
module c2d_distort #(
    parameter int RADIAL_TERMS = 3
) (
    input  logic               clk,
    input  logic               core_rst_n,
    input  logic               scan_en,
    input  logic               adv,
    // stage c10
    input  logic               persp_valid,
    input  logic [15:0]        persp_depth,
    input  logic signed [19:0] persp_du,
    input  logic signed [19:0] persp_dv,
    input  logic [7:0]         persp_disp,
    input  logic               persp_ok,
    input  logic               persp_sof,
    input  logic               persp_row_odd,
    input  logic               persp_row_last,
    // configuration
    input  logic signed [17:0] k1,
    input  logic signed [17:0] k2,
    input  logic signed [17:0] k3,
    input  logic [19:0]        center_x,
    input  logic [19:0]        center_y,
    // last stage
    output logic               dist_valid,
    output logic [15:0]        dist_depth,
    output logic signed [20:0] dist_u,
    output logic signed [20:0] dist_v,
    output logic [7:0]         dist_disp,
    output logic               dist_ok,
    output logic               dist_sof,
    output logic               dist_row_odd,
    output logic               dist_row_last,
    output logic               distort_busy
);

  // Two stages form r2, two per radial term run the Horner step, two apply the scale.
  localparam int STAGES = 4 + 2 * RADIAL_TERMS;
  localparam int APPLY = 2 + 2 * RADIAL_TERMS;

  // STAGE FLAGS
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] ok;
  logic [STAGES-1:0] sof;
  logic [STAGES-1:0] row_odd;
  logic [STAGES-1:0] row_last;
  logic [STAGES-1:0] prev_valid;
  logic [STAGES-1:0] clip;  // a value clipped on its way into the stage

  assign prev_valid = {valid[STAGES-2:0], persp_valid};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid <= '0;
      ok <= '0;
      sof <= '0;
      row_odd <= '0;
      row_last <= '0;
    end else if (adv) begin
      valid <= prev_valid;
      ok <= prev_valid & {ok[STAGES-2:0], persp_ok} & ~clip;
      sof <= prev_valid & {sof[STAGES-2:0], persp_sof};
      row_odd <= prev_valid & {row_odd[STAGES-2:0], persp_row_odd};
      row_last <= prev_valid & {row_last[STAGES-2:0], persp_row_last};
    end
  end

  assign distort_busy = |valid;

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

  // SIDE BAND DELAY LINE
  // Element s + 1 of each line is held in stage s.
  logic [15:0]        depth [STAGES+1];
  logic [7:0]         disp [STAGES+1];
  logic signed [19:0] du [APPLY+1];
  logic signed [19:0] dv [APPLY+1];

  assign depth[0] = persp_depth;
  assign disp[0] = persp_disp;
  assign du[0] = persp_du;
  assign dv[0] = persp_dv;

  for (genvar s = 0; s < STAGES; s++) begin : g_side
    logic [15:0] depth_q;
    logic [7:0]  disp_q;

    always_ff @(posedge gclk[s]) begin
      depth_q <= depth[s];
      disp_q <= disp[s];
    end

    assign depth[s+1] = depth_q;
    assign disp[s+1] = disp_q;
  end

  // du and dv wait here until the scale is known.
  for (genvar s = 0; s < APPLY; s++) begin : g_offset
    logic signed [19:0] du_q;
    logic signed [19:0] dv_q;

    always_ff @(posedge gclk[s]) begin
      du_q <= du[s];
      dv_q <= dv[s];
    end

    assign du[s+1] = du_q;
    assign dv[s+1] = dv_q;
  end

  // SQUARE PARTS
  // Each offset is split as h * 1024 + l with a signed h and an unsigned l.
  // The squares of u and v are summed part by part, h*h, h*l and l*l.
  logic signed [9:0]  du_high;
  logic [9:0]         du_low;
  logic signed [9:0]  dv_high;
  logic [9:0]         dv_low;
  logic [19:0]        high_sq;
  logic signed [20:0] cross_sum;
  logic [20:0]        low_sq;

  assign du_high = persp_du[19:10];
  assign du_low = persp_du[9:0];
  assign dv_high = persp_dv[19:10];
  assign dv_low = persp_dv[9:0];

  always_ff @(posedge gclk[0]) begin
    high_sq <= 20'(du_high * du_high + dv_high * dv_high);
    cross_sum <= du_high * $signed({1'b0, du_low}) + dv_high * $signed({1'b0, dv_low});
    low_sq <= du_low * du_low + dv_low * dv_low;
  end

  // RADIUS
  logic signed [40:0] radius_sum;
  logic [18:0]        radius;
  logic [18:0]        r2 [2*RADIAL_TERMS];  // r2[0] enters stage 1, r2[s] is held in stage s

  assign radius_sum = (41'($signed({1'b0, high_sq})) <<< 20)
                    + (41'(cross_sum) <<< 11)
                    + 41'($signed({1'b0, low_sq}));
  assign radius = 19'(radius_sum >>> 20);
  assign r2[0] = (radius_sum[40:39] != 2'b00) ? '1 : radius;

  for (genvar s = 1; s < 2 * RADIAL_TERMS; s++) begin : g_radius
    logic [18:0] r2_q;

    always_ff @(posedge gclk[s]) begin
      r2_q <= r2[s-1];
    end

    assign r2[s] = r2_q;
  end

  // HORNER STEPS
  // Step h multiplies in stage 2 + 2h and adds the next coefficient in
  // stage 3 + 2h. poly[h] is the factor that step h multiplies by r2.
  logic signed [17:0] coefficient [1:3];
  logic signed [21:0] poly [RADIAL_TERMS];
  logic [19:0]        scale;
  logic [RADIAL_TERMS-1:0] step_clip;

  assign coefficient[1] = k1;
  assign coefficient[2] = k2;
  assign coefficient[3] = k3;
  assign poly[0] = 22'(coefficient[RADIAL_TERMS]);

  for (genvar h = 0; h < RADIAL_TERMS; h++) begin : g_horner
    localparam int MULTIPLY = 2 + 2 * h;
    localparam int ADD = 3 + 2 * h;
    localparam int WIDTH = (h == 0) ? 18 : 22;

    logic signed [WIDTH-1:0] factor;
    logic signed [WIDTH+9:0] part_low;
    logic signed [WIDTH+8:0] part_high;
    logic signed [41:0]      product;

    assign factor = poly[h][WIDTH-1:0];

    always_ff @(posedge gclk[MULTIPLY]) begin
      part_low <= factor * $signed({1'b0, r2[MULTIPLY-1][9:0]});
      part_high <= factor * $signed({1'b0, r2[MULTIPLY-1][18:10]});
    end

    if (h < RADIAL_TERMS - 1) begin : g_term
      // ((p * r2) >> 16) + K is formed as (p * r2 + K * 65536) >> 16.
      logic signed [25:0] term;
      logic signed [21:0] poly_q;

      assign product = 42'(part_low) + (42'(part_high) <<< 10) + (42'(coefficient[RADIAL_TERMS-1-h]) <<< 16);
      assign term = 26'(product >>> 16);
      assign step_clip[h] = (term > 26'sd2097151) || (term < -26'sd2097152);

      always_ff @(posedge gclk[ADD]) begin
        if (term > 26'sd2097151) begin
          poly_q <= 22'sh1fffff;
        end else if (term < -26'sd2097152) begin
          poly_q <= 22'sh200000;
        end else begin
          poly_q <= term[21:0];
        end
      end

      assign poly[h+1] = poly_q;
    end else begin : g_scale
      // 65536 + ((p * r2) >> 16) is formed as (p * r2 + 2**32) >> 16.
      logic signed [25:0] unclamped;

      assign product = 42'(part_low) + (42'(part_high) <<< 10) + (42'sd1 <<< 32);
      assign unclamped = 26'(product >>> 16);
      assign step_clip[h] = (unclamped < 26'sd0) || (unclamped > 26'sd1048575);

      always_ff @(posedge gclk[ADD]) begin
        if (unclamped < 26'sd0) begin
          scale <= '0;
        end else if (unclamped > 26'sd1048575) begin
          scale <= '1;
        end else begin
          scale <= unclamped[19:0];
        end
      end
    end
  end

  // APPLY SCALE
  logic signed [29:0] u_low;
  logic signed [29:0] u_high;
  logic signed [29:0] v_low;
  logic signed [29:0] v_high;

  always_ff @(posedge gclk[APPLY]) begin
    u_low <= du[APPLY] * $signed({1'b0, scale[9:0]});
    u_high <= du[APPLY] * $signed({1'b0, scale[19:10]});
    v_low <= dv[APPLY] * $signed({1'b0, scale[9:0]});
    v_high <= dv[APPLY] * $signed({1'b0, scale[19:10]});
  end

  // PRINCIPAL POINT
  // ud + CENTER reaches 1.5 * 2**20 at most. It is limited to 21 bits, which
  // keeps it outside the image as the unlimited sum would be.
  function automatic logic signed [20:0] offset(logic signed [29:0] low, logic signed [29:0] high, logic [19:0] center);
    logic signed [39:0] product;
    logic signed [23:0] shifted;
    logic signed [19:0] limited;
    logic signed [21:0] moved;
    product = 40'(low) + (40'(high) <<< 10);
    shifted = 24'(product >>> 16);
    if (shifted > 24'sd524287) begin
      limited = 20'sh7ffff;
    end else if (shifted < -24'sd524288) begin
      limited = 20'sh80000;
    end else begin
      limited = shifted[19:0];
    end
    moved = 22'(limited) + $signed({2'b0, center});
    if (moved > 22'sd1048575) begin
      return 21'sh0fffff;
    end
    return moved[20:0];
  endfunction

  function automatic logic offset_clips(logic signed [29:0] low, logic signed [29:0] high);
    logic signed [39:0] product;
    logic signed [23:0] shifted;
    product = 40'(low) + (40'(high) <<< 10);
    shifted = 24'(product >>> 16);
    return (shifted > 24'sd524287) || (shifted < -24'sd524288);
  endfunction

  // CLIPPED VALUES
  // A pixel whose coordinate was clipped is taken as outside the image, so it
  // leaves with ok low, like a pixel without a valid depth.
  always_comb begin
    clip = '0;
    clip[1] = radius_sum[40:39] != 2'b00;
    for (int h = 0; h < RADIAL_TERMS; h++) begin
      clip[3+2*h] = step_clip[h];
    end
    clip[STAGES-1] = offset_clips(u_low, u_high) | offset_clips(v_low, v_high);
  end

  always_ff @(posedge gclk[STAGES-1]) begin
    dist_u <= offset(u_low, u_high, center_x);
    dist_v <= offset(v_low, v_high, center_y);
  end

  // OUTPUTS
  assign dist_valid = valid[STAGES-1];
  assign dist_depth = depth[STAGES];
  assign dist_disp = disp[STAGES];
  assign dist_ok = ok[STAGES-1];
  assign dist_sof = sof[STAGES-1];
  assign dist_row_odd = row_odd[STAGES-1];
  assign dist_row_last = row_last[STAGES-1];

endmodule
