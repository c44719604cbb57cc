module asrc_fir_acc (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][20:0] slice_sum,
  input  logic [3:0][20:0] slice_carry,
  input  logic             group_first,
  input  logic             group_last,
  input  logic             even_is_p,
  input  logic [11:0]      sample_alpha,
  input  logic             sample_silent,
  input  logic [2:0]       sample_index,
  input  logic [4:0]       sample_stream,
  output logic             busy,
  output logic             result_valid,
  output logic [23:0]      result_data,
  output logic [2:0]       result_index,
  output logic [4:0]       result_stream
);

  // each accumulator starts at -2^26 to cancel the 2^15 bias of its 2,048 terms
  localparam logic [27:0] PRESET = 28'hc000000;

  function automatic logic [83:0] compress(
    input logic [41:0] a,
    input logic [41:0] b,
    input logic [41:0] c
  );
    logic [41:0] majority;

    majority = (a & b) | (a & c) | (b & c);
    return {majority[40:0], 1'b0, a ^ b ^ c};
  endfunction

  // control delay to F4 and the interpolation stages
  logic [2:0] first_delay;
  logic [1:0] even_is_p_delay;
  logic [2:0] last_delay;
  logic [3:0] stage;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[1:0], group_first};
    even_is_p_delay <= {even_is_p_delay[0], even_is_p};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_delay <= 3'd0;
      stage <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      last_delay <= {last_delay[1:0], group_last};
      stage <= {stage[2:0], last_delay[2]};
      result_valid <= stage[3];
    end
  end

  assign busy = last_delay != 3'd0 || stage != 4'd0 || result_valid;

  // F3 slice pairs to the even and odd sums, then the phase swap
  logic [41:0] even_row;
  logic [41:0] even_row_carry;
  logic [41:0] odd_row;
  logic [41:0] odd_row_carry;
  logic [41:0] even_sum;
  logic [41:0] even_carry;
  logic [41:0] odd_sum;
  logic [41:0] odd_carry;
  logic [21:0] sum_p;
  logic [21:0] carry_p;
  logic [21:0] sum_p1;
  logic [21:0] carry_p1;

  always_comb begin
    {even_row_carry, even_row} = compress(42'(slice_sum[0]), 42'(slice_carry[0]), 42'(slice_sum[1]));
    {even_carry, even_sum} = compress(even_row, even_row_carry, 42'(slice_carry[1]));
    {odd_row_carry, odd_row} = compress(42'(slice_sum[2]), 42'(slice_carry[2]), 42'(slice_sum[3]));
    {odd_carry, odd_sum} = compress(odd_row, odd_row_carry, 42'(slice_carry[3]));
  end

  always_ff @(posedge clk) begin
    if (even_is_p_delay[1]) begin
      sum_p <= even_sum[21:0];
      carry_p <= even_carry[21:0];
      sum_p1 <= odd_sum[21:0];
      carry_p1 <= odd_carry[21:0];
    end else begin
      sum_p <= odd_sum[21:0];
      carry_p <= odd_carry[21:0];
      sum_p1 <= even_sum[21:0];
      carry_p1 <= even_carry[21:0];
    end
  end

  // F4 accumulate
  logic [27:0] acc_p;
  logic [27:0] acc_p1;
  logic [27:0] base_p;
  logic [27:0] base_p1;
  logic [41:0] row_p;
  logic [41:0] row_p_carry;
  logic [41:0] row_p1;
  logic [41:0] row_p1_carry;

  assign base_p = first_delay[2] ? PRESET : acc_p;
  assign base_p1 = first_delay[2] ? PRESET : acc_p1;

  always_comb begin
    {row_p_carry, row_p} = compress(42'(base_p), 42'(sum_p), 42'(carry_p));
    {row_p1_carry, row_p1} = compress(42'(base_p1), 42'(sum_p1), 42'(carry_p1));
  end

  always_ff @(posedge clk) begin
    acc_p <= row_p[27:0] + row_p_carry[27:0];
    acc_p1 <= row_p1[27:0] + row_p1_carry[27:0];
  end

  // I0 difference and held sample fields
  logic signed [28:0] difference;
  logic signed [27:0] base;
  logic [11:0]        alpha;
  logic               silent;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      difference <= 29'(signed'(acc_p1)) - 29'(signed'(acc_p));
      base <= acc_p;
      alpha <= sample_alpha;
      silent <= sample_silent;
      result_index <= sample_index;
      result_stream <= sample_stream;
    end
  end

  // I1 product and rounding row, 13 rows to 2
  logic [12:0][41:0] product_row;
  logic [8:0][41:0]  product_level1;
  logic [5:0][41:0]  product_level2;
  logic [3:0][41:0]  product_level3;
  logic [2:0][41:0]  product_level4;
  logic [41:0]       product_sum_next;
  logic [41:0]       product_carry_next;
  logic [41:0]       product_sum;
  logic [41:0]       product_carry;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      product_row[b] = alpha[b] ? 42'(difference) << b : 42'd0;
    end
    product_row[12] = {{2{base[27]}}, base, 12'h800};

    for (int g = 0; g < 4; g++) begin
      {product_level1[2 * g + 1], product_level1[2 * g]} = compress(product_row[3 * g], product_row[3 * g + 1], product_row[3 * g + 2]);
    end
    product_level1[8] = product_row[12];

    for (int g = 0; g < 3; g++) begin
      {product_level2[2 * g + 1], product_level2[2 * g]} = compress(product_level1[3 * g], product_level1[3 * g + 1], product_level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {product_level3[2 * g + 1], product_level3[2 * g]} = compress(product_level2[3 * g], product_level2[3 * g + 1], product_level2[3 * g + 2]);
    end

    {product_level4[1], product_level4[0]} = compress(product_level3[0], product_level3[1], product_level3[2]);
    product_level4[2] = product_level3[3];

    {product_carry_next, product_sum_next} = compress(product_level4[0], product_level4[1], product_level4[2]);
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
    end
  end

  // I2 carry-propagate add
  logic signed [41:0] total;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      total <= product_sum + product_carry;
    end
  end

  // I3 clip to 24 bits
  logic signed [29:0] scaled;
  logic [23:0]        clipped;

  assign scaled = total[41:12];

  always_comb begin
    if (scaled > 30'sd8388607) begin
      clipped = 24'h7fffff;
    end else if (scaled < -30'sd8388608) begin
      clipped = 24'h800000;
    end else begin
      clipped = scaled[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      result_data <= silent ? 24'd0 : clipped;
    end
  end

endmodule
