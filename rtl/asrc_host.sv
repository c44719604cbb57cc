module asrc_host (
  input  logic              pclk,
  input  logic              apb_rst,
  input  logic              apb_arst_n,
  input  logic              core_reset_seen_n,
  input  logic              scan_en,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              irq,
  input  logic              clk,
  input  logic              core_rst,
  input  logic              apb_reset_seen_n,
  output logic              engine_en,
  output logic [31:0]       stream_en,
  output logic [11:0]       lag,
  output logic [15:0]       timeout,
  input  logic              stopped,
  input  logic [7:0]        locked,
  input  logic [31:0]       late_event,
  input  logic [31:0]       xrun_event,
  input  logic [31:0]       overload_event,
  input  logic [7:0]        track_error_event,
  input  logic [7:0][19:0]  average_in,
  input  logic [7:0][19:0]  average_out,
  input  logic [31:0]       perf_cycles,
  input  logic [31:0]       perf_samples,
  output logic              coef_access_en,
  output logic              coef_access_write,
  output logic [9:0]        coef_access_addr,
  output logic [255:0]      coef_access_wdata,
  input  logic [3:0][255:0] coef_rdata
);

  logic         link_ready;
  logic         cfg_update;
  logic         cfg_engine_en;
  logic [31:0]  cfg_stream_en;
  logic [11:0]  cfg_lag;
  logic [15:0]  cfg_timeout;
  logic [31:0]  late_set;
  logic [31:0]  xrun_set;
  logic [31:0]  overload_set;
  logic [7:0]   track_error_set;
  logic         status_stopped;
  logic [7:0]   status_locked;
  logic         snapshot_request;
  logic [4:0]   snapshot_index;
  logic         snapshot_done;
  logic [31:0]  snapshot_data;
  logic         coef_request;
  logic         coef_request_write;
  logic [2:0]   coef_request_lane;
  logic [9:0]   coef_address;
  logic [255:0] coef_staging;
  logic         coef_busy;
  logic         coef_done;
  logic         coef_refused;
  logic [31:0]  coef_read_data;
  logic         commit_drop;

  asrc_apb u_apb (
    .pclk               (pclk),
    .apb_rst            (apb_rst),
    .apb_arst_n         (apb_arst_n),
    .core_reset_seen_n  (core_reset_seen_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .link_ready         (link_ready),
    .cfg_update         (cfg_update),
    .cfg_engine_en      (cfg_engine_en),
    .cfg_stream_en      (cfg_stream_en),
    .cfg_lag            (cfg_lag),
    .cfg_timeout        (cfg_timeout),
    .late_set           (late_set),
    .xrun_set           (xrun_set),
    .overload_set       (overload_set),
    .track_error_set    (track_error_set),
    .status_stopped     (status_stopped),
    .status_locked      (status_locked),
    .snapshot_request   (snapshot_request),
    .snapshot_index     (snapshot_index),
    .snapshot_done      (snapshot_done),
    .snapshot_data      (snapshot_data),
    .coef_request       (coef_request),
    .coef_request_write (coef_request_write),
    .coef_request_lane  (coef_request_lane),
    .coef_address       (coef_address),
    .coef_staging       (coef_staging),
    .coef_busy          (coef_busy),
    .coef_done          (coef_done),
    .coef_refused       (coef_refused),
    .coef_read_data     (coef_read_data),
    .commit_drop        (commit_drop)
  );

  asrc_cdc_cfg u_cfg (
    .pclk             (pclk),
    .apb_rst          (apb_rst),
    .cfg_update       (cfg_update),
    .cfg_engine_en    (cfg_engine_en),
    .cfg_stream_en    (cfg_stream_en),
    .cfg_lag          (cfg_lag),
    .cfg_timeout      (cfg_timeout),
    .clk              (clk),
    .core_rst         (core_rst),
    .apb_reset_seen_n (apb_reset_seen_n),
    .engine_en        (engine_en),
    .stream_en        (stream_en),
    .lag              (lag),
    .timeout          (timeout)
  );

  asrc_cdc_event u_event (
    .clk               (clk),
    .core_rst          (core_rst),
    .stopped           (stopped),
    .locked            (locked),
    .late_event        (late_event),
    .xrun_event        (xrun_event),
    .overload_event    (overload_event),
    .track_error_event (track_error_event),
    .pclk              (pclk),
    .link_ready        (link_ready),
    .late_set          (late_set),
    .xrun_set          (xrun_set),
    .overload_set      (overload_set),
    .track_error_set   (track_error_set),
    .status_stopped    (status_stopped),
    .status_locked     (status_locked)
  );

  asrc_cdc_read u_read (
    .pclk             (pclk),
    .apb_rst          (apb_rst),
    .link_ready       (link_ready),
    .snapshot_request (snapshot_request),
    .snapshot_index   (snapshot_index),
    .snapshot_done    (snapshot_done),
    .snapshot_data    (snapshot_data),
    .clk              (clk),
    .core_rst         (core_rst),
    .apb_reset_seen_n (apb_reset_seen_n),
    .average_in       (average_in),
    .average_out      (average_out),
    .perf_cycles      (perf_cycles),
    .perf_samples     (perf_samples)
  );

  asrc_cdc_coef u_coef (
    .pclk               (pclk),
    .apb_rst            (apb_rst),
    .link_ready         (link_ready),
    .scan_en            (scan_en),
    .coef_request       (coef_request),
    .coef_request_write (coef_request_write),
    .coef_request_lane  (coef_request_lane),
    .coef_address       (coef_address),
    .coef_staging       (coef_staging),
    .coef_busy          (coef_busy),
    .coef_done          (coef_done),
    .coef_refused       (coef_refused),
    .coef_read_data     (coef_read_data),
    .commit_drop        (commit_drop),
    .clk                (clk),
    .core_rst           (core_rst),
    .apb_reset_seen_n   (apb_reset_seen_n),
    .engine_en          (engine_en),
    .stopped            (stopped),
    .coef_access_en     (coef_access_en),
    .coef_access_write  (coef_access_write),
    .coef_access_addr   (coef_access_addr),
    .coef_access_wdata  (coef_access_wdata),
    .coef_rdata         (coef_rdata)
  );

endmodule
