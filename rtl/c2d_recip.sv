// Table-seeded reciprocal of the projected depth with one Newton step (stages c4 to c8).
module c2d_recip (
    input  logic [4:0]  stage_clk,  // gated clocks of c4 to c8
    input  logic [39:0] z,          // c3, magnitude of a positive Z
    output logic [5:0]  lead,       // c4, leading one of z
    output logic [15:0] y1          // c8
);

  // SEED TABLES
  localparam int ENTRIES = 64;

  typedef logic [ENTRIES-1:0][15:0] table_t;

  function automatic table_t seed_table();
    table_t values;
    for (int k = 0; k < ENTRIES; k++) begin
      values[k] = 16'(((32'd16777216 / (129 + 2 * k)) + 1) >> 1);
    end
    return values;
  endfunction

  // (64 + k) * seed lies just below 2**22, so m * y0 - 2**31 is
  // (m & 511) * y0 - 512 * deficit.
  function automatic table_t deficit_table();
    table_t values;
    table_t seeds;
    seeds = seed_table();
    for (int k = 0; k < ENTRIES; k++) begin
      values[k] = 16'(4194304 - (64 + k) * int'(seeds[k]));
    end
    return values;
  endfunction

  localparam table_t SEED = seed_table();
  localparam table_t DEFICIT = deficit_table();

  // C4 NORMALIZE
  logic [39:0] norm;
  logic [4:0]  zeros;
  logic [14:0] mantissa_q;  // below the leading one

  always_comb begin
    norm = z;
    zeros = '0;
    if (norm[39:24] == '0) begin
      norm = norm << 16;
      zeros[4] = 1'b1;
    end
    if (norm[39:32] == '0) begin
      norm = norm << 8;
      zeros[3] = 1'b1;
    end
    if (norm[39:36] == '0) begin
      norm = norm << 4;
      zeros[2] = 1'b1;
    end
    if (norm[39:38] == '0) begin
      norm = norm << 2;
      zeros[1] = 1'b1;
    end
    if (!norm[39]) begin
      norm = norm << 1;
      zeros[0] = 1'b1;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    lead <= 6'd39 - {1'b0, zeros};
    mantissa_q <= norm[38:24];
  end

  // C5 SEED
  // Every seed has bit 15 set and every deficit lies in 16384 to 32767,
  // so only the bits below the constant ones are held.
  logic [14:0] seed_q5;
  logic [13:0] deficit_q;
  logic [8:0]  tail_q;

  always_ff @(posedge stage_clk[1]) begin
    seed_q5 <= SEED[mantissa_q[14:9]][14:0];
    deficit_q <= DEFICIT[mantissa_q[14:9]][13:0];
    tail_q <= mantissa_q[8:0];
  end

  // C6 ERROR TERM
  // e - 65536 = (m * y0 - 2**31) >> 15, which stays within 10 bits for every mantissa.
  logic signed [25:0] excess;
  logic [14:0]        seed_q6;
  logic signed [9:0]  error_q;

  assign excess = $signed(26'(tail_q) * 26'({1'b1, seed_q5})) - $signed({3'b001, deficit_q, 9'd0});

  always_ff @(posedge stage_clk[2]) begin
    seed_q6 <= seed_q5;
    error_q <= 10'(excess >>> 15);
  end

  // C7 CORRECTION PRODUCT
  logic [14:0]        seed_q7;
  logic signed [25:0] correction_q;

  always_ff @(posedge stage_clk[3]) begin
    seed_q7 <= seed_q6;
    correction_q <= $signed({2'b01, seed_q6}) * error_q;
  end

  // C8 REFINE
  // y0 * (131072 - e) >> 16 is y0 * 65536 less the correction, shifted.
  // The result stays below 65536 for every mantissa.
  always_ff @(posedge stage_clk[4]) begin
    y1 <= 16'(({1'b1, seed_q7, 16'd0} - 32'(correction_q)) >> 16);
  end

endmodule
