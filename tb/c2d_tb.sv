`timescale 1ns/1ps

module c2d_tb;

  // SIZES
  localparam int ROW_PIXELS = 640;
  localparam int ROW_WORDS = 320;
  localparam int CACHE_ROWS = 12;
  localparam int SPARE_WORDS = 3;
  localparam int CASES = 8;
  localparam int MAX_PIXELS = 64 * ROW_PIXELS;
  localparam int MAX_COLOR_ROWS = 480;
  localparam int MAX_COLOR_WORDS = MAX_COLOR_ROWS * ROW_WORDS;
  localparam int MAX_REGS = 64;
  localparam int ROW_TABLE = 4096;
  localparam int FRAME_TABLE = 1024;
  localparam int GATE_LEAD = SPARE_WORDS + 1;
  localparam int INIT_LIMIT = 1024 + 64;
  localparam int PAIR_SETTLE = 128;
  localparam int LOAD_HOLD = 6;              // edges without ready after a loading start of frame
  localparam int TRIAL_PIXELS = 64;
  localparam int CUT_EVEN = 300;             // pixels of row 0 before the cut
  localparam int CUT_ODD = ROW_PIXELS + 50;  // up to column 50 of row 1
  localparam int TRAIN_LEAD = 4;             // fabric cycles from the aligned edge to the first read
  localparam int TRAIN_CYCLES = 40;
  localparam int PAIR_EARLIEST = 18;         // edges from the accept of a start of frame to its pairing
  localparam real ALIGN_MARGIN = 0.1;        // ns
  localparam int LATE_LEAD = 6;              // edges from the set of COLOR_LATE to the pixel's handshake
  localparam int LATE_RESET_EDGES = 3;       // hclk edges of rst_n low before reads show COLOR_LATE clear
  localparam int EPOCHS = 1024;
  localparam real RESET_STEP = 2.5;          // ns between the offsets of a one-edge fabric reset
  localparam int PENDING_READS = 12;         // STATUS reads after a COMMIT taken right after hresetn
  localparam realtime NEVER = 1.0e15;

  // CASES
  localparam int WORKLOAD = 0;
  localparam int EDGES = 1;
  localparam int SECOND = 2;
  localparam int OCCLUSION = 3;
  localparam int POINT = 4;
  localparam int LOW_DEPTH = 5;              // built by the bench from the edges case
  localparam int SIDE_RIGHT = 6;             // built by the bench from the point case
  localparam int SIDE_LEFT = 7;

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RAY0_X = 12'h010;
  localparam logic [11:0] ADDR_RAY0_Z = 12'h018;
  localparam logic [11:0] ADDR_DCOL_Z = 12'h024;
  localparam logic [11:0] ADDR_DROW_Z = 12'h030;
  localparam logic [11:0] ADDR_BASE_X = 12'h034;
  localparam logic [11:0] ADDR_BASE_Z = 12'h03C;
  localparam logic [11:0] ADDR_CENTER_X = 12'h040;
  localparam logic [11:0] ADDR_CENTER_Y = 12'h044;
  localparam logic [11:0] ADDR_K1 = 12'h048;
  localparam logic [11:0] ADDR_K3 = 12'h050;
  localparam logic [11:0] ADDR_OCCLUSION = 12'h054;
  localparam logic [11:0] ADDR_PAIRING = 12'h058;

  // IDENTIFICATION
  localparam logic [15:0] ID_PART = 16'hC2D0;
  localparam logic [3:0] ID_BASE_RELEASE = 4'd2;
  localparam logic [3:0] ID_METAL_REVISION = 4'd1;
  localparam logic [31:0] STATUS_LATE = 32'h4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // CLOCKS AND RESETS
  real clk_period = 13.333;
  real hclk_period = 20.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // Both resets fall from unknown at time zero, so that asynchronous resets
  // act before the first clock edge in a four-state simulator.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.333;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts out of phase, since the two clocks are asynchronous.
  initial begin
    #3.7;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // DEVICE UNDER TEST
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        depth_in_valid = 1'b0;
  logic        depth_in_ready;
  logic [15:0] depth_in_data = 16'd0;
  logic        depth_in_sof = 1'b0;
  logic        color_in_valid = 1'b0;
  logic        color_in_ready;
  logic [31:0] color_in_data = 32'd0;
  logic        color_in_sof = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [41:0] out_data;
  logic        out_sof;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        other_slave_wait = 1'b0;  // another slave stretching its data phase

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  c2d dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .depth_in_valid(depth_in_valid),
      .depth_in_ready(depth_in_ready),
      .depth_in_data (depth_in_data),
      .depth_in_sof  (depth_in_sof),
      .color_in_valid(color_in_valid),
      .color_in_ready(color_in_ready),
      .color_in_data (color_in_data),
      .color_in_sof  (color_in_sof),
      .out_valid     (out_valid),
      .out_ready     (out_ready),
      .out_data      (out_data),
      .out_sof       (out_sof),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hburst    (ahb_hburst),
      .ahb_hprot     (ahb_hprot),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata)
  );

  // RANDOM STREAMS
  // One xorshift state per stimulus stream, so that a run repeats exactly in
  // every simulator and one stream's draws do not move another's.
  localparam int DEPTH_STREAM = 0;
  localparam int COLOR_STREAM = 1;
  localparam int OUTPUT_STREAM = 2;
  localparam int RUN_STREAM = 3;

  int unsigned random_state[4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int permille);
    return (draw(stream) % 1000) < permille;
  endfunction

  // ERRORS
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 20)
      $display("later errors are counted and not printed");
  endfunction

  function automatic void abandon(string message);
    fail(message);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // TEST CASES
  string case_dir = "tests/cases";
  string case_names[CASES] = '{"workload", "edges", "second", "occlusion", "point", "low_depth", "side_right",
                                "side_left"};

  // why a pixel needs no color row
  localparam int NEEDS_COLOR = 0;
  localparam int DEPTH_ZERO = 1;
  localparam int DEPTH_NEAR = 2;             // Z below 4096
  localparam int OUTSIDE = 3;

  logic [15:0] depth_mem[CASES * MAX_PIXELS];
  logic [31:0] color_mem[CASES * MAX_COLOR_WORDS];
  logic [63:0] expect_mem[CASES * MAX_PIXELS];
  logic [63:0] regs_mem[CASES * MAX_REGS];
  logic [19:0] column_mem[CASES * MAX_PIXELS];  // active, xi, disparity
  bit first_behind[CASES * MAX_PIXELS];   // first pixel of a row behind an earlier row's pixel
  bit forward_decides[CASES * MAX_PIXELS];  // occluded by the pixel just before it
  bit after_nearer_last[CASES * MAX_PIXELS];  // first pixel of a row after a nearer last pixel on its column
  bit after_lower_occluded[CASES * MAX_PIXELS];  // occluded after an occluded pixel of lower disparity
  byte pixel_kind[CASES * MAX_PIXELS];
  int case_depth_rows[CASES];
  int case_color_rows[CASES];
  int case_pair_rows[CASES];
  int case_side_row[CASES] = '{default: -1};  // landing row of every valid pixel beside the image
  int terms = 0;             // RADIAL_TERMS of the loaded cases

  function automatic logic [63:0] expected(int c, int pixel);
    return expect_mem[c * MAX_PIXELS + pixel];
  endfunction

  // header keys of info.txt
  task automatic read_info(int c, string path);
    int file;
    int value;
    int case_terms;
    string line;
    string key;
    case_depth_rows[c] = -1;
    case_color_rows[c] = -1;
    case_terms = -1;
    file = $fopen(path, "r");
    if (file == 0)
      abandon($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%s %d", key, value) != 2)
        continue;
      if (key == "depth_rows")
        case_depth_rows[c] = value;
      else if (key == "color_rows")
        case_color_rows[c] = value;
      else if (key == "radial_terms")
        case_terms = value;
    end
    $fclose(file);
    if (case_terms < 1 || case_terms > 3 || (terms != 0 && case_terms != terms))
      abandon($sformatf("%s: radial term count %0d unusable", path, case_terms));
    terms = case_terms;
    if (case_depth_rows[c] < 1 || case_depth_rows[c] > MAX_PIXELS / ROW_PIXELS)
      abandon($sformatf("%s: depth row count %0d unusable", path, case_depth_rows[c]));
    if (case_color_rows[c] < 2 || case_color_rows[c] > MAX_COLOR_ROWS)
      abandon($sformatf("%s: color row count %0d unusable", path, case_color_rows[c]));
  endtask

  task automatic load_case(int c);
    string path;
    int count;
    path = {case_dir, "/", case_names[c]};
    for (int i = 0; i < MAX_PIXELS; i++)
      expect_mem[c * MAX_PIXELS + i] = '1;
    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[c * MAX_REGS + i] = '1;
    for (int i = 0; i < MAX_PIXELS; i++)
      column_mem[c * MAX_PIXELS + i] = '1;
    read_info(c, {path, "/info.txt"});
    $readmemh({path, "/depth.hex"}, depth_mem, c * MAX_PIXELS);
    $readmemh({path, "/color.hex"}, color_mem, c * MAX_COLOR_WORDS);
    $readmemh({path, "/expect.hex"}, expect_mem, c * MAX_PIXELS);
    $readmemh({path, "/regs.hex"}, regs_mem, c * MAX_REGS);
    $readmemh({path, "/columns.hex"}, column_mem, c * MAX_PIXELS);

    // Expect words use bits 51:0 only, so a set top bit marks an unread entry.
    count = 0;
    while (count < MAX_PIXELS && expected(c, count) [63:52] == 12'd0)
      count++;
    if (count != case_depth_rows[c] * ROW_PIXELS)
      abandon($sformatf("%s: expect.hex holds %0d pixels, info.txt gives %0d rows", path, count,
                        case_depth_rows[c]));
    for (int i = 0; i < count; i++)
      if (expected(c, i) [41:26] !== depth_mem[c * MAX_PIXELS + i])
        abandon($sformatf("%s: pixel %0d depth differs between depth.hex and expect.hex", path, i));

    case_pair_rows[c] = -1;
    for (int i = 0; i < MAX_REGS; i++) begin
      if (regs_mem[c * MAX_REGS + i] [63:32] == 32'hFFFF_FFFF)
        break;
      if (regs_mem[c * MAX_REGS + i] [43:32] == ADDR_PAIRING)
        case_pair_rows[c] = int'(regs_mem[c * MAX_REGS + i] [8:0]);
    end
    if (case_pair_rows[c] < 0)
      abandon($sformatf("%s: regs.hex sets no PAIRING", path));
    replay_occlusion(c, count, path);
    classify_pixels(c, count, path);
    if (rows_needed(c, count) > case_color_rows[c])
      abandon($sformatf("%s: pixels need %0d color rows, color.hex has %0d", path,
                        rows_needed(c, count), case_color_rows[c]));
    $display("case %s: %0d depth rows, %0d color rows, PAIR_ROWS %0d", case_names[c],
             case_depth_rows[c], case_color_rows[c], case_pair_rows[c]);
  endtask

  // OCCLUSION REPLAY
  // The store is replayed from the column and disparity of every pixel. It
  // must give the occluded flags of the expected words, and every occluded
  // pixel must be expected without color. A run that abandons ends only with
  // its time step, so the replay returns at the first fault.
  task automatic replay_occlusion(int c, int pixels, string path);
    int margin;
    int count;
    int row_store[ROW_PIXELS];
    int earlier_store[ROW_PIXELS];  // largest disparity of the earlier rows
    int column;
    int disp;
    int stored;
    int previous_column;
    int previous_stored;
    int last_column;
    int last_disp;
    int row_last_disp[ROW_PIXELS];  // disparity of the last pixel on the column in this row
    bit row_last_occluded[ROW_PIXELS];
    bit occluded;
    logic [19:0] entry;
    logic [63:0] e;

    margin = -1;
    for (int i = 0; i < MAX_REGS; i++) begin
      if (regs_mem[c * MAX_REGS + i] [63:32] == 32'hFFFF_FFFF)
        break;
      if (regs_mem[c * MAX_REGS + i] [43:32] == ADDR_OCCLUSION)
        margin = int'(regs_mem[c * MAX_REGS + i] [15:8]);
    end
    if (margin < 0) begin
      abandon($sformatf("%s: regs.hex sets no OCCLUSION", path));
      return;
    end
    count = 0;
    while (count < MAX_PIXELS && column_mem[c * MAX_PIXELS + count] [19] == 1'b0)
      count++;
    if (count != pixels) begin
      abandon($sformatf("%s: columns.hex holds %0d pixels, expect.hex %0d", path, count, pixels));
      return;
    end

    for (int x = 0; x < ROW_PIXELS; x++)
      earlier_store[x] = 0;
    previous_column = -1;
    previous_stored = 0;
    last_column = -1;
    last_disp = 0;
    for (int i = 0; i < pixels; i++) begin
      if (i % ROW_PIXELS == 0) begin
        for (int x = 0; x < ROW_PIXELS; x++) begin
          row_store[x] = 0;
          row_last_disp[x] = -1;
          row_last_occluded[x] = 1'b0;
        end
        previous_column = -1;
      end
      entry = column_mem[c * MAX_PIXELS + i];
      e = expected(c, i);
      first_behind[c * MAX_PIXELS + i] = 1'b0;
      forward_decides[c * MAX_PIXELS + i] = 1'b0;
      after_nearer_last[c * MAX_PIXELS + i] = 1'b0;
      after_lower_occluded[c * MAX_PIXELS + i] = 1'b0;
      if (entry[18] != e[51]) begin
        abandon($sformatf("%s: pixel %0d active in one of columns.hex and expect.hex only", path, i));
        return;
      end
      if (!entry[18]) begin
        if (e[1]) begin
          abandon($sformatf("%s: pixel %0d occluded without a column", path, i));
          return;
        end
        previous_column = -1;
        last_column = -1;
        continue;
      end
      column = int'(entry[17:8]);
      disp = int'(entry[7:0]);
      if (column > ROW_PIXELS - 2) begin
        abandon($sformatf("%s: pixel %0d inside at column %0d", path, i, column));
        return;
      end
      stored = row_store[column];
      occluded = stored > disp + margin;
      if (occluded != e[1]) begin
        abandon($sformatf("%s: pixel %0d expected occluded %b, the store replay gives %b", path, i, e[1],
                          occluded));
        return;
      end
      if (e[1] && e[25:0] != {24'd0, 2'b11}) begin
        abandon($sformatf("%s: occluded pixel %0d expected as %s", path, i, fields(e[41:0])));
        return;
      end
      if (i % ROW_PIXELS == 0 && i > 0 && earlier_store[column] > disp + margin)
        first_behind[c * MAX_PIXELS + i] = 1'b1;
      if (occluded && column == previous_column && previous_stored <= disp + margin)
        forward_decides[c * MAX_PIXELS + i] = 1'b1;
      if (i % ROW_PIXELS == 0 && column == last_column && last_disp > disp + margin)
        after_nearer_last[c * MAX_PIXELS + i] = 1'b1;
      if (occluded && row_last_occluded[column] && row_last_disp[column] < disp)
        after_lower_occluded[c * MAX_PIXELS + i] = 1'b1;
      row_last_disp[column] = disp;
      row_last_occluded[column] = occluded;
      if (disp > row_store[column])
        row_store[column] = disp;
      if (disp > earlier_store[column])
        earlier_store[column] = disp;
      previous_column = column;
      previous_stored = stored;
      last_column = column;
      last_disp = disp;
    end
  endtask

  // last value written to a register by the case
  function automatic logic [31:0] case_register(int c, logic [11:0] addr);
    logic [31:0] value;
    value = 32'd0;
    for (int i = 0; i < MAX_REGS; i++) begin
      if (regs_mem[c * MAX_REGS + i] [63:32] == 32'hFFFF_FFFF)
        break;
      if (regs_mem[c * MAX_REGS + i] [43:32] == addr)
        value = regs_mem[c * MAX_REGS + i] [31:0];
    end
    return value;
  endfunction

  function automatic longint sat32(longint x);
    if (x > 64'sd2147483647)
      return 64'sd2147483647;
    if (x < -64'sd2147483648)
      return -64'sd2147483648;
    return x;
  endfunction

  // Z of one pixel from the z components of the ray and the baseline
  function automatic longint depth_z(logic [15:0] d, longint ray_z, longint base_z);
    return longint'(d) * (ray_z >>> 8) + base_z;
  endfunction

  // PIXEL KINDS
  // Pixels without a color row are told apart by the projection: no depth,
  // Z below 4096 (1 mm), or a landing point outside the image.
  task automatic classify_pixels(int c, int pixels, string path);
    longint row_z;
    longint ray_z;
    longint base_z;
    longint z;
    logic [15:0] d;
    int kind;
    row_z = longint'(signed'(case_register(c, ADDR_RAY0_Z)));
    base_z = longint'(signed'(case_register(c, ADDR_BASE_Z)));
    for (int i = 0; i < pixels; i++) begin
      if (i % ROW_PIXELS == 0) begin
        if (i > 0)
          row_z = sat32(row_z + longint'(signed'(case_register(c, ADDR_DROW_Z))));
        ray_z = row_z;
      end
      d = depth_mem[c * MAX_PIXELS + i];
      z = depth_z(d, ray_z, base_z);
      if (d == 16'd0)
        kind = DEPTH_ZERO;
      else if (z < 64'sd4096)
        kind = DEPTH_NEAR;
      else if (!expected(c, i) [51])
        kind = OUTSIDE;
      else
        kind = NEEDS_COLOR;
      if (expected(c, i) [51] && kind != NEEDS_COLOR) begin
        abandon($sformatf("%s: pixel %0d needs color with depth %0d and Z %0d", path, i, d, z));
        return;
      end
      pixel_kind[c * MAX_PIXELS + i] = byte'(kind);
      ray_z = sat32(ray_z + longint'(signed'(case_register(c, ADDR_DCOL_Z))));
    end
  endtask

  // The low_depth case is the first row of the edges case, with depth 1 in
  // place of every pixel that needs color. With the edges calibration that
  // depth gives Z below 4096, so no pixel of the row needs color, and each
  // output is its depth with no_color set.
  task automatic make_low_depth_case();
    int c;
    logic [15:0] d;
    c = LOW_DEPTH;
    for (int i = 0; i < MAX_PIXELS; i++) begin
      expect_mem[c * MAX_PIXELS + i] = '1;
      column_mem[c * MAX_PIXELS + i] = '1;
    end
    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[c * MAX_REGS + i] = regs_mem[EDGES * MAX_REGS + i];
    for (int i = 0; i < ROW_PIXELS; i++) begin
      d = expected(EDGES, i) [51] ? 16'd1 : depth_mem[EDGES * MAX_PIXELS + i];
      depth_mem[c * MAX_PIXELS + i] = d;
      expect_mem[c * MAX_PIXELS + i] = {12'd0, 10'd0, d, 24'd0, 2'b01};
      column_mem[c * MAX_PIXELS + i] = 20'd0;
    end
    case_depth_rows[c] = 1;
    case_color_rows[c] = case_color_rows[EDGES];
    case_pair_rows[c] = case_pair_rows[EDGES];
    replay_occlusion(c, ROW_PIXELS, "low_depth");
    classify_pixels(c, ROW_PIXELS, "low_depth");
    for (int i = 0; i < ROW_PIXELS; i++)
      if (expected(EDGES, i) [51] && pixel_kind[c * MAX_PIXELS + i] != DEPTH_NEAR)
        abandon($sformatf("low_depth: pixel %0d with depth 1 has Z of 4096 or more", i));
  endtask

  // The side cases take the depth and calibration of the point case, whose
  // rays and baseline have no x or y part, so every valid pixel lands on
  // the point that CENTER_X and CENTER_Y give. side_right moves that point
  // to column 639, one past the last inside column. side_left sets CENTER_X
  // to 0 and BASE_X below 0, which makes every du negative and so puts every
  // valid pixel left of column 0. In both the landing row stays CENTER_Y.
  task automatic make_side_case(int c, logic [31:0] center_x, logic [31:0] center_y, logic [31:0] base_x);
    int pixels;
    logic [15:0] d;
    logic [63:0] entry;
    for (logic [11:0] a = ADDR_RAY0_X; a < ADDR_CENTER_X; a += 12'd12)
      if (case_register(POINT, a) != 32'd0 || case_register(POINT, a + 12'd4) != 32'd0)
        abandon($sformatf("%s: point case sets %03h or %03h", case_names[c], a, a + 12'd4));
    for (logic [11:0] a = ADDR_K1; a <= ADDR_K3; a += 12'd4)
      if (case_register(POINT, a) != 32'd0)
        abandon($sformatf("%s: point case sets %03h", case_names[c], a));

    for (int i = 0; i < MAX_REGS; i++) begin
      entry = regs_mem[POINT * MAX_REGS + i];
      if (entry[43:32] == ADDR_CENTER_X)
        entry[31:0] = center_x;
      else if (entry[43:32] == ADDR_CENTER_Y)
        entry[31:0] = center_y;
      else if (entry[43:32] == ADDR_BASE_X)
        entry[31:0] = base_x;
      regs_mem[c * MAX_REGS + i] = entry;
    end
    if (case_register(c, ADDR_CENTER_X) != center_x || case_register(c, ADDR_CENTER_Y) != center_y ||
        case_register(c, ADDR_BASE_X) != base_x)
      abandon($sformatf("%s: point case does not write CENTER_X, CENTER_Y and BASE_X", case_names[c]));

    pixels = case_depth_rows[POINT] * ROW_PIXELS;
    for (int i = 0; i < MAX_PIXELS; i++) begin
      expect_mem[c * MAX_PIXELS + i] = '1;
      column_mem[c * MAX_PIXELS + i] = '1;
    end
    for (int i = 0; i < pixels; i++) begin
      d = depth_mem[POINT * MAX_PIXELS + i];
      depth_mem[c * MAX_PIXELS + i] = d;
      expect_mem[c * MAX_PIXELS + i] = {12'd0, 10'd0, d, 24'd0, 2'b01};
      column_mem[c * MAX_PIXELS + i] = 20'd0;
    end
    case_depth_rows[c] = case_depth_rows[POINT];
    case_color_rows[c] = case_color_rows[POINT];
    case_pair_rows[c] = case_pair_rows[POINT];
    case_side_row[c] = int'(center_y >> 8);
    replay_occlusion(c, pixels, case_names[c]);
    classify_pixels(c, pixels, case_names[c]);
    for (int i = 0; i < pixels; i++)
      if (depth_mem[c * MAX_PIXELS + i] != 16'd0 && pixel_kind[c * MAX_PIXELS + i] != OUTSIDE)
        abandon($sformatf("%s: pixel %0d with depth %0d has Z below 4096", case_names[c], i,
                          depth_mem[c * MAX_PIXELS + i]));
  endtask

  // color rows needed by the first pixels
  function automatic int rows_needed(int c, int pixels);
    int rows;
    logic [63:0] e;
    rows = 2;
    for (int i = 0; i < pixels; i++) begin
      e = expected(c, i);
      if (e[51] && int'(e[50:42]) + 2 > rows)
        rows = int'(e[50:42]) + 2;
    end
    return rows;
  endfunction

  // MONITOR STATE
  bit in_reset = 1'b1;
  int reset_edges = 0;
  bit started = 1'b0;       // power-on reset done, so every reset is asynchronous
  bit initialized = 1'b0;
  int release_cycle = 0;
  int init_cycle = 0;

  int color_accepts = 0;    // every color beat taken, dropped ones included
  int color_first_accept = -1;
  bit color_live = 1'b0;    // a color start of frame since the last core reset
  int color_next_row = 0;   // absolute row that the next first word opens
  int color_word = 0;       // words written into the open row
  int epoch_first_row = 0;
  int color_frames = 0;
  int color_frame_row[FRAME_TABLE];
  int color_frame_case[FRAME_TABLE];
  int color_frame_rows[FRAME_TABLE];
  int color_frame_cycle[FRAME_TABLE];
  int row_last_cycle[ROW_TABLE];
  int row_first_cycle[ROW_TABLE];
  int need_last[ROW_TABLE];  // sequence number of the last pixel that needs the row

  int depth_accepts = 0;
  int depth_first_accept = -1;
  int depth_dropped = 0;
  bit depth_live = 1'b0;
  int depth_frames = 0;
  int depth_pixel = 0;
  int depth_frame_case[FRAME_TABLE];
  bit depth_frame_valid[FRAME_TABLE];
  int depth_frame_pair[FRAME_TABLE];
  int depth_frame_first[FRAME_TABLE];
  int depth_frame_second[FRAME_TABLE];
  int depth_frame_last[FRAME_TABLE];
  bit depth_frame_open[FRAME_TABLE];  // outcome decided by the outputs
  bit open_blank[FRAME_TABLE];        // every output so far unconfigured
  bit open_colored[FRAME_TABLE];      // every output so far the expected word
  bit depth_frame_disabled[FRAME_TABLE];
  int depth_frame_epoch[FRAME_TABLE];
  bit depth_frame_load[FRAME_TABLE];  // loads a committed set for certain
  bit pair_recheck = 1'b0;
  int pair_recheck_frame = 0;
  int pair_recheck_cycle = 0;
  int stall_edges = 0;

  // the stream drivers set these before each start of frame
  int color_plan_case = 0;
  int color_plan_rows = 0;
  int depth_plan_case = 0;
  bit depth_plan_valid = 1'b0;
  bit depth_plan_open = 1'b0;
  bit depth_plan_disabled = 1'b0;     // a valid set with ENABLE clear

  typedef struct {
    int          frame;
    int          pixel;
    int          accept_cycle;
    realtime     accept_time;
    bit          evicted;
    logic [15:0] depth;
  } pixel_t;

  pixel_t pending[$];
  int accepted = 0;         // pixels that owe an output
  int taken = 0;

  bit head_seen = 1'b0;
  int appear_cycle = 0;
  int appear_next_row = 0;
  int appear_word = 0;
  bit hold_valid = 1'b0;
  logic [41:0] hold_data = '0;
  logic hold_sof = 1'b0;
  int last_ready_low = 0;
  int last_out_ready_low = 0;
  int latency_max = 0;
  int latency_count = 0;

  int count_invalid = 0;
  int count_outside = 0;
  int count_colored = 0;
  int count_evicted = 0;
  int count_band_colored = 0;
  int count_band_blank = 0;
  int count_occluded_resident = 0;
  int count_occluded_band = 0;
  int count_occluded_evicted = 0;
  int count_first_behind = 0;
  int count_forward = 0;
  int count_after_last = 0;
  int count_after_occluded = 0;
  int load_count = 0;

  int watchdog_cycles = 100000;

  // COLOR_LATE MODEL
  // The bit is followed by epochs, each opened by an event that clears it: a
  // core reset, or a load at a depth start of frame. For each epoch we keep the
  // time after which a read may see its clear, the time after which every read
  // sees it, and the earliest times from which reads may and must see a set by
  // one of its pixels. A change in the core is not seen by a read whose data
  // phase starts on the first hclk edge after it, and is always seen from the
  // third, so times here are those of the data phase start, less the delay.
  int late_epoch = 0;
  realtime epoch_clear_may[EPOCHS];
  realtime epoch_clear_must[EPOCHS];
  realtime epoch_set_may[EPOCHS];
  realtime epoch_set_must[EPOCHS];
  bit commit_written = 1'b0;         // a commit taken and not yet loaded
  bit commit_late = 1'b0;            // loaded at this or the next start of frame
  realtime commit_time = 0.0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime fabric_rise_time = -1.0;
  realtime fabric_fall_time = 0.0;
  realtime late_last_output = -1.0;  // output of the last pixel that may set the bit
  realtime access_time = 0.0;        // start of the last AHB data phase

  localparam int NEVER_INVALID = 0;
  localparam int NEVER_DISABLED = 1;
  localparam int NEVER_DEPTH_ZERO = 2;
  localparam int NEVER_DEPTH_NEAR = 3;
  localparam int NEVER_OUTSIDE = 4;
  localparam int NEVER_OCCLUDED = 5;
  localparam int NEVER_COLORED = 6;
  localparam int NEVER_SIDE_EVICTED = 7;     // outside to the side, its landing row evicted
  localparam int NEVER_KINDS = 8;

  typedef struct {
    int      epoch;
    realtime seen;                   // reads from after this would show its set
    int      kind;
  } never_t;

  never_t never_queue[$];
  int never_checked[NEVER_KINDS];
  int count_late = 0;
  int count_late_band = 0;
  int late_reads = 0;
  int late_reads_set = 0;
  int late_reads_clear = 0;

  initial begin
    epoch_clear_may[0] = 0.0;
    epoch_clear_must[0] = 0.0;
    epoch_set_may[0] = NEVER;
    epoch_set_must[0] = NEVER;
    for (int k = 0; k < NEVER_KINDS; k++)
      never_checked[k] = 0;
  end

  function automatic void new_epoch(realtime clear_may, realtime clear_must);
    if (late_epoch + 1 == EPOCHS)
      abandon("COLOR_LATE epoch table full");
    late_epoch++;
    epoch_clear_may[late_epoch] = clear_may;
    epoch_clear_must[late_epoch] = clear_must;
    epoch_set_may[late_epoch] = NEVER;
    epoch_set_must[late_epoch] = NEVER;
  endfunction

  // rst_n clears the bit while it is low, with the set invalid and every
  // pixel in flight dropped.
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    if (started)
      new_epoch(core_fall_time + hclk_period, core_fall_time + LATE_RESET_EDGES * hclk_period);
  end

  always @(posedge rst_n)
    core_rise_time = $realtime;

  // hresetn cancels a pending commit, and the synchronizers restart from zero.
  always @(negedge hresetn) begin
    fabric_fall_time = $realtime;
    commit_written = 1'b0;
    commit_late = 1'b0;
  end

  always @(posedge hresetn)
    fabric_rise_time = $realtime;

  // STIMULUS CONTROL
  bit abort_streams = 1'b0;
  bit color_busy = 1'b0;
  bit depth_busy = 1'b0;
  bit color_waiting = 1'b0;
  bit gate_taken = 1'b1;    // the color gate counts taken outputs, else accepted pixels
  int gate_offset = 0;
  int gate_jitter = 0;
  int gate_free_rows = 0;
  int gate_passed_row = -1;
  int out_mode = 0;         // 0 ready, 1 random, 2 held low
  int out_permille = 1000;

  // PAIRING
  function automatic int pair_now(int pair_rows);
    int complete;
    if (color_live) begin
      complete = color_next_row - color_frame_row[color_frames - 1] - (color_word != 0 ? 1 : 0);
      if (complete < pair_rows)
        return color_frames - 1;
    end
    return color_frames;
  endfunction

  // words left before eviction
  function automatic int words_to_eviction(int row, int next_row, int word);
    if (next_row > row + CACHE_ROWS)
      return -1;
    return (row + CACHE_ROWS - next_row) * ROW_WORDS + (word != 0 ? ROW_WORDS - word : 0);
  endfunction

  // MONITOR
  // Everything is sampled on the rising edge, where the driven inputs have been
  // stable for half a cycle. Color beats are handled ahead of depth beats and
  // outputs of the same edge.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      watch_reset();
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
      end
      watch_ready();
      watch_color();
      watch_depth();
      watch_output();
    end
    if (cycle > watchdog_cycles) begin
      $display("watchdog: accepted %0d, taken %0d, color row %0d word %0d, waiting %0b, ready %b",
               accepted, taken, color_next_row, color_word, color_waiting, depth_in_ready);
      abandon($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    end
  end

  function automatic void watch_reset();
    reset_edges++;
    if (!in_reset) begin
      in_reset = 1'b1;
      reset_edges = 1;
      pending.delete();
      taken = accepted;
      head_seen = 1'b0;
      hold_valid = 1'b0;
      color_live = 1'b0;
      color_word = 0;
      epoch_first_row = color_next_row;
      depth_live = 1'b0;
      pair_recheck = 1'b0;
      initialized = 1'b0;
      color_first_accept = -1;
      depth_first_accept = -1;
      for (int r = 0; r < ROW_TABLE; r++)
        need_last[r] = -1;
    end
    if (started || reset_edges > 2) begin
      if (depth_in_ready !== 1'b0 || color_in_ready !== 1'b0)
        fail("a stream port is ready during core reset");
      if (out_valid !== 1'b0)
        fail("out_valid is high during core reset");
    end
  endfunction

  function automatic void watch_ready();
    if (!initialized) begin
      if (color_in_ready === 1'b1) begin
        initialized = 1'b1;
        init_cycle = cycle;
        if (cycle - release_cycle > INIT_LIMIT)
          fail($sformatf("streams ready %0d cycles after core reset", cycle - release_cycle));
      end else begin
        if (depth_in_ready !== 1'b0)
          fail("depth_in_ready is high before color_in_ready after reset");
        if (out_valid !== 1'b0)
          fail("out_valid is high before initialization");
      end
    end else if (color_in_ready !== 1'b1) begin
      fail("color_in_ready fell after initialization");
    end
    if (depth_in_ready !== 1'b1) begin
      last_ready_low = cycle;
      if (initialized && depth_in_valid)
        stall_edges++;
    end
    if (!out_ready)
      last_out_ready_low = cycle;
  endfunction

  function automatic void watch_color();
    if (!(color_in_valid && color_in_ready === 1'b1))
      return;
    color_accepts++;
    if (color_first_accept < 0)
      color_first_accept = cycle;
    if (color_in_sof) begin
      if (color_frames == FRAME_TABLE)
        abandon("color frame table full");
      color_word = 0;
      color_frame_row[color_frames] = color_next_row;
      color_frame_case[color_frames] = color_plan_case;
      color_frame_rows[color_frames] = color_plan_rows;
      color_frame_cycle[color_frames] = cycle;
      color_frames++;
      color_live = 1'b1;
    end
    if (!color_live)
      return;
    if (color_word == 0) begin
      if (color_next_row == ROW_TABLE)
        abandon("color row table full");
      row_last_cycle[color_next_row] = -1;
      row_first_cycle[color_next_row] = cycle;
      color_next_row++;
    end
    color_word++;
    if (color_word == ROW_WORDS) begin
      row_last_cycle[color_next_row - 1] = cycle;
      color_word = 0;
    end
  endfunction

  function automatic void watch_depth();
    pixel_t p;
    logic [63:0] e;
    int f;
    int c;
    int row;

    // The engine may decide the pairing anywhere between the accept and the
    // issue of the first pixel, after a configuration load perhaps, so the
    // stimulus must not change the answer in that window.
    if (pair_recheck && cycle == pair_recheck_cycle + PAIR_SETTLE) begin
      f = pair_recheck_frame;
      if (pair_now(case_pair_rows[depth_frame_case[f]]) != depth_frame_pair[f])
        fail($sformatf("stimulus: pairing of depth frame %0d changed while it started", f));
      pair_recheck = 1'b0;
    end

    if (!(depth_in_valid && depth_in_ready === 1'b1))
      return;
    depth_accepts++;
    if (depth_first_accept < 0)
      depth_first_accept = cycle;
    if (depth_in_sof) begin
      if (depth_frames == FRAME_TABLE)
        abandon("depth frame table full");
      f = depth_frames;
      depth_frames++;
      depth_frame_case[f] = depth_plan_case;
      depth_frame_valid[f] = depth_plan_valid;
      depth_frame_pair[f] = pair_now(case_pair_rows[depth_plan_case]);
      depth_frame_first[f] = cycle;
      depth_frame_second[f] = -1;
      depth_frame_open[f] = depth_plan_open;
      open_blank[f] = 1'b1;
      open_colored[f] = 1'b1;
      depth_frame_disabled[f] = depth_plan_disabled;
      note_start_of_frame(f);
      depth_live = 1'b1;
      depth_pixel = 0;
      pair_recheck = depth_plan_valid;
      pair_recheck_frame = f;
      pair_recheck_cycle = cycle;
    end
    if (!depth_live) begin
      depth_dropped++;
      return;
    end
    f = depth_frames - 1;
    if (depth_pixel >= case_depth_rows[depth_frame_case[f]] * ROW_PIXELS)
      abandon("stimulus: depth frame longer than its case");
    p.frame = f;
    p.pixel = depth_pixel;
    p.accept_cycle = cycle;
    p.accept_time = $realtime;
    p.depth = depth_in_data;
    p.evicted = 1'b0;
    e = expected(depth_frame_case[f], depth_pixel);
    if (depth_frame_valid[f] && e[51] && depth_frame_pair[f] < color_frames) begin
      row = color_frame_row[depth_frame_pair[f]] + int'(e[50:42]);
      p.evicted = color_next_row > row + CACHE_ROWS;
    end
    c = depth_frame_case[f];
    if (depth_frame_valid[f] && case_side_row[c] >= 0 && pixel_kind[c * MAX_PIXELS + depth_pixel] == OUTSIDE &&
        depth_frame_pair[f] < color_frames) begin
      row = color_frame_row[depth_frame_pair[f]] + case_side_row[c];
      p.evicted = color_next_row > row + CACHE_ROWS;
    end
    pending.push_back(p);
    accepted++;
    if (depth_pixel == 1)
      depth_frame_second[f] = cycle;
    depth_pixel++;
    depth_frame_last[f] = cycle;
  endfunction

  function automatic void watch_output();
    if (hold_valid) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the beat was taken");
      else if (out_data !== hold_data || out_sof !== hold_sof)
        fail("out_data changed while out_ready was low");
    end
    hold_valid = 1'b0;
    if (out_valid !== 1'b1)
      return;
    if (!head_seen) begin
      head_seen = 1'b1;
      appear_cycle = cycle;
      appear_next_row = color_next_row;
      appear_word = color_word;
    end
    if (out_ready) begin
      check_output();
      head_seen = 1'b0;
    end else begin
      hold_valid = 1'b1;
      hold_data = out_data;
      hold_sof = out_sof;
    end
  endfunction

  // SCOREBOARD
  function automatic string fields(logic [41:0] word);
    return $sformatf("%011h (depth %0d Y %0d Cb %0d Cr %0d occluded %b no_color %b)", word,
                     word[41:26], word[25:18], word[17:10], word[9:2], word[1], word[0]);
  endfunction

  function automatic string where(pixel_t p);
    return $sformatf("frame %0d (%s) pixel %0d (row %0d, column %0d), accepted at cycle %0d",
                     p.frame, case_names[depth_frame_case[p.frame]], p.pixel, p.pixel / ROW_PIXELS,
                     p.pixel % ROW_PIXELS, p.accept_cycle);
  endfunction

  function automatic void compare(pixel_t p, logic [41:0] want, string rule);
    if (out_data !== want)
      fail($sformatf("%s: %s, expected %s, got %s", rule, where(p), fields(want), fields(out_data)));
  endfunction

  // A frame with an open outcome must be either unconfigured or colored as
  // expected throughout. The run reads STATUS to tell the cases apart.
  function automatic void check_open(pixel_t p, logic [41:0] exact);
    int f;
    f = p.frame;
    if (!open_blank[f] && !open_colored[f])
      return;
    if (out_data !== {p.depth, 24'd0, 2'b01})
      open_blank[f] = 1'b0;
    if (out_data !== exact)
      open_colored[f] = 1'b0;
    if (!open_blank[f] && !open_colored[f])
      fail($sformatf("frame mixes unconfigured and colored outputs: %s, expected %s or %s, got %s", where(p),
                     fields({p.depth, 24'd0, 2'b01}), fields(exact), fields(out_data)));
  endfunction

  // outputs checked exactly where the occlusion flag meets a corner
  // A first pixel after a nearer last pixel counts only when the two were
  // accepted and taken on consecutive edges, so that nothing stalled between
  // them.
  pixel_t previous_pixel;
  int previous_taken_cycle = -1;
  bit back_to_back = 1'b0;

  function automatic void count_corners(int c, int pixel);
    if (first_behind[c * MAX_PIXELS + pixel])
      count_first_behind++;
    if (forward_decides[c * MAX_PIXELS + pixel])
      count_forward++;
    if (after_nearer_last[c * MAX_PIXELS + pixel] && back_to_back)
      count_after_last++;
    if (after_lower_occluded[c * MAX_PIXELS + pixel])
      count_after_occluded++;
  endfunction

  function automatic void check_output();
    pixel_t p;
    logic [63:0] e;
    logic [41:0] exact;
    logic [41:0] blank;
    int c;
    int pair;
    int row;
    int spare;
    int latency;

    if (pending.size() == 0) begin
      fail($sformatf("output %s with no pixel outstanding", fields(out_data)));
      return;
    end
    p = pending.pop_front();
    taken++;
    back_to_back = previous_taken_cycle == cycle - 1 && previous_pixel.frame == p.frame &&
                   previous_pixel.pixel == p.pixel - 1 && previous_pixel.accept_cycle == p.accept_cycle - 1;
    previous_pixel = p;
    previous_taken_cycle = cycle;
    c = depth_frame_case[p.frame];
    e = expected(c, p.pixel);
    exact = e[41:0];
    blank = {e[41:26], 24'd0, e[1], 1'b1};

    if (out_sof !== (p.pixel == 0))
      fail($sformatf("out_sof is %b for %s", out_sof, where(p)));

    if (p.accept_cycle > last_ready_low && p.accept_cycle > last_out_ready_low + 64) begin
      latency = cycle - p.accept_cycle;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    end

    if (p.pixel == 0 && depth_frame_load[p.frame])
      epoch_clear_must[depth_frame_epoch[p.frame]] = $realtime + 2 * hclk_period;

    if (!depth_frame_valid[p.frame]) begin
      count_invalid++;
      note_late(p, 0, depth_frame_disabled[p.frame] ? NEVER_DISABLED : NEVER_INVALID);
      compare(p, {p.depth, 24'd0, 2'b01}, "configuration invalid");
      return;
    end
    if (depth_frame_open[p.frame]) begin
      if (e[51] && (p.evicted || may_have_evicted(p, e)))
        note_late(p, 2, 0);
      check_open(p, exact);
      return;
    end
    if (!e[51]) begin
      count_outside++;
      case (int'(pixel_kind[c * MAX_PIXELS + p.pixel]))
        DEPTH_ZERO: note_late(p, 0, NEVER_DEPTH_ZERO);
        DEPTH_NEAR: note_late(p, 0, NEVER_DEPTH_NEAR);
        default: note_late(p, 0, p.evicted ? NEVER_SIDE_EVICTED : NEVER_OUTSIDE);
      endcase
      compare(p, exact, "no color row needed");
      return;
    end

    pair = depth_frame_pair[p.frame];
    if (pair >= color_frames) begin
      fail($sformatf("output before its color frame started: %s, got %s", where(p), fields(out_data)));
      return;
    end
    row = color_frame_row[pair] + int'(e[50:42]);
    if (color_frame_case[pair] != c || int'(e[50:42]) + 1 >= color_frame_rows[pair])
      abandon($sformatf("stimulus: %s pairs with color frame %0d of another case or length", where(p), pair));

    if (p.evicted) begin
      count_evicted++;
      note_late(p, 1, 0);
      if (e[1])
        count_occluded_evicted++;
      count_corners(c, p.pixel);
      compare(p, blank, "row evicted before the accept");
      return;
    end
    if (row + 1 >= color_next_row || row_last_cycle[row + 1] < 0 || row_last_cycle[row + 1] >= appear_cycle - 1) begin
      fail($sformatf("output before color rows %0d and %0d were written: %s, got %s", row, row + 1,
                     where(p), fields(out_data)));
      return;
    end

    // Residency is decided at the issue, somewhere before the output appears,
    // so a row with more than three words to spare when it appears was
    // resident with that margin at the issue too.
    // An occluded pixel has no color either way, so COLOR_LATE alone tells
    // whether its row counted as evicted. Either value is taken where the
    // evicting word may have come before the issue. A pixel that is not
    // occluded shows the engine's decision in its output.
    spare = words_to_eviction(row, appear_next_row, appear_word);
    if (e[1]) begin
      if (spare > SPARE_WORDS)
        count_occluded_resident++;
      else
        count_occluded_band++;
      if (spare > SPARE_WORDS || !may_have_evicted(p, e))
        note_late(p, 0, NEVER_OCCLUDED);
      else
        note_late(p, 2, 0);
      count_corners(c, p.pixel);
      compare(p, blank, "occluded");
    end else if (spare > SPARE_WORDS) begin
      count_colored++;
      note_late(p, 0, NEVER_COLORED);
      count_corners(c, p.pixel);
      compare(p, exact, "rows resident");
    end else if (out_data === exact) begin
      count_band_colored++;
      note_late(p, 0, NEVER_COLORED);
    end else if (out_data === blank) begin
      count_band_blank++;
      note_late(p, 1, 0);
    end else begin
      fail($sformatf("row at the eviction edge (%0d words spare): %s, expected %s or %s, got %s", spare,
                     where(p), fields(exact), fields(blank), fields(out_data)));
    end
  endfunction

  // COLOR_LATE EVENTS
  // A load is certain at a start of frame when the commit was taken long
  // enough before it. It clears the bit before the frame's first pixel
  // leaves the issue point, so every read from two fabric cycles after that
  // pixel's output sees the clear. A later commit may load here or at the
  // next start of frame, and a fabric reset may cut a load short, so those
  // loads only may clear the bit.
  function automatic void note_start_of_frame(int f);
    depth_frame_load[f] = 1'b0;
    if (commit_written) begin
      new_epoch($realtime + hclk_period, NEVER);
      if (!commit_late && !depth_plan_open &&
          $realtime - commit_time > 10.0 * clk_period + 4.0 * hclk_period) begin
        depth_frame_load[f] = 1'b1;
        commit_written = 1'b0;
      end else if (commit_late || depth_plan_open) begin
        commit_written = 1'b0;
      end else begin
        commit_late = 1'b1;
      end
    end
    depth_frame_epoch[f] = late_epoch;
  endfunction

  // The upper row counts as evicted if the first word of the row that
  // replaces it was accepted before the issue, which comes at least
  // LATE_LEAD edges before the handshake.
  function automatic bit may_have_evicted(pixel_t p, logic [63:0] e);
    int pair;
    int replacing;
    pair = depth_frame_pair[p.frame];
    if (pair >= color_frames)
      return 1'b0;
    replacing = color_frame_row[pair] + int'(e[50:42]) + CACHE_ROWS;
    if (replacing >= color_next_row)
      return 1'b0;
    return row_first_cycle[replacing] < cycle - LATE_LEAD;
  endfunction

  // a pixel in flight that may already have set the bit
  function automatic bit late_candidate(pixel_t p);
    logic [63:0] e;
    int pair;
    if (!depth_frame_valid[p.frame] && !depth_frame_open[p.frame])
      return 1'b0;
    e = expected(depth_frame_case[p.frame], p.pixel);
    if (!e[51])
      return 1'b0;
    if (p.evicted)
      return 1'b1;
    pair = depth_frame_pair[p.frame];
    if (pair >= color_frames)
      return 1'b0;
    return color_next_row > color_frame_row[pair] + int'(e[50:42]) + CACHE_ROWS;
  endfunction

  // kind 1 sets the bit, 2 may set it, 0 never does
  function automatic void note_late(pixel_t p, int kind, int never_kind);
    int k;
    never_t entry;
    k = depth_frame_epoch[p.frame];
    if (kind == 0) begin
      entry.epoch = k;
      entry.seen = $realtime + 2 * hclk_period;
      entry.kind = never_kind;
      never_queue.push_back(entry);
      return;
    end
    if (p.accept_time + hclk_period < epoch_set_may[k])
      epoch_set_may[k] = p.accept_time + hclk_period;
    late_last_output = $realtime;
    if (kind == 1) begin
      count_late++;
      if ($realtime + 2 * hclk_period < epoch_set_must[k])
        epoch_set_must[k] = $realtime + 2 * hclk_period;
    end else begin
      count_late_band++;
    end
  endfunction

  // Value of the bit for a read whose data phase starts at data_start: 0, 1,
  // or 2 for either. from is the oldest epoch whose pixels the read judges,
  // -1 for none.
  function automatic int late_expect(realtime data_start, output int from);
    int sure_clear;
    int last_clear;
    bit must;
    bit may;
    if (fabric_rise_time >= 0.0 && data_start > fabric_rise_time &&
        data_start <= fabric_rise_time + hclk_period) begin
      from = -1;
      return 0;
    end
    sure_clear = 0;
    for (int k = late_epoch; k > 0; k--)
      if (data_start > epoch_clear_must[k]) begin
        sure_clear = k;
        break;
      end
    last_clear = sure_clear;
    for (int k = late_epoch; k > sure_clear; k--)
      if (data_start > epoch_clear_may[k]) begin
        last_clear = k;
        break;
      end
    must = 1'b0;
    may = 1'b0;
    for (int k = last_clear; k <= late_epoch; k++)
      if (data_start > epoch_set_must[k])
        must = 1'b1;
    for (int k = sure_clear; k <= late_epoch; k++)
      if (data_start > epoch_set_may[k])
        may = 1'b1;
    foreach (pending[i])
      if (depth_frame_epoch[pending[i].frame] >= sure_clear && data_start > pending[i].accept_time + hclk_period &&
          late_candidate(pending[i]))
        may = 1'b1;
    from = last_clear;
    if (must)
      return 1;
    return may ? 2 : 0;
  endfunction

  function automatic void check_late_read(realtime data_start, logic [31:0] value, string what);
    int want;
    int from;
    never_t entry;
    if (value[0] === 1'b0 && data_start > commit_time) begin
      commit_written = 1'b0;
      commit_late = 1'b0;
    end
    want = late_expect(data_start, from);
    late_reads++;
    if (want == 2)
      return;
    if (value[2] !== want[0]) begin
      fail($sformatf("AHB: STATUS reads %08h%s, COLOR_LATE expected %0d", value, what == "" ? "" : {" ", what},
                     want));
      return;
    end
    if (want == 1) begin
      late_reads_set++;
      return;
    end
    late_reads_clear++;
    while (from >= 0 && never_queue.size() > 0) begin
      entry = never_queue[0];
      if (entry.epoch >= from && entry.seen >= data_start)
        break;
      if (entry.epoch >= from)
        never_checked[entry.kind]++;
      void'(never_queue.pop_front());
    end
  endfunction

  // COLOR GATE
  // Row r can be written once the pixel that last needs row r - 12 has been
  // counted, shifted by the run's offset.
  function automatic bit gate_open(int row, int offset);
    int evicted_row;
    int count;
    evicted_row = row - CACHE_ROWS;
    if (evicted_row < epoch_first_row || need_last[evicted_row] < 0)
      return 1'b1;
    count = gate_taken ? taken : accepted;
    return count > need_last[evicted_row] + offset;
  endfunction

  function automatic void set_need(int c, int base, int pixels, int start, int rows);
    logic [63:0] e;
    int y;
    for (int r = 0; r < rows; r++)
      need_last[start + r] = -1;
    if (base < 0)
      return;
    for (int i = 0; i < pixels; i++) begin
      e = expected(c, i);
      y = int'(e[50:42]);
      if (e[51] && y + 1 < rows) begin
        need_last[start + y] = base + i;
        need_last[start + y + 1] = base + i;
      end
    end
  endfunction

  // STREAM DRIVERS
  // Every driver changes its inputs on the falling edge of clk.
  task automatic put_color(logic [31:0] data, bit sof);
    int previous;
    previous = color_accepts;
    color_in_valid = 1'b1;
    color_in_data = data;
    color_in_sof = sof;
    do
      @(negedge clk);
    while (color_accepts == previous && !abort_streams);
  endtask

  task automatic put_depth(logic [15:0] data, bit sof);
    int previous;
    previous = depth_accepts;
    depth_in_valid = 1'b1;
    depth_in_data = data;
    depth_in_sof = sof;
    do
      @(negedge clk);
    while (depth_accepts == previous && !abort_streams);
  endtask

  // Row r is held back by the gate from GATE_LEAD words before its start, so
  // that the color stream parks with more than three words to spare.
  task automatic pass_gate(int row);
    int offset;
    if (row <= gate_passed_row)
      return;
    if (gate_free_rows > 0) begin
      gate_free_rows--;
      gate_passed_row = row;
      return;
    end
    offset = gate_offset + (gate_jitter > 0 ? int'(draw(COLOR_STREAM) % gate_jitter) : 0);
    if (!gate_open(row, offset)) begin
      color_in_valid = 1'b0;
      color_waiting = 1'b1;
      while (!gate_open(row, offset) && !abort_streams)
        @(negedge clk);
      color_waiting = 1'b0;
    end
    gate_passed_row = row;
  endtask

  // depth_base is the sequence number of the paired depth frame's first pixel.
  // It is negative for a color frame that no depth frame uses.
  task automatic send_color_frame(int c, int rows, int depth_base, int depth_pixels, int row_gap,
                                  int permille);
    int start;
    color_busy = 1'b1;
    @(negedge clk);
    start = color_next_row;
    set_need(c, depth_base, depth_pixels, start, rows);
    color_plan_case = c;
    color_plan_rows = rows;
    for (int y = 0; y < rows && !abort_streams; y++) begin
      for (int w = 0; w < ROW_WORDS && !abort_streams; w++) begin
        if (w == 0)
          pass_gate(start + y);
        if (w == ROW_WORDS - GATE_LEAD)
          pass_gate(start + y + 1);
        while (permille < 1000 && !chance(COLOR_STREAM, permille) && !abort_streams) begin
          color_in_valid = 1'b0;
          @(negedge clk);
        end
        put_color(color_mem[c * MAX_COLOR_WORDS + y * ROW_WORDS + w], y == 0 && w == 0);
      end
      if (row_gap > 0) begin
        color_in_valid = 1'b0;
        repeat (row_gap) @(negedge clk);
      end
    end
    color_in_valid = 1'b0;
    color_in_sof = 1'b0;
    color_busy = 1'b0;
  endtask

  // beats without a start of frame
  task automatic send_color_junk(int beats);
    color_busy = 1'b1;
    for (int i = 0; i < beats && !abort_streams; i++)
      put_color(draw(COLOR_STREAM), 1'b0);
    color_in_valid = 1'b0;
    color_busy = 1'b0;
  endtask

  task automatic send_depth_frame(int c, int pixels, bit valid, int permille);
    depth_busy = 1'b1;
    depth_plan_case = c;
    depth_plan_valid = valid;
    for (int i = 0; i < pixels && !abort_streams; i++) begin
      while (permille < 1000 && !chance(DEPTH_STREAM, permille) && !abort_streams) begin
        depth_in_valid = 1'b0;
        @(negedge clk);
      end
      put_depth(depth_mem[c * MAX_PIXELS + i], i == 0);
    end
    depth_in_valid = 1'b0;
    depth_in_sof = 1'b0;
    depth_busy = 1'b0;
  endtask

  task automatic send_depth_junk(int beats);
    depth_busy = 1'b1;
    for (int i = 0; i < beats && !abort_streams; i++)
      put_depth(16'(draw(DEPTH_STREAM)), 1'b0);
    depth_in_valid = 1'b0;
    depth_busy = 1'b0;
  endtask

  always @(negedge clk) begin
    case (out_mode)
      0: out_ready = 1'b1;
      1: out_ready = chance(OUTPUT_STREAM, out_permille);
      default: out_ready = 1'b0;
    endcase
  end

  // AHB MASTER
  // Transfers are single and driven on the falling edge of hclk.
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                            logic [1:0] trans, output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    while (ahb_hready !== 1'b1)
      @(posedge hclk);
    access_time = $realtime;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'd0;
    @(posedge hclk);
    ahb_response(rdata, error);
  endtask

  // An OKAY response has no wait state. ERROR takes two cycles with
  // hreadyout low then high and hresp high in both.
  task automatic ahb_response(output logic [31:0] rdata, output bit error);
    rdata = ahb_hrdata;
    error = 1'b0;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp !== 1'b0)
        fail("AHB: hresp high without the first ERROR cycle");
    end else begin
      error = 1'b1;
      if (ahb_hresp !== 1'b1)
        fail("AHB: wait state on an OKAY transfer");
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail("AHB: second ERROR cycle missing");
    end
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, data, WORD, NONSEQ, rdata, error);
    if (error)
      fail($sformatf("AHB: write of %08h to %03h got ERROR", data, addr));
  endtask

  task automatic write_error(logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, data, size, NONSEQ, rdata, error);
    if (!error)
      fail($sformatf("AHB: write of %08h to %03h, size %0d, got OKAY instead of ERROR", data, addr,
                     size));
  endtask

  task automatic read_word(logic [11:0] addr, output logic [31:0] value);
    bit error;
    ahb_access(1'b0, addr, 32'd0, WORD, NONSEQ, value, error);
    if (error)
      fail($sformatf("AHB: read of %03h got ERROR", addr));
  endtask

  // STATUS bit 2 is judged against the COLOR_LATE model, and the rest of the
  // word against the value given.
  task automatic read_status(output logic [31:0] value, input string what);
    read_word(ADDR_STATUS, value);
    check_late_read(access_time, value, what);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] want);
    logic [31:0] value;
    logic [31:0] mask;
    mask = '1;
    if (addr == ADDR_STATUS) begin
      read_status(value, "");
      mask = ~STATUS_LATE;
    end else begin
      read_word(addr, value);
    end
    if ((value & mask) !== (want & mask))
      fail($sformatf("AHB: %03h reads %08h, expected %08h", addr, value, want & mask));
  endtask

  // A STATUS read where the model must be certain of COLOR_LATE, so that the
  // run shows it reached the case.
  task automatic expect_late(bit want, string what);
    logic [31:0] value;
    int sure;
    int from;
    read_word(ADDR_STATUS, value);
    sure = late_expect(access_time, from);
    check_late_read(access_time, value, what);
    if (sure != int'(want))
      fail($sformatf("run did not reach its case: COLOR_LATE certain to read %0d %s", want, what));
  endtask

  // read-back of a written value
  function automatic logic [31:0] reg_view(logic [11:0] addr, logic [31:0] data);
    if (addr == ADDR_CTRL)
      return data & 32'h1;
    if (addr >= ADDR_RAY0_X && addr < ADDR_CENTER_X)
      return data;
    if (addr == ADDR_CENTER_X || addr == ADDR_CENTER_Y)
      return data & 32'hF_FFFF;
    if (addr >= ADDR_K1 && addr <= ADDR_K3)
      return {{14{data[17]}}, data[17:0]};
    if (addr == ADDR_OCCLUSION)
      return data & 32'hFF1F;
    if (addr == ADDR_PAIRING)
      return data & 32'h1FF;
    return 32'd0;
  endfunction

  function automatic logic [31:0] id_value();
    return {ID_PART, 4'd0, ID_BASE_RELEASE, ID_METAL_REVISION, 4'(terms)};
  endfunction

  function automatic string id_field(string name, int msb, int lsb, logic [31:0] value, logic [31:0] want);
    logic [31:0] mask;
    mask = (32'd1 << (msb - lsb + 1)) - 32'd1;
    if (((value >> lsb) & mask) === ((want >> lsb) & mask))
      return "";
    return $sformatf(" %s [%0d:%0d] is %0h, expected %0h.", name, msb, lsb, (value >> lsb) & mask,
                     (want >> lsb) & mask);
  endfunction

  // ID field by field
  task automatic check_id(string when);
    logic [31:0] value;
    logic [31:0] want;
    string wrong;
    read_word(ADDR_ID, value);
    want = id_value();
    wrong = {id_field("part", 31, 16, value, want), id_field("reserved", 15, 12, value, want),
             id_field("base release", 11, 8, value, want), id_field("metal revision", 7, 4, value, want),
             id_field("radial terms", 3, 0, value, want)};
    if (wrong != "")
      fail($sformatf("AHB: ID reads %08h %s, expected %08h.%s", value, when, want, wrong));
  endtask

  function automatic bit is_config(logic [11:0] addr);
    return addr == ADDR_CTRL || (addr >= ADDR_RAY0_X && addr <= ADDR_PAIRING);
  endfunction

  task automatic program_case(int c);
    logic [63:0] entry;
    for (int i = 0; i < MAX_REGS; i++) begin
      entry = regs_mem[c * MAX_REGS + i];
      if (entry[63:32] == 32'hFFFF_FFFF)
        break;
      if (entry[43:32] != ADDR_COMMIT)
        write_ok(entry[43:32], entry[31:0]);
    end
  endtask

  task automatic check_case_registers(int c);
    logic [63:0] entry;
    for (int i = 0; i < MAX_REGS; i++) begin
      entry = regs_mem[c * MAX_REGS + i];
      if (entry[63:32] == 32'hFFFF_FFFF)
        break;
      if (is_config(entry[43:32]))
        read_expect(entry[43:32], reg_view(entry[43:32], entry[31:0]));
    end
  endtask

  task automatic check_reset_values();
    check_id("at reset");
    read_expect(ADDR_COMMIT, 32'd0);
    for (logic [11:0] a = ADDR_CTRL; a <= ADDR_PAIRING; a += 12'd4)
      if (is_config(a))
        read_expect(a, 32'd0);
  endtask

  task automatic commit();
    write_ok(ADDR_COMMIT, 32'd1);
    commit_written = 1'b1;
    commit_late = 1'b0;
    commit_time = $realtime;
  endtask

  task automatic wait_status(logic [31:0] want, int limit);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      read_status(value, "");
      if ((value & ~STATUS_LATE) === (want & ~STATUS_LATE))
        return;
    end
    fail($sformatf("STATUS reads %08h, expected %08h", value, want & ~STATUS_LATE));
  endtask

  // RUN HELPERS
  task automatic start_up();
    repeat (6) @(negedge clk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    wait_initialized();
  endtask

  task automatic wait_initialized();
    int limit;
    limit = cycle + INIT_LIMIT + 16;
    while (!initialized && cycle < limit)
      @(negedge clk);
    if (!initialized)
      abandon("streams never became ready after core reset");
  endtask

  // core reset between clock edges
  task automatic core_reset(int hold);
    abort_streams = 1'b1;
    @(negedge clk);
    wait (!color_busy && !depth_busy);
    abort_streams = 1'b0;
    color_in_valid = 1'b0;
    depth_in_valid = 1'b0;
    #(clk_period * (0.1 + 0.3 * real'(draw(RUN_STREAM) % 3)));
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // STATUS is read back to back in every fabric cycle from before rst_n falls
  // to four reads after it rises. The read whose data phase starts on the
  // first hclk edge after the rise must show the set invalid and COLOR_LATE
  // clear.
  task automatic core_reset_read(int hold);
    realtime start;
    realtime data_start;
    logic [31:0] value;
    logic [31:0] want;
    int after;
    start = $realtime;
    fork
      core_reset(hold);
      begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_STATUS;
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1'b0;
        ahb_hsize = WORD;
        @(posedge hclk);
        data_start = $realtime;
        after = 0;
        while (after < 4) begin
          if (core_rise_time > start && data_start > core_rise_time)
            after++;
          if (after == 4) begin
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = IDLE;
          end
          @(posedge hclk);
          value = ahb_hrdata;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail("AHB: STATUS read across a core reset not completed with OKAY");
          check_late_read(data_start, value, "across a core reset");
          if (after == 1) begin
            want = commit_written ? 32'h1 : 32'h0;
            if (value !== want)
              fail($sformatf("AHB: STATUS reads %08h in the first cycle after rst_n rises, expected %08h", value,
                             want));
            if (data_start - core_fall_time <= LATE_RESET_EDGES * hclk_period)
              abandon("stimulus: rst_n low for fewer than three fabric cycles");
          end
          data_start = $realtime;
        end
      end
    join
  endtask

  // hresetn alone, then STATUS in the first two cycles after it rises: bits 1
  // and 2 clear in the first, the core's values from the second.
  task automatic fabric_reset_read(logic [31:0] second_want);
    realtime first_start;
    realtime second_start;
    logic [31:0] first;
    logic [31:0] second;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_STATUS;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    @(posedge hclk);
    first_start = $realtime;
    @(posedge hclk);
    first = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("AHB: first STATUS read after hresetn not completed with OKAY");
    second_start = $realtime;
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    @(posedge hclk);
    second = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("AHB: second STATUS read after hresetn not completed with OKAY");
    if (first !== 32'h0)
      fail($sformatf("AHB: STATUS reads %08h in the first cycle after hresetn rises, expected 00000000", first));
    if (second !== second_want)
      fail($sformatf("AHB: STATUS reads %08h in the second cycle after hresetn rises, expected %08h", second,
                     second_want));
    check_late_read(first_start, first, "in the first cycle after hresetn rises");
    check_late_read(second_start, second, "in the second cycle after hresetn rises");
  endtask

  // The depth start of frame follows once the color frame holds the rows of
  // the first depth row, or as many as the pairing window allows.
  task automatic wait_color_lead(int c);
    int rows;
    int limit;
    rows = rows_needed(c, ROW_PIXELS);
    if (rows > case_pair_rows[c] - 4)
      rows = case_pair_rows[c] - 4;
    @(negedge clk);
    limit = cycle + 40000;
    while (color_busy && !color_waiting && (color_frames == 0 || color_next_row - color_frame_row[color_frames - 1] < rows) &&
           cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      abandon("color stream never reached its lead");
  endtask

  task automatic wait_depth_frames(int count);
    int limit;
    limit = cycle + 40000;
    while (depth_frames < count && cycle < limit)
      @(negedge clk);
    if (depth_frames < count)
      abandon($sformatf("depth frame %0d never started", count - 1));
  endtask

  task automatic wait_outputs(int count, int limit);
    int end_cycle;
    end_cycle = cycle + limit;
    while (taken < count && cycle < end_cycle)
      @(negedge clk);
    if (taken < count)
      fail($sformatf("%0d of %0d outputs after %0d cycles", taken, count, limit));
  endtask

  task automatic wait_quiet();
    repeat (200) @(negedge clk);
    if (pending.size() != 0)
      fail($sformatf("%0d accepted pixels never came out", pending.size()));
  endtask

  function automatic void require(bit condition, string what);
    if (!condition)
      fail($sformatf("run did not reach its case: %s", what));
  endfunction

  // A frame that loads a pending commit, with the pipeline empty. The input
  // must then pause for exactly LOAD_HOLD edges after the start of frame.
  task automatic send_load_frame(int c, int pixels, bit valid);
    int f;
    int hold;
    if (pending.size() != 0)
      abandon("stimulus: load frame sent with pixels in flight");
    repeat (16) @(negedge clk);
    f = depth_frames;
    send_depth_frame(c, pixels, valid, 1000);
    hold = depth_frame_second[f] - depth_frame_first[f] - 1;
    load_count++;
    if (hold != LOAD_HOLD)
      fail($sformatf("depth input paused %0d cycles after the start of frame of a load, expected %0d",
                     hold, LOAD_HOLD));
  endtask

  // Returns on a rising clk edge that follows a rising hclk edge by less than
  // half a core period, and by more than ALIGN_MARGIN from either bound. With
  // the stated 3:2 ratio every such start sees the two clocks meet in the same
  // order, and their slow drift moves no edge past another within a trial.
  task automatic align_clocks();
    realtime start;
    realtime gap;
    do begin
      @(posedge hclk);
      start = $realtime;
      @(posedge clk);
      gap = $realtime - start;
    end while (gap < ALIGN_MARGIN || gap > clk_period / 2.0 - ALIGN_MARGIN);
  endtask

  // STATUS TRAIN
  // STATUS is read back to back in every fabric cycle of the train, except that
  // one write is placed so that its data phase starts in cycle write_cycle (no
  // write when negative). train_seen[c] is the commit pending bit in data phase
  // cycle c, taken from STATUS or from the write's response, and -1 in the
  // second cycle of an ERROR response, which no transfer can observe.
  int train_seen[TRAIN_CYCLES];
  bit train_error = 1'b0;

  task automatic status_train(int write_cycle, logic [11:0] addr, logic [31:0] data);
    int c;
    int in_data;    // 0 none, 1 read, 2 write, 3 second ERROR cycle of the write
    int next_data;
    bit held;
    for (int i = 0; i < TRAIN_CYCLES; i++)
      train_seen[i] = -1;
    train_error = 1'b0;
    repeat (TRAIN_LEAD) @(negedge hclk);
    c = -1;
    in_data = 0;
    held = 1'b0;
    while (c < TRAIN_CYCLES || in_data != 0) begin
      if (!held) begin
        ahb_hsize = WORD;
        if (c + 1 < TRAIN_CYCLES) begin
          ahb_hsel = 1'b1;
          ahb_htrans = NONSEQ;
          ahb_hwrite = c + 1 == write_cycle;
          ahb_haddr = c + 1 == write_cycle ? addr : ADDR_STATUS;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = IDLE;
          ahb_hwrite = 1'b0;
        end
      end
      ahb_hwdata = in_data >= 2 ? data : 32'd0;
      @(posedge hclk);

      // response of the cycle that ends here
      next_data = 0;
      case (in_data)
        1: begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail("AHB: STATUS read in the train not completed with OKAY");
          if (c < TRAIN_CYCLES)
            train_seen[c] = ahb_hrdata[0] === 1'b1 ? 1 : 0;
        end
        2: begin
          if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
            train_seen[c] = 0;
          end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
            train_seen[c] = 1;
            train_error = 1'b1;
            next_data = 3;
          end else begin
            fail("AHB: write in the train got neither OKAY nor a first ERROR cycle");
          end
        end
        3: begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
            fail("AHB: second ERROR cycle missing in the train");
        end
        default: ;
      endcase
      held = ahb_hready !== 1'b1;
      if (!held && ahb_hsel && ahb_htrans == NONSEQ)
        next_data = ahb_hwrite ? 2 : 1;
      in_data = next_data;
      c++;
      @(negedge hclk);
    end
    ahb_hwdata = 32'd0;
  endtask

  // Cycles of the train at which the commit may have stopped being pending,
  // from first to last. Both are -1 when the readings fit no single fall.
  function automatic void pending_fall(output int first, output int last);
    bit fits;
    first = -1;
    last = -1;
    for (int e = 0; e <= TRAIN_CYCLES; e++) begin
      fits = 1'b1;
      for (int c = 0; c < TRAIN_CYCLES; c++)
        if (train_seen[c] >= 0 && train_seen[c] != (c < e ? 1 : 0))
          fits = 1'b0;
      if (fits) begin
        if (first < 0)
          first = e;
        last = e;
      end
    end
  endfunction

  // RUNS
  task automatic run_workload();
    int pixels;
    int rows;
    int span;
    int f;
    watchdog_cycles = 80000;
    load_case(WORKLOAD);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels = case_depth_rows[WORKLOAD] * ROW_PIXELS;
    rows = rows_needed(WORKLOAD, pixels);
    fork
      send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
    join_none
    wait_color_lead(WORKLOAD);
    f = depth_frames;
    send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
    wait_outputs(pixels, 2000);
    wait_quiet();
    wait_status(32'h2, 4);
    span = depth_frame_last[f] - depth_frame_first[f] + 1;
    $display("FIGURE throughput_permille %0d", 1000 * pixels / span);
    $display("FIGURE latency_cycles %0d", latency_max);
    require(latency_count > 0, "pixels without a stall");
    if (latency_max - 1 > 24 + 2 * terms)
      fail($sformatf("latency %0d cycles from accept to taken, limit %0d to the output register",
                     latency_max, 24 + 2 * terms));
  endtask

  task automatic run_backpressure();
    int pixels;
    int rows;
    int limit;
    load_case(WORKLOAD);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels = 16 * ROW_PIXELS;
    rows = rows_needed(WORKLOAD, pixels);
    gate_taken = 1'b0;
    fork
      send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
      begin
        wait_color_lead(WORKLOAD);
        send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
      end
    join_none

    // output held over two color rows
    limit = cycle + 30000;
    while (!(accepted >= 6000 && color_waiting) && cycle < limit)
      @(negedge clk);
    require(color_waiting, "color held at the row limit");
    gate_free_rows = 2;
    out_mode = 2;
    repeat (700) @(negedge clk);
    out_mode = 1;
    out_permille = 500;
    wait_outputs(pixels, 60000);
    wait_quiet();
    require(count_band_colored + count_band_blank > 0, "pixels whose rows were evicted in flight");
    read_expect(ADDR_STATUS, 32'h2);
  endtask

  task automatic run_lead_limit();
    int pixels;
    int rows;
    load_case(WORKLOAD);
    load_case(EDGES);
    load_case(POINT);
    make_low_depth_case();
    make_side_case(SIDE_RIGHT, 32'd639 * 256 + 32'd128, 32'd3 * 256 + 32'd128, 32'd0);
    make_side_case(SIDE_LEFT, 32'd0, 32'd128, -32'sd4096);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels = 16 * ROW_PIXELS;
    rows = rows_needed(WORKLOAD, pixels);
    gate_taken = 1'b0;
    gate_offset = -48;
    gate_jitter = 64;
    fork
      send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
    join_none
    wait_color_lead(WORKLOAD);
    send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
    wait_outputs(pixels, 4000);
    wait_quiet();
    require(count_evicted > 0, "pixels accepted after their row was evicted");
    require(count_band_colored + count_band_blank > 0, "pixels at the eviction edge");
    late_sequence();
  endtask

  // COLOR_LATE set by the evicted pixels, kept through writes to STATUS and a
  // pending commit, and cleared by the load. Then, with every row of the
  // next pixels evicted, frames that need no color must leave it clear, and
  // the same pixels enabled must set it.
  task automatic late_sequence();
    int rows;
    wait (!color_busy);
    expect_late(1'b1, "after pixels with a row evicted");
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h2);
    write_ok(ADDR_STATUS, 32'h0);
    expect_late(1'b1, "after a write of 0 to STATUS");

    // cleared by the load
    write_ok(ADDR_PAIRING, 32'd511);
    case_pair_rows[WORKLOAD] = 511;
    commit();
    read_expect(ADDR_STATUS, 32'h3);
    expect_late(1'b1, "with a commit pending");
    rows = rows_needed(WORKLOAD, TRIAL_PIXELS);
    send_color_frame(WORKLOAD, rows, -1, 0, 0, 1000);
    send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
    wait_outputs(accepted, 2000);
    wait_quiet();
    expect_late(1'b0, "after a load");
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_STATUS, STATUS_LATE);
    expect_late(1'b0, "after writes of ffffffff and 4 to STATUS");
    read_expect(ADDR_STATUS, 32'h2);

    // rows of the held color frame evicted
    send_color_junk((CACHE_ROWS + 2) * ROW_WORDS);

    // ENABLE clear
    write_ok(ADDR_CTRL, 32'd0);
    commit();
    depth_plan_disabled = 1'b1;
    send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b0);
    depth_plan_disabled = 1'b0;
    wait_outputs(accepted, 2000);
    wait_quiet();
    expect_late(1'b0, "after pixels with ENABLE clear");

    // depth 0, Z below 4096 and outside the image
    program_case(LOW_DEPTH);
    write_ok(ADDR_PAIRING, 32'd511);
    case_pair_rows[LOW_DEPTH] = 511;
    commit();
    send_load_frame(LOW_DEPTH, ROW_PIXELS, 1'b1);
    wait_outputs(accepted, 4000);
    wait_quiet();
    expect_late(1'b0, "after pixels of depth 0, of Z below 4096 and outside the image");

    // the same pixels enabled
    program_case(WORKLOAD);
    write_ok(ADDR_PAIRING, 32'd511);
    commit();
    send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
    wait_outputs(accepted, 2000);
    wait_quiet();
    expect_late(1'b1, "after enabled pixels on the evicted rows");
    read_expect(ADDR_STATUS, 32'h2);
    require(never_checked[NEVER_DISABLED] > 0, "pixels with ENABLE clear on evicted rows");
    require(never_checked[NEVER_DEPTH_ZERO] > 0, "pixels of depth 0 checked against COLOR_LATE");
    require(never_checked[NEVER_DEPTH_NEAR] > 0, "pixels of Z below 4096 checked against COLOR_LATE");
    require(never_checked[NEVER_OUTSIDE] > 0, "pixels outside the image checked against COLOR_LATE");

    // outside the image to the side, on evicted rows
    side_frame(SIDE_RIGHT, "right of");
    side_frame(SIDE_LEFT, "left of");
  endtask

  // A frame of a side case whose landing row is evicted. Its load clears
  // COLOR_LATE, which the first of these frames finds set, and no pixel of
  // the frame may set it again.
  task automatic side_frame(int c, string side);
    int counted;
    counted = never_checked[NEVER_SIDE_EVICTED];
    program_case(c);
    write_ok(ADDR_PAIRING, 32'd511);
    case_pair_rows[c] = 511;
    commit();
    read_expect(ADDR_STATUS, 32'h3);
    send_load_frame(c, case_depth_rows[c] * ROW_PIXELS, 1'b1);
    wait_outputs(accepted, 4000);
    wait_quiet();
    expect_late(1'b0, $sformatf("after pixels %s the image on evicted rows", side));
    read_expect(ADDR_STATUS, 32'h2);
    $display("outputs %s the image on evicted row %0d, shown not to set COLOR_LATE: %0d", side, case_side_row[c],
             never_checked[NEVER_SIDE_EVICTED] - counted);
    require(never_checked[NEVER_SIDE_EVICTED] > counted,
            $sformatf("pixels %s the image on evicted rows checked against COLOR_LATE", side));
  endtask

  task automatic run_frames();
    int pixels;
    int rows;
    int base;
    int limit;
    int start;
    int beats;
    int lost;
    string gaps;
    load_case(WORKLOAD);
    load_case(POINT);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels = 12 * ROW_PIXELS;
    rows = rows_needed(WORKLOAD, pixels);

    // two short frames back to back
    fork
      begin
        send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
        repeat (8) @(negedge clk);
        send_color_frame(WORKLOAD, rows, pixels, pixels, 0, 1000);
      end
      begin
        wait_color_lead(WORKLOAD);
        send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
        send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
      end
    join
    wait_outputs(2 * pixels, 4000);
    wait_quiet();
    require(depth_frame_pair[1] == 1, "second depth frame paired with the second color frame");
    require(color_frame_cycle[1] < depth_frame_last[0] - 4 * ROW_PIXELS,
            "color frame starting while the depth frame has rows to go");

    // core reset between the two starts of frame
    fork
      send_color_frame(WORKLOAD, rows, -1, 0, 0, 1000);
    join_none
    start = color_next_row;
    limit = cycle + 4000;
    while (color_next_row < start + 3 && cycle < limit)
      @(negedge clk);
    core_reset(10);
    fork
      send_color_junk(1200);
    join_none
    wait_initialized();
    wait_status(32'h0, 8);
    commit();
    wait (!color_busy);
    @(negedge clk);
    send_depth_junk(5);
    base = accepted;
    fork
      send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
      begin
        repeat (300) @(negedge clk);
        send_color_frame(WORKLOAD, rows, base, pixels, 0, 1000);
      end
    join
    wait_outputs(base + pixels, 4000);
    wait_quiet();
    wait_status(32'h2, 4);
    require(depth_dropped == 5, "depth beats before the first start of frame dropped");
    require(depth_frame_pair[2] == 3, "depth frame after the reset paired with the next color frame");

    // frames of whole rows back to back
    // Every pixel of the point case needs color rows 3 and 4, so one color
    // frame of five rows stays resident under all six frames. The set is
    // loaded first by a frame of two rows, so that no load holds the input.
    program_case(POINT);
    commit();
    send_color_frame(POINT, rows_needed(POINT, 3 * ROW_PIXELS), -1, 0, 0, 1000);
    send_load_frame(POINT, 2 * ROW_PIXELS, 1'b1);
    wait_outputs(accepted, 4000);
    wait_quiet();
    wait_status(32'h2, 4);
    base = depth_frames;
    beats = 0;
    for (int i = 0; i < 6; i++) begin
      send_depth_frame(POINT, (i % 3 + 1) * ROW_PIXELS, 1'b1, 1000);
      beats += (i % 3 + 1) * ROW_PIXELS;
    end
    wait_outputs(accepted, 4000);
    wait_quiet();
    wait_status(32'h2, 4);

    // one beat taken on every edge
    // Each frame is charged with the edges from the last beat before it to
    // its own last beat, less its beats.
    lost = depth_frame_last[base + 5] - depth_frame_first[base] + 1 - beats;
    gaps = "";
    start = depth_frame_first[base] - 1;
    for (int f = base; f < base + 6; f++) begin
      gaps = {gaps, $sformatf(" %0d", depth_frame_last[f] - start - ((f - base) % 3 + 1) * ROW_PIXELS)};
      start = depth_frame_last[f];
      require(depth_frame_pair[f] == color_frames - 1, "frame of whole rows paired with the point color frame");
    end
    $display("frames of 1, 2, 3, 1, 2 and 3 whole rows back to back: %0d beats over %0d edges, edges lost in each frame:%s",
             beats, beats + lost, gaps);
    if (lost != 0)
      fail($sformatf("depth input lost %0d edges over frames of whole rows back to back, by frame:%s", lost, gaps));
  endtask

  task automatic run_core_reset();
    int pixels;
    int rows;
    int base;
    int limit;
    load_case(WORKLOAD);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels = 8 * ROW_PIXELS;
    rows = rows_needed(WORKLOAD, pixels);

    // frame A, cut by a core reset
    // The color gate runs 400 pixels early, so that pixels meet evicted rows
    // and COLOR_LATE is set when the reset falls.
    gate_taken = 1'b0;
    gate_offset = -400;
    fork
      send_color_frame(WORKLOAD, rows_needed(WORKLOAD, 2 * pixels), 0, 2 * pixels, 0, 1000);
      begin
        wait_color_lead(WORKLOAD);
        send_depth_frame(WORKLOAD, 2 * pixels, 1'b1, 1000);
      end
    join_none
    limit = cycle + 20000;
    while ((accepted < 2500 || count_late == 0) && cycle < limit)
      @(negedge clk);
    repeat (4) @(negedge hclk);
    expect_late(1'b1, "before a core reset");

    // frame B waiting through the reset
    core_reset_read(16);
    gate_taken = 1'b1;
    gate_offset = 0;
    fork
      send_depth_frame(WORKLOAD, 4 * ROW_PIXELS, 1'b0, 1000);
      send_color_junk(400);
    join_none
    base = accepted;
    wait_initialized();
    @(negedge clk);
    if (color_first_accept != init_cycle)
      fail($sformatf("first color beat taken at cycle %0d, stream ready at %0d", color_first_accept,
                     init_cycle));
    $display("ready %0d cycles after core reset, first depth beat %0d cycles later",
             init_cycle - release_cycle, depth_first_accept - init_cycle);
    wait_outputs(base + 4 * ROW_PIXELS, 6000);
    wait_quiet();
    wait_status(32'h0, 8);
    expect_late(1'b0, "after a core reset");
    check_case_registers(WORKLOAD);
    check_id("after a core reset");

    // unconfigured pixels on evicted rows
    send_color_frame(WORKLOAD, rows_needed(WORKLOAD, ROW_PIXELS) + CACHE_ROWS + 1, -1, 0, 0, 1000);
    base = accepted;
    send_depth_frame(WORKLOAD, ROW_PIXELS, 1'b0, 1000);
    wait_outputs(base + ROW_PIXELS, 2000);
    wait_quiet();
    expect_late(1'b0, "after unconfigured pixels on evicted rows");
    require(never_checked[NEVER_INVALID] > 0, "unconfigured pixels checked against COLOR_LATE");

    // frame C after a new commit
    commit();
    read_expect(ADDR_STATUS, 32'h1);
    base = accepted;
    fork
      send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
      begin
        repeat (100) @(negedge clk);
        send_color_frame(WORKLOAD, rows, base, pixels, 0, 1000);
      end
    join_none
    limit = cycle + 20000;
    while (accepted < base + 1500 && cycle < limit)
      @(negedge clk);
    wait_status(32'h2, 8);

    // color frame D waiting through a second reset
    core_reset_read(8);
    base = accepted;
    fork
      send_color_frame(WORKLOAD, rows, base, 4 * ROW_PIXELS, 0, 1000);
    join_none
    commit();
    wait_initialized();
    repeat (40) @(negedge clk);
    if (color_first_accept != init_cycle)
      fail($sformatf("color start of frame taken at cycle %0d, stream ready at %0d", color_first_accept,
                     init_cycle));
    send_depth_frame(WORKLOAD, 4 * ROW_PIXELS, 1'b1, 1000);
    wait_outputs(base + 4 * ROW_PIXELS, 4000);
    wait_quiet();
    wait_status(32'h2, 8);
  endtask

  // A COMMIT in the cycle that hresetn rises, then STATUS read again and
  // again. No depth start of frame comes in that time, so every read must
  // show the commit pending.
  task automatic commit_after_reset(output int lost_read);
    logic [31:0] value;
    bit error;
    lost_read = 0;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_COMMIT;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = WORD;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd1;
    @(posedge hclk);
    ahb_response(value, error);
    #1;
    ahb_hwdata = 32'd0;
    if (error)
      fail("AHB: COMMIT as the first transfer after hresetn got ERROR");
    commit_written = 1'b1;
    commit_late = 1'b0;
    commit_time = $realtime;
    for (int i = 1; i <= PENDING_READS; i++) begin
      read_status(value, "after a COMMIT taken right after hresetn");
      if (value[0] !== 1'b1) begin
        fail($sformatf("AHB: STATUS reads %08h in read %0d after a COMMIT taken right after hresetn, with no start of frame since",
                       value, i));
        lost_read = i;
        break;
      end
    end
  endtask

  // The set of a case written back to back from the cycle that hresetn rises,
  // CTRL first and then 0x010 to 0x058, each address phase in the data phase
  // of the write before. After an ERROR the next address is driven again.
  task automatic write_set_after_reset(int c, output int refused);
    logic [11:0] addr[$];
    int next;
    int current;   // write in its data phase, -1 for none
    refused = 0;
    addr.push_back(ADDR_CTRL);
    for (logic [11:0] a = ADDR_RAY0_X; a <= ADDR_PAIRING; a += 12'd4)
      addr.push_back(a);
    next = 0;
    current = -1;
    ahb_hsize = WORD;
    while (next < addr.size() || current >= 0) begin
      if (next < addr.size()) begin
        ahb_hsel = 1'b1;
        ahb_haddr = addr[next];
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1'b1;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = current >= 0 ? case_register(c, addr[current]) : 32'd0;
      @(posedge hclk);
      if (current >= 0 && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("AHB: write %0d after hresetn, of %08h to %03h, got ERROR", current + 1,
                       case_register(c, addr[current]), addr[current]));
        refused++;
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        @(posedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail("AHB: second ERROR cycle missing");
        current = -1;
      end else begin
        if (current >= 0 && ahb_hresp !== 1'b0)
          fail("AHB: hresp high without the first ERROR cycle");
        current = next < addr.size() ? next : -1;
        if (next < addr.size())
          next++;
      end
      #1;
    end
    ahb_hwdata = 32'd0;
  endtask

  // A fabric reset low on exactly one hclk edge, falling RESET_STEP apart
  // across a load. The load lies within the first LOAD_HOLD edges after the
  // start of frame, and its commit ends at most 10 core and 10 fabric cycles
  // later, so the sweep runs that long. The frame under the reset is judged
  // as a whole, but what follows the release must be the same at every offset.
  // In the sweep of writes each trial commits the set it wrote, which the next
  // trial loads. The set is committed with ENABLE clear, because an enabled
  // frame after a cut row can wait up to 640 cycles for the occlusion store.
  task automatic one_edge_sweep(bit commit_first);
    realtime latest;
    realtime offset;
    logic [31:0] value;
    string name;
    string note;
    int errors_before;
    int f;
    int lost_read;
    int refused;
    int trials;
    int wrong;
    int colored;
    name = commit_first ? "COMMIT first" : "set written first";
    latest = (LOAD_HOLD + 10) * clk_period + 10 * hclk_period;
    trials = 0;
    wrong = 0;
    colored = 0;
    for (offset = RESET_STEP / 2.0; offset < latest; offset += RESET_STEP) begin
      watchdog_cycles = cycle + 20000;
      errors_before = errors;
      if (commit_first || trials == 0) begin
        program_case(WORKLOAD);
        commit();
      end
      repeat (16) @(negedge clk);
      f = depth_frames;
      depth_plan_open = 1'b1;
      fork
        send_depth_frame(WORKLOAD, TRIAL_PIXELS, 1'b1, 1000);
        begin
          wait (depth_frames > f);
          #(offset);
          hresetn = 1'b0;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
          if (commit_first)
            commit_after_reset(lost_read);
          else
            write_set_after_reset(WORKLOAD, refused);
        end
      join
      depth_plan_open = 1'b0;
      wait_outputs(accepted, 2000);
      if (open_colored[f])
        colored++;

      if (commit_first) begin
        // ENABLE clear loaded at the next frame
        depth_plan_disabled = 1'b1;
        send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b0);
        depth_plan_disabled = 1'b0;
        wait_outputs(accepted, 2000);
        read_status(value, "after the load");
        if ((value & ~STATUS_LATE) !== 32'h2)
          fail($sformatf("AHB: STATUS reads %08h after the load, expected 00000002", value));
        note = $sformatf("%s, next start of frame held %0d edges, STATUS then %08h",
                         lost_read > 0 ? $sformatf("commit no longer pending in read %0d", lost_read) :
                         "commit kept pending", depth_frame_second[depth_frames - 1] -
                         depth_frame_first[depth_frames - 1] - 1, value);
      end else begin
        // set read back and committed
        check_case_registers(WORKLOAD);
        read_status(value, "after writes that followed hresetn");
        if (value[0] !== 1'b0)
          fail($sformatf("AHB: STATUS reads %08h after writes that followed hresetn, with nothing committed since",
                         value));
        note = $sformatf("writes refused: %0d, STATUS then %08h", refused, value);
        write_ok(ADDR_CTRL, 32'd0);
        commit();
        read_status(value, "with a commit pending");
        if (value[0] !== 1'b1)
          fail($sformatf("AHB: STATUS reads %08h after a COMMIT, expected the commit pending", value));
      end
      trials++;
      if (errors > errors_before) begin
        wrong++;
        $display("one-edge fabric reset %0.2f ns after the start of frame, %s: wrong, %s", offset, name, note);
      end
    end
    $display("one-edge fabric resets, %s: %0d offsets from %0.2f to %0.2f ns after the start of frame, %0d wrong",
             name, trials, RESET_STEP / 2.0, offset - RESET_STEP, wrong);

    // last set loaded, then enabled
    if (commit_first) begin
      $display("frames under a one-edge fabric reset that took the set loaded at them: %0d", colored);
      require(colored > 0 && colored < trials, "one-edge fabric resets both before the load and after it");
    end else begin
      depth_plan_disabled = 1'b1;
      send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b0);
      depth_plan_disabled = 1'b0;
      wait_outputs(accepted, 2000);
      read_expect(ADDR_STATUS, 32'h2);
      write_ok(ADDR_CTRL, 32'd1);
      commit();
      send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
      wait_outputs(accepted, 2000);
      read_expect(ADDR_STATUS, 32'h2);
    end
  endtask

  task automatic run_fabric_reset();
    int pixels;
    int rows;
    int limit;
    int f;
    int invalid_trials = 0;
    realtime first_fall;
    int late_start;
    string outcome;
    logic [31:0] value;
    bit error;
    load_case(WORKLOAD);
    load_case(SECOND);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels = 16 * ROW_PIXELS;
    rows = rows_needed(WORKLOAD, pixels);

    // The color gate runs 400 pixels early until a pixel has met an evicted
    // row, so that COLOR_LATE is set and no pixel sets it 1,000 pixels later.
    gate_taken = 1'b0;
    gate_offset = -400;
    fork
      begin
        send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
        send_color_frame(WORKLOAD, rows_needed(WORKLOAD, 8 * ROW_PIXELS), pixels, 8 * ROW_PIXELS, 0, 1000);
      end
      begin
        wait_color_lead(WORKLOAD);
        send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
        send_depth_frame(WORKLOAD, 8 * ROW_PIXELS, 1'b1, 1000);
      end
    join_none

    // second set pending at the fabric reset
    wait_depth_frames(1);
    wait_status(32'h2, 20);
    limit = cycle + 20000;
    while (count_late == 0 && cycle < limit)
      @(negedge clk);
    gate_taken = 1'b1;
    gate_offset = 0;
    late_start = accepted;
    while (accepted < late_start + 1000 && cycle < limit)
      @(negedge clk);
    program_case(SECOND);
    commit();
    read_expect(ADDR_STATUS, 32'h3);
    expect_late(1'b1, "before a fabric reset");
    @(negedge hclk);
    hresetn = 1'b0;
    first_fall = $realtime;
    repeat (4) @(posedge hclk);

    // write and read-back right after hresetn
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CENTER_X;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = WORD;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h000A_BCDE;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("AHB: first write after hresetn not completed with OKAY");
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = 32'd0;
    @(posedge hclk);
    ahb_response(value, error);
    if (error || value !== 32'h000A_BCDE)
      fail($sformatf("AHB: read-back after hresetn gave %08h, error %b", value, error));

    // reset values, commit cancelled
    check_id("after a fabric reset");
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_RAY0_X, 32'd0);
    read_expect(ADDR_K1, 32'd0);
    read_expect(ADDR_PAIRING, 32'd0);
    write_ok(ADDR_CENTER_X, 32'd0);
    check_reset_values();
    read_expect(ADDR_STATUS, 32'h2);
    expect_late(1'b1, "after a fabric reset");

    // COLOR_LATE kept through a second fabric reset
    fabric_reset_read(32'h2 | STATUS_LATE);
    require(accepted < pixels, "fabric reset with the depth frame in flight");
    check_id("after a second fabric reset");

    wait_outputs(pixels + 8 * ROW_PIXELS, 40000);
    wait_quiet();
    require(late_last_output >= 0.0 && late_last_output < first_fall,
            "COLOR_LATE set only by pixels that left before the first fabric reset");
    expect_late(1'b1, "after two fabric resets");

    // new commit after the reset
    program_case(WORKLOAD);
    commit();
    read_expect(ADDR_STATUS, 32'h3);
    check_case_registers(WORKLOAD);

    // fabric reset k cycles after a loading start of frame
    wait (!color_busy);
    send_color_frame(WORKLOAD, rows_needed(WORKLOAD, TRIAL_PIXELS), -1, 0, 0, 1000);
    for (int k = 0; k <= 12; k++) begin
      if (k > 0) begin
        program_case(WORKLOAD);
        commit();
      end
      send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
      wait_outputs(accepted, 2000);
      wait_quiet();
      read_expect(ADDR_STATUS, 32'h2);

      // new set with ENABLE clear
      program_case(WORKLOAD);
      write_ok(ADDR_CTRL, 32'd0);
      commit();
      read_expect(ADDR_STATUS, 32'h3);
      repeat (16) @(negedge clk);
      f = depth_frames;
      depth_plan_open = 1'b1;
      fork
        send_depth_frame(WORKLOAD, TRIAL_PIXELS, 1'b1, 1000);
        begin
          wait (depth_frames > f);
          repeat (k) @(posedge clk);
          @(negedge clk);
          hresetn = 1'b0;
          repeat (3) @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      depth_plan_open = 1'b0;
      wait_outputs(accepted, 2000);
      wait_quiet();
      read_status(value, "after a fabric reset in a load");
      value &= ~STATUS_LATE;
      if (open_colored[f] && value === 32'h2) begin
        outcome = "old set";
      end else if (open_blank[f] && value === 32'h2) begin
        outcome = "new set";
      end else if (open_blank[f] && value === 32'h0) begin
        outcome = "set invalid";
        invalid_trials++;
      end else begin
        outcome = "none";
        fail($sformatf("fabric reset %0d cycles after the start of frame: STATUS %08h, outputs %s", k, value,
                       open_colored[f] ? "colored" : open_blank[f] ? "unconfigured" : "mixed"));
      end
      $display("fabric reset %0d cycles after the start of frame: %s", k, outcome);
    end
    require(invalid_trials > 0, "fabric reset inside a load");

    // one-edge fabric resets across a load
    one_edge_sweep(1'b1);
    one_edge_sweep(1'b0);
  endtask

  task automatic run_commit();
    int pixels_a;
    int pixels_b;
    int limit;
    load_case(WORKLOAD);
    load_case(SECOND);
    start_up();
    program_case(WORKLOAD);
    commit();
    pixels_a = 16 * ROW_PIXELS;
    pixels_b = case_depth_rows[SECOND] * ROW_PIXELS;
    fork
      begin
        send_color_frame(WORKLOAD, rows_needed(WORKLOAD, pixels_a), 0, pixels_a, 0, 1000);
        repeat (8) @(negedge clk);
        send_color_frame(SECOND, rows_needed(SECOND, pixels_b), pixels_a, pixels_b, 0, 1000);
      end
      begin
        wait_color_lead(WORKLOAD);
        send_depth_frame(WORKLOAD, pixels_a, 1'b1, 1000);
        send_depth_frame(SECOND, pixels_b, 1'b1, 1000);
      end
    join_none

    // second set committed during frame A
    wait_depth_frames(1);
    wait_status(32'h2, 20);
    limit = cycle + 20000;
    while (accepted < 3000 && cycle < limit)
      @(negedge clk);
    program_case(SECOND);
    commit();
    write_error(ADDR_RAY0_X, 32'h1234_5678, WORD);
    write_error(ADDR_PAIRING, 32'h0000_0001, WORD);
    write_error(ADDR_CTRL, 32'd0, WORD);
    write_error(ADDR_COMMIT, 32'd1, WORD);
    write_ok(12'h100, 32'hFFFF_FFFF);
    read_expect(12'h100, 32'd0);
    read_expect(ADDR_STATUS, 32'h3);
    check_case_registers(SECOND);
    if (depth_frames > 1)
      fail("frame B started before the commit was pending");

    // load at frame B
    wait_depth_frames(2);
    wait_status(32'h2, 20);
    check_case_registers(SECOND);
    wait_outputs(pixels_a + pixels_b, 40000);
    wait_quiet();

    // loads with the pipeline empty
    wait (!color_busy);
    send_color_frame(WORKLOAD, rows_needed(WORKLOAD, TRIAL_PIXELS), -1, 0, 0, 1000);
    program_case(WORKLOAD);
    for (int i = 0; i < 4; i++) begin
      commit();
      read_expect(ADDR_STATUS, 32'h3);
      send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
      wait_outputs(accepted, 2000);
      wait_quiet();
      read_expect(ADDR_STATUS, 32'h2);
    end
    require(load_count == 4, "loads with the pipeline empty");
  endtask

  task automatic run_random();
    int pixels;
    load_case(SECOND);
    start_up();
    program_case(SECOND);
    commit();
    pixels = case_depth_rows[SECOND] * ROW_PIXELS;
    out_mode = 1;
    out_permille = 600;
    repeat (16) @(negedge clk);
    fork
      send_color_frame(SECOND, rows_needed(SECOND, pixels), 0, pixels, 0, 300);
      send_depth_frame(SECOND, pixels, 1'b1, 700);
    join
    wait_outputs(pixels, 4000);
    wait_quiet();
    require(stall_edges > 100, "depth stalls while valid");
    $display("depth stalled on %0d edges", stall_edges);
    expect_late(1'b0, "after pixels that waited for their rows");
  endtask

  task automatic run_case(int c);
    int pixels;
    load_case(c);
    watchdog_cycles = 40000 + 2 * ROW_PIXELS * case_depth_rows[c] + ROW_WORDS * case_color_rows[c];
    start_up();
    program_case(c);
    commit();
    pixels = case_depth_rows[c] * ROW_PIXELS;
    fork
      send_color_frame(c, rows_needed(c, pixels), 0, pixels, 0, 1000);
    join_none
    wait_color_lead(c);
    send_depth_frame(c, pixels, 1'b1, 1000);
    wait_outputs(pixels, 4000);
    wait_quiet();
    wait_status(32'h2, 4);
  endtask

  task automatic run_occlusion();
    int pixels;
    int base;
    int middle;
    int lowest;
    int extra_rows;
    int frames;
    load_case(POINT);
    run_case(OCCLUSION);
    pixels = case_depth_rows[OCCLUSION] * ROW_PIXELS;
    wait (!color_busy);

    // depth rows cut short by a start of frame
    // A wide pairing window keeps every later frame on the color frame
    // already held, whose rows stay resident.
    write_ok(ADDR_PAIRING, 32'd511);
    case_pair_rows[OCCLUSION] = 511;
    commit();
    read_expect(ADDR_STATUS, 32'h3);
    base = depth_frames;
    send_load_frame(OCCLUSION, CUT_EVEN, 1'b1);
    send_depth_frame(OCCLUSION, pixels, 1'b1, 1000);
    send_depth_frame(OCCLUSION, CUT_ODD, 1'b1, 1000);
    send_depth_frame(OCCLUSION, pixels, 1'b1, 1000);
    wait_outputs(accepted, 4000);
    wait_quiet();
    wait_status(32'h2, 4);

    // occluded pixels with a row evicted
    // More rows of the held color frame evict the rows of the first half of
    // the case, and the whole case then runs again. The last of these rows
    // gets one word only, so that the first row left resident keeps a whole
    // row of words to spare.
    wait (!color_busy);
    middle = ROW_PIXELS * (case_depth_rows[OCCLUSION] / 2);
    lowest = MAX_COLOR_ROWS;
    for (int i = middle; i < middle + ROW_PIXELS; i++)
      if (expected(OCCLUSION, i) [51] && int'(expected(OCCLUSION, i) [50:42]) < lowest)
        lowest = int'(expected(OCCLUSION, i) [50:42]);
    extra_rows = lowest + CACHE_ROWS - (color_next_row - color_frame_row[0]);
    if (extra_rows < 2 || color_word != 0)
      abandon($sformatf("stimulus: %0d color rows to evict row %0d", extra_rows, lowest - 1));
    send_color_junk((extra_rows - 1) * ROW_WORDS + 1);
    send_depth_frame(OCCLUSION, pixels, 1'b1, 1000);
    wait_outputs(accepted, 4000);
    wait_quiet();
    wait_status(32'h2, 4);
    for (int f = base; f < depth_frames; f++)
      require(depth_frame_pair[f] == 0, "frames after a cut paired with the held color frame");

    // every pixel on one point
    // The depth rows run back to back, so the last pixel of a row and the
    // first of the next reach the store on consecutive edges.
    program_case(POINT);
    commit();
    read_expect(ADDR_STATUS, 32'h3);
    pixels = case_depth_rows[POINT] * ROW_PIXELS;
    watchdog_cycles = cycle + 20000 + 2 * pixels + ROW_WORDS * case_color_rows[POINT];
    frames = color_frames;
    fork
      send_color_frame(POINT, rows_needed(POINT, pixels), accepted, pixels, 0, 1000);
    join_none
    wait (color_frames > frames);
    wait_color_lead(POINT);
    base = depth_frames;
    send_load_frame(POINT, pixels, 1'b1);
    wait_outputs(accepted, 4000);
    wait_quiet();
    wait_status(32'h2, 4);
    require(depth_frame_pair[base] == frames, "frame on one point paired with its color frame");

    $display("first pixels of a row behind an earlier row: %0d, pixels occluded by the pixel just before: %0d",
             count_first_behind, count_forward);
    $display("first pixels of a row right after a nearer last pixel: %0d, occluded pixels after a lower occluded pixel: %0d",
             count_after_last, count_after_occluded);
    require(count_occluded_resident > 0, "occluded pixels with both rows resident");
    require(never_checked[NEVER_OCCLUDED] > 0, "occluded pixels with rows resident checked against COLOR_LATE");
    require(count_occluded_evicted > 0, "occluded pixels with a row evicted");
    require(count_first_behind > 0, "first pixels of a row behind an earlier row");
    require(count_forward > 0, "pixels occluded by the pixel just before on their column");
    require(count_after_last > 0, "first pixels of a row right after a nearer last pixel on their column");
    require(count_after_occluded > 0, "occluded pixels after a lower occluded pixel on their column");
  endtask

  // A write refused by a pending commit, placed so that the commit ends on the
  // edge before, between or after the two cycles of its ERROR response. The
  // first trial only reads STATUS, to find the cycle of the train in which the
  // commit ends. The second ERROR cycle hides that cycle from the bus, so the
  // later trials start at the same clock phase and must agree with the first
  // wherever they can see it.
  task automatic commit_end_trials();
    int fall = -1;
    int first;
    int last;
    int write_cycle;
    logic [31:0] kept;
    logic [31:0] data;
    logic [31:0] value;
    string place;
    string response;
    program_case(WORKLOAD);
    write_ok(ADDR_CTRL, 32'd0);
    read_word(ADDR_RAY0_X, kept);
    for (int trial = 0; trial < 4; trial++) begin
      write_cycle = trial == 0 ? -1 : fall - 3 + trial;
      data = kept ^ (32'h0101_0000 << trial);
      commit();
      repeat (16) @(negedge clk);
      align_clocks();
      depth_plan_disabled = 1'b1;
      fork
        send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b0);
        status_train(write_cycle, ADDR_RAY0_X, data);
      join
      depth_plan_disabled = 1'b0;
      wait_outputs(accepted, 2000);
      wait_quiet();
      pending_fall(first, last);
      if (trial == 0) begin
        if (first != last || first < 2 || first >= TRAIN_CYCLES)
          abandon($sformatf("STATUS train shows no single end of the commit (cycles %0d to %0d)", first, last));
        fall = first;
        $display("commit ends in cycle %0d of the STATUS train", fall);
        continue;
      end
      if (fall < first || fall > last)
        abandon($sformatf("stimulus: the commit ended in cycles %0d to %0d of trial %0d, in cycle %0d at first",
                          first, last, trial, fall));

      // ERROR while pending in the first cycle, and no change with ERROR
      if (write_cycle == fall)
        place = "as its data phase starts";
      else if (write_cycle == fall - 1)
        place = "between its two ERROR cycles";
      else
        place = "as its ERROR response ends";
      response = train_error ? "ERROR" : "OKAY";
      if (train_error != (write_cycle < fall))
        fail($sformatf("AHB: write with the commit ending %s got %s", place, response));
      read_word(ADDR_RAY0_X, value);
      if (train_error && value !== kept)
        fail($sformatf("AHB: write refused with ERROR, commit ending %s, changed RAY0_X to %08h", place, value));
      if (!train_error && value !== data)
        fail($sformatf("AHB: write taken with OKAY, commit ending %s, left RAY0_X at %08h", place, value));
      $display("write with the commit ending %s: %s", place, response);
      write_ok(ADDR_RAY0_X, kept);
      read_expect(ADDR_STATUS, 32'h2);
    end
  endtask

  // A depth start of frame paired on each edge around a color row boundary.
  // The pairing edge lies between PAIR_EARLIEST edges after the accept and the
  // edge before the output, which appears within the latency limit. The accept
  // is swept far enough that, for any pairing delay in those bounds, some
  // trials pair from two edges before to two edges after the first word of the
  // frame's last row. Every frame must pair with its own color frame and finish
  // once that row is written, with no further color.
  task automatic pair_edge_trials();
    int rows;
    int lead;
    int earliest;
    int latest;
    int f;
    int start;
    int boundary;
    program_case(EDGES);
    commit();
    send_load_frame(EDGES, TRIAL_PIXELS, 1'b1);
    wait_outputs(accepted, 2000);
    wait_quiet();
    read_expect(ADDR_STATUS, 32'h2);
    rows = rows_needed(EDGES, ROW_PIXELS);
    earliest = PAIR_EARLIEST - 2;
    latest = 22 + 2 * terms - 1 + 2;
    for (lead = earliest; lead <= latest; lead++) begin
      $display("start of frame %0d edges before the first word of color row %0d", lead, rows - 1);
      watchdog_cycles = cycle + 4 * ROW_WORDS * rows;
      f = depth_frames;
      fork
        send_color_frame(EDGES, rows, -1, 0, 0, 1000);
        begin
          repeat ((rows - 1) * ROW_WORDS + 1 - lead) @(negedge clk);
          send_depth_frame(EDGES, ROW_PIXELS, 1'b1, 1000);
        end
      join
      wait_outputs(accepted, 2000);
      wait_quiet();
      start = color_frame_row[color_frames - 1];
      boundary = row_last_cycle[start + rows - 2] + 1;
      if (row_last_cycle[start + rows - 1] != boundary + ROW_WORDS - 1 || boundary - depth_frame_first[f] != lead)
        abandon($sformatf("stimulus: start of frame accepted %0d edges before the row boundary, %0d planned",
                          boundary - depth_frame_first[f], lead));
      require(depth_frame_pair[f] == color_frames - 1, "frame paired with the color frame of its trial");
    end
  endtask

  task automatic run_same_edge();
    load_case(WORKLOAD);
    load_case(EDGES);
    start_up();
    commit_end_trials();
    pair_edge_trials();
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    bit error;
    int pixels;
    load_case(WORKLOAD);
    start_up();

    // reset values and read-back masks
    check_reset_values();
    read_expect(ADDR_STATUS, 32'h0);
    for (logic [11:0] a = ADDR_CTRL; a <= ADDR_PAIRING; a += 12'd4) begin
      if (!is_config(a))
        continue;
      write_ok(a, 32'hFFFF_FFFF);
      read_expect(a, reg_view(a, 32'hFFFF_FFFF));
      write_ok(a, 32'h0002_0000);
      read_expect(a, reg_view(a, 32'h0002_0000));
      write_ok(a, 32'd0);
    end

    // read-only and unmapped addresses
    write_ok(ADDR_ID, 32'hFFFF_FFFF);
    check_id("after a write of ffffffff");
    write_ok(ADDR_ID, 32'd0);
    check_id("after a write of 0");
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h0);
    write_ok(12'h05C, 32'hFFFF_FFFF);
    read_expect(12'h05C, 32'd0);
    write_ok(12'hFFC, 32'hFFFF_FFFF);
    read_expect(12'hFFC, 32'd0);

    // sizes other than a word and unaligned addresses
    write_error(ADDR_CTRL, 32'h1, 3'd0);
    write_error(ADDR_CTRL, 32'h1, 3'd1);
    write_error(ADDR_CTRL, 32'h1, 3'd3);
    write_error(ADDR_RAY0_X + 12'd1, 32'h1, WORD);
    write_error(ADDR_RAY0_X + 12'd2, 32'h1, WORD);
    write_error(ADDR_COMMIT + 12'd3, 32'h1, WORD);
    ahb_access(1'b0, ADDR_ID, 32'd0, 3'd0, NONSEQ, value, error);
    if (!error)
      fail("AHB: byte read got OKAY");
    ahb_access(1'b0, ADDR_ID + 12'd2, 32'd0, WORD, NONSEQ, value, error);
    if (!error)
      fail("AHB: unaligned read got OKAY");
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_RAY0_X, 32'd0);
    read_expect(ADDR_STATUS, 32'h0);

    // IDLE, BUSY, other slaves
    ahb_access(1'b1, ADDR_CTRL, 32'h1, WORD, IDLE, value, error);
    if (error)
      fail("AHB: IDLE transfer got ERROR");
    ahb_access(1'b1, ADDR_CTRL, 32'h1, WORD, BUSY, value, error);
    if (error)
      fail("AHB: BUSY transfer got ERROR");
    read_expect(ADDR_CTRL, 32'd0);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h1;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hwdata = 32'd0;
    read_expect(ADDR_CTRL, 32'd0);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    other_slave_wait = 1'b1;
    @(negedge hclk);
    other_slave_wait = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    ahb_response(value, error);
    if (error)
      fail("AHB: write after a stretched data phase got ERROR");
    read_expect(ADDR_CTRL, 32'h1);
    write_ok(ADDR_CTRL, 32'd0);

    // back-to-back write and read
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_OCCLUSION;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_1234;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("AHB: pipelined write not OKAY");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    @(posedge hclk);
    ahb_response(value, error);
    if (error || value !== 32'h0000_1214)
      fail($sformatf("AHB: pipelined read gave %08h, error %b", value, error));
    write_ok(ADDR_OCCLUSION, 32'd0);

    // writes while a commit is pending
    program_case(WORKLOAD);
    commit();
    read_expect(ADDR_STATUS, 32'h1);
    write_error(ADDR_CTRL, 32'h0, WORD);
    write_error(ADDR_COMMIT, 32'h1, WORD);
    write_error(ADDR_RAY0_X, 32'h0, WORD);
    write_error(ADDR_PAIRING, 32'h0, WORD);
    write_error(ADDR_K1, 32'h0, 3'd1);
    write_ok(12'h05C, 32'h1);
    write_ok(ADDR_ID, 32'h1);
    check_id("after a write with a commit pending");
    read_expect(ADDR_COMMIT, 32'd0);
    read_expect(ADDR_STATUS, 32'h1);
    check_case_registers(WORKLOAD);

    // short frame to load the set
    pixels = 2 * ROW_PIXELS;
    fork
      send_color_frame(WORKLOAD, rows_needed(WORKLOAD, pixels), 0, pixels, 0, 1000);
    join_none
    wait_color_lead(WORKLOAD);
    send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
    wait_status(32'h2, 20);
    wait_outputs(pixels, 4000);
    wait_quiet();
    check_case_registers(WORKLOAD);
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    for (int r = 0; r < ROW_TABLE; r++) begin
      need_last[r] = -1;
      row_last_cycle[r] = -1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int s = 0; s < 4; s++)
      random_state[s] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (s + 1);
    for (int s = 0; s < 4; s++)
      void'(draw(s));
    void'($value$plusargs("cases=%s", case_dir));
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "lead_limit": run_lead_limit();
      "frames": run_frames();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "commit": run_commit();
      "random": run_random();
      "occlusion": run_occlusion();
      "edges": run_case(EDGES);
      "ahb": run_ahb();
      "same_edge": run_same_edge();
      default: abandon($sformatf("unknown test %s", test));
    endcase

    $display("outputs %0d: %0d colored, %0d at the eviction edge (%0d colored), %0d evicted, %0d outside, %0d unconfigured",
             taken, count_colored, count_band_colored + count_band_blank, count_band_colored,
             count_evicted, count_outside, count_invalid);
    $display("occluded outputs %0d: %0d with rows resident, %0d at the eviction edge, %0d evicted",
             count_occluded_resident + count_occluded_band + count_occluded_evicted,
             count_occluded_resident, count_occluded_band, count_occluded_evicted);
    $display("COLOR_LATE reads %0d: %0d set, %0d clear, %0d either; pixels %0d late, %0d that may be late",
             late_reads, late_reads_set, late_reads_clear, late_reads - late_reads_set - late_reads_clear,
             count_late, count_late_band);
    $display("outputs shown not to set COLOR_LATE: %0d unconfigured, %0d ENABLE clear, %0d depth 0, %0d Z below 4096, %0d outside, %0d outside to the side on evicted rows, %0d occluded, %0d colored",
             never_checked[NEVER_INVALID], never_checked[NEVER_DISABLED], never_checked[NEVER_DEPTH_ZERO],
             never_checked[NEVER_DEPTH_NEAR], never_checked[NEVER_OUTSIDE], never_checked[NEVER_SIDE_EVICTED],
             never_checked[NEVER_OCCLUDED], never_checked[NEVER_COLORED]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
