module asrc_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [4:0]  word_stream,
  input  logic        job_start,
  output logic        start_allowed,
  output logic        m_valid,
  input  logic        m_ready,
  output logic [63:0] m_data,
  output logic [4:0]  m_stream
);

  logic rst_q;
  logic port_arst_n;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  asrc_reset_sync u_port_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (port_arst_n)
  );

  // port register and the three entries behind it
  logic             m_valid_q;
  logic [2:0][68:0] queue;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [1:0]       queued;
  logic             advance;
  logic             from_queue;
  logic             enqueue;

  assign advance    = m_ready || !m_valid_q;
  assign from_queue = advance && (queued != 2'd0);
  assign enqueue    = word_valid && !(advance && (queued == 2'd0));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      m_valid_q <= 1'b0;
      m_data    <= '0;
      m_stream  <= '0;
    end else if (advance) begin
      m_valid_q <= (queued != 2'd0) || word_valid;
      if (queued != 2'd0) begin
        {m_stream, m_data} <= queue[read_pointer];
      end else if (word_valid) begin
        {m_stream, m_data} <= {word_stream, word_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[write_pointer] <= {word_stream, word_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      queued        <= 2'd0;
    end else begin
      if (from_queue) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (enqueue) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      queued <= queued + {1'b0, enqueue} - {1'b0, from_queue};
    end
  end

  assign m_valid = m_valid_q && port_arst_n && !rst_q;

  // start credit
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic [2:0] held_next;

  always_comb begin
    in_flight_next = in_flight;
    if (job_start && !word_valid) begin
      in_flight_next = in_flight + 3'd1;
    end else if (word_valid && !job_start) begin
      in_flight_next = in_flight - 3'd1;
    end
  end

  assign held_next = {2'b00, (advance ? (queued != 2'd0) || word_valid : m_valid_q)}
                   + {1'b0, queued} + {2'b00, enqueue} - {2'b00, from_queue};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_flight     <= 3'd0;
      start_allowed <= 1'b0;
    end else begin
      in_flight     <= in_flight_next;
      start_allowed <= ({1'b0, in_flight_next} + {1'b0, held_next}) < 4'd4;
    end
  end

endmodule
