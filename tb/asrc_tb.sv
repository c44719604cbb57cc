`timescale 1ns / 1ps

module asrc_tb;

  localparam int D = 2;
  localparam int STREAMS = 32;
  localparam int COEF_LINES = 8192;
  localparam int STROBE_DEPTH = 65536;
  localparam int WORD_DEPTH = 65536;
  localparam int CONTROL_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 131072;
  localparam int APB_TIMEOUT = 1000;
  localparam int SKIP_LIMIT = 8;
  localparam int IRQ_SETTLE_EDGES = 4;
  localparam longint DRAIN_CYCLES = 100000;
  localparam longint QUIET_CYCLES = 1000;
  localparam longint IRQ_GAP_CYCLES = 400;
  localparam real RESET_WIDTH = 100.0;
  localparam real MIN_RESET_WIDTH = 40.0;
  localparam real SETTLE_TIME = 200.0;
  localparam real ENGINE_SETTLE = 100.0;
  localparam real COMMIT_SETTLE = 500.0;
  localparam real STOP_CYCLES = 4000.0;
  localparam real PREAMBLE_LIMIT = 1.0e6;
  localparam logic [31:0] END_CYCLE = 32'hffff_ffff;
  localparam logic [31:0] ID_VALUE = 32'h4153_5243;
  localparam logic [31:0] LAG_RESET = 32'd1152;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_8000;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STREAM_EN = 12'h008;
  localparam logic [11:0] REG_LAG = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_IRQ_EN = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_LATE = 12'h020;
  localparam logic [11:0] REG_XRUN = 12'h024;
  localparam logic [11:0] REG_OVERLOAD = 12'h028;
  localparam logic [11:0] REG_TRK_ERR = 12'h02C;
  localparam logic [11:0] REG_COEF_ADDR = 12'h040;
  localparam logic [11:0] REG_COEF_DATA = 12'h060;
  localparam logic [11:0] REG_COEF_DATA7 = 12'h07C;
  localparam logic [11:0] REG_COEF_READ = 12'h080;
  localparam logic [11:0] REG_TRK = 12'h100;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h180;
  localparam logic [11:0] REG_PERF_SAMPLES = 12'h184;

  // control operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CORE_RESET = 8'h02;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h03;
  localparam logic [7:0] OP_APB_RESET = 8'h04;
  localparam logic [7:0] OP_APB_RELEASE = 8'h05;
  localparam logic [7:0] OP_READY_LOW = 8'h06;
  localparam logic [7:0] OP_READY_HIGH = 8'h07;
  localparam logic [7:0] OP_READY_RANDOM = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_POLL = 8'h0A;
  localparam logic [7:0] OP_DROP = 8'h0B;
  localparam logic [7:0] OP_END = 8'hff;

  typedef enum int {
    KIND_PLAIN,
    KIND_COEF_WRITE,
    KIND_COMMIT,
    KIND_SNAPSHOT,
    KIND_COEF_READ,
    KIND_UNLISTED,
    KIND_READ_ONLY_WRITE
  } kind_t;

  typedef enum int {EXPECT_OK, EXPECT_ERROR, EXPECT_EITHER} outcome_t;
  typedef enum int {CORE_DOWN, CORE_UP, CORE_UNSURE} core_t;
  typedef enum int {ENGINE_STOPPED, ENGINE_RUNNING, ENGINE_UNSURE} engine_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         s_valid = 1'b0;
  logic         s_ready;
  logic [127:0] s_data = '0;
  logic [4:0]   s_stream = '0;
  logic [7:0]   fs_in = '0;
  logic [7:0]   fs_out = '0;
  logic         m_valid;
  logic         m_ready = 1'b1;
  logic [63:0]  m_data;
  logic [4:0]   m_stream;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;
  logic         scan_mode = 1'b0;

  asrc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .s_valid     (s_valid),
    .s_ready     (s_ready),
    .s_data      (s_data),
    .s_stream    (s_stream),
    .fs_in       (fs_in),
    .fs_out      (fs_out),
    .m_valid     (m_valid),
    .m_ready     (m_ready),
    .m_data      (m_data),
    .m_stream    (m_stream),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // inputs change at the falling edge, since a drive made at the sampling edge can reach the dut's
  // clocked logic in the same edge under verilator
  logic         next_valid = 1'b0;
  logic [127:0] next_data = '0;
  logic [4:0]   next_stream = '0;
  logic [7:0]   next_fs_in = '0;
  logic [7:0]   next_fs_out = '0;
  logic         next_ready = 1'b1;
  logic         next_psel = 1'b0;
  logic         next_penable = 1'b0;
  logic         next_pwrite = 1'b0;
  logic [11:0]  next_paddr = '0;
  logic [31:0]  next_pwdata = '0;

  always @(negedge clk) begin
    s_valid = next_valid;
    s_data = next_data;
    s_stream = next_stream;
    fs_in = next_fs_in;
    fs_out = next_fs_out;
    m_ready = next_ready;
  end

  // pclk edges since the rst_n release that come before the setup edge of a transfer, -1 if rst_n
  // is low when its setup phase is driven; psel may stay high between transfers, so the setup
  // phase, which one falling edge drives for each transfer, marks the transfer
  always @(negedge pclk) begin
    if (next_psel && !next_penable) setup_core_edges = rst_n ? core_pclk_edges : -1;
    apb_psel = next_psel;
    apb_penable = next_penable;
    apb_pwrite = next_pwrite;
    apb_paddr = next_paddr;
    apb_pwdata = next_pwdata;
  end

  // case files
  string        test_name = "";
  real          period_ns = 1.0;
  real          pclk_period = 10.0;
  int           release_edges = 2 + D;
  int           seed = 1;
  int           scan_setting = 0;
  logic [32:0]  coef_lines [COEF_LINES];
  logic [47:0]  strobe_lines [STROBE_DEPTH];
  logic [167:0] word_lines [WORD_DEPTH];
  logic [87:0]  control_lines [CONTROL_DEPTH];
  logic [71:0]  expect_lines [EXPECT_DEPTH];
  logic [32:0]  status_lines [4];
  int           strobe_count = 0;
  int           word_count = 0;
  int           control_count = 0;
  int           expect_count = 0;
  int           expect_first [STREAMS];
  int           expect_end [STREAMS];
  int           expect_next [STREAMS];
  int           skipped [STREAMS];
  longint       last_activity = 0;

  // run state
  longint       cycle = -1;
  bit           running = 1'b0;
  bit           draining = 1'b0;
  bit           drained = 1'b0;
  bit           quiet = 1'b0;
  longint       quiet_end = 0;
  bit           apb_records_done = 1'b0;
  bit           apb_thread_done = 1'b0;
  int           strobe_index = 0;
  int           word_index = 0;
  int           clk_record = 0;
  int           words_accepted = 0;
  int           words_checked = 0;
  int           remaining = 0;
  ready_t       ready_mode = READY_HIGH;
  logic [15:0]  lfsr = 16'h0001;
  real          ready_low_time = -1.0e9;
  longint       stall_start = -1;
  bit           hold_pending = 1'b0;
  logic [63:0]  held_data = '0;
  logic [4:0]   held_stream = '0;
  bit           core_fell = 1'b0;

  // reset bookkeeping
  real          core_fall_time = -1.0e9;
  real          core_release_time = -1.0e9;
  real          apb_fall_time = -1.0e9;
  real          apb_release_time = -1.0e9;
  bit           core_armed = 1'b0;
  bit           apb_armed = 1'b0;
  int           core_edges = 0;
  int           apb_edges = 0;
  bit           apb_held = 1'b0;
  int           core_pclk_edges = 0;
  int           setup_core_edges = -1;
  bit           core_kept_up = 1'b0;

  // register view
  logic [31:0]  shadow [1024];
  bit           known [1024];
  logic [31:0]  observed [4];
  bit           engine_enable = 1'b0;
  real          engine_change_time = -1.0e9;
  real          commit_time = -1.0e9;
  bit           core_ready_seen = 1'b0;
  bit           stopped_seen = 1'b0;
  bit           irq_pending = 1'b0;
  bit           irq_last = 1'b0;
  int           irq_quiet = 0;
  longint       irq_cycle = -1;

  // the first $error stops a verilator run, so the verdict line is printed before it
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // register map, one entry per word address
  typedef enum int {
    CLASS_NONE,
    CLASS_ID,
    CLASS_CONFIG,
    CLASS_STATUS,
    CLASS_EVENT,
    CLASS_COEF_ADDR,
    CLASS_COEF_DATA,
    CLASS_COEF_READ,
    CLASS_TRACKER,
    CLASS_PERF
  } class_t;

  class_t      map_class [1024];
  logic [31:0] map_mask [1024];
  string       map_name [1024];

  task automatic define_register(input logic [11:0] address, input class_t register_class, input logic [31:0] mask,
                                 input string name);
    map_class[address[11:2]] = register_class;
    map_mask[address[11:2]] = mask;
    map_name[address[11:2]] = name;
  endtask

  task automatic build_map();
    foreach (map_class[i]) begin
      map_class[i] = CLASS_NONE;
      map_mask[i] = '0;
      map_name[i] = $sformatf("0x%03h", 4 * i);
    end
    define_register(REG_ID, CLASS_ID, 32'h0, "ID");
    define_register(REG_CTRL, CLASS_CONFIG, 32'h0000_0001, "CTRL");
    define_register(REG_STREAM_EN, CLASS_CONFIG, 32'hffff_ffff, "STREAM_EN");
    define_register(REG_LAG, CLASS_CONFIG, 32'h0000_0fff, "LAG");
    define_register(REG_TIMEOUT, CLASS_CONFIG, 32'h0000_ffff, "TIMEOUT");
    define_register(REG_IRQ_EN, CLASS_CONFIG, 32'h0000_001f, "IRQ_EN");
    define_register(REG_STATUS, CLASS_STATUS, 32'h0, "STATUS");
    define_register(REG_LATE, CLASS_EVENT, 32'h0, "LATE");
    define_register(REG_XRUN, CLASS_EVENT, 32'h0, "XRUN");
    define_register(REG_OVERLOAD, CLASS_EVENT, 32'h0, "OVERLOAD");
    define_register(REG_TRK_ERR, CLASS_EVENT, 32'h0, "TRK_ERR");
    define_register(REG_COEF_ADDR, CLASS_COEF_ADDR, 32'h0000_03ff, "COEF_ADDR");
    for (int i = 0; i < 8; i++) begin
      define_register(REG_COEF_DATA + 12'(4 * i), CLASS_COEF_DATA, 32'hffff_ffff, $sformatf("COEF_DATA%0d", i));
      define_register(REG_COEF_READ + 12'(4 * i), CLASS_COEF_READ, 32'h0, $sformatf("COEF_READ%0d", i));
      define_register(REG_TRK + 12'(8 * i), CLASS_TRACKER, 32'h0, $sformatf("TRK_IN%0d", i));
      define_register(REG_TRK + 12'(8 * i + 4), CLASS_TRACKER, 32'h0, $sformatf("TRK_OUT%0d", i));
    end
    define_register(REG_PERF_CYCLES, CLASS_PERF, 32'h0, "PERF_CYCLES");
    define_register(REG_PERF_SAMPLES, CLASS_PERF, 32'h0, "PERF_SAMPLES");
  endtask

  function automatic kind_t access_kind(input logic write, input logic [11:0] address);
    case (map_class[address[11:2]])
      CLASS_NONE: return KIND_UNLISTED;
      CLASS_ID, CLASS_STATUS: return write ? KIND_READ_ONLY_WRITE : KIND_PLAIN;
      CLASS_COEF_READ: return write ? KIND_READ_ONLY_WRITE : KIND_COEF_READ;
      CLASS_TRACKER, CLASS_PERF: return write ? KIND_READ_ONLY_WRITE : KIND_SNAPSHOT;
      CLASS_COEF_ADDR: return write ? KIND_COEF_WRITE : KIND_PLAIN;
      CLASS_COEF_DATA: begin
        if (!write) return KIND_PLAIN;
        return address[11:2] == REG_COEF_DATA7[11:2] ? KIND_COMMIT : KIND_COEF_WRITE;
      end
      default: return KIND_PLAIN;
    endcase
  endfunction

  function automatic int slot(input logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic string operation(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string reset_phase(input logic level, input string name);
    if (level) return {"within 2 + D cycles of ", name, " release"};
    return {"during ", name};
  endfunction

  function automatic string register_name(input logic [11:0] address);
    return map_name[address[11:2]];
  endfunction

  // state of the core as the apb side must see it
  function automatic core_t core_state(input real now);
    if (!rst_n) return (now - core_fall_time >= MIN_RESET_WIDTH) ? CORE_DOWN : CORE_UNSURE;
    if (now - core_release_time < release_edges * period_ns) return CORE_DOWN;
    if (!presetn) return CORE_UNSURE;
    if (core_ready_seen || core_kept_up) return CORE_UP;
    if (now - core_release_time >= SETTLE_TIME && now - apb_release_time >= SETTLE_TIME) return CORE_UP;
    return CORE_UNSURE;
  endfunction

  function automatic engine_t engine_state(input real now);
    real stop_time;
    stop_time = STOP_CYCLES * period_ns;
    if (!known[slot(REG_CTRL)]) return ENGINE_UNSURE;
    if (engine_enable) return (now - engine_change_time >= ENGINE_SETTLE) ? ENGINE_RUNNING : ENGINE_UNSURE;
    if (stopped_seen) return ENGINE_STOPPED;
    if (now - engine_change_time >= stop_time && now - ready_low_time >= stop_time && ready_mode != READY_LOW)
      return ENGINE_STOPPED;
    return ENGINE_UNSURE;
  endfunction

  function automatic outcome_t expected_outcome(input kind_t kind, input real now);
    core_t core;
    engine_t engine;
    if (kind == KIND_UNLISTED || kind == KIND_READ_ONLY_WRITE) return EXPECT_ERROR;
    if (kind == KIND_PLAIN || kind == KIND_COEF_WRITE) return EXPECT_OK;
    core = core_state(now);
    if (core == CORE_DOWN) return EXPECT_ERROR;
    if (core == CORE_UNSURE) return EXPECT_EITHER;
    if (kind == KIND_SNAPSHOT) return EXPECT_OK;
    engine = engine_state(now);
    if (engine == ENGINE_STOPPED) return EXPECT_OK;
    if (engine == ENGINE_RUNNING) return EXPECT_ERROR;
    return EXPECT_EITHER;
  endfunction

  function automatic logic [4:0] irq_enable();
    return known[slot(REG_IRQ_EN)] ? shadow[slot(REG_IRQ_EN)][4:0] : 5'h1f;
  endfunction

  function automatic bit irq_expected(input logic [4:0] enable, input logic [31:0] late, input logic [31:0] xrun,
                                      input logic [31:0] overload, input logic [31:0] tracker);
    return (enable[0] && late != 0) || (enable[1] && xrun != 0) || (enable[2] && overload != 0)
        || (enable[3] && tracker[7:0] != 0) || (enable[4] && tracker[8]);
  endfunction

  task automatic reset_shadows();
    foreach (shadow[i]) begin
      shadow[i] = '0;
      known[i] = 1'b1;
    end
    shadow[slot(REG_LAG)] = LAG_RESET;
    shadow[slot(REG_TIMEOUT)] = TIMEOUT_RESET;
    foreach (observed[i]) observed[i] = '0;
    engine_enable = 1'b0;
    engine_change_time = $realtime;
    core_ready_seen = 1'b0;
    stopped_seen = 1'b0;
  endtask

  // apb master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit drop, output logic [31:0] rdata, output logic error, output int waits,
                              output bit dropped);
    int stalled;
    stalled = 0;
    waits = 0;
    dropped = 1'b0;
    next_psel = 1'b1;
    next_penable = 1'b0;
    next_pwrite = write;
    next_paddr = address;
    next_pwdata = write ? wdata : 32'h0;

    // a request made between the falling and the rising edge reaches the pins one cycle later
    do @(posedge pclk); while (!apb_psel);
    next_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;

      // a master that presetn resets too ends its transfer, and psel falls at the next falling edge
      if (drop && !presetn) begin
        dropped = 1'b1;
        break;
      end
      waits++;
      if (presetn) stalled++;
      if (stalled > APB_TIMEOUT)
        fail({"apb_pready timeout on ", operation(write), " of ", register_name(address)});
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    next_psel = 1'b0;
    next_penable = 1'b0;
  endtask

  task automatic check_status(input logic [31:0] value, input real setup_time);
    if (value[7:3] != 0 || value[31:16] != 0) fail($sformatf("STATUS 0x%08h has reserved bits set", value));
    if (!rst_n && setup_time - core_fall_time >= MIN_RESET_WIDTH && value[0])
      fail("STATUS.CORE_READY reads 1 while rst_n is asserted");
    if (rst_n && presetn && setup_time - core_release_time >= SETTLE_TIME
        && setup_time - apb_release_time >= SETTLE_TIME && !value[0])
      fail("STATUS.CORE_READY still 0 long after both resets were released");
    if (value[0] && rst_n && setup_time > core_release_time && setup_time > apb_release_time) core_ready_seen = 1'b1;

    // with ENGINE_EN clear no job can start, so a core once stopped stays stopped until a reset
    if (stopped_seen && !value[1])
      fail("STATUS.STOPPED fell back to 0 while CTRL.ENGINE_EN stayed clear");
    if (value[0] && value[1] && known[slot(REG_CTRL)] && !engine_enable
        && setup_time - engine_change_time >= ENGINE_SETTLE)
      stopped_seen = 1'b1;
    if (value[0] && value[1] && engine_enable && rst_n && setup_time - engine_change_time >= SETTLE_TIME
        && setup_time - core_release_time >= SETTLE_TIME && setup_time - apb_release_time >= SETTLE_TIME)
      fail("STATUS.STOPPED reads 1 while CTRL.ENGINE_EN is set");
  endtask

  // checked access
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit drop, output logic [31:0] rdata, output logic error, output bit dropped);
    kind_t    kind;
    outcome_t expected;
    real      setup_time;
    bit       waits_allowed;
    bit       apb_reset_during;
    bit       core_access;
    int       waits;
    int       index;
    int       event_index;
    string    what;

    kind = access_kind(write, address);
    setup_time = $realtime;
    expected = expected_outcome(kind, setup_time);
    waits_allowed = kind == KIND_SNAPSHOT || kind == KIND_COEF_READ || kind == KIND_COMMIT || !presetn
                 || setup_time - apb_release_time < (release_edges + 1) * pclk_period
                 || (kind == KIND_COEF_WRITE && setup_time - commit_time < COMMIT_SETTLE);
    what = {operation(write), " of ", register_name(address)};

    apb_transfer(write, address, wdata, drop, rdata, error, waits, dropped);

    // a transfer that the master dropped at presetn has no outcome
    if (dropped) begin
      $display("%s dropped by the master when presetn fell", what);
      return;
    end

    // a core access set up in the first pclk cycle after rst_n is released ends with PSLVERR,
    // because the apb side sees the release only through its two-stage synchronizer
    core_access = kind == KIND_SNAPSHOT || kind == KIND_COEF_READ || kind == KIND_COMMIT;
    if (core_access && !scan_setting && setup_core_edges >= 0 && setup_core_edges <= 1 && rst_n
        && core_fall_time < setup_time)
      expected = EXPECT_ERROR;

    // resets that arrived during the transfer
    apb_reset_during = apb_fall_time > setup_time;
    if (apb_reset_during && kind != KIND_UNLISTED && kind != KIND_READ_ONLY_WRITE) begin
      expected = EXPECT_EITHER;
      waits_allowed = 1'b1;

      // presetn resets the apb side alone: a snapshot read held over its release is decoded again
      // once the apb tree has released and completes normally while the core stayed up
      if (kind == KIND_SNAPSHOT && core_kept_up && presetn && core_fall_time < setup_time) expected = EXPECT_OK;
    end
    if (core_fall_time > setup_time && (kind == KIND_SNAPSHOT || kind == KIND_COEF_READ || kind == KIND_COMMIT)) begin
      if ($realtime - core_fall_time >= MIN_RESET_WIDTH) expected = EXPECT_ERROR;
      else if (expected == EXPECT_OK) expected = EXPECT_EITHER;
    end

    // the apb side sees a core reset within three pclk cycles and then ends any access that waits on the core
    if (core_fall_time > setup_time && !apb_reset_during && presetn
        && $realtime - core_fall_time > 4 * pclk_period + period_ns)
      fail($sformatf("%s still waiting %0.1f ns after rst_n fell", what, $realtime - core_fall_time));

    // a staging write held behind a commit ends with PSLVERR once the core reset is seen
    if (kind == KIND_COEF_WRITE && core_fall_time > commit_time && setup_time - commit_time < COMMIT_SETTLE)
      expected = EXPECT_EITHER;

    // outcome
    if (expected == EXPECT_OK && error) fail($sformatf("PSLVERR on %s", what));
    if (expected == EXPECT_ERROR && !error) fail($sformatf("no PSLVERR on %s", what));
    if (waits > 0 && !waits_allowed) fail($sformatf("%0d wait states on %s, none allowed", waits, what));

    // read data
    index = slot(address);
    event_index = index & 3;
    if (!write && error && kind == KIND_UNLISTED && rdata != 0)
      fail($sformatf("%s gave 0x%08h with PSLVERR, 0 expected", what, rdata));

    // while the core sees presetn its trackers are held at their initial state, and after the
    // release ENGINE_EN reads 0, so a tracker snapshot taken for a read held over the release is 0
    if (!write && !error && apb_reset_during && presetn && map_class[index] == CLASS_TRACKER && rdata != 0)
      fail($sformatf("%s held over the presetn release gave 0x%08h, 0 expected", what, rdata));
    if (!write && !error && !apb_reset_during) begin
      if (map_class[index] == CLASS_ID && rdata != ID_VALUE) fail($sformatf("ID reads 0x%08h", rdata));
      if (map_mask[index] != 0 && known[index] && rdata != shadow[index])
        fail($sformatf("%s gave 0x%08h, 0x%08h expected", what, rdata, shadow[index]));
      if (map_class[index] == CLASS_STATUS) check_status(rdata, setup_time);
      if (index == slot(REG_TRK_ERR) && rdata[31:9] != 0) fail($sformatf("TRK_ERR 0x%08h has reserved bits", rdata));
      if (map_class[index] == CLASS_TRACKER && rdata[31:20] != 0)
        fail($sformatf("%s gave 0x%08h, wider than 20 bits", what, rdata));
      if (map_class[index] == CLASS_EVENT) observed[event_index] |= rdata;
    end

    // register view
    if (write) begin
      if (apb_reset_during) begin
        known[index] = 1'b0;
        if (kind == KIND_COMMIT) known[slot(REG_COEF_ADDR)] = 1'b0;
      end else if (kind == KIND_COMMIT) begin
        commit_time = $realtime;
        if (!error) begin
          shadow[index] = wdata;
          shadow[slot(REG_COEF_ADDR)] = (shadow[slot(REG_COEF_ADDR)] + 1) & 32'h3ff;
        end else begin
          known[index] = 1'b0;
          if (core_fall_time > setup_time) known[slot(REG_COEF_ADDR)] = 1'b0;
        end
      end else if (!error && map_mask[index] != 0) begin
        shadow[index] = wdata & map_mask[index];
        known[index] = 1'b1;
        if (index == slot(REG_CTRL) && wdata[0] != engine_enable) begin
          engine_enable = wdata[0];
          engine_change_time = $realtime;
          stopped_seen = 1'b0;
        end
      end else if (!error && map_class[index] == CLASS_EVENT) begin
        observed[event_index] &= ~wdata;
      end
    end
  endtask

  // one server process runs every access, so the checks above exist once in the built model
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  logic        reply_error = 1'b0;
  bit          request_drop = 1'b0;
  bit          reply_dropped = 1'b0;
  bit          request_valid = 1'b0;

  always begin
    wait (request_valid);
    apb_access(request_write, request_address, request_data, request_drop, reply_data, reply_error, reply_dropped);
    request_valid = 1'b0;
  end

  task automatic apb_call(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, input bit drop = 1'b0);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_drop = drop;
    request_valid = 1'b1;
    wait (!request_valid);
    rdata = reply_data;
    error = reply_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_call(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_call(1'b0, address, 32'h0, data, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_call(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("PSLVERR on read of %s", register_name(address)));
    if (data != value) fail($sformatf("%s reads 0x%08h, 0x%08h expected", register_name(address), data, value));
  endtask

  task automatic expect_irq(input bit level, input string when);
    repeat (IRQ_SETTLE_EDGES) @(posedge pclk);
    if (irq != level) fail($sformatf("irq is %0d %s", irq, when));
  endtask

  // reset drivers, applied between clock edges
  logic core_reset_level = 1'b1;
  logic apb_reset_level = 1'b1;

  task automatic drive_core_reset(input logic level);
    if (level && !rst_n && $realtime + 0.3 * period_ns - core_fall_time < MIN_RESET_WIDTH)
      fail("case error: rst_n pulse shorter than 40 ns");
    core_reset_level = level;
  endtask

  task automatic drive_apb_reset(input logic level);
    if (level && !presetn && $realtime + 0.3 * period_ns - apb_fall_time < MIN_RESET_WIDTH)
      fail("case error: presetn pulse shorter than 40 ns");
    apb_reset_level = level;
  endtask

  always @(core_reset_level) begin
    #(0.3 * period_ns);
    rst_n = core_reset_level;
  end

  always @(apb_reset_level) begin
    #(0.3 * period_ns);
    presetn = apb_reset_level;
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_kept_up = 1'b0;
    core_armed = 1'b1;
    core_fell = 1'b1;
    core_ready_seen = 1'b0;
    stopped_seen = 1'b0;
    #(0.3 * period_ns);
    if (!rst_n && s_ready) fail("s_ready not low right after rst_n fell");
    if (!rst_n && m_valid) fail("m_valid not low right after rst_n fell");
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    core_pclk_edges = 0;
  end

  // a core that is up when presetn falls stays up, since presetn resets the apb side alone
  always @(negedge presetn) begin
    core_kept_up = rst_n && (core_kept_up || core_ready_seen
                             || ($realtime - core_release_time >= SETTLE_TIME && $realtime - apb_release_time >= SETTLE_TIME));
    apb_fall_time = $realtime;
    apb_armed = 1'b1;
    reset_shadows();
    #(0.3 * pclk_period);
    if (!presetn && apb_pready) fail("apb_pready not low right after presetn fell");
  end

  always @(posedge presetn) apb_release_time = $realtime;

  // reset gating, sampled at every edge of the port clock
  always @(posedge clk) begin
    if (core_armed && (!rst_n || core_edges < release_edges)) begin
      if (s_ready) fail({"s_ready high ", reset_phase(rst_n, "rst_n")});
      if (m_valid) fail({"m_valid high ", reset_phase(rst_n, "rst_n")});
    end
    if (core_armed && rst_n && core_edges == release_edges && !s_ready)
      fail($sformatf("s_ready still low %0d edges after rst_n release", release_edges + 1));
    if (!rst_n) core_edges = 0;
    else if (core_edges <= release_edges) core_edges++;
    if (core_armed && !running && m_valid) fail("m_valid high before the first frame strobe");
    if (!running && $realtime > PREAMBLE_LIMIT) fail("watchdog: preamble not finished after 1 ms");
    if (running && cycle > last_activity + DRAIN_CYCLES + 50000) fail($sformatf("watchdog: cycle %0d", cycle));
  end

  always @(posedge pclk) begin
    if (apb_armed && (!presetn || apb_edges < release_edges) && apb_pready)
      fail({"apb_pready high ", reset_phase(presetn, "presetn")});
    // an access held over the release is decoded at the first edge after it
    if (apb_armed && presetn && apb_edges == release_edges + 1 && apb_held && !apb_pready)
      fail($sformatf("apb_pready still low %0d edges after presetn release", release_edges + 2));
    if (rst_n && core_pclk_edges < 1000) core_pclk_edges++;
    apb_held = apb_psel && apb_edges == release_edges
            && access_kind(apb_pwrite, apb_paddr) inside {KIND_PLAIN, KIND_UNLISTED, KIND_READ_ONLY_WRITE};
    if (!presetn) apb_edges = 0;
    else if (apb_edges <= release_edges + 1) apb_edges++;

    // irq against IRQ_EN
    if (!presetn || irq_enable() == 0) begin
      if (irq_quiet < 100) irq_quiet++;
    end else begin
      irq_quiet = 0;
    end
    if (apb_armed && irq_quiet > 6 && irq) fail("irq high while IRQ_EN is 0");
    if (running && presetn && irq && !irq_last) begin
      irq_pending = 1'b1;
      irq_cycle = cycle;
    end
    irq_last = irq;
  end

  // case loading
  task automatic load_cases();
    string folder;
    int stream;
    int previous;
    folder = {"tests/cases/", test_name, "/"};
    foreach (coef_lines[i]) coef_lines[i] = {1'b1, 32'h0};
    foreach (strobe_lines[i]) strobe_lines[i] = '0;
    foreach (word_lines[i]) word_lines[i] = '0;
    foreach (control_lines[i]) control_lines[i] = '0;
    foreach (expect_lines[i]) expect_lines[i] = '0;
    foreach (status_lines[i]) status_lines[i] = {1'b1, 32'h0};
    $readmemh("tests/cases/coef.hex", coef_lines);
    $readmemh({folder, "strobes.hex"}, strobe_lines);
    $readmemh({folder, "words.hex"}, word_lines);
    $readmemh({folder, "control.hex"}, control_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    $readmemh({folder, "status.hex"}, status_lines);

    // a missing or short file leaves the marker bit or lacks its end line
    foreach (coef_lines[i]) begin
      if (coef_lines[i][32]) fail($sformatf("tests/cases/coef.hex has %0d lines, %0d expected", i, COEF_LINES));
    end
    foreach (status_lines[i]) begin
      if (status_lines[i][32]) fail($sformatf("%sstatus.hex has %0d lines, 4 expected", folder, i));
    end
    if (status_lines[3][31:9] != 0) fail($sformatf("%sstatus.hex: TRK_ERR line has bits above 8", folder));

    strobe_count = -1;
    foreach (strobe_lines[i]) begin
      if (strobe_lines[i][47:16] == END_CYCLE) begin
        strobe_count = i;
        break;
      end
      if (i > 0 && strobe_lines[i][47:16] <= strobe_lines[i - 1][47:16])
        fail($sformatf("%sstrobes.hex: event %0d is not after the one before", folder, i));
    end
    if (strobe_count < 0) fail($sformatf("%sstrobes.hex is missing or has no end line", folder));

    word_count = -1;
    foreach (word_lines[i]) begin
      if (word_lines[i][167:136] == END_CYCLE) begin
        word_count = i;
        break;
      end
      if (word_lines[i][135:133] != 0) fail($sformatf("%swords.hex: word %0d has a bad stream field", folder, i));
      if (i > 0 && word_lines[i][167:136] < word_lines[i - 1][167:136])
        fail($sformatf("%swords.hex: word %0d is earlier than the one before", folder, i));
    end
    if (word_count < 0) fail($sformatf("%swords.hex is missing or has no end line", folder));

    control_count = -1;
    foreach (control_lines[i]) begin
      if (control_lines[i][55:48] == OP_END) begin
        control_count = i;
        break;
      end
      if (control_lines[i][55:48] == 8'h00 || control_lines[i][55:48] > OP_DROP)
        fail($sformatf("%scontrol.hex: record %0d has unknown op %02h", folder, i, control_lines[i][55:48]));
      if (control_lines[i][47:44] != 0) fail($sformatf("%scontrol.hex: record %0d address beyond 12 bits", folder, i));
      if (i > 0 && control_lines[i][87:56] < control_lines[i - 1][87:56])
        fail($sformatf("%scontrol.hex: record %0d is earlier than the one before", folder, i));
    end
    if (control_count < 0) fail($sformatf("%scontrol.hex is missing or has no end record", folder));

    expect_count = -1;
    previous = 0;
    foreach (expect_first[s]) begin
      expect_first[s] = 0;
      expect_end[s] = 0;
      skipped[s] = 0;
    end
    foreach (expect_lines[i]) begin
      if (&expect_lines[i]) begin
        expect_count = i;
        break;
      end
      if (expect_lines[i][71:69] != 0) fail($sformatf("%sexpect.hex: word %0d has a bad stream field", folder, i));
      stream = int'(expect_lines[i][68:64]);
      if (stream < previous) fail($sformatf("%sexpect.hex: word %0d is out of stream order", folder, i));
      if (i == 0 || stream != previous) expect_first[stream] = i;
      expect_end[stream] = i + 1;
      previous = stream;
    end
    if (expect_count < 0) fail($sformatf("%sexpect.hex is missing or has no end line", folder));
    foreach (expect_next[s]) begin
      if (expect_end[s] == 0) begin
        expect_first[s] = expect_count;
        expect_end[s] = expect_count;
      end
      expect_next[s] = expect_first[s];
    end
    remaining = expect_count;

    last_activity = 0;
    if (strobe_count > 0) last_activity = longint'(strobe_lines[strobe_count - 1][47:16]);
    if (word_count > 0 && longint'(word_lines[word_count - 1][167:136]) > last_activity)
      last_activity = longint'(word_lines[word_count - 1][167:136]);
    if (control_count > 0 && longint'(control_lines[control_count - 1][87:56]) > last_activity)
      last_activity = longint'(control_lines[control_count - 1][87:56]);
  endtask

  // stream side, one step per clk edge
  task automatic take_output();
    int stream;
    int position;
    if (hold_pending && !core_fell && (!m_valid || m_data != held_data || m_stream != held_stream))
      fail($sformatf("cycle %0d: m_valid, m_data or m_stream changed while m_ready was low", cycle));
    hold_pending = m_valid && !m_ready && rst_n;
    held_data = m_data;
    held_stream = m_stream;
    core_fell = 1'b0;
    if (!(m_valid && m_ready)) return;

    stream = int'(m_stream);
    position = expect_next[stream];
    words_checked++;
    if (position >= expect_end[stream])
      fail($sformatf("cycle %0d: stream %0d word %0d is beyond the %0d expected", cycle, stream,
                     position - expect_first[stream], expect_end[stream] - expect_first[stream]));
    if (expect_lines[position][63:0] == m_data) begin
      expect_next[stream]++;
      remaining--;
      return;
    end

    // after a long output stall the newest frame wins and older words are never produced
    if (test_name == "long_stall" && stall_start >= 0) begin
      for (int k = 1; skipped[stream] + k <= SKIP_LIMIT && position + k < expect_end[stream]; k++) begin
        if (expect_lines[position + k][63:0] == m_data) begin
          skipped[stream] += k;
          remaining -= k + 1;
          expect_next[stream] = position + k + 1;
          return;
        end
      end
    end
    fail($sformatf("cycle %0d: stream %0d word %0d is %016h, %016h expected", cycle, stream,
                   position - expect_first[stream], m_data, expect_lines[position][63:0]));
  endtask

  task automatic step_words();
    if (s_valid && s_ready) begin
      word_index++;
      words_accepted++;
    end
    if (word_index < word_count && longint'(word_lines[word_index][167:136]) <= cycle) begin
      next_valid = 1'b1;
      next_stream = word_lines[word_index][132:128];
      next_data = word_lines[word_index][127:0];
    end else begin
      next_valid = 1'b0;
    end
  endtask

  task automatic step_strobes();
    if (strobe_index < strobe_count && longint'(strobe_lines[strobe_index][47:16]) == cycle) begin
      next_fs_in = strobe_lines[strobe_index][15:8];
      next_fs_out = strobe_lines[strobe_index][7:0];
      strobe_index++;
    end else begin
      next_fs_in = '0;
      next_fs_out = '0;
    end
  endtask

  task automatic step_control();
    logic [7:0] op;
    while (clk_record < control_count) begin
      op = control_lines[clk_record][55:48];
      if (!(op inside {OP_WRITE, OP_READ, OP_POLL, OP_DROP})) begin
        if (longint'(control_lines[clk_record][87:56]) > cycle) break;
        case (op)
          OP_CORE_RESET:   drive_core_reset(1'b0);
          OP_CORE_RELEASE: drive_core_reset(1'b1);
          OP_APB_RESET:    drive_apb_reset(1'b0);
          OP_APB_RELEASE:  drive_apb_reset(1'b1);
          OP_READY_LOW: begin
            ready_mode = READY_LOW;
            if (stall_start < 0) stall_start = cycle;
          end
          OP_READY_HIGH:   ready_mode = READY_HIGH;
          OP_READY_RANDOM: ready_mode = READY_RANDOM;
          default: ;
        endcase
      end
      clk_record++;
    end
  endtask

  task automatic step_ready();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      READY_LOW: begin
        next_ready = 1'b0;
        ready_low_time = $realtime;
      end
      READY_RANDOM: next_ready = lfsr[0];
      default:      next_ready = 1'b1;
    endcase
  endtask

  // a late extra word is still caught during the quiet cycles after the last expected one
  task automatic check_progress();
    if (!drained && strobe_index >= strobe_count && word_index >= word_count && clk_record >= control_count
        && apb_records_done && remaining == 0) begin
      drained = 1'b1;
      quiet_end = cycle + QUIET_CYCLES;
    end
    if (drained && cycle >= quiet_end) quiet = 1'b1;
    if (!drained && cycle > last_activity + DRAIN_CYCLES) begin
      foreach (expect_next[s]) begin
        if (expect_next[s] < expect_end[s])
          $display("stream %0d: %0d of %0d words seen", s, expect_next[s] - expect_first[s],
                   expect_end[s] - expect_first[s]);
      end
      fail($sformatf("run not drained by cycle %0d: %0d of %0d input words accepted, %0d expected words missing",
                     cycle, word_index, word_count, remaining));
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      cycle = cycle + 1;
      take_output();
      step_words();
      step_strobes();
      step_control();
      step_ready();
      check_progress();
    end
  end

  // apb side of the case
  task automatic handle_irq();
    logic [31:0] value [4];
    irq_pending = 1'b0;
    for (int i = 0; i < 4; i++) apb_read(REG_LATE + 12'(4 * i), value[i]);
    $display("irq at cycle %0d: LATE %08h XRUN %08h OVERLOAD %08h TRK_ERR %08h", irq_cycle, value[0], value[1],
             value[2], value[3]);
    if (irq && !irq_expected(irq_enable(), value[0], value[1], value[2], value[3]))
      fail("irq high with no enabled status bit set");
  endtask

  task automatic apb_record(input int index);
    logic [7:0]  op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    op = control_lines[index][55:48];
    address = control_lines[index][43:32];
    data = control_lines[index][31:0];
    if (op == OP_WRITE) begin
      apb_call(1'b1, address, data, value, error);
    end else begin
      apb_call(1'b0, address, 32'h0, value, error, op == OP_DROP);
      if (op == OP_READ && !error && value != data)
        fail($sformatf("control record %0d at cycle %0d: %s reads 0x%08h, model 0x%08h", index,
                       control_lines[index][87:56], register_name(address), value, data));
    end
  endtask

  task automatic apb_thread();
    int index;
    index = 0;
    forever begin
      while (index < control_count && !(control_lines[index][55:48] inside {OP_WRITE, OP_READ, OP_POLL, OP_DROP}))
        index++;
      if (index < control_count && cycle >= longint'(control_lines[index][87:56])) begin
        apb_record(index);
        index++;
      end else if (irq_pending && presetn
                   && (index >= control_count || longint'(control_lines[index][87:56]) > cycle + IRQ_GAP_CYCLES)) begin
        handle_irq();
      end else begin
        if (index >= control_count) apb_records_done = 1'b1;
        if (apb_records_done && draining) break;
        @(posedge pclk);
      end
    end
    apb_thread_done = 1'b1;
  endtask

  // preamble
  task automatic offer_first_word();
    int waited;
    waited = 0;
    @(posedge clk);
    next_valid = 1'b1;
    next_stream = '0;
    next_data = '0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > release_edges + 12) fail("s_ready did not rise after rst_n release");
    end while (!s_ready);
    next_valid = 1'b0;
  endtask

  // the first word is offered by a process of its own, because a fork-join in the preamble does not
  // compile once verilator splits long functions
  bit first_word_request = 1'b0;

  always begin
    wait (first_word_request);
    offer_first_word();
    first_word_request = 1'b0;
  end

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
      if (polls > 100) fail($sformatf("STATUS is 0x%08h long after reset", value));
    end while (value[1:0] != 2'b11);
    if (value != 32'h0000_0003) fail($sformatf("STATUS is 0x%08h after reset, 0x00000003 expected", value));
  endtask

  // every ring word of every stream is written with ones before the rst_n pulse of cut_commit, so a
  // window that reaches words not written since that reset reads ones unless the ring clear ran
  task automatic soil_rings();
    bit accepted;
    apb_write(REG_STREAM_EN, 32'hffff_ffff);
    apb_write(REG_CTRL, 32'h1);
    #(ENGINE_SETTLE);

    // three input strobes, so every group passes an even frame count and its streams start
    @(posedge clk);
    #(0.3 * period_ns);
    for (int i = 0; i < 3; i++) begin
      next_fs_in = 8'hff;
      @(posedge clk);
      #(0.3 * period_ns);
      next_fs_in = 8'h00;
      repeat (63) @(posedge clk);
      #(0.3 * period_ns);
    end

    // one word of ones for each ring word, s_ready read mid-cycle ahead of the edge that samples it
    for (int s = 0; s < STREAMS; s++) begin
      for (int w = 0; w < 32; w++) begin
        next_valid = 1'b1;
        next_stream = 5'(s);
        next_data = '1;
        do begin
          accepted = s_ready;
          @(posedge clk);
          #(0.3 * period_ns);
        end while (!accepted);
      end
    end
    next_valid = 1'b0;
    next_data = '0;
    next_stream = '0;

    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_STREAM_EN, 32'h0);
    #(ENGINE_SETTLE);
    wait_core_ready();
  endtask

  // the staging write behind a commit cut by rst_n ends with PSLVERR, and the word is written again
  task automatic cut_commit();
    logic [31:0] unused;
    logic error;
    int word;
    word = COEF_LINES / 8 - 1;
    apb_write(REG_COEF_ADDR, 32'(word));
    for (int i = 0; i < 8; i++) apb_write(REG_COEF_DATA + 12'(4 * i), coef_lines[8 * word + i][31:0]);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    apb_call(1'b1, REG_COEF_DATA, coef_lines[8 * word][31:0], unused, error);
    if (!error) fail("no PSLVERR on a COEF_DATA0 write held behind a commit cut by rst_n");
    #(RESET_WIDTH);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_core_ready();
    expect_read(REG_TRK_ERR, 32'h0000_0100);
    apb_write(REG_TRK_ERR, 32'h0000_0100);
    expect_read(REG_TRK_ERR, 32'h0);

    apb_write(REG_COEF_ADDR, 32'(word));
    for (int i = 0; i < 8; i++) apb_write(REG_COEF_DATA + 12'(4 * i), coef_lines[8 * word + i][31:0]);
    expect_read(REG_COEF_ADDR, 32'h0);
    apb_write(REG_COEF_ADDR, 32'(word));
    for (int i = 0; i < 8; i++) expect_read(REG_COEF_READ + 12'(4 * i), coef_lines[8 * word + i][31:0]);
  endtask

  // a COEF_READ right behind ENGINE_EN set is refused by the core, and must not count as a dropped commit
  task automatic refused_read();
    logic [31:0] value;
    apb_write(REG_CTRL, 32'h1);
    apb_read(REG_COEF_READ, value);
    apb_write(REG_CTRL, 32'h0);
    #(ENGINE_SETTLE);
    wait_core_ready();
    expect_read(REG_TRK_ERR, 32'h0);
  endtask

  task automatic preamble();
    logic [31:0] value;
    logic [11:0] unlisted [9];
    logic [11:0] read_only [8];
    int readback [4];
    int word;
    unlisted = '{12'h01C, 12'h030, 12'h044, 12'h05C, 12'h0A0, 12'h140, 12'h188, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_STATUS, REG_COEF_READ, REG_COEF_READ + 12'h01C, REG_TRK, REG_TRK + 12'h03C,
                  REG_PERF_CYCLES, REG_PERF_SAMPLES};
    readback = '{0, 341, 682, 1023};

    // both resets
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_WIDTH);
    @(posedge clk);
    #(0.3 * period_ns);
    presetn = 1'b1;

    // access in the first cycle after presetn, core still in reset
    @(posedge pclk);
    expect_read(REG_ID, ID_VALUE);
    apb_read(REG_STATUS, value);
    apb_read(REG_PERF_SAMPLES, value);
    apb_read(REG_TRK, value);
    apb_read(REG_COEF_READ, value);

    // access and word in the first cycle after rst_n
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    first_word_request = 1'b1;
    @(posedge pclk);
    apb_read(REG_PERF_SAMPLES, value);
    wait (!first_word_request);

    // core ready and stopped
    wait_core_ready();
    apb_read(REG_PERF_SAMPLES, value);
    apb_read(REG_TRK + 12'h004, value);

    // reset values, read-write registers compared with the bench's reset view
    for (int i = 0; i < 32; i++) begin
      if (map_mask[i] != 0) apb_read(12'(4 * i), value);
      if (map_class[i] == CLASS_EVENT) expect_read(12'(4 * i), 32'h0);
    end

    // error responses and address decoding
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], value);
      apb_write(unlisted[i], 32'hffff_ffff);
    end
    foreach (read_only[i]) apb_write(read_only[i], 32'hffff_ffff);
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h0000_0003);
    expect_read(12'h003, ID_VALUE);
    expect_read(12'h00F, LAG_RESET);
    apb_write(REG_IRQ_EN, 32'hffff_ffff);
    expect_read(REG_IRQ_EN, 32'h0000_001f);
    for (int i = 0; i < 4; i++) begin
      apb_write(REG_LATE + 12'(4 * i), 32'hffff_ffff);
      expect_read(REG_LATE + 12'(4 * i), 32'h0);
    end
    expect_irq(1'b0, "with IRQ_EN set and no status bit");
    apb_write(REG_IRQ_EN, 32'h0);
    apb_write(REG_COEF_ADDR, 32'hffff_ffff);
    expect_read(REG_COEF_ADDR, 32'h0000_03ff);

    // coefficient set
    apb_write(REG_COEF_ADDR, 32'h0);
    for (int w = 0; w < COEF_LINES / 8; w++) begin
      for (int i = 0; i < 8; i++) apb_write(REG_COEF_DATA + 12'(4 * i), coef_lines[8 * w + i][31:0]);
      if (w == 0) expect_read(REG_COEF_ADDR, 32'h1);
    end
    expect_read(REG_COEF_ADDR, 32'h0);
    expect_read(REG_COEF_DATA7, coef_lines[COEF_LINES - 1][31:0]);
    foreach (readback[j]) begin
      word = readback[j];
      apb_write(REG_COEF_ADDR, 32'(word));
      for (int i = 0; i < 8; i++) expect_read(REG_COEF_READ + 12'(4 * i), coef_lines[8 * word + i][31:0]);
    end
    soil_rings();
    cut_commit();
    refused_read();
    apb_write(REG_COEF_ADDR, 32'h0);
  endtask

  // end of run
  task automatic finish_run();
    logic [31:0] value [4];
    logic [31:0] status;
    logic [31:0] perf_cycles;
    logic [31:0] perf_samples;
    logic [31:0] lowest;
    string names [4];
    names = '{"LATE", "XRUN", "OVERLOAD", "TRK_ERR"};

    // status against the model
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_LATE + 12'(4 * i), value[i]);
      if (value[i] != status_lines[i][31:0])
        fail($sformatf("%s is 0x%08h at the end, model 0x%08h", names[i], value[i], status_lines[i][31:0]));
      if ((observed[i] & ~value[i]) != 0)
        fail($sformatf("%s bits 0x%08h were seen during the run and are gone without a clear", names[i],
                       observed[i] & ~value[i]));
    end
    foreach (skipped[s]) begin
      if (skipped[s] > 0 && !value[0][s]) fail($sformatf("stream %0d skipped %0d words without LATE", s, skipped[s]));
    end
    apb_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS.CORE_READY is 0 at the end");

    // workload figures
    if (test_name == "workload") begin
      if (status[15:8] != 8'hff) fail($sformatf("STATUS.LOCKED is 0x%02h at the end, 0xff expected", status[15:8]));
      apb_read(REG_PERF_CYCLES, perf_cycles);
      apb_read(REG_PERF_SAMPLES, perf_samples);
      if (perf_samples != 32'(8 * expect_count))
        fail($sformatf("PERF_SAMPLES is %0d, %0d jobs of 8 samples expected", perf_samples, expect_count));
      if (perf_cycles != 32'(64) * perf_samples)
        fail($sformatf("PERF_CYCLES is %0d, 64 per sample expected with m_ready held high", perf_cycles));
      $display("FIGURE fir_cycles_per_sample %0.3f", real'(perf_cycles) / real'(perf_samples));
    end

    // irq against IRQ_EN
    expect_irq(irq_expected(irq_enable(), value[0], value[1], value[2], value[3]), "for the final status");
    for (int b = 0; b < 5; b++) begin
      apb_write(REG_IRQ_EN, 32'(1 << b));
      expect_irq(irq_expected(5'(1 << b), value[0], value[1], value[2], value[3]),
                 $sformatf("with IRQ_EN 0x%02h", 1 << b));
    end
    apb_write(REG_IRQ_EN, 32'h0);
    expect_irq(1'b0, "with IRQ_EN 0");

    // write-one-to-clear
    for (int i = 0; i < 4; i++) begin
      if (value[i] != 0) begin
        lowest = value[i] & -value[i];
        apb_write(REG_LATE + 12'(4 * i), 32'h0);
        expect_read(REG_LATE + 12'(4 * i), value[i]);
        apb_write(REG_LATE + 12'(4 * i), lowest);
        expect_read(REG_LATE + 12'(4 * i), value[i] & ~lowest);
      end
      apb_write(REG_LATE + 12'(4 * i), 32'hffff_ffff);
      expect_read(REG_LATE + 12'(4 * i), 32'h0);
    end
    apb_write(REG_IRQ_EN, 32'h0000_001f);
    expect_irq(1'b0, "after every status bit was cleared");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pclk_ns=%f", pclk_period));

    // the reset synchronizers are bypassed, so each reset tree follows its pin
    void'($value$plusargs("scan_mode=%d", scan_setting));
    if (scan_setting != 0) begin
      scan_mode = 1'b1;
      release_edges = D;
    end
    lfsr = 16'(seed) == 0 ? 16'h0001 : 16'(seed);
    build_map();
    reset_shadows();
    load_cases();

    // pclk rises 0.37 clk periods after a clk edge, so no edges of the two clocks coincide
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.87 * period_ns);
        pclk = 1'b1;
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none

    preamble();

    running = 1'b1;
    fork
      apb_thread();
    join_none
    wait (quiet);
    draining = 1'b1;
    wait (apb_thread_done);
    @(posedge pclk);
    finish_run();

    $display("%s: %0d words checked, %0d input words, %0d strobe events, %0d control records, %0d cycles", test_name,
             words_checked, words_accepted, strobe_count, control_count, cycle);
    foreach (skipped[s]) begin
      if (skipped[s] > 0) $display("stream %0d: %0d words skipped after the stall", s, skipped[s]);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
