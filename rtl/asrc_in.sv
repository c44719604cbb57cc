module asrc_in (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_arst_n,
  input  logic             scan_en,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [127:0]     s_data,
  input  logic [4:0]       s_stream,
  input  logic [7:0]       fs_in,
  input  logic [7:0]       fs_out,
  output logic [7:0]       fs_in_q,
  output logic [7:0]       fs_out_q,
  input  logic [31:0]      stream_active,
  input  logic [7:0]       frame_tick,
  input  logic [7:0][13:0] frame_count,
  input  logic [31:0]      restart,
  input  logic [4:0]       check_stream,
  output logic             check_started,
  output logic [19:0]      check_write_count,
  output logic [19:0]      check_start_count,
  input  logic [1:0]       guard_valid,
  input  logic [1:0][4:0]  guard_stream,
  input  logic [1:0][19:0] guard_low,
  input  logic             recheck,
  output logic             recheck_spoil,
  input  logic [3:0]       ring_read_en,
  input  logic [7:0]       ring_read_addr,
  output logic [3:0]       ring_ce,
  output logic [3:0]       ring_we,
  output logic [3:0][7:0]  ring_addr,
  output logic [127:0]     ring_wdata
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // frame strobes
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fs_in_q  <= '0;
      fs_out_q <= '0;
    end else begin
      fs_in_q  <= fs_in;
      fs_out_q <= fs_out;
    end
  end

  // input word register
  logic         ready_q;
  logic         accept;
  logic         word_valid;
  logic [4:0]   word_stream;
  logic [31:0]  word_select;
  logic [127:0] word_data;

  assign s_ready = ready_q && core_arst_n && !rst_q;
  assign accept  = s_valid && s_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      word_stream <= s_stream;
      word_select <= 32'd1 << s_stream;
      word_data   <= s_data;
    end
  end

  // counters hold W and W0 in units of 128 bits. a stream only starts on an even frame and every
  // word adds 128, which leaves bits 6:0 of both at 0.
  logic [31:0]       started;
  logic [31:0][12:0] write_count;
  logic [31:0][12:0] start_count;

  logic         hold_valid;
  logic [3:0]   hold_macro;
  logic [7:0]   hold_addr;
  logic [127:0] hold_data;
  logic [4:0]   hold_stream;
  logic [12:0]  hold_count;
  logic         hold_guard;
  logic         hold_load;
  logic         hold_drain;
  logic         hold_clk;
  logic         hold_write;
  logic [31:0]  guard_hit;
  logic         guard_active;

  // word lookup
  logic        word_started;
  logic [12:0] word_count;
  logic [3:0]  word_macro;
  logic [7:0]  word_addr;
  logic        word_try;
  logic        word_blocked;
  logic        word_guarded;
  logic        word_leave;

  // the stream is also kept one-hot, to keep the counter lookup and update off a 400-load net.
  always_comb begin
    word_count = '0;
    for (int s = 0; s < 32; s++) begin
      word_count = word_count | (write_count[s] & {13{word_select[s]}});
    end
  end

  assign word_started = |(started & word_select);
  assign word_macro   = 4'b0001 << word_count[1:0];
  assign word_addr    = {word_stream, word_count[4:2]};
  assign word_try     = word_valid && word_started && !hold_valid;
  assign word_guarded = |(word_select & guard_hit);
  assign word_blocked = |(word_macro & ring_read_en) || guard_active;
  assign word_leave   = word_valid && !hold_valid;

  // holding register
  assign hold_load  = word_try && word_blocked;
  assign hold_write = hold_valid && !hold_guard;
  assign hold_drain = hold_write && !(|(hold_macro & ring_read_en));

  asrc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (word_valid || rst_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_macro  <= word_macro;
      hold_addr   <= word_addr;
      hold_stream <= word_stream;
      hold_count  <= word_count;
    end
  end

  // ring guard
  // the window unit names the samples that it is still reading. a word that would replace bits
  // of one of them waits in the holding register until that sample ends. guard_hit is a cycle
  // old, so it allows for one more word of the stream; the holding register is then held to
  // the exact limit. while any stream is guarded every word passes through the holding register,
  // which keeps the stream compare off the ring's enables.
  logic [1:0][12:0] guard_count;
  logic [1:0][19:0] word_margin;
  logic [1:0][19:0] hold_margin;
  logic [1:0]       hold_hit;
  logic [19:0]      recheck_margin;

  for (genvar k = 0; k < 2; k++) begin : g_guard
    assign guard_count[k] = write_count[guard_stream[k]];
    assign word_margin[k] = guard_low[k] + 20'd3840 - {guard_count[k], 7'b0};
    assign hold_margin[k] = guard_low[k] + 20'd3968 - {hold_count, 7'b0};
    assign hold_hit[k]    = guard_valid[k] && (guard_stream[k] == hold_stream) && hold_margin[k][19];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      guard_hit    <= '0;
      guard_active <= 1'b0;
      hold_guard   <= 1'b0;
    end else begin
      guard_hit    <= ({32{guard_valid[0] && word_margin[0][19]}} & (32'd1 << guard_stream[0]))
                    | ({32{guard_valid[1] && word_margin[1][19]}} & (32'd1 << guard_stream[1]));
      guard_active <= (guard_valid[0] && word_margin[0][19]) || (guard_valid[1] && word_margin[1][19]);
      hold_guard   <= hold_load ? word_guarded : |hold_hit;
    end
  end

  // window recheck
  // a job starts only if no word has replaced bits of its window since its check. the count read
  // here includes a word still waiting in the holding register.
  assign recheck_margin = guard_low[1] + 20'd4096 - {guard_count[1], 7'b0};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      recheck_spoil <= 1'b0;
    end else begin
      recheck_spoil <= recheck && recheck_margin[19];
    end
  end

  // handshake
  logic word_valid_next;
  logic hold_valid_next;

  assign word_valid_next = accept || (word_valid && !word_leave);
  assign hold_valid_next = hold_load || (hold_valid && !hold_drain);

  // ready_q is set during reset, to let s_ready rise with the last tree stage.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      word_valid <= 1'b0;
      hold_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      word_valid <= word_valid_next;
      hold_valid <= hold_valid_next;
      ready_q    <= !(word_valid_next && hold_valid_next);
    end
  end

  // ring clear after reset
  // the ring macros power up undefined and keep their words through rst_n, but a window moved
  // before W0 by a LAG change reads words that its stream has not written since reset, and these
  // must read as zero bits. the sweep yields to every read and input word, and its 256 writes
  // end long before a stream can start.
  logic       clearing;
  logic [7:0] clear_addr;
  logic       clear_write;

  assign clear_write = clearing && !hold_valid && !word_valid && !(|ring_read_en);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_write) begin
      clearing   <= clear_addr != 8'd255;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // ring ports, reads first
  logic [3:0] write_macro;
  logic [7:0] write_addr;

  logic word_write;

  assign word_write  = word_try && !guard_active;
  assign write_macro = hold_valid ? (hold_macro & {4{hold_write}}) : (word_write ? word_macro : {4{clear_write}});
  assign write_addr  = hold_valid ? hold_addr : (clear_write ? clear_addr : word_addr);
  assign ring_wdata  = (hold_valid ? hold_data : word_data) & {128{!clear_write}};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign ring_ce[m]   = ring_read_en[m] || write_macro[m];
    assign ring_we[m]   = write_macro[m] && !ring_read_en[m];
    assign ring_addr[m] = ring_read_en[m] ? ring_read_addr : write_addr;
  end

  // stream start and write counters
  for (genvar s = 0; s < 32; s++) begin : g_stream
    logic start_tick;
    logic restart_here;

    assign start_tick   = frame_tick[s / 4] && !frame_count[s / 4][0];
    assign restart_here = restart[s];

    always_ff @(posedge clk) begin
      if (rst_q || !stream_active[s] || restart_here) begin
        started[s] <= 1'b0;
      end else if (start_tick) begin
        started[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!started[s] && start_tick) begin
        write_count[s] <= frame_count[s / 4][13:1];
        start_count[s] <= frame_count[s / 4][13:1];
      end else if (word_try && word_select[s]) begin
        write_count[s] <= word_count + 13'd1;
      end
    end
  end

  // check port
  assign check_started     = started[check_stream];
  assign check_write_count = {write_count[check_stream], 7'b0};
  assign check_start_count = {start_count[check_stream], 7'b0};

endmodule
