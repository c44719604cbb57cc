module asrc_fir (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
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
  input  logic [3:0][255:0] coef_rdata,
  output logic              sample_valid,
  output logic [23:0]       sample_data,
  output logic [2:0]        sample_index,
  output logic [4:0]        sample_stream,
  output logic              idle,
  output logic [31:0]       perf_cycles,
  output logic [31:0]       perf_samples
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // engine clock gate
  logic gated_clk;
  logic gate_enable;
  logic window_busy;
  logic acc_busy;

  assign gate_enable = window_busy || acc_busy || job_valid || rst_q;
  assign idle = !window_busy && !acc_busy;

  asrc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sequencing, ring reads and tap window
  logic [32:0] window;
  logic        window_half;
  logic [1:0]  window_shift;
  logic        group_first;
  logic        group_last;
  logic        even_is_p;
  logic [11:0] window_alpha;
  logic        window_silent;
  logic [2:0]  window_index;
  logic [4:0]  window_stream;

  asrc_window u_window (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (rst_q),
    .engine_en      (engine_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_stream     (job_stream),
    .job_position   (job_position),
    .job_step       (job_step),
    .job_silent     (job_silent),
    .start_allowed  (start_allowed),
    .job_start      (job_start),
    .ring_read_en   (ring_read_en),
    .ring_read_addr (ring_read_addr),
    .ring_rdata     (ring_rdata),
    .guard_valid    (guard_valid),
    .guard_stream   (guard_stream),
    .guard_low      (guard_low),
    .recheck        (recheck),
    .recheck_spoil  (recheck_spoil),
    .spoil_valid    (spoil_valid),
    .spoil_stream   (spoil_stream),
    .coef_read_en   (coef_read_en),
    .coef_addr_even (coef_addr_even),
    .coef_addr_odd  (coef_addr_odd),
    .window         (window),
    .window_half    (window_half),
    .window_shift   (window_shift),
    .group_first    (group_first),
    .group_last     (group_last),
    .even_is_p      (even_is_p),
    .sample_alpha   (window_alpha),
    .sample_silent  (window_silent),
    .sample_index   (window_index),
    .sample_stream  (window_stream),
    .busy           (window_busy),
    .perf_cycles    (perf_cycles),
    .perf_samples   (perf_samples)
  );

  // slices, one beside each coefficient macro
  logic [3:0][20:0] slice_sum;
  logic [3:0][20:0] slice_carry;

  for (genvar m = 0; m < 4; m++) begin : g_slice
    asrc_fir_slice #(
      .UPPER (m % 2)
    ) u_slice (
      .clk    (gated_clk),
      .window (window),
      .half   (window_half),
      .shift  (window_shift[m / 2]),
      .coef   (coef_rdata[m]),
      .sum    (slice_sum[m]),
      .carry  (slice_carry[m])
    );
  end

  // accumulators and interpolation
  asrc_fir_acc u_acc (
    .clk           (gated_clk),
    .rst           (rst_q),
    .slice_sum     (slice_sum),
    .slice_carry   (slice_carry),
    .group_first   (group_first),
    .group_last    (group_last),
    .even_is_p     (even_is_p),
    .sample_alpha  (window_alpha),
    .sample_silent (window_silent),
    .sample_index  (window_index),
    .sample_stream (window_stream),
    .busy          (acc_busy),
    .result_valid  (sample_valid),
    .result_data   (sample_data),
    .result_index  (sample_index),
    .result_stream (sample_stream)
  );

endmodule
