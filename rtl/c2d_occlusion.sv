// Occlusion store: largest disparity per color column, in two tables alternated by depth row.
module c2d_occlusion (
    input  logic       clk,
    input  logic       core_rst_n,
    input  logic       scan_en,
    input  logic [7:0] margin,

    // ISSUE STAGE
    input  logic       pixel_valid,
    input  logic       pixel_sof,
    input  logic       pixel_check,       // valid, configured and inside
    input  logic       pixel_row_odd,
    input  logic       pixel_row_last,
    input  logic [9:0] pixel_column,
    input  logic [7:0] pixel_disparity,
    input  logic       issue,
    output logic       ready,

    // RESULT, ONE CYCLE AFTER THE READ
    output logic       occluded,

    output logic       init_done,
    output logic       busy
);

  localparam logic [9:0] ROW_CLEAR_LAST  = 10'd639;
  localparam logic [9:0] INIT_CLEAR_LAST = 10'd1023;

  // ROW BOOKKEEPING
  // A start of frame that cuts a row short leaves that row's table dirty.
  // The start-of-frame pixel then waits one cycle and requests the clear
  // itself, since no last pixel of that row will ever arrive.
  logic       row_open;
  logic       open_parity;
  logic       flush;
  logic       clear_start;
  logic       clear_table;
  logic [1:0] clearing;

  assign flush       = pixel_valid && pixel_sof && row_open;
  assign clear_start = flush || (issue && pixel_row_last);
  assign clear_table = flush ? open_parity : pixel_row_odd;
  assign ready       = !flush && !(pixel_check && clearing[pixel_row_odd]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_open    <= 1'b0;
      open_parity <= 1'b0;
    end else if (flush) begin
      row_open    <= 1'b0;
    end else if (issue) begin
      row_open    <= !pixel_row_last;
      open_parity <= pixel_row_odd;
    end
  end

  // READ STAGE REGISTER
  logic       stage_valid;
  logic       stage_check;
  logic       stage_write;
  logic       stage_table;
  logic [9:0] stage_column;
  logic [7:0] stage_disparity;
  logic [8:0] stage_threshold;
  logic       stage_forward;
  logic       forward;
  logic       stage_clk;

  assign forward = pixel_check && stage_valid && stage_write &&
                   stage_table == pixel_row_odd && stage_column == pixel_column;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  c2d_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (issue),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_check     <= pixel_check;
    stage_write     <= pixel_check && !pixel_row_last;
    stage_table     <= pixel_row_odd;
    stage_column    <= pixel_column;
    stage_disparity <= pixel_disparity;
    stage_threshold <= {1'b0, pixel_disparity} + {1'b0, margin};
    stage_forward   <= forward;
  end

  // TABLES
  logic [1:0]      read_enable;
  logic [1:0][7:0] read_data;
  logic [1:0]      write_enable;
  logic [1:0][9:0] write_address;
  logic [1:0][7:0] write_data;
  logic [1:0][9:0] clear_count;

  // COMPARE AND WRITE-BACK
  // This is a one-cycle loop: the read data arrives after the falling edge
  // and the larger disparity must reach the write port by the next rising
  // edge. Each table compares its own read data, so the path from a macro
  // back to its write port holds no table select. A pixel right behind one
  // on the same column skips its read and takes the value being written.
  logic [1:0][7:0] table_larger;
  logic [1:0]      table_occluded;
  logic [7:0]      forward_larger;
  logic            forward_occluded;
  logic [7:0]      larger;
  logic [7:0]      last_written;
  logic            write_back;
  logic            last_clk;

  assign forward_larger   = last_written > stage_disparity ? last_written : stage_disparity;
  assign forward_occluded = {1'b0, last_written} > stage_threshold;
  assign larger           = stage_forward ? forward_larger : table_larger[stage_table];
  assign write_back       = stage_valid && stage_write;

  c2d_clock_gate u_last_gate (
      .clk        (clk),
      .enable     (write_back),
      .test_enable(scan_en),
      .gated_clk  (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_written <= larger;
  end

  always_ff @(posedge clk) begin
    occluded <= stage_valid && stage_check &&
                (stage_forward ? forward_occluded : table_occluded[stage_table]);
  end

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic table_write;
    logic count_enable;
    logic count_clk;

    assign table_larger[t]   = read_data[t] > stage_disparity ? read_data[t] : stage_disparity;
    assign table_occluded[t] = {1'b0, read_data[t]} > stage_threshold;
    assign table_write       = write_back && stage_table == t;
    assign read_enable[t]    = issue && pixel_check && !forward && pixel_row_odd == t;
    assign write_enable[t]   = clearing[t] || table_write;
    assign write_address[t]  = clearing[t] ? clear_count[t] : stage_column;
    assign write_data[t]     = clearing[t] ? 8'd0 : (stage_forward ? forward_larger : table_larger[t]);

    // CLEAR
    // A row's table is cleared starting in the cycle its last pixel reaches
    // the read stage, which leaves exactly 640 writes before a row two rows
    // later can read it. A request that comes while the table is still being
    // cleared joins the clear under way, since nothing writes a table while
    // it is cleared. A request on the cycle of the last clear word wins over
    // the end, so the clear runs 1,024 more cycles.
    assign count_enable = clearing[t] || (clear_start && clear_table == t);

    c2d_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (count_enable),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        clear_count[t] <= '0;
      end else if (clearing[t]) begin
        clear_count[t] <= clear_count[t] + 10'd1;
      end else begin
        clear_count[t] <= '0;
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        clearing[t] <= 1'b1;
      end else if (clear_start && clear_table == t) begin
        clearing[t] <= 1'b1;
      end else if (clear_count[t] == (init_done ? ROW_CLEAR_LAST : INIT_CLEAR_LAST)) begin
        clearing[t] <= 1'b0;
      end
    end

    // The read port's clock runs for every pixel at the issue point that
    // checks this table, since issue and forward come late in the cycle.
    c2d_sram_1024x8 u_sram (
        .clk               (clk),
        .scan_en           (scan_en),
        .write_clock_enable(write_enable[t]),
        .write_enable      (write_enable[t]),
        .write_address     (write_address[t]),
        .write_data        (write_data[t]),
        .read_clock_enable (pixel_valid && pixel_check && pixel_row_odd == t),
        .read_enable       (read_enable[t]),
        .read_address      (pixel_column),
        .read_data         (read_data[t])
    );

    // CHECKS
    property no_write_back_while_clearing;
      @(posedge clk) disable iff (!core_rst_n) !(clearing[t] && table_write);
    endproperty
    assert property (no_write_back_while_clearing)
      else $error("c2d_occlusion: write-back into table %0d while it is cleared", t);

    property no_read_while_clearing;
      @(posedge clk) disable iff (!core_rst_n) !(clearing[t] && read_enable[t]);
    endproperty
    assert property (no_read_while_clearing)
      else $error("c2d_occlusion: read of table %0d while it is cleared", t);
  end

  // INITIALIZATION
  // Both tables are cleared in full after reset, and both clears start and
  // end together.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else if (clearing[0] && clear_count[0] == INIT_CLEAR_LAST) begin
      init_done <= 1'b1;
    end
  end

  assign busy = stage_valid;

  // CHECKS
  // A forwarded pixel must see the value that the previous pixel writes in
  // the same cycle its own read would have happened.
  property forward_follows_write;
    @(posedge clk) disable iff (!core_rst_n)
      issue && forward |=> stage_valid && stage_forward && $past(write_back) &&
                           $past(stage_column) == stage_column && $past(stage_table) == stage_table;
  endproperty
  assert property (forward_follows_write)
    else $error("c2d_occlusion: forwarded pixel does not follow a write on its column");

  property no_issue_with_flush;
    @(posedge clk) disable iff (!core_rst_n) !(issue && flush);
  endproperty
  assert property (no_issue_with_flush)
    else $error("c2d_occlusion: pixel issued while a cut row is flushed");

endmodule
