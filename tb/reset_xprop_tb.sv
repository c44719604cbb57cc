`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 9.974;
  localparam real PCLK_OFFSET = 0.37;
  localparam real CORE_RESET_AT = 20.0;
  localparam real APB_RESET_AT = 27.3;
  localparam real RESET_WIDTH = 40.0;
  localparam int IDLE_PCLK_CYCLES = 300;
  localparam int SETTLE_PCLK_CYCLES = 20;
  localparam int APB_TIMEOUT = 200;
  localparam real TIME_LIMIT = 10000.0;

  // reset values from the register map
  localparam logic [31:0] ID_VALUE = 32'h4153_5243;
  localparam logic [31:0] LAG_RESET = 32'd1152;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_8000;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0003;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'h0;
  wire  [15:0]  scan_out;
  wire          s_ready;
  wire          m_valid;
  wire  [63:0]  m_data;
  wire  [4:0]   m_stream;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  asrc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out),
    .s_valid     (1'b0),
    .s_ready     (s_ready),
    .s_data      (128'h0),
    .s_stream    (5'h0),
    .fs_in       (8'h0),
    .fs_out      (8'h0),
    .m_valid     (m_valid),
    .m_ready     (1'b1),
    .m_data      (m_data),
    .m_stream    (m_stream),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // clocks with no common period
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // observed outputs, each checked from the time its port leaves reset
  localparam int S_READY = 0;
  localparam int M_VALID = 1;
  localparam int APB_PREADY = 2;
  localparam int APB_PSLVERR = 3;
  localparam int IRQ = 4;
  localparam int M_WORD = 5;
  localparam int APB_PRDATA = 6;
  localparam int SIGNALS = 7;

  string names [SIGNALS] = '{"s_ready", "m_valid", "apb_pready", "apb_pslverr", "irq",
                             "m_data/m_stream with m_valid", "apb_prdata with apb_pready"};
  string rules [SIGNALS] = '{"rst_n falls", "rst_n falls", "presetn falls", "presetn rises", "presetn rises",
                             "rst_n falls", "presetn rises"};
  logic  checking [SIGNALS];
  int    samples [SIGNALS];
  int    unknown [SIGNALS];
  int    first_cycle [SIGNALS];
  real   first_time [SIGNALS];
  int    clk_cycle = 0;
  int    pclk_cycle = 0;
  int    core_release_cycle = -1;
  int    apb_release_cycle = -1;

  initial begin
    for (int signal = 0; signal < SIGNALS; signal++) begin
      checking[signal] = 1'b0;
      samples[signal] = 0;
      unknown[signal] = 0;
    end
  end

  task automatic observe(input int signal, input logic known, input logic on_pclk);
    int    cycle;
    int    release_at;
    string when;
    samples[signal]++;
    if (known) return;
    cycle = on_pclk ? pclk_cycle : clk_cycle;
    release_at = on_pclk ? apb_release_cycle : core_release_cycle;
    if (unknown[signal] == 0) begin
      first_cycle[signal] = cycle;
      first_time[signal] = $realtime;
      if (release_at < 0) when = $sformatf("while %s is asserted", on_pclk ? "presetn" : "rst_n");
      else when = $sformatf("%0d cycles after %s rises", cycle - release_at, on_pclk ? "presetn" : "rst_n");
      $display("X on %s at %s cycle %0d (%.3f ns), %s", names[signal], on_pclk ? "pclk" : "clk", cycle,
               $realtime, when);
    end
    unknown[signal]++;
  endtask

  // sampled in mid-cycle, away from every edge of the port's clock
  always @(negedge clk) begin
    clk_cycle++;
    if (checking[S_READY]) observe(S_READY, !$isunknown(s_ready), 1'b0);
    if (checking[M_VALID]) observe(M_VALID, !$isunknown(m_valid), 1'b0);
    if (checking[M_WORD] && m_valid === 1'b1)
      observe(M_WORD, !$isunknown({m_data, m_stream}), 1'b0);
  end

  always @(negedge pclk) begin
    pclk_cycle++;
    if (checking[APB_PREADY]) observe(APB_PREADY, !$isunknown(apb_pready), 1'b1);
    if (checking[APB_PSLVERR]) observe(APB_PSLVERR, !$isunknown(apb_pslverr), 1'b1);
    if (checking[IRQ]) observe(IRQ, !$isunknown(irq), 1'b1);
  end

  // resets at the minimum width, each asynchronous to both clocks
  initial begin
    #(CORE_RESET_AT);
    rst_n = 1'b0;
    #0.05;
    checking[S_READY] = 1'b1;
    checking[M_VALID] = 1'b1;
    checking[M_WORD] = 1'b1;
    #(RESET_WIDTH - 0.05);
    rst_n = 1'b1;
    core_release_cycle = clk_cycle;
  end

  initial begin
    #(APB_RESET_AT);
    presetn = 1'b0;
    #0.05;
    checking[APB_PREADY] = 1'b1;
    #(RESET_WIDTH - 0.05);
    presetn = 1'b1;
    apb_release_cycle = pclk_cycle;
    checking[APB_PSLVERR] = 1'b1;
    checking[IRQ] = 1'b1;
    checking[APB_PRDATA] = 1'b1;
  end

  // apb reads, set up at a falling edge
  int failures = 0;

  task automatic apb_read(input logic [11:0] address, input logic defined, input logic [31:0] value,
                          input logic error_expected);
    int   waits;
    logic [31:0] data;
    logic error;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("read of 0x%03h got no apb_pready in %0d pclk cycles", address, APB_TIMEOUT);
        $display("RESET XPROP FAIL  simulation stopped at %.3f ns", $realtime);
        $fatal(1, "apb_pready timeout");
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("read 0x%03h: %h, pslverr %b, %0d wait states", address, data, error, waits);
    if (defined) begin
      observe(APB_PRDATA, !$isunknown(data), 1'b1);
      if (data !== value || error !== error_expected) begin
        $display("read 0x%03h should give %h with pslverr %b", address, value, error_expected);
        failures++;
      end
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("RESET XPROP FAIL  no end by %.0f ns", TIME_LIMIT);
    $fatal(1, "time limit");
  end

  initial begin
    int failed_signals;

    // first read set up as the apb reset releases, then reads once the core is seen
    wait (presetn === 1'b0);
    wait (presetn === 1'b1);
    apb_read(12'h000, 1'b1, ID_VALUE, 1'b0);
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);
    apb_read(12'h018, 1'b1, STATUS_IDLE, 1'b0);
    apb_read(12'h004, 1'b1, 32'h0, 1'b0);
    apb_read(12'h00C, 1'b1, LAG_RESET, 1'b0);
    apb_read(12'h010, 1'b1, TIMEOUT_RESET, 1'b0);
    apb_read(12'h02C, 1'b1, 32'h0, 1'b0);
    apb_read(12'h0F0, 1'b1, 32'h0, 1'b1);
    apb_read(12'h100, 1'b0, 32'h0, 1'b0);
    apb_read(12'h184, 1'b0, 32'h0, 1'b0);

    // idle to the end
    while (pclk_cycle < apb_release_cycle + IDLE_PCLK_CYCLES) @(negedge pclk);

    failed_signals = 0;
    $display("%-30s %-14s %8s %8s  %s", "output", "checked from", "samples", "unknown", "first unknown");
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal]) failed_signals++;
      if (unknown[signal])
        $display("%-30s %-14s %8d %8d  cycle %0d, %.3f ns", names[signal], rules[signal], samples[signal],
                 unknown[signal], first_cycle[signal], first_time[signal]);
      else
        $display("%-30s %-14s %8d %8d", names[signal], rules[signal], samples[signal], unknown[signal]);
    end
    if (failed_signals || failures) begin
      $display("RESET XPROP FAIL  %0d outputs unknown, %0d reads wrong, end at %.3f ns (%0d clk, %0d pclk cycles)",
               failed_signals, failures, $realtime, clk_cycle, pclk_cycle);
      $fatal(1, "unknown outputs after reset");
    end
    $display("RESET XPROP PASS  end at %.3f ns (%0d clk, %0d pclk cycles)", $realtime, clk_cycle, pclk_cycle);
    $finish;
  end

endmodule
