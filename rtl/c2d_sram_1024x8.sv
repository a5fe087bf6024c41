// Wrapper for one 1024x8 kit SRAM, port 0 writing and port 1 reading.
module c2d_sram_1024x8 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_clock_enable,  // set in every cycle that writes
    input  logic        write_enable,
    input  logic [9:0]  write_address,
    input  logic [7:0]  write_data,
    input  logic        read_clock_enable,   // set in every cycle that reads
    input  logic        read_enable,
    input  logic [9:0]  read_address,
    output logic [7:0]  read_data
);

  // PORT CLOCKS
  // The macro draws its clock-pin energy at every edge, selected or not, so
  // each port's clock runs only in cycles whose clock enable is set. The
  // port enables still select the port.
  logic write_clk;
  logic read_clk;

  c2d_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  c2d_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
  );

  // MACRO
  // Read data is valid only in the cycle after the read, between the falling
  // edge and the next rising edge.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
      .clk0  (write_clk),
      .csb0  (~write_enable),
      .web0  (1'b0),
      .wmask0(1'b1),
      .addr0 (write_address),
      .din0  (write_data),
      .dout0 (),
      .clk1  (read_clk),
      .csb1  (~read_enable),
      .addr1 (read_address),
      .dout1 (read_data)
  );

  // CHECKS
  property write_has_clock;
    @(posedge clk) write_enable === 1'b1 |-> write_clock_enable === 1'b1;
  endproperty
  assert property (write_has_clock)
    else $error("%m: write without its port clock");

  property read_has_clock;
    @(posedge clk) read_enable === 1'b1 |-> read_clock_enable === 1'b1;
  endproperty
  assert property (read_has_clock)
    else $error("%m: read without its port clock");

  // One address read and written in the same cycle gives undefined read data.
  // Unknown enables before reset has acted are not counted.
  property no_read_during_write;
    @(posedge clk) !(write_enable === 1'b1 && read_enable === 1'b1 && write_address == read_address);
  endproperty
  assert property (no_read_during_write)
    else $error("c2d_sram_1024x8: read and write of address %0d in one cycle", read_address);

endmodule
