// Quiet simulation model of the kit's 1024x8 two-port SRAM, timed as the kit's model.
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input                   clk0,
    input                   csb0,
    input                   web0,
    input  [0:0]            wmask0,
    input  [9:0]            addr0,
    input  [7:0]           din0,
    output reg [7:0]       dout0,
    input                   clk1,
    input                   csb1,
    input  [9:0]            addr1,
    output reg [7:0]       dout1
);

  // Inputs are taken on the rising edge, the array is written and read on
  // the falling edge, and read data turns unknown one unit after each rising
  // edge, so that a register can only take it in the cycle after the read.
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  reg [7:0] mem [0:1023];

  // PORT 0
  reg              csb0_q;
  reg              web0_q;
  reg [0:0]        wmask0_q;
  reg [9:0]        addr0_q;
  reg [7:0]       din0_q;
  integer          byte_index;

  always @(clk0) begin
    if (clk0) begin
      csb0_q = csb0;
      web0_q = web0;
      wmask0_q = wmask0;
      addr0_q = addr0;
      din0_q = din0;
      #(T_HOLD) dout0 = {8{1'bx}};
    end else begin
      if (!csb0_q && !web0_q) begin
        for (byte_index = 0; byte_index < 1; byte_index = byte_index + 1) begin
          if (wmask0_q[byte_index]) begin
            mem[addr0_q][byte_index*8 +: 8] = din0_q[byte_index*8 +: 8];
          end
        end
      end
      if (!csb0_q && web0_q) begin
        dout0 <= #(DELAY) mem[addr0_q];
      end
    end
  end

  // PORT 1
  reg              csb1_q;
  reg [9:0]        addr1_q;

  always @(clk1) begin
    if (clk1) begin
      csb1_q = csb1;
      addr1_q = addr1;
      #(T_HOLD) dout1 = {8{1'bx}};
    end else if (!csb1_q) begin
      dout1 <= #(DELAY) mem[addr1_q];
    end
  end

endmodule
