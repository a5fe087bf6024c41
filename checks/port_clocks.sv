// Every selected SRAM port must see its clock pin rise with the wrapper clock.
`timescale 1ns/1ps

module c2d_port_clocks (
    input logic clk,
    input logic csb0,
    input logic clk0,
    input logic csb1,
    input logic clk1
);

  localparam int REPORTED = 5;  // errors printed for each port

  string instance_name;

  initial instance_name = $sformatf("%m");

  longint unsigned write_checked = 0;
  longint unsigned read_checked = 0;
  longint unsigned write_missed = 0;
  longint unsigned read_missed = 0;

  // SELECTED EDGES
  // The gated pin rises a few events after clk in the same time step, so an
  // edge is only judged at the next falling edge of clk, or at the end.
  realtime edge_time;
  realtime clk0_rise = -1.0;
  realtime clk1_rise = -1.0;
  logic    write_pending = 1'b0;
  logic    read_pending = 1'b0;

  always @(posedge clk0) clk0_rise = $realtime;
  always @(posedge clk1) clk1_rise = $realtime;

  always @(posedge clk) begin
    edge_time     = $realtime;
    write_pending = $sampled(csb0) === 1'b0;
    read_pending  = $sampled(csb1) === 1'b0;
  end

  function automatic void judge();
    if (write_pending) begin
      write_checked++;
      if (clk0_rise != edge_time) begin
        write_missed++;
        if (write_missed <= REPORTED)
          $error("port_clocks: %s: write port selected at %0.3f ns without a rise of clk0", instance_name,
                 edge_time);
      end
    end
    if (read_pending) begin
      read_checked++;
      if (clk1_rise != edge_time) begin
        read_missed++;
        if (read_missed <= REPORTED)
          $error("port_clocks: %s: read port selected at %0.3f ns without a rise of clk1", instance_name,
                 edge_time);
      end
    end
    write_pending = 1'b0;
    read_pending  = 1'b0;
  endfunction

  always @(negedge clk) judge();

  // TOTALS
  final begin
    judge();
    $display("port_clocks: %s: %0d selected edges checked (%0d write, %0d read), %0d missed", instance_name,
             write_checked + read_checked, write_checked, read_checked, write_missed + read_missed);
  end

endmodule

bind c2d_sram_512x32 c2d_port_clocks u_port_clocks (
    .clk (clk),
    .csb0(u_macro.csb0),
    .clk0(u_macro.clk0),
    .csb1(u_macro.csb1),
    .clk1(u_macro.clk1)
);

bind c2d_sram_1024x8 c2d_port_clocks u_port_clocks (
    .clk (clk),
    .csb0(u_macro.csb0),
    .clk0(u_macro.clk0),
    .csb1(u_macro.csb1),
    .clk1(u_macro.clk1)
);
