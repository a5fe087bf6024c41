// Bilinear filter of luma and chroma over the four words read from the row cache.
module c2d_bilinear (
    input  logic            clk,
    input  logic            core_rst_n,
    input  logic            scan_en,

    // READ DATA REGISTER
    input  logic            in_valid,
    input  logic [3:0][31:0] in_banks,     // indexed by {row parity, word parity}
    input  logic            in_row_odd,    // parity of the upper row
    input  logic            in_word_odd,   // parity of word A
    input  logic            in_pixel_odd,
    input  logic            in_last_word,
    input  logic [3:0]      in_fx,
    input  logic [3:0]      in_fy,
    input  logic [15:0]     in_depth,
    input  logic            in_sof,
    input  logic            in_no_color,
    input  logic            in_occluded,

    // FILTERED PIXEL
    output logic            out_valid,
    output logic [41:0]     out_data,
    output logic            out_sof
);

  // SAMPLE SELECTION
  // Row 0 is the upper row and row 1 the lower one. At the last word of a
  // row word B was not read, so word A stands in for it.
  logic [1:0][31:0] word_a;
  logic [1:0][31:0] word_b;
  logic [1:0][7:0]  luma_left;
  logic [1:0][7:0]  luma_right;
  logic [1:0][7:0]  blue_a;
  logic [1:0][7:0]  blue_b;
  logic [1:0][7:0]  red_a;
  logic [1:0][7:0]  red_b;

  for (genvar r = 0; r < 2; r++) begin : g_select
    logic row_parity;

    assign row_parity    = in_row_odd ^ r[0];
    assign word_a[r]     = in_banks[{row_parity, in_word_odd}];
    assign word_b[r]     = in_last_word ? word_a[r] : in_banks[{row_parity, !in_word_odd}];
    assign luma_left[r]  = in_pixel_odd ? word_a[r][23:16] : word_a[r][7:0];
    assign luma_right[r] = in_pixel_odd ? word_b[r][7:0] : word_a[r][23:16];
    assign blue_a[r]     = word_a[r][15:8];
    assign blue_b[r]     = word_b[r][15:8];
    assign red_a[r]      = word_a[r][31:24];
    assign red_b[r]      = word_b[r][31:24];
  end

  // SELECT STAGE
  logic             select_valid;
  logic [1:0][7:0]  select_luma_left;
  logic [1:0][7:0]  select_luma_right;
  logic [1:0][7:0]  select_blue_a;
  logic [1:0][7:0]  select_blue_b;
  logic [1:0][7:0]  select_red_a;
  logic [1:0][7:0]  select_red_b;
  logic [3:0]       select_fx;
  logic [3:0]       select_fc;
  logic [3:0]       select_fy;
  logic [15:0]      select_depth;
  logic             select_sof;
  logic             select_no_color;
  logic             select_occluded;
  logic             select_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  c2d_clock_gate u_select_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (select_clk)
  );

  // The chroma pair sits at the even pixel, so its weight is half of the
  // offset from that pixel.
  always_ff @(posedge select_clk) begin
    select_luma_left  <= luma_left;
    select_luma_right <= luma_right;
    select_blue_a     <= blue_a;
    select_blue_b     <= blue_b;
    select_red_a      <= red_a;
    select_red_b      <= red_b;
    select_fx         <= in_fx;
    select_fc         <= {in_pixel_odd, in_fx[3:1]};
    select_fy         <= in_fy;
    select_depth      <= in_depth;
    select_sof        <= in_sof;
    select_no_color   <= in_no_color;
    select_occluded   <= in_occluded;
  end

  // HORIZONTAL STAGE
  logic             horizontal_valid;
  logic [1:0][11:0] horizontal_luma;
  logic [1:0][11:0] horizontal_blue;
  logic [1:0][11:0] horizontal_red;
  logic [3:0]       horizontal_fy;
  logic [15:0]      horizontal_depth;
  logic             horizontal_sof;
  logic             horizontal_no_color;
  logic             horizontal_occluded;
  logic             horizontal_clk;
  logic [4:0]       luma_weight;
  logic [4:0]       chroma_weight;

  function automatic logic [11:0] weigh(input logic [7:0] left, input logic [7:0] right,
                                        input logic [4:0] left_weight, input logic [3:0] right_weight);
    return {4'd0, left} * {7'd0, left_weight} + {4'd0, right} * {8'd0, right_weight};
  endfunction

  assign luma_weight   = 5'd16 - {1'b0, select_fx};
  assign chroma_weight = 5'd16 - {1'b0, select_fc};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= select_valid;
    end
  end

  c2d_clock_gate u_horizontal_gate (
      .clk        (clk),
      .enable     (select_valid),
      .test_enable(scan_en),
      .gated_clk  (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    for (int r = 0; r < 2; r++) begin
      horizontal_luma[r] <= weigh(select_luma_left[r], select_luma_right[r], luma_weight, select_fx);
      horizontal_blue[r] <= weigh(select_blue_a[r], select_blue_b[r], chroma_weight, select_fc);
      horizontal_red[r]  <= weigh(select_red_a[r], select_red_b[r], chroma_weight, select_fc);
    end
    horizontal_fy       <= select_fy;
    horizontal_depth    <= select_depth;
    horizontal_sof      <= select_sof;
    horizontal_no_color <= select_no_color;
    horizontal_occluded <= select_occluded;
  end

  // VERTICAL STAGE
  logic [4:0] row_weight;
  logic [7:0] luma;
  logic [7:0] blue;
  logic [7:0] red;
  logic       vertical_clk;

  assign row_weight = 5'd16 - {1'b0, horizontal_fy};

  function automatic logic [7:0] blend(input logic [11:0] upper, input logic [11:0] lower,
                                       input logic [4:0] upper_weight, input logic [3:0] lower_weight);
    return 8'(({4'd0, upper} * {11'd0, upper_weight} + {4'd0, lower} * {12'd0, lower_weight} + 16'd128) >> 8);
  endfunction

  assign luma = blend(horizontal_luma[0], horizontal_luma[1], row_weight, horizontal_fy);
  assign blue = blend(horizontal_blue[0], horizontal_blue[1], row_weight, horizontal_fy);
  assign red  = blend(horizontal_red[0], horizontal_red[1], row_weight, horizontal_fy);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= horizontal_valid;
    end
  end

  c2d_clock_gate u_vertical_gate (
      .clk        (clk),
      .enable     (horizontal_valid),
      .test_enable(scan_en),
      .gated_clk  (vertical_clk)
  );

  // An occluded pixel lands where a nearer pixel is seen, so it gets no
  // color either. A pixel without color carries zero in all three components.
  logic blank;

  assign blank = horizontal_no_color || horizontal_occluded;

  always_ff @(posedge vertical_clk) begin
    out_data[41:26] <= horizontal_depth;
    out_data[25:18] <= blank ? 8'd0 : luma;
    out_data[17:10] <= blank ? 8'd0 : blue;
    out_data[9:2]   <= blank ? 8'd0 : red;
    out_data[1]     <= horizontal_occluded;
    out_data[0]     <= blank;
    out_sof         <= horizontal_sof;
  end

endmodule
