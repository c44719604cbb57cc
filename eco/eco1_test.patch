diff -ruN a/tb/asrc_tb.sv b/tb/asrc_tb.sv
--- a/tb/asrc_tb.sv
+++ b/tb/asrc_tb.sv
@@ -170,6 +170,7 @@
 
   // case files
   string        test_name = "";
+  string        cases = "tests/cases";
   real          period_ns = 1.0;
   real          pclk_period = 10.0;
   int           release_edges = 2 + D;
@@ -238,6 +239,9 @@
   real          commit_time = -1.0e9;
   bit           core_ready_seen = 1'b0;
   bit           stopped_seen = 1'b0;
+  bit           drained_proven = 1'b0;
+  int           drain_proofs = 0;
+  int           drain_compared = 0;
   bit           irq_pending = 1'b0;
   bit           irq_last = 1'b0;
   int           irq_quiet = 0;
@@ -394,6 +398,29 @@
     engine_change_time = $realtime;
     core_ready_seen = 1'b0;
     stopped_seen = 1'b0;
+    drained_proven = 1'b0;
+  endtask
+
+  // m_valid history, for the drain flag that STATUS shows through its synchronizer
+  real          valid_change_time = -1.0e9;
+  real          valid_prior_time = -1.0e9;
+
+  always @(m_valid) begin
+    valid_prior_time = valid_change_time;
+    valid_change_time = $realtime;
+  end
+
+  // the edge that decodes a transfer, and m_valid as it stands there
+  real          decode_time = 0.0;
+  real          decode_change_time = -1.0e9;
+  real          decode_prior_time = -1.0e9;
+  logic         decode_valid = 1'b0;
+
+  task automatic mark_decode();
+    decode_time = $realtime;
+    decode_change_time = valid_change_time;
+    decode_prior_time = valid_prior_time;
+    decode_valid = m_valid;
   endtask
 
   // apb master
@@ -412,11 +439,15 @@
 
     // a request made between the falling and the rising edge reaches the pins one cycle later
     do @(posedge pclk); while (!apb_psel);
+    mark_decode();
     next_penable = 1'b1;
     forever begin
       @(posedge pclk);
       if (apb_pready) break;
 
+      // a transfer held in reset or behind the core is decoded at the last edge before apb_pready
+      mark_decode();
+
       // a master that presetn resets too ends its transfer, and psel falls at the next falling edge
       if (drop && !presetn) begin
         dropped = 1'b1;
@@ -433,8 +464,72 @@
     next_penable = 1'b0;
   endtask
 
