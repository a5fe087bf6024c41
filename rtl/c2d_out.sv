// Output queue of eight pixels whose head register drives the output port.
module c2d_out (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        issue,          // a pixel leaves the issue stage
    input  logic        in_valid,
    input  logic [41:0] in_data,
    input  logic        in_sof,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [41:0] out_data,
    output logic        out_sof,

    output logic        room
);

  localparam int STORE_DEPTH = 7;  // entries behind the head register

  // RESERVATION
  // Every issued pixel holds an entry from its issue until it is popped.
  // The room flag is registered, so it lags a pop by one cycle and never
  // carries out_ready into the stall.
  logic       pop;
  logic [3:0] reserved;
  logic [3:0] reserved_next;

  assign pop           = out_valid && out_ready;
  assign reserved_next = reserved + {3'd0, issue} - {3'd0, pop};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserved <= '0;
      room     <= 1'b1;
    end else begin
      reserved <= reserved_next;
      room     <= reserved_next < 4'd8;
    end
  end

  // STORAGE
  logic [7:0][42:0]             entry;  // entry 7 is never written and reads zero
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [2:0]                   stored;
  logic                         head_free;
  logic                         from_store;
  logic                         in_to_head;
  logic                         in_to_store;

  assign head_free   = !out_valid || pop;
  assign from_store  = head_free && stored != 3'd0;
  assign in_to_head  = head_free && stored == 3'd0 && in_valid;
  assign in_to_store = in_valid && !in_to_head;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (in_to_store) begin
        write_pointer <= write_pointer == 3'(STORE_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_store) begin
        read_pointer <= read_pointer == 3'(STORE_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + {2'd0, in_to_store} - {2'd0, from_store};
    end
  end

  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_entry
    logic entry_clk;

    logic [42:0] value;

    c2d_clock_gate u_gate (
        .clk        (clk),
        .enable     (in_to_store && write_pointer == 3'(k)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_sof, in_data};
    end

    assign entry[k] = value;
  end

  assign entry[7] = '0;

  // HEAD REGISTER
  logic [42:0] head_next;
  logic        head_load;
  logic        head_clk;

  assign head_next = from_store ? entry[read_pointer] : {in_sof, in_data};
  assign head_load = from_store || in_to_head;

  // out_sof is a control output, so it is reset with out_valid and never
  // unknown; the data bits need no reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
    end else begin
      out_valid <= head_load || !head_free;
      if (head_load) begin
        out_sof <= head_next[42];
      end
    end
  end

  c2d_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_next[41:0];
  end

  // CHECKS
  property no_overflow;
    @(posedge clk) disable iff (!core_rst_n)
      reserved <= 4'd8 && !(in_to_store && !from_store && stored == 3'(STORE_DEPTH));
  endproperty
  assert property (no_overflow)
    else $error("c2d_out: output queue overflow");

  property issue_needs_room;
    @(posedge clk) disable iff (!core_rst_n) issue |-> room;
  endproperty
  assert property (issue_needs_room)
    else $error("c2d_out: pixel issued without a reserved entry");

endmodule
