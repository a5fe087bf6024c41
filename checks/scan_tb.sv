// Scan shift through all eight chains of the stitched netlist at once.
`timescale 1ns/1ps

module scan_tb;

  // SHIFT
  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;  // shift clock, 25 MHz
  localparam int PATTERN_BITS = 128;
  localparam int MAX_REPORTS = 5;

  int length[CHAINS];
  int longest;
  int flush_bits;
  int cycles;

  // DEVICE UNDER TEST
  // Both clocks are driven by the tester's shift clock, in phase. The resets
  // are held inactive, and every functional input is held low.
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         depth_in_ready;
  wire         color_in_ready;
  wire         out_valid;
  wire  [41:0] out_data;
  wire         out_sof;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  c2d dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .depth_in_valid(1'b0),
      .depth_in_ready(depth_in_ready),
      .depth_in_data (16'd0),
      .depth_in_sof  (1'b0),
      .color_in_valid(1'b0),
      .color_in_ready(color_in_ready),
      .color_in_data (32'd0),
      .color_in_sof  (1'b0),
      .out_valid     (out_valid),
      .out_ready     (1'b0),
      .out_data      (out_data),
      .out_sof       (out_sof),
      .ahb_hsel      (1'b0),
      .ahb_haddr     (12'd0),
      .ahb_htrans    (2'd0),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     (3'd2),
      .ahb_hburst    (3'd0),
      .ahb_hprot     (4'd0),
      .ahb_hwdata    (32'd0),
      .ahb_hready    (1'b1),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata)
  );

  // PATTERN
  // Each chain gets a flush of zeros, a single one as the marker, and then
  // bits from a shift register seeded by the chain number, so that crossed
  // chains show too.
  logic pattern[CHAINS][];

  function automatic void make_pattern(int chain);
    logic [15:0] state = 16'hACE1 ^ (16'h1111 * (chain + 1));
    pattern[chain] = new[cycles];
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      if (bit_index < flush_bits) begin
        pattern[chain][bit_index] = 1'b0;
      end else if (bit_index == flush_bits) begin
        pattern[chain][bit_index] = 1'b1;
      end else if (bit_index <= flush_bits + PATTERN_BITS) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end else begin
        pattern[chain][bit_index] = 1'b0;
      end
    end
  endfunction

  // RUN
  int marker_seen[CHAINS];
  int mismatches[CHAINS];
  int checked[CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("scan: no expected length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    flush_bits = longest + 8;
    cycles = flush_bits + 1 + PATTERN_BITS + longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      marker_seen[chain] = -1;
    end

    // Each bit is driven while the clock is low, so that a falling-edge flop
    // at the head of a chain takes it in the same cycle as a rising-edge one.
    // The output is sampled in the high phase after each rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 4.0);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        compare(chain, cycle);
      clk = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 2.0);
    end

    // REPORT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = marker_seen[chain] < 0 ? -1 : marker_seen[chain] - flush_bits + 1;
      $display("scan: chain %0d length %0d expected %0d, %0d bits checked, %0d wrong",
               chain, measured, length[chain], checked[chain], mismatches[chain]);
      if (length[chain] == 0 || measured != length[chain] || mismatches[chain] != 0
          || checked[chain] < cycles - length[chain])
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

  // After edge number cycle, scan_out shows the bit that entered
  // length - 1 edges earlier.
  task automatic compare(int chain, int cycle);
    int source = cycle - length[chain] + 1;
    logic value = scan_out[chain];
    if (marker_seen[chain] < 0 && cycle >= flush_bits && value === 1'b1)
      marker_seen[chain] = cycle;
    if (source < 0 || length[chain] == 0)
      return;
    checked[chain]++;
    if (value !== pattern[chain][source]) begin
      mismatches[chain]++;
      if (mismatches[chain] <= MAX_REPORTS)
        $display("scan: chain %0d after edge %0d gives %b, expected %b",
                 chain, cycle, value, pattern[chain][source]);
    end
  endtask

endmodule
