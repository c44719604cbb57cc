module asrc_cdc_cfg (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        cfg_update,
  input  logic        cfg_engine_en,
  input  logic [31:0] cfg_stream_en,
  input  logic [11:0] cfg_lag,
  input  logic [15:0] cfg_timeout,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        apb_reset_seen_n,
  output logic        engine_en,
  output logic [31:0] stream_en,
  output logic [11:0] lag,
  output logic [15:0] timeout
);

  // apb side
  logic apb_rst_q;
  logic update_toggle;

  always_ff @(posedge pclk) begin
    apb_rst_q <= apb_rst;
    if (apb_rst_q) begin
      update_toggle <= 1'b0;
    end else if (cfg_update) begin
      update_toggle <= !update_toggle;
    end
  end

  // core link state
  logic       rst_q;
  logic       apb_seen_q;
  logic       link_hold;
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    rst_q      <= core_rst;
    apb_seen_q <= apb_reset_seen_n;
  end

  assign link_hold = rst_q || !apb_seen_q;

  always_ff @(posedge clk) begin
    if (link_hold) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // capture
  logic update_sync;
  logic update_seen;
  logic capture;

  asrc_sync u_update_sync (
    .clk (clk),
    .d   (update_toggle),
    .q   (update_sync)
  );

  always_ff @(posedge clk) begin
    update_seen <= update_sync;
  end

  assign capture = settle[1] && (update_sync != update_seen);

  always_ff @(posedge clk) begin
    if (link_hold) begin
      engine_en <= 1'b0;
      stream_en <= 32'h0;
      lag       <= 12'd1152;
      timeout   <= 16'h8000;
    end else if (capture) begin
      engine_en <= cfg_engine_en;
      stream_en <= cfg_stream_en;
      lag       <= cfg_lag;
      timeout   <= cfg_timeout;
    end
  end

endmodule
