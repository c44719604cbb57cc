`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.0;
  localparam int MARGIN = 64;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          s_ready;
  wire          m_valid;
  wire  [63:0]  m_data;
  wire  [4:0]   m_stream;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  // resets held off, since shift needs neither and the synchronizers are bypassed
  asrc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .s_valid     (1'b0),
    .s_ready     (s_ready),
    .s_data      (128'h0),
    .s_stream    (5'h0),
    .fs_in       (8'h0),
    .fs_out      (8'h0),
    .m_valid     (m_valid),
    .m_ready     (1'b0),
    .m_data      (m_data),
    .m_stream    (m_stream),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // chain table from the trace
  int          length [CHAINS];
  int          inversions [CHAINS];
  logic        on_pclk [CHAINS];
  int          longest;
  int          cycles;
  logic        started = 1'b0;

  // each chain gets its own maximal 32-bit LFSR, once at the input and once lagging by the chain length
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];
  int          edges [CHAINS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          first_wrong [CHAINS];
  logic        first_got [CHAINS];
  logic        first_expected [CHAINS];

  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // sample each scan_out before its chain moves, then present the next bit
  task automatic shift(input logic pclk_domain);
    logic bit_expected;
    if (!started) return;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk[chain] !== pclk_domain) continue;
      edges[chain]++;
      if (edges[chain] >= length[chain]) begin
        bit_expected = expected[chain][0] ^ inversions[chain][0];
        if (scan_out[chain] !== bit_expected) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
          if (wrong[chain] == 0) begin
            first_wrong[chain] = compared[chain];
            first_got[chain] = scan_out[chain];
            first_expected[chain] = bit_expected;
          end
          wrong[chain]++;
        end
        compared[chain]++;
        expected[chain] = advance(expected[chain]);
      end
      sent[chain] = advance(sent[chain]);
      scan_in[chain] = sent[chain][0];
    end
  endtask

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = !pclk;
  end

  always @(negedge clk) shift(1'b0);
  always @(negedge pclk) shift(1'b1);

  initial begin
    string path;
    string clock_name;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inversions;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    while ($fscanf(file, "%d %d %d %s", index, chain_length, chain_inversions, clock_name) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1) $fatal(1, "bad line for chain %0d in %s", index, path);
      length[index] = chain_length;
      inversions[index] = chain_inversions;
      on_pclk[index] = clock_name == "pclk";
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "chain %0d missing from %s", chain, path);
      if (length[chain] > longest) longest = length[chain];
      sent[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      expected[chain] = sent[chain];
      scan_in[chain] = sent[chain][0];
      edges[chain] = 0;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    started = 1'b1;

    // more than 32 bits of a 32-bit maximal LFSR occur once per period, so the margin fixes each chain's
    // length exactly
    cycles = longest + MARGIN;
    #(cycles * PERIOD + PCLK_OFFSET + PERIOD);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > MARGIN) begin
        $display("chain %2d  %4d flops  %4d inversions  %-4s  pass  %0d bits", chain, length[chain],
                 inversions[chain], on_pclk[chain] ? "pclk" : "clk", compared[chain]);
      end else begin
        failures++;
        $display("chain %2d  %4d flops  %4d inversions  %-4s  FAIL  %0d of %0d bits wrong, %0d unknown, first at bit %0d: got %b, expected %b",
                 chain, length[chain], inversions[chain], on_pclk[chain] ? "pclk" : "clk", wrong[chain],
                 compared[chain], unknown[chain], first_wrong[chain], first_got[chain], first_expected[chain]);
      end
    end

    if (failures) begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS  %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
