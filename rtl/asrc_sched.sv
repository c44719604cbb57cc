module asrc_sched (
  input  logic             clk,
  input  logic             rst,
  input  logic             engine_en,
  input  logic [31:0]      stream_en,
  output logic [31:0]      stream_active,
  output logic [7:0]       track_run,
  input  logic [7:0]       result_valid,
  input  logic [7:0]       result_locked,
  input  logic [7:0][35:0] result_position,
  input  logic [7:0][19:0] result_step,
  output logic [4:0]       check_stream,
  input  logic             check_started,
  input  logic [19:0]      check_write_count,
  input  logic [19:0]      check_start_count,
  output logic [31:0]      restart,
  output logic             job_valid,
  input  logic             job_ready,
  output logic [4:0]       job_stream,
  output logic [35:0]      job_position,
  output logic [19:0]      job_step,
  output logic             job_silent,
  input  logic             spoil_valid,
  input  logic [4:0]       spoil_stream,
  input  logic             fir_idle,
  input  logic             back_idle,
  output logic             stopped,
  output logic [31:0]      late_event,
  output logic [31:0]      xrun_event
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    WINDOW,
    READ,
    DRAIN
  } phase_t;

  logic rst_q;
  logic flush;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign flush = rst_q || !engine_en;

  // enables and status
  logic [31:0] active_next;

  assign active_next = stream_en & {32{engine_en}};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stream_active <= '0;
      track_run     <= '0;
      stopped       <= 1'b0;
    end else begin
      stream_active <= active_next;
      for (int g = 0; g < 8; g++) begin
        track_run[g] <= |active_next[4 * g +: 4];
      end
      stopped <= !engine_en && fir_idle && back_idle;
    end
  end

  // tracker results
  // only a flag is kept per group, because every tracker holds its last result until the next one.
  phase_t     phase;
  logic [7:0] pending;
  logic [2:0] pick;
  logic       start_group;

  always_comb begin
    pick = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (pending[g]) begin
        pick = 3'(g);
      end
    end
  end

  assign start_group = (phase == IDLE) && (|pending);

  always_ff @(posedge clk) begin
    if (flush) begin
      pending <= '0;
    end else if (start_group) begin
      pending <= (pending & ~(8'd1 << pick)) | result_valid;
    end else begin
      pending <= pending | result_valid;
    end
  end

  // group sequencing
  logic [2:0] group;
  logic [1:0] lane;
  logic       read_valid;

  always_ff @(posedge clk) begin
    if (flush) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start_group) begin
            phase <= PREPARE;
          end
        end

        PREPARE: begin
          phase <= WINDOW;
        end

        WINDOW: begin
          phase <= READ;
        end

        READ: begin
          if (lane == 2'd3) begin
            phase <= DRAIN;
          end
        end

        default: begin
          if (!read_valid) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_group) begin
      group <= pick;
    end

    if (phase == READ) begin
      lane <= lane + 2'd1;
    end else begin
      lane <= 2'd0;
    end
  end

  // window of the frame
  // high holds n_7 + 2 and low_limit holds lo + 3968 to make each test below one subtraction.
  logic [35:0] position;
  logic [19:0] step;
  logic        window_locked;
  logic [23:0] span;
  logic [19:0] low;
  logic [19:0] low_limit;
  logic [19:0] high;
  logic [35:0] last_position;

  assign last_position = position + {12'd0, span};

  always_ff @(posedge clk) begin
    if (start_group) begin
      position      <= result_position[pick];
      step          <= result_step[pick];
      window_locked <= result_locked[pick];
    end

    if (phase == PREPARE) begin
      span      <= {1'b0, step, 3'b000} - {4'd0, step} + 24'h020000;
      low       <= position[35:16] - 20'd2047;
      low_limit <= position[35:16] + 20'd1921;
    end

    if (phase == WINDOW) begin
      high <= last_position[35:16];
    end
  end

  // counter read
  logic [1:0]  read_lane;
  logic        read_started;
  logic [19:0] read_write_count;
  logic [19:0] read_start_count;

  assign check_stream = {group, lane};

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (phase == READ);
    end

    read_lane        <= lane;
    read_started     <= check_started;
    read_write_count <= check_write_count;
    read_start_count <= check_start_count;
  end

  // window check
  logic [4:0]  read_stream;
  logic [19:0] under_margin;
  logic [19:0] over_margin;
  logic [19:0] fill_margin;
  logic        audible;
  logic        overrun;
  logic [31:0] filling;

  assign read_stream  = {group, read_lane};
  assign under_margin = read_write_count - high;
  assign over_margin  = low_limit - read_write_count;
  assign fill_margin  = low - read_start_count;
  assign audible      = read_started && window_locked && !(filling[read_stream] && fill_margin[19]);
  assign overrun      = under_margin[19] || over_margin[19];

  logic       decide_valid;
  logic [4:0] decide_stream;
  logic       decide_silent;
  logic       decide_xrun;
  logic       decide_filled;

  always_ff @(posedge clk) begin
    if (flush) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid && stream_active[read_stream];
    end

    decide_stream <= read_stream;
    decide_silent <= !audible || overrun;
    decide_xrun   <= audible && overrun;
    decide_filled <= audible;
  end

  // queueing
  logic [31:0]      queued;
  logic [31:0]      in_order;
  logic [31:0]      silent;
  logic [31:0][4:0] order;
  logic [5:0]       order_read;
  logic [5:0]       order_write;
  logic             fetch;
  logic             fetch_valid;
  logic [4:0]       head_stream;
  logic [31:0]      head_select;
  logic [7:0]       head_group;
  logic             take;
  logic             busy;
  logic             pop;
  logic             commit;
  logic             commit_queued;
  logic             commit_late;
  logic             append;
  logic             replace;

  assign take          = job_valid && job_ready;
  assign commit        = decide_valid && !flush;
  assign commit_queued = queued[decide_stream] && !(take && (job_stream == decide_stream));
  assign commit_late   = commit && commit_queued;
  assign append        = commit && !commit_queued && !in_order[decide_stream];
  assign replace       = commit_late && job_valid && (job_stream == decide_stream);

  // jobs move to the offer only while no result is waiting, because a group's result registers
  // run ahead of its queued jobs until every stream of the group has been checked. the head is
  // fetched one cycle ahead of the move, and also kept one-hot to spread its fanout.
  assign busy  = (phase != IDLE) || (|pending) || (|result_valid);
  assign fetch = !fetch_valid && !job_valid && (order_read != order_write) && !busy;
  assign pop   = fetch_valid && !busy;

  always_ff @(posedge clk) begin
    if (flush) begin
      order_read  <= '0;
      order_write <= '0;
      fetch_valid <= 1'b0;
    end else begin
      order_read  <= order_read + {5'd0, fetch};
      order_write <= order_write + {5'd0, append};
      fetch_valid <= fetch || (fetch_valid && !pop);
    end

    if (append) begin
      order[order_write[4:0]] <= decide_stream;
    end

    if (fetch) begin
      head_stream <= order[order_read[4:0]];
      head_select <= 32'd1 << order[order_read[4:0]];
      head_group  <= 8'd1 << order[order_read[4:0]][4:2];
    end
  end

  // in_order marks a stream that still has an entry in the order, which can outlive its queued
  // job when the stream is disabled. a new job for it then reuses that entry.
  // a job whose window was overwritten before the FIR started on it ends the same way as a job
  // that fails its window check
  for (genvar s = 0; s < 32; s++) begin : g_stream
    logic commit_here;
    logic spoil_here;

    assign commit_here = commit && (decide_stream == s);
    assign spoil_here  = spoil_valid && (spoil_stream == s);

    always_ff @(posedge clk) begin
      if (flush) begin
        queued[s]   <= 1'b0;
        in_order[s] <= 1'b0;
      end else begin
        queued[s]   <= active_next[s] && (commit_here || (queued[s] && !(take && (job_stream == s))));
        in_order[s] <= (append && (decide_stream == s)) || (in_order[s] && !(pop && head_select[s]));
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q || !active_next[s] || spoil_here) begin
        filling[s] <= 1'b1;
      end else if (commit_here) begin
        filling[s] <= decide_xrun || (filling[s] && !decide_filled);
      end
    end

    always_ff @(posedge clk) begin
      if (commit_here) begin
        silent[s] <= decide_silent;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        late_event[s] <= 1'b0;
        xrun_event[s] <= 1'b0;
        restart[s]    <= 1'b0;
      end else begin
        late_event[s] <= commit_late && (decide_stream == s);
        xrun_event[s] <= (commit_here && decide_xrun) || spoil_here;
        restart[s]    <= (commit_here && decide_xrun) || spoil_here;
      end
    end
  end

  // job offer
  logic [35:0] head_position;
  logic [19:0] head_step;

  always_comb begin
    head_position = '0;
    head_step     = '0;
    for (int g = 0; g < 8; g++) begin
      head_position = head_position | (result_position[g] & {36{head_group[g]}});
      head_step     = head_step | (result_step[g] & {20{head_group[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      job_valid <= 1'b0;
    end else if (pop) begin
      job_valid <= |(head_select & queued & active_next);
    end else if (take || !active_next[job_stream]) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      job_stream   <= head_stream;
      job_position <= head_position;
      job_step     <= head_step;
      job_silent   <= |(head_select & silent);
    end else if (replace) begin
      job_position <= position;
      job_step     <= step;
      job_silent   <= decide_silent;
    end
  end

endmodule
