// Commit crossing and the core's shadow copy of the configuration.
module c2d_cfg_sync (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // COMMIT HANDSHAKE
    input  logic        commit_req,    // hclk domain
    output logic        commit_ack,
    output logic        cfg_valid,

    // PIPELINE CONTROL
    input  logic        init_done,
    input  logic        sof_waiting,
    input  logic        pipe_busy,
    output logic        load_pending,
    output logic        entry_block,
    output logic        cfg_ok,

    // LATE COLOR
    input  logic        late_pixel,
    output logic        color_late,

    // HELD CONFIGURATION (hclk domain, static while a commit is pending)
    input  logic        reg_enable,
    input  logic [31:0] reg_ray0_x,
    input  logic [31:0] reg_ray0_y,
    input  logic [31:0] reg_ray0_z,
    input  logic [31:0] reg_dcol_x,
    input  logic [31:0] reg_dcol_y,
    input  logic [31:0] reg_dcol_z,
    input  logic [31:0] reg_drow_x,
    input  logic [31:0] reg_drow_y,
    input  logic [31:0] reg_drow_z,
    input  logic [31:0] reg_base_x,
    input  logic [31:0] reg_base_y,
    input  logic [31:0] reg_base_z,
    input  logic [19:0] reg_center_x,
    input  logic [19:0] reg_center_y,
    input  logic [17:0] reg_k1,
    input  logic [17:0] reg_k2,
    input  logic [17:0] reg_k3,
    input  logic [4:0]  reg_disp_shift,
    input  logic [7:0]  reg_margin,
    input  logic [8:0]  reg_pair_rows,

    // SHADOW SET
    output logic [31:0] ray0_x,
    output logic [31:0] ray0_y,
    output logic [31:0] ray0_z,
    output logic [31:0] dcol_x,
    output logic [31:0] dcol_y,
    output logic [31:0] dcol_z,
    output logic [31:0] drow_x,
    output logic [31:0] drow_y,
    output logic [31:0] drow_z,
    output logic [31:0] base_x,
    output logic [31:0] base_y,
    output logic [31:0] base_z,
    output logic [19:0] center_x,
    output logic [19:0] center_y,
    output logic [17:0] k1,
    output logic [17:0] k2,
    output logic [17:0] k3,
    output logic [4:0]  disp_shift,
    output logic [7:0]  margin,
    output logic [8:0]  pair_rows
);

  // REQUEST SYNCHRONIZER
  logic req_sync;

  c2d_sync u_req_sync (
      .clk  (clk),
      .rst_n(core_rst_n),
      .d    (commit_req),
      .q    (req_sync)
  );

  // LOAD SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SETTLE,
    ACKNOWLEDGE
  } load_state_t;

  load_state_t state;
  logic [1:0]  settle_count;
  logic        request_lost;
  logic        load;
  logic        settle_end;

  assign load = (state == DRAIN) & req_sync & !pipe_busy;
  assign settle_end = (state == SETTLE) & (settle_count == 2'd2);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      settle_count <= '0;
      request_lost <= 1'b0;
      commit_ack   <= 1'b0;
      cfg_valid    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync & sof_waiting)
            state <= DRAIN;
        end

        // A request that falls before the load was cancelled by a fabric
        // reset. The set already loaded stays in use.
        DRAIN: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (!pipe_busy) begin
            state        <= SETTLE;
            settle_count <= '0;
            request_lost <= 1'b0;
            cfg_valid    <= 1'b0;
          end
        end

        // Hold for one synchronizer delay after the load. A fabric reset
        // that changed the held registers around the load shows up here as
        // a low request, and the set is then left invalid.
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (!req_sync)
            request_lost <= 1'b1;
          if (settle_end) begin
            if (req_sync & !request_lost) begin
              state      <= ACKNOWLEDGE;
              commit_ack <= 1'b1;
              cfg_valid  <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state      <= IDLE;
            commit_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // LATE COLOR
  // A load and a late pixel never meet, since the load waits for an empty
  // issue point. The clear is given priority all the same.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      color_late <= 1'b0;
    else if (load)
      color_late <= 1'b0;
    else if (late_pixel)
      color_late <= 1'b1;
  end

  assign load_pending = (state == IDLE) & req_sync;
  assign entry_block = !init_done | (state == DRAIN) | (state == SETTLE);

  // SHADOW REGISTERS
  // The held registers are sampled without a synchronizer. They cannot
  // change while the request is high, and the request was seen high two
  // flops before this load.
  logic shadow_clk;
  logic enable;

  c2d_clock_gate u_cg_shadow (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable     <= 1'b0;
      ray0_x     <= '0;
      ray0_y     <= '0;
      ray0_z     <= '0;
      dcol_x     <= '0;
      dcol_y     <= '0;
      dcol_z     <= '0;
      drow_x     <= '0;
      drow_y     <= '0;
      drow_z     <= '0;
      base_x     <= '0;
      base_y     <= '0;
      base_z     <= '0;
      center_x   <= '0;
      center_y   <= '0;
      k1         <= '0;
      k2         <= '0;
      k3         <= '0;
      disp_shift <= '0;
      margin     <= '0;
      pair_rows  <= '0;
    end else begin
      enable     <= reg_enable;
      ray0_x     <= reg_ray0_x;
      ray0_y     <= reg_ray0_y;
      ray0_z     <= reg_ray0_z;
      dcol_x     <= reg_dcol_x;
      dcol_y     <= reg_dcol_y;
      dcol_z     <= reg_dcol_z;
      drow_x     <= reg_drow_x;
      drow_y     <= reg_drow_y;
      drow_z     <= reg_drow_z;
      base_x     <= reg_base_x;
      base_y     <= reg_base_y;
      base_z     <= reg_base_z;
      center_x   <= reg_center_x;
      center_y   <= reg_center_y;
      k1         <= reg_k1;
      k2         <= reg_k2;
      k3         <= reg_k3;
      disp_shift <= reg_disp_shift;
      margin     <= reg_margin;
      pair_rows  <= reg_pair_rows;
    end
  end

  assign cfg_ok = cfg_valid & enable;

endmodule
