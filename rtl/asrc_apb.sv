module asrc_apb (
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         apb_arst_n,
  input  logic         core_reset_seen_n,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  output logic         link_ready,
  output logic         cfg_update,
  output logic         cfg_engine_en,
  output logic [31:0]  cfg_stream_en,
  output logic [11:0]  cfg_lag,
  output logic [15:0]  cfg_timeout,
  input  logic [31:0]  late_set,
  input  logic [31:0]  xrun_set,
  input  logic [31:0]  overload_set,
  input  logic [7:0]   track_error_set,
  input  logic         status_stopped,
  input  logic [7:0]   status_locked,
  output logic         snapshot_request,
  output logic [4:0]   snapshot_index,
  input  logic         snapshot_done,
  input  logic [31:0]  snapshot_data,
  output logic         coef_request,
  output logic         coef_request_write,
  output logic [2:0]   coef_request_lane,
  output logic [9:0]   coef_address,
  output logic [255:0] coef_staging,
  input  logic         coef_busy,
  input  logic         coef_done,
  input  logic         coef_refused,
  input  logic [31:0]  coef_read_data,
  input  logic         commit_drop
);

  logic rst_q;

  always_ff @(posedge pclk) begin
    rst_q <= apb_rst;
  end

  // core link state
  logic       core_seen_q;
  logic [2:0] settle;
  logic       link_hold;
  logic       core_up;

  always_ff @(posedge pclk) begin
    core_seen_q <= core_reset_seen_n;
  end

  assign link_hold = rst_q || !core_seen_q;

  always_ff @(posedge pclk) begin
    if (link_hold) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // receivers ignore their crossings for two cycles after either reset, and requests wait for them
  assign core_up    = core_seen_q;
  assign link_ready = settle[1] && !link_hold;

  // address decode
  logic [9:0] word;
  logic [2:0] lane;
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_stream_en;
  logic       sel_lag;
  logic       sel_timeout;
  logic       sel_irq_en;
  logic       sel_status;
  logic       sel_late;
  logic       sel_xrun;
  logic       sel_overload;
  logic       sel_track_error;
  logic       sel_coef_addr;
  logic       sel_coef_data;
  logic       sel_coef_read;
  logic       sel_track;
  logic       sel_perf;
  logic       sel_config;
  logic       sel_sticky;
  logic       sel_local;

  assign word            = apb_paddr[11:2];
  assign lane            = apb_paddr[4:2];
  assign sel_id          = word == 10'h000;
  assign sel_ctrl        = word == 10'h001;
  assign sel_stream_en   = word == 10'h002;
  assign sel_lag         = word == 10'h003;
  assign sel_timeout     = word == 10'h004;
  assign sel_irq_en      = word == 10'h005;
  assign sel_status      = word == 10'h006;
  assign sel_late        = word == 10'h008;
  assign sel_xrun        = word == 10'h009;
  assign sel_overload    = word == 10'h00a;
  assign sel_track_error = word == 10'h00b;
  assign sel_coef_addr   = word == 10'h010;
  assign sel_coef_data   = apb_paddr[11:5] == 7'h03;
  assign sel_coef_read   = apb_paddr[11:5] == 7'h04;
  assign sel_track       = apb_paddr[11:6] == 6'h04;
  assign sel_perf        = apb_paddr[11:3] == 9'h030;
  assign sel_config      = sel_ctrl || sel_stream_en || sel_lag || sel_timeout;
  assign sel_sticky      = sel_late || sel_xrun || sel_overload || sel_track_error;
  assign sel_local       = sel_id || sel_config || sel_irq_en || sel_status || sel_sticky
                        || sel_coef_addr || sel_coef_data;

  // register read
  logic [4:0]  irq_en;
  logic [31:0] late;
  logic [31:0] xrun;
  logic [31:0] overload;
  logic [7:0]  track_error;
  logic        commit_dropped;
  logic [31:0] local_data;

  always_comb begin
    local_data = 32'h0;
    if (sel_id) begin
      local_data = 32'h4153_5243;
    end
    if (sel_ctrl) begin
      local_data[0] = cfg_engine_en;
    end
    if (sel_stream_en) begin
      local_data = cfg_stream_en;
    end
    if (sel_lag) begin
      local_data[11:0] = cfg_lag;
    end
    if (sel_timeout) begin
      local_data[15:0] = cfg_timeout;
    end
    if (sel_irq_en) begin
      local_data[4:0] = irq_en;
    end
    if (sel_status) begin
      local_data[0]    = core_up;
      local_data[1]    = status_stopped;
      local_data[2]    = coef_busy;
      local_data[15:8] = status_locked;
    end
    if (sel_late) begin
      local_data = late;
    end
    if (sel_xrun) begin
      local_data = xrun;
    end
    if (sel_overload) begin
      local_data = overload;
    end
    if (sel_track_error) begin
      local_data[7:0] = track_error;
      local_data[8]   = commit_dropped;
    end
    if (sel_coef_addr) begin
      local_data[9:0] = coef_address;
    end
    if (sel_coef_data) begin
      local_data = coef_staging[32*lane +: 32];
    end
  end

  // transfer control
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        requested;
  logic        active;
  logic        coef_ok;
  logic        coef_wait;
  logic        finish;
  logic        error;
  logic        hold_next;
  logic [31:0] read_value;
  logic        write_local;
  logic        write_staging;
  logic        commit;
  logic        issue_snapshot;
  logic        issue_coef_read;

  // a transfer is decoded at its setup edge, so local writes land one cycle before pready
  assign active    = apb_psel && !pready_q;
  assign coef_ok   = status_stopped && core_up;
  assign coef_wait = coef_busy || !link_ready;

  always_comb begin
    finish          = 1'b0;
    error           = 1'b0;
    hold_next       = 1'b0;
    read_value      = 32'h0;
    write_local     = 1'b0;
    write_staging   = 1'b0;
    commit          = 1'b0;
    issue_snapshot  = 1'b0;
    issue_coef_read = 1'b0;
    if (active) begin
      if (apb_pwrite) begin
        if (sel_config || sel_irq_en || sel_sticky) begin
          finish      = 1'b1;
          write_local = 1'b1;
        end else if (sel_coef_addr || (sel_coef_data && lane != 3'd7)) begin
          // a commit aborted by the core reset takes its waiting transfer down with it
          if (coef_busy && !core_up) begin
            finish = 1'b1;
            error  = 1'b1;
          end else if (!coef_busy) begin
            finish        = 1'b1;
            write_staging = 1'b1;
          end else begin
            hold_next = 1'b1;
          end
        end else if (sel_coef_data) begin
          if (!coef_ok) begin
            finish = 1'b1;
            error  = 1'b1;
          end else if (!coef_wait) begin
            finish        = 1'b1;
            write_staging = 1'b1;
            commit        = 1'b1;
          end else begin
            hold_next = 1'b1;
          end
        end else begin
          finish = 1'b1;
          error  = 1'b1;
        end
      end else begin
        if (sel_local) begin
          finish     = 1'b1;
          read_value = local_data;
        end else if (sel_track || sel_perf) begin
          if (!core_up) begin
            finish = 1'b1;
            error  = 1'b1;
          end else if (!requested) begin
            issue_snapshot = link_ready;
            hold_next      = 1'b1;
          end else if (snapshot_done) begin
            finish     = 1'b1;
            read_value = snapshot_data;
          end else begin
            hold_next = 1'b1;
          end
        end else if (sel_coef_read) begin
          if (!coef_ok) begin
            finish = 1'b1;
            error  = 1'b1;
          end else if (!requested) begin
            issue_coef_read = !coef_wait;
            hold_next       = 1'b1;
          end else if (coef_done) begin
            finish     = 1'b1;
            error      = coef_refused;
            read_value = coef_read_data;
          end else begin
            hold_next = 1'b1;
          end
        end else begin
          finish = 1'b1;
          error  = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'h0;
      requested <= 1'b0;
    end else begin
      pready_q  <= finish || (pready_q && !(apb_psel && apb_penable));
      pslverr_q <= finish ? error : (pslverr_q && !(apb_psel && apb_penable));
      requested <= hold_next && (requested || issue_snapshot || issue_coef_read);
      if (finish) begin
        prdata_q <= (error || apb_pwrite) ? 32'h0 : read_value;
      end
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q && apb_arst_n && !rst_q;
  assign apb_pslverr = pslverr_q;

  // crossing requests
  // the link coming up counts as a configuration write, so the core takes the whole set once after either reset
  assign cfg_update         = (write_local && sel_config) || (settle[1] && !settle[2]);
  assign snapshot_request   = issue_snapshot;
  assign snapshot_index     = {apb_paddr[7], apb_paddr[5:2]};
  assign coef_request       = commit || issue_coef_read;
  assign coef_request_write = commit;
  assign coef_request_lane  = lane;

  // configuration bank
  logic config_enable;
  logic config_clk;

  assign config_enable = (write_local && (sel_config || sel_irq_en))
                      || (write_staging && sel_coef_addr) || commit || rst_q;

  asrc_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst_q) begin
      cfg_engine_en <= 1'b0;
      cfg_stream_en <= 32'h0;
      cfg_lag       <= 12'd1152;
      cfg_timeout   <= 16'h8000;
      irq_en        <= 5'h0;
      coef_address  <= 10'h0;
    end else begin
      if (write_local && sel_ctrl) begin
        cfg_engine_en <= apb_pwdata[0];
      end
      if (write_local && sel_stream_en) begin
        cfg_stream_en <= apb_pwdata;
      end
      if (write_local && sel_lag) begin
        cfg_lag <= apb_pwdata[11:0];
      end
      if (write_local && sel_timeout) begin
        cfg_timeout <= apb_pwdata[15:0];
      end
      if (write_local && sel_irq_en) begin
        irq_en <= apb_pwdata[4:0];
      end
      if (commit) begin
        coef_address <= coef_address + 10'd1;
      end else if (write_staging && sel_coef_addr) begin
        coef_address <= apb_pwdata[9:0];
      end
    end
  end

  // staging bank
  logic staging_enable;
  logic staging_clk;

  assign staging_enable = (write_staging && sel_coef_data) || rst_q;

  asrc_clock_gate u_staging_gate (
    .clk         (pclk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // lanes are written through constant selects, because Yosys writes a variable-index write
  // as a shift by a negative amount, which Verilator evaluates wrongly
  always_ff @(posedge staging_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst_q) begin
        coef_staging[32*i +: 32] <= 32'h0;
      end else if (write_staging && sel_coef_data && lane == 3'(i)) begin
        coef_staging[32*i +: 32] <= apb_pwdata;
      end
    end
  end

  // sticky event bits
  logic [31:0] clear_data;

  assign clear_data = write_local ? apb_pwdata : 32'h0;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      late           <= 32'h0;
      xrun           <= 32'h0;
      overload       <= 32'h0;
      track_error    <= 8'h0;
      commit_dropped <= 1'b0;
    end else begin
      late           <= (late & ~(sel_late ? clear_data : 32'h0)) | late_set;
      xrun           <= (xrun & ~(sel_xrun ? clear_data : 32'h0)) | xrun_set;
      overload       <= (overload & ~(sel_overload ? clear_data : 32'h0)) | overload_set;
      track_error    <= (track_error & ~(sel_track_error ? clear_data[7:0] : 8'h0)) | track_error_set;
      commit_dropped <= (commit_dropped && !(sel_track_error && clear_data[8])) || commit_drop;
    end
  end

  // interrupt
  logic [4:0] pending;

  assign pending[0] = |late;
  assign pending[1] = |xrun;
  assign pending[2] = |overload;
  assign pending[3] = |track_error;
  assign pending[4] = commit_dropped;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      irq <= 1'b0;
    end else begin
      irq <= |(pending & irq_en);
    end
  end

endmodule