+  // STATUS.DRAINED against the FIFO that m_valid shows, the core reset and the driver rule
+  task automatic check_drained(input logic [31:0] value);
+    real  settled;
+    real  seen;
+    real  missed;
+    bit   reset_at_decode;
+    int   edges;
+    bit   judged;
+    logic level;
+    real  held_from;
+    real  held_to;
+    settled = 4 * period_ns + 3 * pclk_period;
+    seen = period_ns + 3 * pclk_period;
+    missed = period_ns + pclk_period;
+    reset_at_decode = core_fall_time < decode_time
+                   && (core_release_time < core_fall_time || core_release_time > decode_time);
+
+    // in core reset
+    if (reset_at_decode && decode_time - core_fall_time > settled && value != 32'h0000_0008)
+      fail($sformatf("STATUS 0x%08h %0.1f ns after rst_n fell, 0x00000008 expected", value,
+                     decode_time - core_fall_time));
+
+    // first pclk edges after the rst_n release, while the synchronizers still hold the reset
+    if (!scan_setting && !reset_at_decode && core_release_time > core_fall_time && decode_time > core_release_time) begin
+      edges = int'($ceil((decode_time - core_release_time) / pclk_period));
+      if (edges <= 2 && value != 32'h0000_0008)
+        fail($sformatf("STATUS 0x%08h at pclk edge %0d after the rst_n release, 0x00000008 expected", value, edges));
+      if (edges == 3 && value != 32'h0000_0008 && value != 32'h0000_000A)
+        fail($sformatf("STATUS 0x%08h at pclk edge 3 after the rst_n release, 0x00000008 or 0x0000000a expected",
+                       value));
+    end
+
+    // the flag is the inverse of m_valid, seen after more than one clk and three pclk cycles and
+    // missed for less than one clk and one pclk cycle, away from the three edges after a rst_n fall
+    if (decode_time - core_fall_time > settled) begin
+      judged = 1'b1;
+      if (decode_time - decode_change_time > seen) begin
+        level = decode_valid;
+        held_from = decode_time - decode_change_time;
+        held_to = 0.0;
+      end else if (decode_time - decode_change_time < missed && decode_time - decode_prior_time > seen) begin
+        level = !decode_valid;
+        held_from = decode_time - decode_prior_time;
+        held_to = decode_time - decode_change_time;
+      end else begin
+        judged = 1'b0;
+      end
+      if (judged) begin
+        drain_compared++;
+        if (value[3] == level)
+          fail($sformatf("STATUS.DRAINED reads %0d, m_valid was %0d from %0.1f to %0.1f ns before the read", value[3],
+                         level, held_from, held_to));
+      end
+    end
+
+    // a DRAINED = 1 read behind a read of STOPPED = 1 leaves the FIFO empty while ENGINE_EN stays clear
+    if (drained_proven && !value[3]) fail("STATUS.DRAINED fell back to 0 while CTRL.ENGINE_EN stayed clear");
+    if (stopped_seen && value[3] && !drained_proven) begin
+      drained_proven = 1'b1;
+      if (running) drain_proofs++;
+    end
+  endtask
+
   task automatic check_status(input logic [31:0] value, input real setup_time);
-    if (value[7:3] != 0 || value[31:16] != 0) fail($sformatf("STATUS 0x%08h has reserved bits set", value));
+    if (value[7:4] != 0 || value[31:16] != 0) fail($sformatf("STATUS 0x%08h has reserved bits set", value));
+    check_drained(value);
     if (!rst_n && setup_time - core_fall_time >= MIN_RESET_WIDTH && value[0])
       fail("STATUS.CORE_READY reads 1 while rst_n is asserted");
     if (rst_n && presetn && setup_time - core_release_time >= SETTLE_TIME
@@ -561,6 +656,7 @@
           engine_enable = wdata[0];
           engine_change_time = $realtime;
           stopped_seen = 1'b0;
+          drained_proven = 1'b0;
         end
       end else if (!error && map_class[index] == CLASS_EVENT) begin
         observed[event_index] &= ~wdata;
@@ -653,6 +749,7 @@
     core_fell = 1'b1;
     core_ready_seen = 1'b0;
     stopped_seen = 1'b0;
+    drained_proven = 1'b0;
     #(0.3 * period_ns);
     if (!rst_n && s_ready) fail("s_ready not low right after rst_n fell");
     if (!rst_n && m_valid) fail("m_valid not low right after rst_n fell");
@@ -676,6 +773,23 @@
 
   always @(posedge presetn) apb_release_time = $realtime;
 
+  // apb_prdata reads 0 from the third pclk edge after presetn falls
+  int apb_low_edges = 0;
+
+  always @(posedge pclk) begin
+    if (presetn) apb_low_edges = 0;
+    else if (apb_low_edges < 1000) apb_low_edges++;
+  end
+
+  always @(negedge pclk) begin
+    if (!presetn && apb_low_edges >= 3 && apb_prdata != 0)
+      fail($sformatf("apb_prdata is 0x%08h %0d pclk edges into presetn", apb_prdata, apb_low_edges));
+  end
+
+  always @(posedge clk) begin
+    if (drained_proven && m_valid) fail("m_valid high after STATUS.DRAINED read 1 behind a read of STOPPED = 1");
+  end
+
   // reset gating, sampled at every edge of the port clock
   always @(posedge clk) begin
     if (core_armed && (!rst_n || core_edges < release_edges)) begin
@@ -722,14 +836,14 @@
     string folder;
     int stream;
     int previous;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {cases, "/", test_name, "/"};
     foreach (coef_lines[i]) coef_lines[i] = {1'b1, 32'h0};
     foreach (strobe_lines[i]) strobe_lines[i] = '0;
     foreach (word_lines[i]) word_lines[i] = '0;
     foreach (control_lines[i]) control_lines[i] = '0;
     foreach (expect_lines[i]) expect_lines[i] = '0;
     foreach (status_lines[i]) status_lines[i] = {1'b1, 32'h0};
-    $readmemh("tests/cases/coef.hex", coef_lines);
+    $readmemh({cases, "/coef.hex"}, coef_lines);
     $readmemh({folder, "strobes.hex"}, strobe_lines);
     $readmemh({folder, "words.hex"}, word_lines);
     $readmemh({folder, "control.hex"}, control_lines);
@@ -738,7 +852,7 @@
 
     // a missing or short file leaves the marker bit or lacks its end line
     foreach (coef_lines[i]) begin
-      if (coef_lines[i][32]) fail($sformatf("tests/cases/coef.hex has %0d lines, %0d expected", i, COEF_LINES));
+      if (coef_lines[i][32]) fail($sformatf("%s/coef.hex has %0d lines, %0d expected", cases, i, COEF_LINES));
     end
     foreach (status_lines[i]) begin
       if (status_lines[i][32]) fail($sformatf("%sstatus.hex has %0d lines, 4 expected", folder, i));
@@ -1036,7 +1150,7 @@
       polls++;
       if (polls > 100) fail($sformatf("STATUS is 0x%08h long after reset", value));
     end while (value[1:0] != 2'b11);
-    if (value != 32'h0000_0003) fail($sformatf("STATUS is 0x%08h after reset, 0x00000003 expected", value));
+    if (value != 32'h0000_000B) fail($sformatf("STATUS is 0x%08h after reset, 0x0000000b expected", value));
   endtask
 
   // every ring word of every stream is written with ones before the rst_n pulse of cut_commit, so a
@@ -1177,7 +1291,7 @@
     end
     foreach (read_only[i]) apb_write(read_only[i], 32'hffff_ffff);
     expect_read(REG_ID, ID_VALUE);
-    expect_read(REG_STATUS, 32'h0000_0003);
+    expect_read(REG_STATUS, 32'h0000_000B);
     expect_read(12'h003, ID_VALUE);
     expect_read(12'h00F, LAG_RESET);
     apb_write(REG_IRQ_EN, 32'hffff_ffff);
@@ -1234,6 +1348,11 @@
     end
     apb_read(REG_STATUS, status);
     if (!status[0]) fail("STATUS.CORE_READY is 0 at the end");
+    if (test_name == "drained") begin
+      $display("drained: %0d STATUS reads compared with m_valid, %0d empty FIFOs proven by the driver rule",
+               drain_compared, drain_proofs);
+      if (drain_proofs < 2) fail($sformatf("%0d empty FIFOs proven by the driver rule, 2 expected", drain_proofs));
+    end
 
     // workload figures
     if (test_name == "workload") begin
@@ -1275,6 +1394,8 @@
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
+    // the eco's patched copy keeps its cases in its own folder
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("pclk_ns=%f", pclk_period));
diff -ruN a/tb/reset_xprop_tb.sv b/tb/reset_xprop_tb.sv
--- a/tb/reset_xprop_tb.sv
+++ b/tb/reset_xprop_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4153_5243;
   localparam logic [31:0] LAG_RESET = 32'd1152;
   localparam logic [31:0] TIMEOUT_RESET = 32'h0000_8000;
-  localparam logic [31:0] STATUS_IDLE = 32'h0000_0003;
+  localparam logic [31:0] STATUS_IDLE = 32'h0000_000B;
 
   logic         clk = 1'b0;
   logic         pclk = 1'b0;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -2,12 +2,12 @@
 ==========
 
 The files in this folder are generated by ``model/gen_cases.py`` from the bit-exact
-model in ``model/asrc_model.py`` and are not edited by hand. They are rebuilt from the
-project root with
+model in ``model/asrc_model.py`` with ``STATUS.DRAINED`` of ECO 1 and are not edited by
+hand. They are rebuilt from the project root into a folder ``FOLDER`` with
 
 .. code-block:: sh
 
-   python3 model/gen_cases.py
+   python3 model/gen_cases.py --eco1 FOLDER
 
 which takes about 20 seconds. ``coef.hex`` holds the prototype as the 8,192
 ``COEF_DATA`` values of words 0 to 1,023. Each run has its own folder with the strobes,
@@ -27,6 +27,11 @@
 latencies of the model, 62 and 96 cycles. The engine stops of ``engine_stop`` fall while
 a job is in the FIR and hold for 62 to 140 cycles from an ``fs_out`` strobe to its jobs.
 
+``drained`` stops the engine, asserts ``rst_n`` and asserts ``presetn`` each while the
+output FIFO holds four words behind a low ``m_ready``, and the generator stops unless
+the FIFO is full with no job queued, in the FIR or in the back end at each of them for
+every latency set.
+
 Runs
 ----
 
@@ -101,3 +106,8 @@
      - 58
      - 201,700
      - none
+   * - ``drained``
+     - m_ready is held low three times ahead of a frame's four jobs, so that their words fill the output FIFO. ENGINE_EN is then cleared and the sink drains the FIFO, rst_n is pulsed alone, and presetn is pulsed alone, with STATUS polled across every fill, across the fall of rst_n and in the first pclk cycles after each release.
+     - 17
+     - 89,700
+     - none
diff -ruN a/tests/cases/coef_access/control.hex b/tests/cases/coef_access/control.hex
--- a/tests/cases/coef_access/control.hex
+++ b/tests/cases/coef_access/control.hex
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py
 0000000007000000000000
-0000006409001800000003
+000000640900180000000b
 000000c8010040000001bf
 0000012c09008053c150b6
 00000190090084596456a7
@@ -87,7 +87,7 @@
 000082de0100747fff7fff
 000083420100787fff7fff
 000083a601007c7fff7fff
-0000a41309001800000101
+0000a41309001800000109
 00026f0c09000041535243
 00026f7009000c00000180
 00026fd40900080000000f
diff -ruN a/tests/cases/drained/control.hex b/tests/cases/drained/control.hex
--- a/tests/cases/drained/control.hex
+++ b/tests/cases/drained/control.hex
@@ -0,0 +1,175 @@
+// generated by model/gen_cases.py
+0000000007000000000000
+0000006401000c00000180
+000000c80100140000001f
+0000012c0100080000000f
+0000019001000400000001
+0000578106000000000000
+000058ad0a001800000000
+000058fd0a001800000000
+0000594d0a001800000000
+0000599d0a001800000000
+000059ed0a001800000000
+00005a3d0a001800000000
+00005a8d0a001800000000
+00005add0a001800000000
+00005b2d0a001800000000
+00005b7d0a001800000000
+00005bcd0a001800000000
+00005c1d0a001800000000
+00005c6d0a001800000000
+00005cbd0a001800000000
+00005d0d0a001800000000
+00005d5d0a001800000000
+00005dad0a001800000000
+00005dfd0a001800000000
+00005e4d0a001800000000
+00005e9d0a001800000000
+00005eed0a001800000000
+00005f3d0a001800000000
+00005f8d0a001800000000
+00005fdd0a001800000000
+0000602d0a001800000000
+0000607d0a001800000000
+000060cd0a001800000000
+0000611d0a001800000000
+0000616d0a001800000000
+000061bd0a001800000000
+0000620d0a001800000000
+0000625d0a001800000000
+000062ad0a001800000000
+000062fd0a001800000000
+0000634d0a001800000000
+0000639d0a001800000000
+000063ed0a001800000000
+0000646501000400000000
+000064650a001800000000
+000064660a001800000000
+000064670a001800000000
+000064680a001800000000
+000064690a001800000000
+0000646a0a001800000000
+0000646b0a001800000000
+0000646c0a001800000000
+000065f509001800000003
+000066bd07000000000000
+000066bd0a001800000000
+000066be0a001800000000
+000066bf0a001800000000
+000066c00a001800000000
+000066c10a001800000000
+000066c20a001800000000
+000066c30a001800000000
+000066c40a001800000000
+0000684d0900180000000b
+0000701d01000400000001
+0000a5a206000000000000
+0000a6ce0a001800000000
+0000a71e0a001800000000
+0000a76e0a001800000000
+0000a7be0a001800000000
+0000a80e0a001800000000
+0000a85e0a001800000000
+0000a8ae0a001800000000
+0000a8fe0a001800000000
+0000a94e0a001800000000
+0000a99e0a001800000000
+0000a9ee0a001800000000
+0000aa3e0a001800000000
+0000aa8e0a001800000000
+0000aade0a001800000000
+0000ab2e0a001800000000
+0000ab7e0a001800000000
+0000abce0a001800000000
+0000ac1e0a001800000000
+0000ac6e0a001800000000
+0000acbe0a001800000000
+0000ad0e0a001800000000
+0000ad5e0a001800000000
+0000adae0a001800000000
+0000adfe0a001800000000
+0000ae4e0a001800000000
+0000ae9e0a001800000000
+0000aeee0a001800000000
+0000af3e0a001800000000
+0000af8e0a001800000000
+0000afde0a001800000000
+0000b02e0a001800000000
+0000b07e0a001800000000
+0000b0ce0a001800000000
+0000b11e0a001800000000
+0000b16e0a001800000000
+0000b1be0a001800000000
+0000b20e0a001800000000
+0000b28602000000000000
+0000b2860a001800000000
+0000b2870a001800000000
+0000b2880a001800000000
+0000b2890a001800000000
+0000b28a0a001800000000
+0000b28b0a001800000000
+0000b31209001800000008
+0000b31c07000000000000
+0000b34b0a001800000000
+0000b34c0a001800000000
+0000b35503000000000000
+0000f3c406000000000000
+0000f4f00a001800000000
+0000f5400a001800000000
+0000f5900a001800000000
+0000f5e00a001800000000
+0000f6300a001800000000
+0000f6800a001800000000
+0000f6d00a001800000000
+0000f7200a001800000000
+0000f7700a001800000000
+0000f7c00a001800000000
+0000f8100a001800000000
+0000f8600a001800000000
+0000f8b00a001800000000
+0000f9000a001800000000
+0000f9500a001800000000
+0000f9a00a001800000000
+0000f9f00a001800000000
+0000fa400a001800000000
+0000fa900a001800000000
+0000fae00a001800000000
+0000fb300a001800000000
+0000fb800a001800000000
+0000fbd00a001800000000
+0000fc200a001800000000
+0000fc700a001800000000
+0000fcc00a001800000000
+0000fd100a001800000000
+0000fd600a001800000000
+0000fdb00a001800000000
+0000fe000a001800000000
+0000fe500a001800000000
+0000fea00a001800000000
+0000fef00a001800000000
+0000ff400a001800000000
+0000ff900a001800000000
+0000ffe00a001800000000
+000100300a001800000000
+000100a804000000000000
+000100da0a001800000000
+0001017505000000000000
+000101750a001800000000
+000102a109001800000003
+0001030507000000000000
+000103050a001800000000
+000103060a001800000000
+000103070a001800000000
+000103080a001800000000
+000103090a001800000000
+0001030a0a001800000000
+0001030b0a001800000000
+0001030c0a001800000000
+000104950900180000000b
+00010c6001000c00000180
+00010cc40100080000000f
+00010d2801000400000001
+000159b409000041535243
+00015a1809000c00000180
+00015a7c0900080000000f
+00015e64ff000000000000
diff -ruN a/tests/cases/drained/expect.hex b/tests/cases/drained/expect.hex
--- a/tests/cases/drained/expect.hex
+++ b/tests/cases/drained/expect.hex
@@ -0,0 +1,58 @@
+// generated by model/gen_cases.py
+009669699669969669
+009669699696696996
+009669699696696996
+006996699696696996
+006996966969969669
+009669699669969669
+009669699696696996
+009669699669969669
+009669699696696996
+009669699696696996
+006996699696696996
+009669699669969669
+009669699696696996
+009669699696696996
+019669699669969669
+019669699696696996
+019669699696696996
+016996699696696996
+016996966969969669
+019669699669969669
+019669699696696996
+019669699669969669
+019669699696696996
+019669699696696996
+016996699696696996
+019669699669969669
+019669699696696996
+019669699696696996
+029669699669969669
+029669699696696996
+029669699696696996
+026996699696696996
+026996966969969669
+029669699669969669
+029669699696696996
+029669699669969669
+029669699696696996
+029669699696696996
+026996699696696996
+029669699669969669
+029669699696696996
+029669699696696996
+039669699669969669
+039669699696696996
+039669699696696996
+036996699696696996
+036996966969969669
+039669699669969669
+039669699696696996
+039669699669969669
+039669699696696996
+039669699696696996
+036996699696696996
+039669699669969669
+039669699696696996
+039669699696696996
+ffffffffffffffffff
diff -ruN a/tests/cases/drained/status.hex b/tests/cases/drained/status.hex
--- a/tests/cases/drained/status.hex
+++ b/tests/cases/drained/status.hex
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/drained/strobes.hex b/tests/cases/drained/strobes.hex
--- a/tests/cases/drained/strobes.hex
+++ b/tests/cases/drained/strobes.hex
@@ -0,0 +1,36 @@
+// generated by model/gen_cases.py
+000005dc0100
+00000a8c0001
+000019640100
+00001e140001
+00002cec0100
+0000319c0001
+000040750100
+000045250001
+000053fd0100
+000058ad0001
+000067850100
+00006c350001
+00007b0e0100
+00007fbe0001
+00008e960100
+000093460001
+0000a21e0100
+0000a6ce0001
+0000b5a70100
+0000ba570001
+0000c92f0100
+0000cddf0001
+0000dcb70100
+0000e1670001
+0000f0400100
+0000f4f00001
+000103c80100
+000108780001
+000117500100
+00011c000001
+00012ad90100
+00012f890001
+00013e610100
+000143110001
+ffffffff0000
diff -ruN a/tests/cases/drained/words.hex b/tests/cases/drained/words.hex
--- a/tests/cases/drained/words.hex
+++ b/tests/cases/drained/words.hex
@@ -0,0 +1,10 @@
+// generated by model/gen_cases.py
+00004a39006acd559aab4d599aab3539666aaccd35
+00004a3d01e69cce59cb4d971cd3666aad3559a6ac
+00004a4102ab59ab55aacd9a73559ab355a6b33559
+00004a4503ce6b39acd9b356ab55aad566b355a6cc
+0000fa04006acd559aab4d599aab3539666aaccd35
+0000fa0801e69cce59cb4d971cd3666aad3559a6ac
+0000fa0c02ab59ab55aacd9a73559ab355a6b33559
+0000fa1003ce6b39acd9b356ab55aad566b355a6cc
+ffffffff0000000000000000000000000000000000
diff -ruN a/tests/cases/workload/control.hex b/tests/cases/workload/control.hex
--- a/tests/cases/workload/control.hex
+++ b/tests/cases/workload/control.hex
@@ -7,7 +7,7 @@
 000ff2d009000041535243
 000ff33409000c00000180
 000ff398090008ffffffff
-000ff3fc0900180000ff01
+000ff3fc0900180000ff09
 000ff46009010000051610
 000ff4c409010400049fb1
 000ff528090108000493e0
