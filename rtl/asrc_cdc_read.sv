module asrc_cdc_read (
  input  logic             pclk,
  input  logic             apb_rst,
  input  logic             link_ready,
  input  logic             snapshot_request,
  input  logic [4:0]       snapshot_index,
  output logic             snapshot_done,
  output logic [31:0]      snapshot_data,
  input  logic             clk,
  input  logic             core_rst,
  input  logic             apb_reset_seen_n,
  input  logic [7:0][19:0] average_in,
  input  logic [7:0][19:0] average_out,
  input  logic [31:0]      perf_cycles,
  input  logic [31:0]      perf_samples
);

  // apb side request
  logic       apb_rst_q;
  logic       request_toggle;
  logic [4:0] request_index;

  always_ff @(posedge pclk) begin
    apb_rst_q <= apb_rst;
    if (apb_rst_q) begin
      request_toggle <= 1'b0;
    end else if (snapshot_request) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (snapshot_request) begin
      request_index <= snapshot_index;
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

  // core side answer
  logic        request_sync;
  logic        request_seen;
  logic        request_event;
  logic [31:0] selected;
  logic [31:0] answer;
  logic        answer_ready;
  logic        ack_toggle;

  asrc_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_event = settle[1] && (request_sync != request_seen);

  always_comb begin
    if (request_index[4]) begin
      selected = request_index[0] ? perf_samples : perf_cycles;
    end else if (request_index[0]) begin
      selected = {12'h0, average_out[request_index[3:1]]};
    end else begin
      selected = {12'h0, average_in[request_index[3:1]]};
    end
  end

  always_ff @(posedge clk) begin
    if (request_event) begin
      answer <= selected;
    end
  end

  // the acknowledge follows one cycle behind the answer so that the answer is settled first
  always_ff @(posedge clk) begin
    if (rst_q) begin
      answer_ready <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      answer_ready <= request_event;
      if (answer_ready) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // apb side answer
  logic ack_sync;
  logic ack_seen;
  logic ack_event;

  asrc_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  always_ff @(posedge pclk) begin
    ack_seen <= ack_sync;
  end

  assign ack_event = link_ready && (ack_sync != ack_seen);

  always_ff @(posedge pclk) begin
    if (ack_event) begin
      snapshot_data <= answer;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst_q) begin
      snapshot_done <= 1'b0;
    end else begin
      snapshot_done <= ack_event;
    end
  end

endmodule
