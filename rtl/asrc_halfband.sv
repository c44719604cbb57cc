module asrc_halfband (
  input  logic             clk,
  input  logic             load,
  input  logic [4:0][23:0] load_history,
  input  logic             step,
  input  logic [23:0]      sample,
  input  logic             emit_even,
  input  logic             emit_odd,
  output logic [23:0]      v,
  output logic [4:0][23:0] history
);

  logic [24:0] outer_pair;
  logic [24:0] middle_pair;
  logic [24:0] center_pair;
  logic [23:0] odd_sample;
  logic [33:0] outer_wide;
  logic [33:0] middle_wide;
  logic [33:0] center_wide;
  logic [33:0] outer_product;
  logic [33:0] middle_product;
  logic [33:0] center_high;
  logic [33:0] center_low;
  logic [33:0] edge_sum;
  logic [33:0] center_sum;
  logic [33:0] total;
  logic [25:0] scaled;
  logic [23:0] even_sample;

  // delay line and symmetric tap pairs
  always_ff @(posedge clk) begin
    if (load) begin
      history <= load_history;
    end else if (step) begin
      history     <= {history[3:0], sample};
      outer_pair  <= {sample[23], sample} + {history[4][23], history[4]};
      middle_pair <= {history[0][23], history[0]} + {history[3][23], history[3]};
      center_pair <= {history[1][23], history[1]} + {history[2][23], history[2]};
      odd_sample  <= history[1];
    end
  end

  // shift-and-add products
  assign outer_wide  = {{9{outer_pair[24]}}, outer_pair};
  assign middle_wide = {{9{middle_pair[24]}}, middle_pair};
  assign center_wide = {{9{center_pair[24]}}, center_pair};

  always_ff @(posedge clk) begin
    outer_product  <= (outer_wide << 1) + outer_wide;
    middle_product <= (middle_wide << 4) + (middle_wide << 3) + middle_wide;
    center_high    <= (center_wide << 7) + (center_wide << 4);
    center_low     <= (center_wide << 3) - (center_wide << 1);
  end

  always_ff @(posedge clk) begin
    edge_sum   <= outer_product - middle_product;
    center_sum <= center_high + center_low + 34'd128;
  end

  // rounding and clip
  assign total  = edge_sum + center_sum;
  assign scaled = 26'(total >> 8);

  assign even_sample = (scaled[25:23] == 3'b000 || scaled[25:23] == 3'b111) ? scaled[23:0] : {scaled[25], {23{!scaled[25]}}};

  always_ff @(posedge clk) begin
    if (emit_even) begin
      v <= even_sample;
    end else if (emit_odd) begin
      v <= odd_sample;
    end
  end

endmodule
