module asrc_window (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,
  input  logic              engine_en,
  input  logic              job_valid,
  output logic              job_ready,
  input  logic [4:0]        job_stream,
  input  logic [35:0]       job_position,
  input  logic [19:0]       job_step,
  input  logic              job_silent,
  input  logic              start_allowed,
  output logic              job_start,
  output logic [3:0]        ring_read_en,
  output logic [7:0]        ring_read_addr,
  input  logic [3:0][127:0] ring_rdata,
  output logic [1:0]        guard_valid,
  output logic [1:0][4:0]   guard_stream,
  output logic [1:0][19:0]  guard_low,
  output logic              recheck,
  input  logic              recheck_spoil,
  output logic              spoil_valid,
  output logic [4:0]        spoil_stream,
  output logic              coef_read_en,
  output logic [7:0]        coef_addr_even,
  output logic [7:0]        coef_addr_odd,
  output logic [32:0]       window,
  output logic              window_half,
  output logic [1:0]        window_shift,
  output logic              group_first,
  output logic              group_last,
  output logic              even_is_p,
  output logic [11:0]       sample_alpha,
  output logic              sample_silent,
  output logic [2:0]        sample_index,
  output logic [4:0]        sample_stream,
  output logic              busy,
  output logic [31:0]       perf_cycles,
  output logic [31:0]       perf_samples
);

  // the next sample is set up at cycle 57 so that both of its first ring
  // words are in before cycle 63 ends, even when one read slot of cycles
  // 58 to 60 goes to the running sample
  localparam logic [5:0] PREPARE_CYCLE = 6'd57;
  localparam logic [5:0] LAST_CYCLE = 6'd63;

  // an older word fetched after cycle 59 would only be needed after cycle 63
  localparam logic [5:0] LAST_FETCH_CYCLE = 6'd59;

  typedef enum logic [1:0] {
    TARGET_OLDER,
    TARGET_NEXT_CURRENT,
    TARGET_NEXT_OLDER
  } target_t;

  // sequencing
  logic       run;
  logic [5:0] cycle;
  logic       current_valid;
  logic       next_valid;
  logic       more_samples;
  logic [2:0] job_index;
  logic       at_prepare;
  logic       position_step;
  logic       issue;
  logic       prepare_slot;
  logic       take;
  logic       advance;
  logic       boundary;

  assign issue = run && current_valid;
  assign prepare_slot = !run || at_prepare;
  assign take = prepare_slot && !more_samples && job_valid && start_allowed;
  assign advance = prepare_slot && more_samples;
  assign boundary = run && cycle == LAST_CYCLE;

  assign job_ready = take;
  assign job_start = take;
  assign busy = run || group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      more_samples <= 1'b0;
    end else begin
      if (take) begin
        run <= 1'b1;
        more_samples <= 1'b1;
      end

      if (advance) begin
        more_samples <= job_index != 3'd6;
      end

      if (take || advance) begin
        next_valid <= 1'b1;
      end

      if (boundary) begin
        run <= next_valid;
        current_valid <= next_valid;
        next_valid <= 1'b0;
      end
    end
  end

  // a job taken while idle starts as if it had been prepared in a running sample
  always_ff @(posedge clk) begin
    if (take && !run) begin
      cycle <= PREPARE_CYCLE + 6'd1;
    end else if (run) begin
      cycle <= cycle + 6'd1;
    end

    at_prepare <= run && cycle == PREPARE_CYCLE - 6'd1;
    position_step <= take || advance;

    if (take) begin
      job_index <= 3'd0;
    end else if (advance) begin
      job_index <= job_index + 3'd1;
    end
  end

  // job and next sample, loaded in every slot so that the job handshake
  // drives only the control flops
  logic [35:0] position;
  logic [19:0] step;
  logic [4:0]  stream;
  logic        silent;
  logic [11:0] next_top;
  logic [3:0]  next_phase;
  logic [11:0] next_alpha;
  logic [4:0]  next_stream;
  logic        next_silent;
  logic [2:0]  next_index;
  logic [19:0] next_low;
  logic [35:0] sample_position;

  assign sample_position = more_samples ? position : job_position;

  always_ff @(posedge gated_clk) begin
    if (prepare_slot && !more_samples) begin
      step <= job_step;
      stream <= job_stream;
      silent <= job_silent;
    end else if (recheck_spoil) begin
      silent <= 1'b1;
    end

    if (prepare_slot) begin
      position <= sample_position;
    end else if (position_step) begin
      position <= position + 36'(step);
    end

    if (prepare_slot) begin
      next_top <= sample_position[27:16] + 12'd1;
      next_phase <= sample_position[15:12];
      next_alpha <= sample_position[11:0];
      next_stream <= more_samples ? stream : job_stream;
      next_silent <= more_samples ? silent : job_silent;
      next_index <= more_samples ? job_index + 3'd1 : 3'd0;
      next_low <= sample_position[35:16] - 20'd2047;
    end else if (recheck_spoil) begin
      next_silent <= 1'b1;
    end
  end

  // current sample
  logic [4:0]  current_offset;
  logic [3:0]  current_phase;
  logic [11:0] current_alpha;
  logic [4:0]  current_stream;
  logic        current_silent;
  logic [2:0]  current_index;
  logic [19:0] current_low;
  logic [4:0]  fetch_word;
  logic [1:0]  chunk;
  logic        fetch_older;

  assign fetch_older = issue && chunk == 2'd0 && cycle <= LAST_FETCH_CYCLE;

  // chunk of the window top, counting down one chunk a cycle
  always_ff @(posedge gated_clk) begin
    if (boundary) begin
      current_offset <= next_top[4:0];
      current_phase <= next_phase;
      current_alpha <= next_alpha;
      current_stream <= next_stream;
      current_silent <= next_silent;
      current_index <= next_index;
      current_low <= next_low;
      chunk <= next_top[6:5];
      fetch_word <= next_top[11:7] - 5'd2;
    end else begin
      chunk <= chunk - 2'd1;

      if (fetch_older) begin
        fetch_word <= fetch_word - 5'd1;
      end
    end
  end

  // ring guard and window recheck
  // the recheck of a new job reads its stream's write count two cycles after the take, and a
  // spoiled job turns silent before its first sample reaches cycle 63
  logic recheck_wait;

  assign guard_valid[0] = run && current_valid && !current_silent;
  assign guard_valid[1] = next_valid && !next_silent;
  assign guard_stream[0] = current_stream;
  assign guard_stream[1] = next_stream;
  assign guard_low[0] = current_low;
  assign guard_low[1] = next_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      recheck_wait <= 1'b0;
      recheck <= 1'b0;
      spoil_valid <= 1'b0;
    end else begin
      recheck_wait <= take && !job_silent;
      recheck <= recheck_wait;
      spoil_valid <= recheck_spoil;
    end

    spoil_stream <= next_stream;
  end

  // ring read arbitration
  logic       prefetch_current_pending;
  logic       prefetch_older_pending;
  logic       request;
  logic [4:0] request_word;
  logic [4:0] request_stream;
  target_t    request_target;
  logic [1:0] read_macro;
  target_t    read_target;
  logic       capture_valid;
  logic [1:0] capture_macro;
  target_t    capture_target;

  always_comb begin
    request = 1'b1;
    request_word = fetch_word;
    request_stream = current_stream;
    request_target = TARGET_OLDER;

    if (!fetch_older && prefetch_current_pending) begin
      request_word = next_top[11:7];
      request_stream = next_stream;
      request_target = TARGET_NEXT_CURRENT;
    end else if (!fetch_older) begin
      request = prefetch_older_pending;
      request_word = next_top[11:7] - 5'd1;
      request_stream = next_stream;
      request_target = TARGET_NEXT_OLDER;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_current_pending <= 1'b0;
      prefetch_older_pending <= 1'b0;
      ring_read_en <= 4'd0;
      capture_valid <= 1'b0;
    end else begin
      if (take || advance) begin
        prefetch_current_pending <= 1'b1;
        prefetch_older_pending <= 1'b1;
      end else if (!fetch_older && prefetch_current_pending) begin
        prefetch_current_pending <= 1'b0;
      end else if (!fetch_older) begin
        prefetch_older_pending <= 1'b0;
      end

      ring_read_en <= request ? 4'd1 << request_word[1:0] : 4'd0;
      capture_valid <= ring_read_en != 4'd0;
    end

    ring_read_addr <= {request_stream, request_word[4:2]};
    read_macro <= request_word[1:0];
    read_target <= request_target;
    capture_macro <= read_macro;
    capture_target <= read_target;
  end

  // ring words
  logic [127:0] ring_word;
  logic [127:0] word_current;
  logic [127:0] word_older;
  logic [127:0] prefetch_current;
  logic [127:0] prefetch_older;

  assign ring_word = ring_rdata[capture_macro];

  always_ff @(posedge gated_clk) begin
    if (boundary) begin
      word_current <= prefetch_current;
      word_older <= prefetch_older;
    end else begin
      if (issue && chunk == 2'd0) begin
        word_current <= word_older;
      end

      if (capture_valid && capture_target == TARGET_OLDER) begin
        word_older <= ring_word;
      end
    end

    if (capture_valid && capture_target == TARGET_NEXT_CURRENT) begin
      prefetch_current <= ring_word;
    end

    if (capture_valid && capture_target == TARGET_NEXT_OLDER) begin
      prefetch_older <= ring_word;
    end
  end

  // 33-bit window, bit 32 newest
  logic [63:0] pair;

  always_comb begin
    case (chunk)
      2'd0: pair = {word_current[31:0], word_older[127:96]};
      2'd1: pair = word_current[63:0];
      2'd2: pair = word_current[95:32];
      default: pair = word_current[127:64];
    endcase
  end

  // coefficient addresses
  logic       half;
  logic [4:0] group;
  logic [2:0] phase_low;
  logic [2:0] phase_high;

  assign half = cycle[5];
  assign group = half ? ~cycle[4:0] : cycle[4:0];
  assign phase_low = current_phase[3:1];
  assign phase_high = current_phase[3:1] + 3'(current_phase[0]);
  assign coef_read_en = issue;
  assign coef_addr_even = {half ? ~phase_low : phase_high, group};
  assign coef_addr_odd = {half ? ~phase_high : phase_low, group};

  // tap group to the slices and accumulators
  always_ff @(posedge gated_clk) begin
    window <= pair[6'(current_offset) +: 33];
    window_half <= half;
    window_shift[0] <= current_phase == 4'd15 && !half;
    window_shift[1] <= current_phase == 4'd15 && half;
    group_first <= issue && cycle == 6'd0;
    even_is_p <= current_phase[0] == half;

    if (issue && cycle == LAST_CYCLE) begin
      sample_alpha <= current_alpha;
      sample_silent <= current_silent;
      sample_index <= current_index;
      sample_stream <= current_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_last <= 1'b0;
    end else begin
      group_last <= issue && cycle == LAST_CYCLE;
    end
  end

  // performance counters
  logic engine_en_q;
  logic perf_clear;
  logic count_cycle;
  logic count_job;

  // a queued job counts as waiting only while no job is in progress, which
  // leaves out the fetch ahead of every job's first tap group
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_en_q <= 1'b0;
      perf_clear <= 1'b0;
      count_cycle <= 1'b0;
      count_job <= 1'b0;
      perf_cycles <= 32'd0;
      perf_samples <= 32'd0;
    end else begin
      engine_en_q <= engine_en;
      perf_clear <= engine_en && !engine_en_q;
      count_cycle <= issue || (!run && job_valid && !start_allowed);
      count_job <= take;

      if (perf_clear) begin
        perf_cycles <= 32'd0;
        perf_samples <= 32'd0;
      end else begin
        if (count_cycle) begin
          perf_cycles <= perf_cycles + 32'd1;
        end

        if (count_job) begin
          perf_samples <= perf_samples + 32'd8;
        end
      end
    end
  end

endmodule
