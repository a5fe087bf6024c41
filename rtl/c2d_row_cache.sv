// Color row cache with frame pairing, residency check, issue and the back end of the pipeline.
module c2d_row_cache (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // COLOR STREAM
    input  logic        color_in_valid,
    output logic        color_in_ready,
    input  logic [31:0] color_in_data,
    input  logic        color_in_sof,

    // DISTORTION OUTPUT
    input  logic        dist_valid,
    input  logic [15:0] dist_depth,
    input  logic [20:0] dist_u,
    input  logic [20:0] dist_v,
    input  logic [7:0]  dist_disp,
    input  logic        dist_ok,
    input  logic        dist_sof,
    input  logic        dist_row_odd,
    input  logic        dist_row_last,

    // CONFIGURATION
    input  logic [8:0]  pair_rows,
    input  logic [7:0]  margin,

    // PIPELINE CONTROL
    output logic        adv,
    output logic        init_done,
    output logic        row_cache_busy,
    output logic        late_pixel,

    // OUTPUT STREAM
    output logic        out_valid,
    input  logic        out_ready,
    output logic [41:0] out_data,
    output logic        out_sof
);

  localparam logic [8:0] LAST_WORD = 9'd319;
  localparam logic [9:0] ROW_LIMIT = 10'd1023;  // row distances saturate here

  function automatic logic [9:0] saturating_step(input logic [9:0] count, input logic step);
    return (step && count != ROW_LIMIT) ? count + 10'd1 : count;
  endfunction

  function automatic logic [3:0] next_row12(input logic [3:0] row12);
    return row12 == 4'd11 ? 4'd0 : row12 + 4'd1;
  endfunction

  // COLOR POSITION
  // The last accepted beat is word color_word of the row whose absolute
  // number modulo 12 is color_row12. Rows are counted relative to the start
  // of the current color frame (frame_*) and to the start of the color frame
  // paired with the depth frame at the issue stage (paired_*).
  logic        color_started;
  logic [8:0]  color_word;
  logic [3:0]  color_row12;
  logic [9:0]  frame_row;
  logic [3:0]  frame_base12;
  logic        paired_known;
  logic [9:0]  paired_row;
  logic [3:0]  paired_base12;
  logic        color_take;
  logic        row_full;
  logic        new_row;
  logic        row_step;
  logic [8:0]  take_word;
  logic [3:0]  take_row12;

  assign color_in_ready = init_done;
  assign color_take     = color_in_valid && init_done && (color_started || color_in_sof);
  assign row_full       = color_word == LAST_WORD;
  assign new_row        = color_in_sof || row_full;
  assign row_step       = color_take && new_row;
  assign take_word      = new_row ? 9'd0 : color_word + 9'd1;
  assign take_row12     = new_row ? next_row12(color_row12) : color_row12;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      color_started <= 1'b0;
      color_word    <= LAST_WORD;
      color_row12   <= 4'd11;
      frame_row     <= '0;
      frame_base12  <= '0;
    end else if (color_take) begin
      color_started <= 1'b1;
      color_word    <= take_word;
      color_row12   <= take_row12;
      if (color_in_sof) begin
        frame_row    <= '0;
        frame_base12 <= take_row12;
      end else begin
        frame_row    <= saturating_step(frame_row, row_step);
      end
    end
  end

  // WRITE STAGE
  // The accepted beat is held for one cycle and then written through port 0.
  logic        write_valid;
  logic [31:0] write_data;
  logic [8:0]  write_address;
  logic [3:0]  write_row12;
  logic        write_word_odd;
  logic        write_clk;
  logic [8:0]  take_base;
  logic [8:0]  take_address;

  always_comb begin
    case (take_row12[3:1])
      3'd1, 3'd4: take_base = 9'd160;
      3'd2, 3'd5: take_base = 9'd320;
      default:    take_base = 9'd0;
    endcase
  end

  assign take_address = take_base + {1'b0, take_word[8:1]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= color_take;
    end
  end

  c2d_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (color_take),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data     <= color_in_data;
    write_address  <= take_address;
    write_row12    <= take_row12;
    write_word_odd <= take_word[0];
  end

  // FRAME PAIRING
  // The depth frame is paired when its first pixel enters the issue stage.
  // A frame that cannot pair with the current color frame waits for the
  // next color start of frame.
  logic        pair_event;
  logic        pair_current;
  logic [9:0]  frame_complete;
  logic        l1_valid;
  logic        l1_sof;

  assign frame_complete = saturating_step(frame_row, row_full && !write_valid);
  assign pair_current   = color_started && frame_complete < {1'b0, pair_rows};
  assign pair_event     = adv && l1_valid && l1_sof;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      paired_known  <= 1'b0;
      paired_row    <= '0;
      paired_base12 <= '0;
    end else if (pair_event && pair_current) begin
      paired_known  <= 1'b1;
      paired_row    <= saturating_step(frame_row, row_step);
      paired_base12 <= frame_base12;
    end else if ((pair_event || !paired_known) && color_take && color_in_sof) begin
      paired_known  <= 1'b1;
      paired_row    <= '0;
      paired_base12 <= take_row12;
    end else if (pair_event) begin
      paired_known  <= 1'b0;
    end else if (paired_known) begin
      paired_row    <= saturating_step(paired_row, row_step);
    end
  end

  // LOOKUP STAGE 1
  // The coordinate is split into integer pixels and four fraction bits.
  logic [12:0] column_whole;
  logic [12:0] row_whole;
  logic        in_image;
  logic        l1_check;
  logic [15:0] l1_depth;
  logic [7:0]  l1_disp;
  logic        l1_row_odd;
  logic        l1_row_last;
  logic [9:0]  l1_column;
  logic [8:0]  l1_row;
  logic [3:0]  l1_fx;
  logic [3:0]  l1_fy;
  logic        l1_clk;

  assign column_whole = dist_u[20:8];
  assign row_whole    = dist_v[20:8];
  assign in_image       = !column_whole[12] && column_whole <= 13'd638 &&
                        !row_whole[12] && row_whole <= 13'd478;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l1_valid <= 1'b0;
    end else if (adv) begin
      l1_valid <= dist_valid;
    end
  end

  c2d_clock_gate u_l1_gate (
      .clk        (clk),
      .enable     (adv && dist_valid),
      .test_enable(scan_en),
      .gated_clk  (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_check    <= dist_ok && in_image;
    l1_depth    <= dist_depth;
    l1_disp     <= dist_disp;
    l1_sof      <= dist_sof;
    l1_row_odd  <= dist_row_odd;
    l1_row_last <= dist_row_last;
    l1_column   <= column_whole[9:0];
    l1_row      <= row_whole[8:0];
    l1_fx       <= dist_u[7:4];
    l1_fy       <= dist_v[7:4];
  end

  // ROW AND ADDRESS PREPARATION
  // Word A is word column/2 and word B the next one. The even-word bank
  // holds whichever of them is even, at half of its index inside the slot,
  // and each slot base (0, 160 or 320) is added here so that the issue
  // stage only selects.
  logic [8:0]      l1_word;
  logic [7:0]      even_half;
  logic [7:0]      odd_half;
  logic [2:0][8:0] even_address;
  logic [2:0][8:0] odd_address;
  logic [3:0]      row12;
  logic [3:0]      row_mod3_sum;  // reaches 10
  logic [1:0]      row_quarter_mod3;

  assign l1_word   = l1_column[9:1];
  assign even_half = 8'((l1_word + 9'd1) >> 1);
  assign odd_half  = l1_word[8:1];

  for (genvar s = 0; s < 3; s++) begin : g_base
    assign even_address[s] = 9'(s * 160) + {1'b0, even_half};
    assign odd_address[s]  = 9'(s * 160) + {1'b0, odd_half};
  end

  // row mod 12 from (row / 4) mod 3, using 4 = 1 modulo 3
  assign row_mod3_sum     = {2'b0, l1_row[3:2]} + {2'b0, l1_row[5:4]} + {2'b0, l1_row[7:6]} + {3'b0, l1_row[8]};
  assign row_quarter_mod3 = 2'(row_mod3_sum % 3);
  assign row12            = {row_quarter_mod3, l1_row[1:0]};

  // LOOKUP STAGE 2 (ISSUE)
  logic            l2_valid;
  logic            l2_check;
  logic [15:0]     l2_depth;
  logic [7:0]      l2_disp;
  logic            l2_sof;
  logic            l2_row_odd;
  logic            l2_row_last;
  logic [9:0]      l2_column;
  logic [3:0]      l2_fx;
  logic [3:0]      l2_fy;
  logic            l2_last_word;
  logic [2:0][8:0] l2_even_address;
  logic [2:0][8:0] l2_odd_address;
  logic [3:0]      l2_row12;
  logic [9:0]      l2_lower_row;
  logic [9:0]      l2_evicting_row;
  logic            l2_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l2_valid <= 1'b0;
    end else if (adv) begin
      l2_valid <= l1_valid;
    end
  end

  c2d_clock_gate u_l2_gate (
      .clk        (clk),
      .enable     (adv && l1_valid),
      .test_enable(scan_en),
      .gated_clk  (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_check        <= l1_check;
    l2_depth        <= l1_depth;
    l2_disp         <= l1_disp;
    l2_sof          <= l1_sof;
    l2_row_odd      <= l1_row_odd;
    l2_row_last     <= l1_row_last;
    l2_column       <= l1_column;
    l2_fx           <= l1_fx;
    l2_fy           <= l1_fy;
    l2_last_word    <= l1_word == LAST_WORD;
    l2_even_address <= even_address;
    l2_odd_address  <= odd_address;
    l2_row12        <= row12;
    l2_lower_row    <= {1'b0, l1_row} + 10'd1;
    l2_evicting_row <= {1'b0, l1_row} + 10'd12;
  end

  // RESIDENCY
  // Upper row y is evicted once the first word of row y + 12 has been
  // accepted: that word is written no later than the read. Lower row y + 1
  // has arrived once its last word has left the write stage, so that it is
  // written before the read.
  logic evicted;
  logic arrived;
  logic room;
  logic occlusion_ready;
  logic can_issue;
  logic issue;
  logic read;

  assign evicted   = paired_known && paired_row >= l2_evicting_row;
  assign arrived   = paired_known && (l2_lower_row < paired_row ||
                     (l2_lower_row == paired_row && row_full && !write_valid));
  assign can_issue = room && occlusion_ready && (!l2_check || evicted || arrived);
  assign adv       = !l2_valid || can_issue;
  assign issue     = l2_valid && can_issue;
  assign read      = issue && l2_check && !evicted;

  // A pixel that needs color leaves the issue point with a row evicted.
  assign late_pixel = issue && l2_check && evicted;

  // BANK ADDRESSES
  // Bank b holds rows of parity b[1] and words of parity b[0]. Slot s of a
  // bank is in macro s / 3 at (s mod 3) * 160.
  logic [4:0]      upper_sum;
  logic [3:0]      upper_row12;
  logic [3:0]      lower_row12;
  logic [3:0]      bank_read;
  logic [3:0]      bank_may_read;
  logic [3:0]      bank_macro;
  logic [3:0][8:0] bank_address;
  logic [3:0][2:0] bank_slot;

  assign upper_sum   = {1'b0, paired_base12} + {1'b0, l2_row12};
  assign upper_row12 = upper_sum >= 5'd12 ? 4'(upper_sum - 5'd12) : upper_sum[3:0];
  assign lower_row12 = next_row12(upper_row12);

  // Slot code 3 never occurs, and it reads slot 0 rather than an unknown.
  function automatic logic [8:0] slot_address(input logic [2:0][8:0] address, input logic [1:0] slot);
    case (slot)
      2'd1:    return address[1];
      2'd2:    return address[2];
      default: return address[0];
    endcase
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank_address
    logic [3:0] bank_row12;
    logic [1:0] slot_mod3;

    assign bank_row12      = (upper_row12[0] == b[1]) ? upper_row12 : lower_row12;
    assign bank_slot[b]    = bank_row12[3:1];
    assign bank_macro[b]   = bank_row12 >= 4'd6;
    assign slot_mod3       = 2'(bank_slot[b] % 3);
    assign bank_address[b] = b[0] ? slot_address(l2_odd_address, slot_mod3) : slot_address(l2_even_address, slot_mod3);
    assign bank_read[b]    = read && !(b[0] == 1'b0 && l2_last_word);
    assign bank_may_read[b] = l2_valid && l2_check && !(b[0] == 1'b0 && l2_last_word);
  end

  // COLOR SRAMS
  // A read port's clock runs for a pixel at the issue point that needs
  // color, stalled or not, because the issue decision comes too late in the
  // cycle for the clock gate.
  logic [3:0][1:0][31:0] macro_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_macro
      logic macro_write;

      assign macro_write = write_valid && write_row12[0] == b[1] && write_word_odd == b[0] &&
                           (write_row12 >= 4'd6) == m[0];

      c2d_sram_512x32 u_sram (
          .clk               (clk),
          .scan_en           (scan_en),
          .write_clock_enable(macro_write),
          .write_enable      (macro_write),
          .write_address     (write_address),
          .write_data        (write_data),
          .read_clock_enable (bank_may_read[b] && bank_macro[b] == m[0]),
          .read_enable       (bank_read[b] && bank_macro[b] == m[0]),
          .read_address      (bank_address[b]),
          .read_data         (macro_data[b][m])
      );
    end
  end

  // READ STAGE SIDE BAND
  // These registers run beside the macros' own address registers.
  logic        read_valid;
  logic        read_done;
  logic [3:0]  read_macro;
  logic [15:0] read_depth;
  logic        read_sof;
  logic        read_no_color;
  logic        read_row_odd;
  logic        read_word_odd;
  logic        read_pixel_odd;
  logic        read_last_word;
  logic [3:0]  read_fx;
  logic [3:0]  read_fy;
  logic        read_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      read_valid <= issue;
      read_done  <= read;
    end
  end

  c2d_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (issue),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_macro     <= bank_macro;
    read_depth     <= l2_depth;
    read_sof       <= l2_sof;
    read_no_color  <= !l2_check || evicted;
    read_row_odd   <= upper_row12[0];
    read_word_odd  <= l2_column[1];
    read_pixel_odd <= l2_column[0];
    read_last_word <= l2_last_word;
    read_fx        <= l2_fx;
    read_fy        <= l2_fy;
  end

  // READ DATA REGISTER
  // Read data is valid from the falling edge, so only a two-way macro
  // select stands between the macros and this register.
  logic             data_valid;
  logic [3:0][31:0] data_banks;
  logic [15:0]      data_depth;
  logic             data_sof;
  logic             data_no_color;
  logic             data_row_odd;
  logic             data_word_odd;
  logic             data_pixel_odd;
  logic             data_last_word;
  logic [3:0]       data_fx;
  logic [3:0]       data_fy;
  logic             data_clk;
  logic             band_clk;
  logic             occluded;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  c2d_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (read_done),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int b = 0; b < 4; b++) begin
      data_banks[b] <= macro_data[b][read_macro[b]];
    end
  end

  c2d_clock_gate u_band_gate (
      .clk        (clk),
      .enable     (read_valid),
      .test_enable(scan_en),
      .gated_clk  (band_clk)
  );

  always_ff @(posedge band_clk) begin
    data_depth     <= read_depth;
    data_sof       <= read_sof;
    data_no_color  <= read_no_color;
    data_row_odd   <= read_row_odd;
    data_word_odd  <= read_word_odd;
    data_pixel_odd <= read_pixel_odd;
    data_last_word <= read_last_word;
    data_fx        <= read_fx;
    data_fy        <= read_fy;
  end

  // OCCLUSION
  logic occlusion_busy;

  c2d_occlusion u_occlusion (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .margin         (margin),
      .pixel_valid    (l2_valid),
      .pixel_sof      (l2_sof),
      .pixel_check    (l2_check),
      .pixel_row_odd  (l2_row_odd),
      .pixel_row_last (l2_row_last),
      .pixel_column   (l2_column),
      .pixel_disparity(l2_disp),
      .issue          (issue),
      .ready          (occlusion_ready),
      .occluded       (occluded),
      .init_done      (init_done),
      .busy           (occlusion_busy)
  );

  // FILTER
  logic        filter_valid;
  logic [41:0] filter_data;
  logic        filter_sof;

  c2d_bilinear u_bilinear (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .in_valid    (data_valid),
      .in_banks    (data_banks),
      .in_row_odd  (data_row_odd),
      .in_word_odd (data_word_odd),
      .in_pixel_odd(data_pixel_odd),
      .in_last_word(data_last_word),
      .in_fx       (data_fx),
      .in_fy       (data_fy),
      .in_depth    (data_depth),
      .in_sof      (data_sof),
      .in_no_color (data_no_color),
      .in_occluded (occluded),
      .out_valid   (filter_valid),
      .out_data    (filter_data),
      .out_sof     (filter_sof)
  );

  // OUTPUT QUEUE
  c2d_out u_out (
      .clk       (clk),
      .core_rst_n(core_rst_n),
      .scan_en   (scan_en),
      .issue     (issue),
      .in_valid  (filter_valid),
      .in_data   (filter_data),
      .in_sof    (filter_sof),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  (out_data),
      .out_sof   (out_sof),
      .room      (room)
  );

  // Pixels past the read stage no longer use the configuration.
  assign row_cache_busy = l1_valid || l2_valid || occlusion_busy;

  // CHECKS
  // A read never meets a write to the same slot of the same bank.
  for (genvar b = 0; b < 4; b++) begin : g_check
    property no_read_of_written_slot;
      @(posedge clk) disable iff (!core_rst_n)
        !(bank_read[b] && write_valid && write_row12[0] == b[1] && write_word_odd == b[0] &&
          write_row12[3:1] == bank_slot[b]);
    endproperty
    assert property (no_read_of_written_slot)
      else $error("c2d_row_cache: bank %0d reads slot %0d while it is written", b, bank_slot[b]);
  end

  property read_needs_arrived_rows;
    @(posedge clk) disable iff (!core_rst_n) read |-> arrived && !evicted;
  endproperty
  assert property (read_needs_arrived_rows)
    else $error("c2d_row_cache: read issued for rows not resident");

endmodule
