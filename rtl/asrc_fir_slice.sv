module asrc_fir_slice #(
  parameter int UPPER = 0
) (
  input  logic         clk,
  input  logic [32:0]  window,
  input  logic         half,
  input  logic         shift,
  input  logic [255:0] coef,
  output logic [20:0]  sum,
  output logic [20:0]  carry
);

  // bit 0 of every carry row is free and takes one +1 of a negated term
  function automatic logic [41:0] compress(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c,
    input logic        carry_in
  );
    logic [20:0] majority;

    majority = (a & b) | (a & c) | (b & c);
    return {majority[19:0], carry_in, a ^ b ^ c};
  endfunction

  // F1 coefficient and history bits
  logic [255:0] coef_q;
  logic [15:0]  history;

  always_ff @(posedge clk) begin
    coef_q <= coef;

    for (int lane = 0; lane < 16; lane++) begin
      if (half) begin
        history[lane] <= shift ? window[16 * UPPER + lane + 1] : window[16 * UPPER + lane];
      end else begin
        history[lane] <= shift ? window[32 - 16 * UPPER - lane] : window[31 - 16 * UPPER - lane];
      end
    end
  end

  // F2 sign by history bit, 16 terms to 4
  // a term is kept with its sign bit inverted, which adds 2^15 and needs no
  // sign extension in the rows. the accumulator preset removes the bias.
  logic [15:0][20:0] term;
  logic [15:0]       negate;
  logic [10:0][20:0] level1;
  logic [7:0][20:0]  level2;
  logic [5:0][20:0]  level3;
  logic [3:0][20:0]  level4;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      term[lane] = {5'd0, coef_q[16 * lane + 15] ^ history[lane], coef_q[16 * lane +: 15] ^ {15{!history[lane]}}};
      negate[lane] = !history[lane];
    end

    for (int g = 0; g < 5; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(term[3 * g], term[3 * g + 1], term[3 * g + 2], negate[g]);
    end
    level1[10] = term[15];

    for (int g = 0; g < 3; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2], negate[5 + g]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2], negate[8 + g]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2], negate[10 + g]);
    end
  end

  logic [3:0][20:0] partial;
  logic [3:0]       negate_rest;

  always_ff @(posedge clk) begin
    partial <= level4;
    negate_rest <= negate[15:12];
  end

  // F3 to one sum and carry pair, taking the last four negation carries
  logic [1:0][20:0] level5;
  logic [1:0][20:0] level6;

  always_comb begin
    {level5[1], level5[0]} = compress(partial[0], partial[1], partial[2], negate_rest[0]);
    {level6[1], level6[0]} = compress(level5[0], level5[1], partial[3], negate_rest[1]);
    {carry, sum} = compress(level6[0], level6[1], 21'(negate_rest[2]), negate_rest[3]);
  end

endmodule
