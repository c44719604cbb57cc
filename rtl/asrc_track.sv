module asrc_track (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        fs_in,
  input  logic        fs_out,
  input  logic [11:0] lag,
  input  logic [15:0] timeout,
  output logic        frame_tick,
  output logic [13:0] frame_count,
  output logic        div_request,
  output logic [41:0] div_dividend,
  output logic [19:0] div_divisor,
  input  logic        div_done,
  input  logic [23:0] div_quotient,
  output logic        result_valid,
  output logic        result_locked,
  output logic [35:0] result_position,
  output logic [19:0] result_step,
  output logic        locked,
  output logic        error_event,
  output logic [19:0] average_in,
  output logic [19:0] average_out
);

  localparam logic [19:0] STEP_MIN = 20'd474463;
  localparam logic [19:0] STEP_MAX = 20'd585790;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    DIVIDE_STEP,
    DIVIDE_FRACTION
  } state_t;

  logic rst_q;
  logic clear;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign clear = rst_q || !run;

  state_t      state;
  logic [15:0] count_in;
  logic [15:0] count_out;
  logic        seen_in;
  logic        seen_out;
  logic [1:0]  periods_in;
  logic [1:0]  periods_out;
  logic        lost_in;
  logic        lost_out;
  logic        input_since_strobe;
  logic [15:0] delay;
  logic [19:0] base;
  logic [19:0] step;

  // time-out and range check
  logic timeout_in;
  logic timeout_out;
  logic finish;
  logic in_range;
  logic range_error;
  logic unlock;
  logic periods_full;

  assign timeout_in   = !fs_in && (count_in == timeout) && !lost_in;
  assign timeout_out  = !fs_out && (count_out == timeout) && !lost_out;
  assign finish       = (state == DIVIDE_FRACTION) && div_done;
  assign in_range     = (step >= STEP_MIN) && (step <= STEP_MAX);
  assign range_error  = finish && !in_range;
  assign unlock       = timeout_in || timeout_out || range_error;
  assign periods_full = (periods_in == 2'd2) && (periods_out == 2'd2);

  // period counters
  always_ff @(posedge clk) begin
    if (clear) begin
      count_in    <= '0;
      count_out   <= '0;
      lost_in     <= 1'b0;
      lost_out    <= 1'b0;
      frame_count <= '0;
      frame_tick  <= 1'b0;
    end else begin
      count_in    <= fs_in ? 16'd1 : count_in + {15'd0, count_in != 16'hffff};
      count_out   <= fs_out ? 16'd1 : count_out + {15'd0, count_out != 16'hffff};
      lost_in     <= !fs_in && (lost_in || timeout_in);
      lost_out    <= !fs_out && (lost_out || timeout_out);
      frame_count <= frame_count + {13'd0, fs_in};
      frame_tick  <= fs_in;
    end
  end

  // averaged periods
  // avg + ((16T - avg) >>> 4) equals avg + T - ceil(avg / 16) exactly. the part without T is
  // registered ahead, which holds because two strobes of one kind never come in adjacent cycles.
  logic [19:0] decay_in;
  logic [19:0] decay_out;

  always_ff @(posedge clk) begin
    decay_in  <= average_in - {4'd0, average_in[19:4]} - {19'd0, |average_in[3:0]};
    decay_out <= average_out - {4'd0, average_out[19:4]} - {19'd0, |average_out[3:0]};
  end

  always_ff @(posedge clk) begin
    if (clear || unlock) begin
      periods_in  <= '0;
      periods_out <= '0;
      average_in  <= '0;
      average_out <= '0;
    end else begin
      if (fs_in && seen_in) begin
        average_in <= (periods_in == 2'd0) ? {count_in, 4'b0000} : decay_in + {4'd0, count_in};
        periods_in <= periods_in + {1'b0, periods_in != 2'd2};
      end

      if (fs_out && seen_out) begin
        average_out <= (periods_out == 2'd0) ? {count_out, 4'b0000} : decay_out + {4'd0, count_out};
        periods_out <= periods_out + {1'b0, periods_out != 2'd2};
      end
    end
  end

  // a range error is found up to 450 cycles after its strobe, so an input strobe that came in
  // between counts as the first one after the unlock.
  always_ff @(posedge clk) begin
    if (clear) begin
      seen_in  <= 1'b0;
      seen_out <= 1'b0;
    end else if (unlock) begin
      seen_in  <= fs_in || (range_error && input_since_strobe);
      seen_out <= fs_out;
    end else begin
      seen_in  <= seen_in || fs_in;
      seen_out <= seen_out || fs_out;
    end
  end

  // strobe to result
  // CHECK runs one cycle after the output strobe, when an input strobe of the same cycle has
  // already updated k, Tin and n_in.
  always_ff @(posedge clk) begin
    if (clear) begin
      state         <= IDLE;
      div_request   <= 1'b0;
      result_valid  <= 1'b0;
      result_locked <= 1'b0;
      locked        <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      error_event  <= unlock;

      case (state)
        IDLE: begin
          if (fs_out) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (periods_full) begin
            state       <= DIVIDE_STEP;
            div_request <= 1'b1;
          end else begin
            state         <= IDLE;
            result_valid  <= 1'b1;
            result_locked <= 1'b0;
            locked        <= 1'b0;
          end
        end

        DIVIDE_STEP: begin
          if (div_done) begin
            state <= DIVIDE_FRACTION;
          end
        end

        DIVIDE_FRACTION: begin
          if (div_done) begin
            state         <= IDLE;
            div_request   <= 1'b0;
            result_valid  <= 1'b1;
            result_locked <= in_range;
            locked        <= in_range && periods_full;
          end
        end
      endcase

      if (unlock) begin
        locked <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear || (state == IDLE && fs_out)) begin
      input_since_strobe <= 1'b0;
    end else if (fs_in) begin
      input_since_strobe <= 1'b1;
    end
  end

  // operands and results
  logic [22:0] fraction;

  assign fraction = div_quotient[22:0] | {23{div_quotient[23]}};

  always_ff @(posedge clk) begin
    if (state == IDLE && fs_out) begin
      delay <= fs_in ? 16'd0 : count_in;
    end

    if (state == CHECK) begin
      div_dividend <= {3'b000, average_out, 19'd0};
      div_divisor  <= average_in;
      base         <= {frame_count, 6'd0} - {8'd0, lag};
    end

    if (state == DIVIDE_STEP && div_done) begin
      div_dividend <= {delay, 26'd0};
      step         <= div_quotient[19:0] | {20{|div_quotient[23:20]}};
    end

    if (finish) begin
      result_position <= {base + {13'd0, fraction[22:16]}, fraction[15:0]};
      result_step     <= step;
    end
  end

endmodule
