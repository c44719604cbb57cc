module asrc_cdc_event (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        stopped,
  input  logic [7:0]  locked,
  input  logic [31:0] late_event,
  input  logic [31:0] xrun_event,
  input  logic [31:0] overload_event,
  input  logic [7:0]  track_error_event,
  input  logic        pclk,
  input  logic        link_ready,
  output logic [31:0] late_set,
  output logic [31:0] xrun_set,
  output logic [31:0] overload_set,
  output logic [7:0]  track_error_set,
  output logic        status_stopped,
  output logic [7:0]  status_locked
);

  // core side
  // a bit toggles again only after the apb side's copy has come back equal, and an event that
  // arrives before then waits in event_pending. events closer than that round trip merge into
  // one, which the sticky status bits allow.
  logic         rst_q;
  logic [103:0] event_toggle;
  logic [103:0] event_pending;
  logic [103:0] event_request;
  logic [103:0] event_ack;
  logic [103:0] event_idle;
  logic [8:0]   status_level;

  assign event_request = event_pending | {track_error_event, overload_event, xrun_event, late_event};
  assign event_idle    = ~(event_toggle ^ event_ack);

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
    if (rst_q) begin
      event_toggle  <= '0;
      event_pending <= '0;
    end else begin
      event_toggle  <= event_toggle ^ (event_request & event_idle);
      event_pending <= event_request & ~event_idle;
    end
  end

  // levels are registered once so that every synchronizer input comes from a single flop
  always_ff @(posedge clk) begin
    status_level <= {locked, stopped};
  end

  // apb side
  logic [103:0] event_sync;
  logic [103:0] event_seen;
  logic [103:0] event_set;
  logic [8:0]   status_sync;

  asrc_sync #(
    .WIDTH (104)
  ) u_event_sync (
    .clk (pclk),
    .d   (event_toggle),
    .q   (event_sync)
  );

  asrc_sync #(
    .WIDTH (9)
  ) u_status_sync (
    .clk (pclk),
    .d   (status_level),
    .q   (status_sync)
  );

  always_ff @(posedge pclk) begin
    event_seen <= event_sync;
  end

  // acknowledge
  asrc_sync #(
    .WIDTH (104)
  ) u_ack_sync (
    .clk (clk),
    .d   (event_seen),
    .q   (event_ack)
  );

  assign event_set = link_ready ? (event_sync ^ event_seen) : '0;

  assign late_set        = event_set[31:0];
  assign xrun_set        = event_set[63:32];
  assign overload_set    = event_set[95:64];
  assign track_error_set = event_set[103:96];
  assign status_stopped  = status_sync[0];
  assign status_locked   = status_sync[8:1];

endmodule
