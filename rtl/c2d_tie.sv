// Tie cell wrapper that drives one constant bit from a kit cell of its own.
module c2d_tie #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

  logic high;
  logic low;

  // The cell has both outputs, so a change on the metal layers can move the
  // bit's net from one to the other.
  sky130_fd_sc_hd__conb_1 u_cell (
      .HI(high),
      .LO(low)
  );

  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule
