// Four-state run of the RTL that looks for unknown outputs after reset.
`timescale 1ns/1ps

module xcheck_tb;

  // SIZES
  localparam int DEPTH_PIXELS = 300;
  localparam int COLOR_BEATS = 640;  // two color rows
  localparam int READY_LIMIT = 1200;  // core cycles from reset to ready
  localparam int DRAIN_LIMIT = 4000;  // core cycles for the outputs
  localparam int MAX_REPORTS = 10;

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RAY0_Z = 12'h018;
  localparam logic [11:0] ADDR_CENTER_X = 12'h040;
  localparam logic [11:0] ADDR_CENTER_Y = 12'h044;
  localparam logic [11:0] ADDR_PAIRING = 12'h058;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] WORD = 3'd2;

  // CLOCKS AND RESETS
  // Both resets fall from unknown at time zero, so that asynchronous resets
  // act before the first edge.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(11.111 / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  logic        depth_in_valid = 1'b0;
  wire         depth_in_ready;
  logic [15:0] depth_in_data = 16'd0;
  logic        depth_in_sof = 1'b0;
  logic        color_in_valid = 1'b0;
  wire         color_in_ready;
  logic [31:0] color_in_data = 32'd0;
  logic        color_in_sof = 1'b0;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [41:0] out_data;
  wire         out_sof;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [7:0]  scan_out;

  c2d dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (8'd0),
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
      .ahb_hburst    (3'd0),
      .ahb_hprot     (4'b0011),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hreadyout),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata)
  );

  // UNKNOWN OUTPUTS
  // Control outputs are checked in the middle of every cycle from the first
  // edge on, in reset too. out_data is checked on valid beats and ahb_hrdata
  // at the end of each read, the only times the specification defines them.
  int unknowns = 0;
  int unknowns_by_name[string];
  realtime first_unknown[string];
  realtime last_unknown[string];
  int core_edges = 0;
  int fabric_edges = 0;

  task automatic report_unknown(string name);
    unknowns++;
    if (!unknowns_by_name.exists(name)) begin
      unknowns_by_name[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknowns_by_name[name]++;
    last_unknown[name] = $realtime;
    if (unknowns <= MAX_REPORTS)
      $display("xcheck: %s is unknown at %0.1f ns", name, $realtime);
  endtask

  always @(negedge clk) begin
    core_edges++;
    if (core_edges > 1) begin
      if ($isunknown(depth_in_ready))
        report_unknown("depth_in_ready");
      if ($isunknown(color_in_ready))
        report_unknown("color_in_ready");
      if ($isunknown(out_valid))
        report_unknown("out_valid");
      if ($isunknown(out_sof))
        report_unknown("out_sof");
      if ($isunknown(scan_out))
        report_unknown("scan_out");
      if (out_valid === 1'b1 && $isunknown(out_data))
        report_unknown("out_data");
    end
  end

  always @(negedge hclk) begin
    fabric_edges++;
    if (fabric_edges > 1) begin
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp");
    end
  end

  // AHB-LITE MASTER
  int responses = 0;

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [2:0] size,
                              logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? data : 32'd0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    responses++;
    if (!write && $isunknown(ahb_hrdata))
      report_unknown("ahb_hrdata");
  endtask

  // STREAMS
  int depth_sent = 0;
  int color_sent = 0;
  int outputs = 0;

  task automatic send_color();
    for (int beat = 0; beat < COLOR_BEATS; beat++) begin
      @(negedge clk);
      color_in_valid = 1'b1;
      color_in_sof = beat == 0;
      color_in_data = {8'(beat + 3), 8'(beat * 2), 8'(beat + 7), 8'(beat * 3)};
      do @(posedge clk); while (color_in_ready !== 1'b1);
      color_sent++;
    end
    @(negedge clk);
    color_in_valid = 1'b0;
    color_in_sof = 1'b0;
  endtask

  task automatic send_depth();
    for (int pixel = 0; pixel < DEPTH_PIXELS; pixel++) begin
      @(negedge clk);
      depth_in_valid = 1'b1;
      depth_in_sof = pixel == 0;
      depth_in_data = 16'(1000 + pixel);
      do @(posedge clk); while (depth_in_ready !== 1'b1);
      depth_sent++;
    end
    @(negedge clk);
    depth_in_valid = 1'b0;
    depth_in_sof = 1'b0;
  endtask

  // The output is taken on three cycles in four.
  always @(negedge clk)
    out_ready = (core_edges % 4) != 0;

  always @(posedge clk)
    if (out_valid === 1'b1 && out_ready === 1'b1)
      outputs++;

  // RUN
  initial begin
    #200_000;
    $error("xcheck: no end after 200 us");
    $finish;
  end

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
  end

  // The calibration maps every pixel to color column 100.5 of row 0, so
  // that outputs need both color rows and carry filtered colors.
  initial begin
    wait (hresetn === 1'b1);
    ahb_transfer(1'b0, ADDR_ID, WORD, 32'd0);
    ahb_transfer(1'b1, ADDR_RAY0_Z, WORD, 32'h0010_0000);
    ahb_transfer(1'b1, ADDR_CENTER_X, WORD, 32'd25728);
    ahb_transfer(1'b1, ADDR_CENTER_Y, WORD, 32'd128);
    ahb_transfer(1'b1, ADDR_PAIRING, WORD, 32'd16);
    ahb_transfer(1'b1, ADDR_CTRL, WORD, 32'd1);
    ahb_transfer(1'b1, ADDR_CTRL, BYTE, 32'd1);
    ahb_transfer(1'b1, ADDR_COMMIT, WORD, 32'd1);
    ahb_transfer(1'b0, ADDR_STATUS, WORD, 32'd0);

    repeat (READY_LIMIT) begin
      @(posedge clk);
      if (color_in_ready === 1'b1)
        break;
    end
    if (color_in_ready !== 1'b1)
      $error("xcheck: color_in_ready did not rise within %0d cycles", READY_LIMIT);

    fork
      send_color();
      begin
        repeat (20) @(negedge clk);
        send_depth();
      end
    join

    ahb_transfer(1'b0, ADDR_STATUS, WORD, 32'd0);
    repeat (DRAIN_LIMIT) begin
      @(posedge clk);
      if (outputs >= DEPTH_PIXELS)
        break;
    end
    repeat (4) @(posedge clk);

    // REPORT
    $display("xcheck: %0d core and %0d fabric cycles, %0d color and %0d depth beats, %0d outputs, %0d AHB transfers",
             core_edges, fabric_edges, color_sent, depth_sent, outputs, responses);
    if (outputs != DEPTH_PIXELS)
      $error("xcheck: %0d outputs for %0d depth beats", outputs, DEPTH_PIXELS);
    foreach (unknowns_by_name[name])
      $display("xcheck: %s unknown in %0d cycles, from %0.1f to %0.1f ns",
               name, unknowns_by_name[name], first_unknown[name], last_unknown[name]);
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs", unknowns);
    end else if (outputs == DEPTH_PIXELS && responses == 10) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
