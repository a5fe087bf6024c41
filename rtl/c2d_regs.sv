// AHB-Lite register file holding the configuration and the commit request.
module c2d_regs #(
    parameter int RADIAL_TERMS = 3
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,

    // AHB-LITE SLAVE
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // COMMIT HANDSHAKE
    output logic        commit_req,
    input  logic        commit_ack,  // clk domain
    input  logic        cfg_valid,   // clk domain
    input  logic        color_late,  // clk domain

    // HELD CONFIGURATION
    output logic        reg_enable,
    output logic [31:0] reg_ray0_x,
    output logic [31:0] reg_ray0_y,
    output logic [31:0] reg_ray0_z,
    output logic [31:0] reg_dcol_x,
    output logic [31:0] reg_dcol_y,
    output logic [31:0] reg_dcol_z,
    output logic [31:0] reg_drow_x,
    output logic [31:0] reg_drow_y,
    output logic [31:0] reg_drow_z,
    output logic [31:0] reg_base_x,
    output logic [31:0] reg_base_y,
    output logic [31:0] reg_base_z,
    output logic [19:0] reg_center_x,
    output logic [19:0] reg_center_y,
    output logic [17:0] reg_k1,
    output logic [17:0] reg_k2,
    output logic [17:0] reg_k3,
    output logic [4:0]  reg_disp_shift,
    output logic [7:0]  reg_margin,
    output logic [8:0]  reg_pair_rows
);

  // WORD INDICES
  localparam logic [9:0] INDEX_ID         = 10'd0;
  localparam logic [9:0] INDEX_CTRL       = 10'd1;
  localparam logic [9:0] INDEX_COMMIT     = 10'd2;
  localparam logic [9:0] INDEX_STATUS     = 10'd3;
  localparam logic [9:0] INDEX_WIDE_FIRST = 10'd4;   // RAY0_X
  localparam logic [9:0] INDEX_CENTER_X   = 10'd16;
  localparam logic [9:0] INDEX_CENTER_Y   = 10'd17;
  localparam logic [9:0] INDEX_K1         = 10'd18;
  localparam logic [9:0] INDEX_K2         = 10'd19;
  localparam logic [9:0] INDEX_K3         = 10'd20;
  localparam logic [9:0] INDEX_OCCLUSION  = 10'd21;
  localparam logic [9:0] INDEX_PAIRING    = 10'd22;

  localparam int WIDE_WORDS = 12;

  // IDENTIFICATION
  localparam logic [15:0] ID_PART         = 16'hC2D0;
  localparam logic [3:0]  ID_BASE_RELEASE = 4'd2;
  localparam logic [3:0]  METAL_REVISION  = 4'd1;

  // Each revision bit has a tie cell of its own, kept through synthesis and
  // layout, so that a change on the metal layers alone can set any value.
  logic [3:0]  revision;
  logic [31:0] id_value;

  for (genvar b = 0; b < 4; b++) begin : g_revision
    c2d_tie #(
        .VALUE(METAL_REVISION[b])
    ) u_tie (
        .value(revision[b])
    );
  end

  assign id_value = {ID_PART, 4'd0, ID_BASE_RELEASE, revision, 4'(RADIAL_TERMS)};

  // COMMIT CROSSING
  logic ack_sync;
  logic valid_sync;
  logic pending;

  c2d_sync u_ack_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (commit_ack),
      .q    (ack_sync)
  );

  c2d_sync u_valid_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (cfg_valid),
      .q    (valid_sync)
  );

  // After hresetn the acknowledge synchronizer restarts from zero, while the
  // core may still raise or hold the acknowledge of a request that the reset
  // cancelled, for up to four clk cycles. No request is raised, and no
  // acknowledge counts, until the synchronizer has read the acknowledge low
  // on four hclk edges in a row, so that the first acknowledge that can
  // clear a request is sampled four hclk cycles after the reset. A COMMIT
  // written before then is held and raised afterwards.
  logic [2:0] quiet_count;
  logic       ack_quiet;
  logic       commit_held;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      quiet_count <= '0;
    else if (!ack_quiet)
      quiet_count <= ack_sync ? 3'd0 : quiet_count + 3'd1;
  end

  assign ack_quiet = quiet_count == 3'd4;

  assign pending = commit_req | commit_held | (ack_sync & ack_quiet);

  // LATE COLOR CROSSING
  logic late_sync;

  c2d_sync u_late_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (color_late),
      .q    (late_sync)
  );

  // ADDRESS PHASE
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_index;
  logic       data_word;     // word size at a word address
  logic       error_second;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
      data_word  <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_index <= ahb_haddr[11:2];
      data_word  <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
    end
  end

  // RESPONSE
  logic guarded;
  logic refused;
  logic error_first;
  logic write_ok;
  logic read_ok;

  assign guarded = (data_index == INDEX_CTRL)
                 | (data_index == INDEX_COMMIT)
                 | ((data_index >= INDEX_WIDE_FIRST) & (data_index <= INDEX_PAIRING));

  assign refused = !data_word | (data_write & guarded & pending);

  assign error_first = data_phase & !error_second & refused;
  assign write_ok = data_phase & !error_second & !refused & data_write;
  assign read_ok = data_phase & !error_second & !refused & !data_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      error_second <= 1'b0;
    else
      error_second <= error_first;
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

  // COMMIT REQUEST
  // The set and the clear never meet, because a COMMIT write is refused
  // while the acknowledge is still seen.
  logic commit_write;

  assign commit_write = write_ok & (data_index == INDEX_COMMIT) & ahb_hwdata[0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      commit_held <= 1'b0;
    else if (ack_quiet & !ack_sync)
      commit_held <= 1'b0;
    else if (commit_write)
      commit_held <= 1'b1;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      commit_req <= 1'b0;
    else if (ack_sync & ack_quiet)
      commit_req <= 1'b0;
    else if ((commit_write | commit_held) & ack_quiet & !ack_sync)
      commit_req <= 1'b1;
  end

  // CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      reg_enable <= 1'b0;
    else if (write_ok & (data_index == INDEX_CTRL))
      reg_enable <= ahb_hwdata[0];
  end

  // WIDE WORDS
  logic [31:0] wide_q [WIDE_WORDS];

  for (genvar w = 0; w < WIDE_WORDS; w++) begin : g_wide
    logic        wide_load;
    logic        wide_clk;
    logic [31:0] value;

    assign wide_load = write_ok & (data_index == INDEX_WIDE_FIRST + 10'(w));

    c2d_clock_gate u_cg (
        .clk        (hclk),
        .enable     (wide_load),
        .test_enable(scan_en),
        .gated_clk  (wide_clk)
    );

    always_ff @(posedge wide_clk or negedge hresetn) begin
      if (!hresetn)
        value <= '0;
      else
        value <= ahb_hwdata;
    end

    assign wide_q[w] = value;
  end

  assign reg_ray0_x = wide_q[0];
  assign reg_ray0_y = wide_q[1];
  assign reg_ray0_z = wide_q[2];
  assign reg_dcol_x = wide_q[3];
  assign reg_dcol_y = wide_q[4];
  assign reg_dcol_z = wide_q[5];
  assign reg_drow_x = wide_q[6];
  assign reg_drow_y = wide_q[7];
  assign reg_drow_z = wide_q[8];
  assign reg_base_x = wide_q[9];
  assign reg_base_y = wide_q[10];
  assign reg_base_z = wide_q[11];

  // PRINCIPAL POINT
  logic center_x_load;
  logic center_y_load;
  logic center_x_clk;
  logic center_y_clk;

  assign center_x_load = write_ok & (data_index == INDEX_CENTER_X);
  assign center_y_load = write_ok & (data_index == INDEX_CENTER_Y);

  c2d_clock_gate u_cg_center_x (
      .clk        (hclk),
      .enable     (center_x_load),
      .test_enable(scan_en),
      .gated_clk  (center_x_clk)
  );

  c2d_clock_gate u_cg_center_y (
      .clk        (hclk),
      .enable     (center_y_load),
      .test_enable(scan_en),
      .gated_clk  (center_y_clk)
  );

  always_ff @(posedge center_x_clk or negedge hresetn) begin
    if (!hresetn)
      reg_center_x <= '0;
    else
      reg_center_x <= ahb_hwdata[19:0];
  end

  always_ff @(posedge center_y_clk or negedge hresetn) begin
    if (!hresetn)
      reg_center_y <= '0;
    else
      reg_center_y <= ahb_hwdata[19:0];
  end

  // LENS COEFFICIENTS
  logic k1_load;
  logic k2_load;
  logic k3_load;
  logic k1_clk;
  logic k2_clk;
  logic k3_clk;

  assign k1_load = write_ok & (data_index == INDEX_K1);
  assign k2_load = write_ok & (data_index == INDEX_K2);
  assign k3_load = write_ok & (data_index == INDEX_K3);

  c2d_clock_gate u_cg_k1 (
      .clk        (hclk),
      .enable     (k1_load),
      .test_enable(scan_en),
      .gated_clk  (k1_clk)
  );

  c2d_clock_gate u_cg_k2 (
      .clk        (hclk),
      .enable     (k2_load),
      .test_enable(scan_en),
      .gated_clk  (k2_clk)
  );

  c2d_clock_gate u_cg_k3 (
      .clk        (hclk),
      .enable     (k3_load),
      .test_enable(scan_en),
      .gated_clk  (k3_clk)
  );

  always_ff @(posedge k1_clk or negedge hresetn) begin
    if (!hresetn)
      reg_k1 <= '0;
    else
      reg_k1 <= ahb_hwdata[17:0];
  end

  always_ff @(posedge k2_clk or negedge hresetn) begin
    if (!hresetn)
      reg_k2 <= '0;
    else
      reg_k2 <= ahb_hwdata[17:0];
  end

  always_ff @(posedge k3_clk or negedge hresetn) begin
    if (!hresetn)
      reg_k3 <= '0;
    else
      reg_k3 <= ahb_hwdata[17:0];
  end

  // OCCLUSION AND PAIRING
  logic occlusion_load;
  logic pairing_load;
  logic occlusion_clk;
  logic pairing_clk;

  assign occlusion_load = write_ok & (data_index == INDEX_OCCLUSION);
  assign pairing_load = write_ok & (data_index == INDEX_PAIRING);

  c2d_clock_gate u_cg_occlusion (
      .clk        (hclk),
      .enable     (occlusion_load),
      .test_enable(scan_en),
      .gated_clk  (occlusion_clk)
  );

  c2d_clock_gate u_cg_pairing (
      .clk        (hclk),
      .enable     (pairing_load),
      .test_enable(scan_en),
      .gated_clk  (pairing_clk)
  );

  always_ff @(posedge occlusion_clk or negedge hresetn) begin
    if (!hresetn) begin
      reg_disp_shift <= '0;
      reg_margin     <= '0;
    end else begin
      reg_disp_shift <= ahb_hwdata[4:0];
      reg_margin     <= ahb_hwdata[15:8];
    end
  end

  always_ff @(posedge pairing_clk or negedge hresetn) begin
    if (!hresetn)
      reg_pair_rows <= '0;
    else
      reg_pair_rows <= ahb_hwdata[8:0];
  end

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (data_index)
      INDEX_ID:         read_word = id_value;
      INDEX_CTRL:       read_word = {31'b0, reg_enable};
      INDEX_STATUS:     read_word = {29'b0, late_sync, valid_sync, pending};
      INDEX_CENTER_X:   read_word = {12'b0, reg_center_x};
      INDEX_CENTER_Y:   read_word = {12'b0, reg_center_y};
      INDEX_K1:         read_word = {{14{reg_k1[17]}}, reg_k1};
      INDEX_K2:         read_word = {{14{reg_k2[17]}}, reg_k2};
      INDEX_K3:         read_word = {{14{reg_k3[17]}}, reg_k3};
      INDEX_OCCLUSION:  read_word = {16'b0, reg_margin, 3'b0, reg_disp_shift};
      INDEX_PAIRING:    read_word = {23'b0, reg_pair_rows};
      default: begin
        for (int w = 0; w < WIDE_WORDS; w++) begin
          if (data_index == INDEX_WIDE_FIRST + 10'(w))
            read_word = wide_q[w];
        end
      end
    endcase
  end

  assign ahb_hrdata = read_ok ? read_word : '0;

endmodule
