// Release RTL run beside the engine, with every output port compared at every clock edge.
`timescale 1ns/1ps

module c2d_lockstep #(
    parameter int RADIAL_TERMS = 3
) (
    // CLOCKS AND RESETS
    input logic        clk,
    input logic        rst_n,
    input logic        hclk,
    input logic        hresetn,

    // TEST
    input logic        scan_en,
    input logic        test_mode,
    input logic [7:0]  scan_in,
    input logic [7:0]  scan_out,

    // DEPTH IN
    input logic        depth_in_valid,
    input logic        depth_in_ready,
    input logic [15:0] depth_in_data,
    input logic        depth_in_sof,

    // COLOR IN
    input logic        color_in_valid,
    input logic        color_in_ready,
    input logic [31:0] color_in_data,
    input logic        color_in_sof,

    // OUTPUT
    input logic        out_valid,
    input logic        out_ready,
    input logic [41:0] out_data,
    input logic        out_sof,

    // AHB-LITE SLAVE
    input logic        ahb_hsel,
    input logic [11:0] ahb_haddr,
    input logic [1:0]  ahb_htrans,
    input logic        ahb_hwrite,
    input logic [2:0]  ahb_hsize,
    input logic [2:0]  ahb_hburst,
    input logic [3:0]  ahb_hprot,
    input logic [31:0] ahb_hwdata,
    input logic        ahb_hready,
    input logic        ahb_hreadyout,
    input logic        ahb_hresp,
    input logic [31:0] ahb_hrdata
);

  // REFERENCE
  logic [7:0]  reference_scan_out;
  logic        reference_depth_in_ready;
  logic        reference_color_in_ready;
  logic        reference_out_valid;
  logic [41:0] reference_out_data;
  logic        reference_out_sof;
  logic        reference_ahb_hreadyout;
  logic        reference_ahb_hresp;
  logic [31:0] reference_ahb_hrdata;

  ref_c2d #(
      .RADIAL_TERMS(RADIAL_TERMS)
  ) u_reference (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (reference_scan_out),
      .depth_in_valid(depth_in_valid),
      .depth_in_ready(reference_depth_in_ready),
      .depth_in_data (depth_in_data),
      .depth_in_sof  (depth_in_sof),
      .color_in_valid(color_in_valid),
      .color_in_ready(reference_color_in_ready),
      .color_in_data (color_in_data),
      .color_in_sof  (color_in_sof),
      .out_valid     (reference_out_valid),
      .out_ready     (out_ready),
      .out_data      (reference_out_data),
      .out_sof       (reference_out_sof),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hburst    (ahb_hburst),
      .ahb_hprot     (ahb_hprot),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (reference_ahb_hreadyout),
      .ahb_hresp     (reference_ahb_hresp),
      .ahb_hrdata    (reference_ahb_hrdata)
  );

  // COMPARISON
  localparam int REPORTED = 10;

  longint unsigned compares = 0;
  longint unsigned mismatches = 0;

  function automatic void compare(string port, logic [41:0] engine, logic [41:0] reference);
    compares++;
    if (engine !== reference) begin
      mismatches++;
      if (mismatches <= REPORTED)
        $error("lockstep: %s differs at %0.3f ns: engine %0h, reference %0h", port, $realtime, engine,
               reference);
      if (mismatches == REPORTED)
        $display("lockstep: later mismatches are counted and not printed");
    end
  endfunction

  // Every port is taken as sampled before the edge, as a register at the
  // edge would take it, so the order in which the two copies update within
  // the edge's time step cannot make a mismatch.
  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    compare("scan_out", $sampled(scan_out), $sampled(reference_scan_out));
    compare("depth_in_ready", $sampled(depth_in_ready), $sampled(reference_depth_in_ready));
    compare("color_in_ready", $sampled(color_in_ready), $sampled(reference_color_in_ready));
    compare("out_valid", $sampled(out_valid), $sampled(reference_out_valid));
    compare("out_data", $sampled(out_data), $sampled(reference_out_data));
    compare("out_sof", $sampled(out_sof), $sampled(reference_out_sof));
    compare("ahb_hreadyout", $sampled(ahb_hreadyout), $sampled(reference_ahb_hreadyout));
    compare("ahb_hresp", $sampled(ahb_hresp), $sampled(reference_ahb_hresp));
    compare("ahb_hrdata", $sampled(ahb_hrdata), $sampled(reference_ahb_hrdata));
  end

  // VERDICT
  final begin
    $display("lockstep: %0d compares, %0d mismatches", compares, mismatches);
    if (compares != 0 && mismatches == 0)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
  end

endmodule

bind c2d c2d_lockstep #(.RADIAL_TERMS(RADIAL_TERMS)) u_lockstep (.*);
