module asrc_cdc_coef (
  input  logic              pclk,
  input  logic              apb_rst,
  input  logic              link_ready,
  input  logic              scan_en,
  input  logic              coef_request,
  input  logic              coef_request_write,
  input  logic [2:0]        coef_request_lane,
  input  logic [9:0]        coef_address,
  input  logic [255:0]      coef_staging,
  output logic              coef_busy,
  output logic              coef_done,
  output logic              coef_refused,
  output logic [31:0]       coef_read_data,
  output logic              commit_drop,
  input  logic              clk,
  input  logic              core_rst,
  input  logic              apb_reset_seen_n,
  input  logic              engine_en,
  input  logic              stopped,
  output logic              coef_access_en,
  output logic              coef_access_write,
  output logic [9:0]        coef_access_addr,
  output logic [255:0]      coef_access_wdata,
  input  logic [3:0][255:0] coef_rdata
);

  // apb side request
  logic         apb_rst_q;
  logic         request_toggle;
  logic         request_write;
  logic [2:0]   request_lane;
  logic [9:0]   request_address;
  logic         ack_sync;
  logic         ack_seen;
  logic         ack_event;
  logic         abort;
  logic         word_refused;
  logic         ack_toggle;
  logic [255:0] coef_word;

  always_ff @(posedge pclk) begin
    apb_rst_q <= apb_rst;
  end

  always_ff @(posedge pclk) begin
    if (coef_request) begin
      request_write   <= coef_request_write;
      request_lane    <= coef_request_lane;
      request_address <= coef_address;
    end
  end

  asrc_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  always_ff @(posedge pclk) begin
    ack_seen <= ack_sync;
  end

  assign ack_event = link_ready && (ack_sync != ack_seen);

  // a core reset seen while the request is out drops it, and its acknowledge is never awaited
  assign abort = coef_busy && !link_ready;

  always_ff @(posedge pclk) begin
    if (apb_rst_q) begin
      request_toggle <= 1'b0;
      coef_busy      <= 1'b0;
      coef_done      <= 1'b0;
      commit_drop    <= 1'b0;
    end else begin
      if (coef_request) begin
        request_toggle <= !request_toggle;
        coef_busy      <= 1'b1;
      end else if (ack_event || abort) begin
        coef_busy <= 1'b0;
      end
      coef_done   <= ack_event;
      commit_drop <= request_write && (abort || (coef_done && coef_refused));
    end
  end

  always_ff @(posedge pclk) begin
    if (ack_event) begin
      coef_refused   <= word_refused;
      coef_read_data <= coef_word[32*request_lane +: 32];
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

  // core side request
  logic       request_sync;
  logic       request_seen;
  logic       request_event;
  logic       allowed;
  logic       read_wait;
  logic [1:0] pending;

  asrc_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_event = settle[1] && (request_sync != request_seen);
  assign allowed       = stopped && !engine_en;

  // word register
  logic word_enable;
  logic word_clk;

  assign word_enable = request_event || read_wait || rst_q;

  asrc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // the word register holds the staging word for a write and the macro word after a read
  always_ff @(posedge word_clk) begin
    if (request_event) begin
      coef_access_write <= request_write;
      coef_access_addr  <= request_address;
      word_refused      <= !allowed;
      coef_word         <= coef_staging;
    end else if (read_wait) begin
      coef_word <= coef_rdata[coef_access_addr[9:8]];
    end
  end

  assign coef_access_wdata = coef_word;

  // access and acknowledge
  always_ff @(posedge clk) begin
    if (rst_q) begin
      coef_access_en <= 1'b0;
      read_wait      <= 1'b0;
      pending        <= 2'b00;
      ack_toggle     <= 1'b0;
    end else begin
      coef_access_en <= request_event && allowed;
      read_wait      <= coef_access_en && !coef_access_write;
      pending        <= {pending[0], request_event};
      if (pending[1]) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
