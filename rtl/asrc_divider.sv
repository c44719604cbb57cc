module asrc_divider (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       request,
  input  logic [7:0][41:0] dividend,
  input  logic [7:0][19:0] divisor,
  output logic [7:0]       done,
  output logic [23:0]      quotient
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // arbitration
  // mask the tracker that is told done, because its old request is still held in that cycle.
  logic [7:0] waiting;
  logic [2:0] next_owner;

  assign waiting = request & ~done;

  always_comb begin
    next_owner = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (waiting[g]) begin
        next_owner = 3'(g);
      end
    end
  end

  // sequencing
  logic       busy;
  logic [2:0] owner;
  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
      done <= '0;
    end else begin
      done <= '0;

      if (busy) begin
        cycle <= cycle + 5'd1;
        if (cycle == 5'd23) begin
          busy <= 1'b0;
          done <= 8'd1 << owner;
        end
      end else if (|waiting) begin
        busy  <= 1'b1;
        owner <= next_owner;
        cycle <= 5'd0;
      end
    end
  end

  // restoring division
  logic [19:0] remainder;
  logic [23:0] numerator;
  logic [19:0] denominator;
  logic [23:0] result;
  logic        saturate;
  logic [20:0] partial;
  logic [20:0] trial;

  assign partial = {remainder, numerator[23]};
  assign trial   = partial - {1'b0, denominator};

  always_ff @(posedge clk) begin
    if (!busy) begin
      remainder   <= {2'b00, dividend[next_owner][41:24]};
      numerator   <= dividend[next_owner][23:0];
      denominator <= divisor[next_owner];
    end else begin
      remainder <= trial[20] ? partial[19:0] : trial[19:0];
      numerator <= {numerator[22:0], 1'b0};
      result    <= {result[22:0], !trial[20]};
    end

    // saturation
    if (busy && cycle == 5'd0) begin
      saturate <= remainder >= denominator;
    end
  end

  assign quotient = result | {24{saturate}};

endmodule
