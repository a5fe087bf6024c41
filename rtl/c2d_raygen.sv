// Depth input skid buffer and incremental ray generator (stage c1).
module c2d_raygen (
    input  logic               clk,
    input  logic               core_rst_n,
    input  logic               scan_en,
    // depth stream
    input  logic               depth_in_valid,
    output logic               depth_in_ready,
    input  logic [15:0]        depth_in_data,
    input  logic               depth_in_sof,
    // pipeline control
    input  logic               adv,
    input  logic               entry_block,
    input  logic               load_pending,
    output logic               sof_waiting,
    output logic               raygen_busy,
    // configuration
    input  logic signed [31:0] ray0_x,
    input  logic signed [31:0] ray0_y,
    input  logic signed [31:0] ray0_z,
    input  logic signed [31:0] dcol_x,
    input  logic signed [31:0] dcol_y,
    input  logic signed [31:0] dcol_z,
    input  logic signed [31:0] drow_x,
    input  logic signed [31:0] drow_y,
    input  logic signed [31:0] drow_z,
    // stage c1
    output logic               ray_valid,
    output logic [15:0]        ray_depth,
    output logic signed [31:0] ray_x,
    output logic signed [31:0] ray_y,
    output logic signed [31:0] ray_z,
    output logic               ray_sof,
    output logic               ray_row_odd,
    output logic               ray_row_last
);

  localparam logic [9:0] LAST_COLUMN = 10'd639;

  // ENTRY
  // The entry is the skid buffer when it holds a beat, else the port.
  logic        skid_full;
  logic [15:0] skid_depth;
  logic        skid_sof;
  logic        accept;
  logic        entry_valid;
  logic [15:0] entry_depth;
  logic        entry_sof;
  logic        seen_sof;
  logic        drop;
  logic        blocked;
  logic        enter;
  logic        skid_full_next;
  logic        skid_load;

  assign accept = depth_in_valid & depth_in_ready;
  assign entry_valid = skid_full | accept;
  assign entry_depth = skid_full ? skid_depth : depth_in_data;
  assign entry_sof = skid_full ? skid_sof : depth_in_sof;

  // Beats ahead of the first start of frame after reset are taken and dropped.
  assign drop = !seen_sof && !entry_sof;
  assign blocked = entry_block || (load_pending && entry_sof);
  assign enter = entry_valid && !drop && !blocked && adv;
  assign skid_full_next = entry_valid && !drop && !enter;
  assign skid_load = accept && !skid_full && skid_full_next;

  // A start of frame waiting for a load always sits in the skid buffer,
  // because the registered ready takes it in while the entry is blocked.
  assign sof_waiting = skid_full && skid_sof && load_pending;

  // A start of frame held in the skid buffer does not count as busy,
  // because the load it waits for needs the pipeline empty.
  assign raygen_busy = ray_valid || (skid_full && !skid_sof);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_full <= 1'b0;
      depth_in_ready <= 1'b0;
      seen_sof <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
      depth_in_ready <= !skid_full_next && !entry_block;
      if (enter && entry_sof) begin
        seen_sof <= 1'b1;
      end
    end
  end

  // SKID BUFFER
  logic skid_clk;

  c2d_clock_gate u_cg_skid (
      .clk        (clk),
      .enable     (skid_load),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_depth <= entry_depth;
    skid_sof <= entry_sof;
  end

  // PIXEL COUNT
  logic [9:0] column;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ray_valid <= 1'b0;
      ray_sof <= 1'b0;
      ray_row_odd <= 1'b0;
      ray_row_last <= 1'b0;
      column <= '0;
    end else begin
      if (adv) begin
        ray_valid <= enter;
      end
      if (enter) begin
        ray_sof <= entry_sof;
        // The occlusion table alternates at every row end, a start of frame
        // included, so that a new frame never starts on the table whose
        // clear the row before it has just begun.
        if (entry_sof) begin
          column <= '0;
          ray_row_odd <= !ray_row_odd;
          ray_row_last <= 1'b0;
        end else if (ray_row_last) begin
          column <= '0;
          ray_row_odd <= !ray_row_odd;
          ray_row_last <= 1'b0;
        end else begin
          column <= column + 10'd1;
          ray_row_last <= (column + 10'd1 == LAST_COLUMN);
        end
      end
    end
  end

  // RAY STEP
  function automatic logic signed [31:0] add_sat(logic signed [31:0] a, logic signed [31:0] b);
    logic signed [32:0] sum;
    sum = 33'(a) + 33'(b);
    if (sum > 33'sh0_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end
    if (sum < -33'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end
    return sum[31:0];
  endfunction

  logic signed [31:0] start [3];
  logic signed [31:0] column_step [3];
  logic signed [31:0] row_step [3];
  logic signed [31:0] ray [3];
  logic signed [31:0] row_ray [3];  // first ray of the current row
  logic signed [31:0] ray_next [3];
  logic signed [31:0] row_ray_next [3];

  assign start[0] = ray0_x;
  assign start[1] = ray0_y;
  assign start[2] = ray0_z;
  assign column_step[0] = dcol_x;
  assign column_step[1] = dcol_y;
  assign column_step[2] = dcol_z;
  assign row_step[0] = drow_x;
  assign row_step[1] = drow_y;
  assign row_step[2] = drow_z;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic signed [31:0] along_row;
    logic signed [31:0] next_row;

    assign along_row = add_sat(ray[a], column_step[a]);
    assign next_row = add_sat(row_ray[a], row_step[a]);
    assign row_ray_next[a] = entry_sof ? start[a] : next_row;
    assign ray_next[a] = (entry_sof || ray_row_last) ? row_ray_next[a] : along_row;
  end

  // RAY REGISTERS
  logic ray_clk;
  logic row_clk;
  logic row_load;

  assign row_load = enter && (entry_sof || ray_row_last);

  c2d_clock_gate u_cg_ray (
      .clk        (clk),
      .enable     (enter),
      .test_enable(scan_en),
      .gated_clk  (ray_clk)
  );

  c2d_clock_gate u_cg_row (
      .clk        (clk),
      .enable     (row_load),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray <= ray_next;
    ray_depth <= entry_depth;
  end

  always_ff @(posedge row_clk) begin
    row_ray <= row_ray_next;
  end

  assign ray_x = ray[0];
  assign ray_y = ray[1];
  assign ray_z = ray[2];

endmodule
