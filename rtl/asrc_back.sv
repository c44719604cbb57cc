module asrc_back (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [31:0]       stream_active,
  input  logic              sample_valid,
  input  logic [23:0]       sample_data,
  input  logic [2:0]        sample_index,
  input  logic [4:0]        sample_stream,
  output logic [1:0]        state_ce,
  output logic [1:0]        state_we,
  output logic [1:0][5:0]   state_addr,
  output logic [1:0][255:0] state_wdata,
  input  logic [1:0][255:0] state_rdata,
  output logic              word_valid,
  output logic [63:0]       word_data,
  output logic [4:0]        word_stream,
  output logic [31:0]       overload_event,
  output logic              idle
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // job sequencer
  logic        busy;
  logic [6:0]  job_cycle;
  logic        start;
  logic        zero_state;
  logic        state_kept;
  logic [4:0]  job_stream;
  logic [31:0] state_valid;
  logic        overload_q;

  assign start = sample_valid && (sample_index == 3'd7) && !busy;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (job_cycle == 7'd78) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_cycle <= 7'd0;
    end else if (busy) begin
      job_cycle <= job_cycle + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_stream <= sample_stream;
      zero_state <= !state_valid[sample_stream];
      state_kept <= 1'b1;
    end else if (overload_q || !stream_active[job_stream]) begin
      state_kept <= 1'b0;
    end
  end

  logic       read_front;
  logic       read_remod;
  logic       load_front;
  logic       load_remod;
  logic       halfband_step;
  logic       emit_even;
  logic       emit_odd;
  logic [2:0] difference_enable;
  logic [2:0] integrate_enable;
  logic       remod_run;
  logic       store_front;
  logic       store_remod;

  // pipeline timeline in job cycles
  assign read_front           = busy && (job_cycle == 7'd0);
  assign read_remod           = busy && (job_cycle == 7'd1);
  assign load_front           = busy && (job_cycle == 7'd1);
  assign load_remod           = busy && (job_cycle == 7'd2);
  assign halfband_step        = busy && (job_cycle >= 7'd2) && (job_cycle <= 7'd58) && (job_cycle[2:0] == 3'd2);
  assign emit_even            = busy && (job_cycle >= 7'd5) && (job_cycle <= 7'd61) && (job_cycle[2:0] == 3'd5);
  assign emit_odd             = busy && (job_cycle >= 7'd9) && (job_cycle <= 7'd65) && (job_cycle[2:0] == 3'd1);
  assign difference_enable[0] = busy && (job_cycle >= 7'd6) && (job_cycle <= 7'd66) && (job_cycle[1:0] == 2'd2);
  assign difference_enable[1] = busy && (job_cycle >= 7'd7) && (job_cycle <= 7'd67) && (job_cycle[1:0] == 2'd3);
  assign difference_enable[2] = busy && (job_cycle >= 7'd8) && (job_cycle <= 7'd68) && (job_cycle[1:0] == 2'd0);
  assign integrate_enable[0]  = busy && (job_cycle >= 7'd9) && (job_cycle <= 7'd72);
  assign integrate_enable[1]  = busy && (job_cycle >= 7'd10) && (job_cycle <= 7'd73);
  assign integrate_enable[2]  = busy && (job_cycle >= 7'd11) && (job_cycle <= 7'd74);
  assign remod_run            = busy && (job_cycle >= 7'd13) && (job_cycle <= 7'd76);
  assign store_front          = busy && (job_cycle == 7'd77);
  assign store_remod          = busy && (job_cycle == 7'd78);

  assign idle = !busy;

  // datapath clock
  logic datapath_clk;

  asrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || sample_valid || rst_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // sample capture
  logic [7:0][23:0] samples;
  logic [23:0]      step_sample;

  always_ff @(posedge datapath_clk) begin
    if (sample_valid) begin
      samples[sample_index] <= sample_data;
    end
  end

  // Slot m is read at job cycle 1 + 8m, well before the next job's sample m
  // can arrive (32 + 64m cycles after sample 7 at the earliest), so the
  // slots need no second buffer.
  always_ff @(posedge datapath_clk) begin
    step_sample <= samples[job_cycle[5:3]];
  end

  // state load
  logic [4:0][23:0] halfband_history;
  logic [2:0][31:0] comb_delay;
  logic [2:0][31:0] comb_integrator;
  logic [4:0][23:0] remod_integrator;
  logic [4:0]       remod_count;
  logic [4:0][23:0] load_history;
  logic [2:0][31:0] load_delay;
  logic [2:0][31:0] load_integrator;
  logic [4:0][23:0] load_remod_integrator;
  logic [4:0]       load_remod_count;

  assign load_history          = zero_state ? '0 : state_rdata[0][119:0];
  assign load_delay            = zero_state ? '0 : state_rdata[0][215:120];
  assign load_integrator       = zero_state ? '0 : state_rdata[1][95:0];
  assign load_remod_integrator = zero_state ? '0 : state_rdata[0][119:0];
  assign load_remod_count      = zero_state ? '0 : state_rdata[0][124:120];

  // half-band, comb and remodulator
  logic [23:0] halfband_v;
  logic [23:0] comb_z;
  logic        remod_bit;
  logic        overload;

  asrc_halfband u_halfband (
    .clk          (datapath_clk),
    .load         (load_front),
    .load_history (load_history),
    .step         (halfband_step),
    .sample       (step_sample),
    .emit_even    (emit_even),
    .emit_odd     (emit_odd),
    .v            (halfband_v),
    .history      (halfband_history)
  );

  asrc_comb u_comb (
    .clk               (datapath_clk),
    .load              (load_front),
    .load_delay        (load_delay),
    .load_integrator   (load_integrator),
    .difference_enable (difference_enable),
    .integrate_enable  (integrate_enable),
    .v                 (halfband_v),
    .z                 (comb_z),
    .delay             (comb_delay),
    .integrator        (comb_integrator)
  );

  asrc_remod u_remod (
    .clk             (datapath_clk),
    .load            (load_remod),
    .load_integrator (load_remod_integrator),
    .load_count      (load_remod_count),
    .run             (remod_run),
    .z               (comb_z),
    .y               (remod_bit),
    .overload        (overload),
    .integrator      (remod_integrator),
    .count           (remod_count)
  );

  // output word, bit i from remodulator cycle i
  always_ff @(posedge datapath_clk) begin
    if (remod_run) begin
      word_data <= {remod_bit, word_data[63:1]};
    end
  end

  // state store
  // The store cycles are job cycles 77 and 78 (job cycle 0 follows sample 7).
  // With an empty FIFO, m_valid rises 2 cycles after the second store cycle,
  // word_valid being high in the cycle between. A reset that reaches rst_q in
  // either store cycle leaves the flag clear.
  logic [255:0] front_word;
  logic [255:0] remod_word;

  assign front_word     = {40'd0, comb_delay, halfband_history};
  assign remod_word     = {131'd0, remod_count, remod_integrator};
  assign state_ce[0]    = read_front || read_remod || store_front || store_remod;
  assign state_ce[1]    = read_front || store_front;
  assign state_we[0]    = store_front || store_remod;
  assign state_we[1]    = store_front;
  assign state_addr[0]  = {job_stream, read_remod || store_remod};
  assign state_addr[1]  = {job_stream, 1'b0};
  assign state_wdata[0] = store_remod ? remod_word : front_word;
  assign state_wdata[1] = {160'd0, comb_integrator};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= store_remod;
    end
  end

  assign word_stream = job_stream;

  // overload events
  always_ff @(posedge clk) begin
    if (rst_q) begin
      overload_q <= 1'b0;
    end else begin
      overload_q <= overload;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (rst_q) begin
        overload_event[s] <= 1'b0;
      end else begin
        overload_event[s] <= overload_q && (job_stream == 5'(s));
      end
    end
  end

  // state-valid flags
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (rst_q || !stream_active[s]) begin
        state_valid[s] <= 1'b0;
      end else if (store_remod && (job_stream == 5'(s))) begin
        state_valid[s] <= state_kept;
      end
    end
  end

endmodule
