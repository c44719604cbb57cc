module asrc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_data,
  input  logic [4:0]   s_stream,
  input  logic [7:0]   fs_in,
  input  logic [7:0]   fs_out,
  output logic         m_valid,
  input  logic         m_ready,
  output logic [63:0]  m_data,
  output logic [4:0]   m_stream,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronizers and tree roots
  logic core_arst_n;
  logic apb_arst_n;
  logic apb_reset_seen_n;
  logic core_reset_seen_n;
  logic core_rst;
  logic apb_rst;

  asrc_reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_arst_n)
  );

  asrc_reset_sync u_apb_reset (
    .clk        (pclk),
    .arst_n     (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_arst_n)
  );

  asrc_reset_sync u_core_sees_apb_reset (
    .clk        (clk),
    .arst_n     (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_reset_seen_n)
  );

  asrc_reset_sync u_apb_sees_core_reset (
    .clk        (pclk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_seen_n)
  );

  always_ff @(posedge clk) begin
    core_rst <= !core_arst_n;
  end

  always_ff @(posedge pclk) begin
    apb_rst <= !apb_arst_n;
  end

  // configuration and status in the core domain
  logic             engine_en;
  logic [31:0]      stream_en;
  logic [11:0]      lag;
  logic [15:0]      timeout;
  logic [31:0]      stream_active;
  logic [7:0]       track_run;
  logic             stopped;
  logic [31:0]      late_event;
  logic [31:0]      xrun_event;
  logic [31:0]      overload_event;
  logic [7:0]       track_error_event;
  logic [7:0]       locked;
  logic [7:0][19:0] average_in;
  logic [7:0][19:0] average_out;
  logic [31:0]      perf_cycles;
  logic [31:0]      perf_samples;

  // stream input and ring
  logic [7:0]       fs_in_q;
  logic [7:0]       fs_out_q;
  logic [7:0]       frame_tick;
  logic [7:0][13:0] frame_count;
  logic [31:0]      restart;
  logic [1:0]       guard_valid;
  logic [1:0][4:0]  guard_stream;
  logic [1:0][19:0] guard_low;
  logic             recheck;
  logic             recheck_spoil;
  logic             spoil_valid;
  logic [4:0]       spoil_stream;
  logic [4:0]       check_stream;
  logic             check_started;
  logic [19:0]      check_write_count;
  logic [19:0]      check_start_count;
  logic [3:0]       ring_read_en;
  logic [7:0]       ring_read_addr;
  logic [3:0]       ring_ce;
  logic [3:0]       ring_we;
  logic [3:0][7:0]  ring_addr;
  logic [127:0]     ring_wdata;
  logic [3:0][127:0] ring_rdata;

  asrc_in u_in (
    .clk               (clk),
    .rst               (core_rst),
    .core_arst_n       (core_arst_n),
    .scan_en           (scan_en),
    .s_valid           (s_valid),
    .s_ready           (s_ready),
    .s_data            (s_data),
    .s_stream          (s_stream),
    .fs_in             (fs_in),
    .fs_out            (fs_out),
    .fs_in_q           (fs_in_q),
    .fs_out_q          (fs_out_q),
    .stream_active     (stream_active),
    .frame_tick        (frame_tick),
    .frame_count       (frame_count),
    .restart           (restart),
    .check_stream      (check_stream),
    .check_started     (check_started),
    .check_write_count (check_write_count),
    .check_start_count (check_start_count),
    .guard_valid       (guard_valid),
    .guard_stream      (guard_stream),
    .guard_low         (guard_low),
    .recheck           (recheck),
    .recheck_spoil     (recheck_spoil),
    .ring_read_en      (ring_read_en),
    .ring_read_addr    (ring_read_addr),
    .ring_ce           (ring_ce),
    .ring_we           (ring_we),
    .ring_addr         (ring_addr),
    .ring_wdata        (ring_wdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_ring
    asrc_ring_ram u_ring (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ring_ce[m]),
      .we      (ring_we[m]),
      .addr    (ring_addr[m]),
      .wdata   (ring_wdata),
      .rdata   (ring_rdata[m])
    );
  end

  // ratio trackers
  logic [7:0]       div_request;
  logic [7:0][41:0] div_dividend;
  logic [7:0][19:0] div_divisor;
  logic [7:0]       div_done;
  logic [23:0]      div_quotient;
  logic [7:0]       result_valid;
  logic [7:0]       result_locked;
  logic [7:0][35:0] result_position;
  logic [7:0][19:0] result_step;

  for (genvar g = 0; g < 8; g++) begin : g_track
    asrc_track u_track (
      .clk             (clk),
      .rst             (core_rst),
      .run             (track_run[g]),
      .fs_in           (fs_in_q[g]),
      .fs_out          (fs_out_q[g]),
      .lag             (lag),
      .timeout         (timeout),
      .frame_tick      (frame_tick[g]),
      .frame_count     (frame_count[g]),
      .div_request     (div_request[g]),
      .div_dividend    (div_dividend[g]),
      .div_divisor     (div_divisor[g]),
      .div_done        (div_done[g]),
      .div_quotient    (div_quotient),
      .result_valid    (result_valid[g]),
      .result_locked   (result_locked[g]),
      .result_position (result_position[g]),
      .result_step     (result_step[g]),
      .locked          (locked[g]),
      .error_event     (track_error_event[g]),
      .average_in      (average_in[g]),
      .average_out     (average_out[g])
    );
  end

  asrc_divider u_divider (
    .clk      (clk),
    .rst      (core_rst),
    .request  (div_request),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .done     (div_done),
    .quotient (div_quotient)
  );

  // job queue
  logic        job_valid;
  logic        job_ready;
  logic [4:0]  job_stream;
  logic [35:0] job_position;
  logic [19:0] job_step;
  logic        job_silent;
  logic        fir_idle;
  logic        back_idle;

  asrc_sched u_sched (
    .clk               (clk),
    .rst               (core_rst),
    .engine_en         (engine_en),
    .stream_en         (stream_en),
    .stream_active     (stream_active),
    .track_run         (track_run),
    .result_valid      (result_valid),
    .result_locked     (result_locked),
    .result_position   (result_position),
    .result_step       (result_step),
    .check_stream      (check_stream),
    .check_started     (check_started),
    .check_write_count (check_write_count),
    .check_start_count (check_start_count),
    .restart           (restart),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_stream        (job_stream),
    .job_position      (job_position),
    .job_step          (job_step),
    .job_silent        (job_silent),
    .spoil_valid       (spoil_valid),
    .spoil_stream      (spoil_stream),
    .fir_idle          (fir_idle),
    .back_idle         (back_idle),
    .stopped           (stopped),
    .late_event        (late_event),
    .xrun_event        (xrun_event)
  );

  // FIR engine and coefficient macros
  logic              start_allowed;
  logic              job_start;
  logic              coef_read_en;
  logic [7:0]        coef_addr_even;
  logic [7:0]        coef_addr_odd;
  logic [3:0][255:0] coef_rdata;
  logic              coef_access_en;
  logic              coef_access_write;
  logic [9:0]        coef_access_addr;
  logic [255:0]      coef_access_wdata;
  logic              sample_valid;
  logic [23:0]       sample_data;
  logic [2:0]        sample_index;
  logic [4:0]        sample_stream;

  asrc_fir u_fir (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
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
    .coef_rdata     (coef_rdata),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_index   (sample_index),
    .sample_stream  (sample_stream),
    .idle           (fir_idle),
    .perf_cycles    (perf_cycles),
    .perf_samples   (perf_samples)
  );

  for (genvar m = 0; m < 4; m++) begin : g_coef
    logic [7:0] read_addr;
    logic       access_en;

    assign read_addr = (m < 2) ? coef_addr_even : coef_addr_odd;
    assign access_en = coef_access_en && (coef_access_addr[9:8] == m);

    asrc_coef_ram u_coef (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_en      (coef_read_en),
      .read_addr    (read_addr),
      .access_en    (access_en),
      .access_write (coef_access_write),
      .access_addr  (coef_access_addr[7:0]),
      .access_wdata (coef_access_wdata),
      .rdata        (coef_rdata[m])
    );
  end

  // back end, state macros and output
  logic [1:0]        state_ce;
  logic [1:0]        state_we;
  logic [1:0][5:0]   state_addr;
  logic [1:0][255:0] state_wdata;
  logic [1:0][255:0] state_rdata;
  logic              word_valid;
  logic [63:0]       word_data;
  logic [4:0]        word_stream;

  asrc_back u_back (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .stream_active  (stream_active),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_index   (sample_index),
    .sample_stream  (sample_stream),
    .state_ce       (state_ce),
    .state_we       (state_we),
    .state_addr     (state_addr),
    .state_wdata    (state_wdata),
    .state_rdata    (state_rdata),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_stream    (word_stream),
    .overload_event (overload_event),
    .idle           (back_idle)
  );

  for (genvar m = 0; m < 2; m++) begin : g_state
    asrc_state_ram u_state (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (state_ce[m]),
      .we      (state_we[m]),
      .addr    (state_addr[m]),
      .wdata   (state_wdata[m]),
      .rdata   (state_rdata[m])
    );
  end

  asrc_out u_out (
    .clk           (clk),
    .rst           (core_rst),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_stream   (word_stream),
    .job_start     (job_start),
    .start_allowed (start_allowed),
    .m_valid       (m_valid),
    .m_ready       (m_ready),
    .m_data        (m_data),
    .m_stream      (m_stream)
  );

  // APB side and crossings
  asrc_host u_host (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .apb_arst_n        (apb_arst_n),
    .core_reset_seen_n (core_reset_seen_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .clk               (clk),
    .core_rst          (core_rst),
    .apb_reset_seen_n  (apb_reset_seen_n),
    .engine_en         (engine_en),
    .stream_en         (stream_en),
    .lag               (lag),
    .timeout           (timeout),
    .stopped           (stopped),
    .locked            (locked),
    .late_event        (late_event),
    .xrun_event        (xrun_event),
    .overload_event    (overload_event),
    .track_error_event (track_error_event),
    .average_in        (average_in),
    .average_out       (average_out),
    .perf_cycles       (perf_cycles),
    .perf_samples      (perf_samples),
    .coef_access_en    (coef_access_en),
    .coef_access_write (coef_access_write),
    .coef_access_addr  (coef_access_addr),
    .coef_access_wdata (coef_access_wdata),
    .coef_rdata        (coef_rdata)
  );

endmodule
