diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 2161c4d..a847a64 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -33,7 +33,10 @@ FREQUENCY_HIGH = (1 << 23) - 1
 FREQUENCY_LOW = -(1 << 23)
 
 # other readings that the vectors must not depend on
-ALTERNATIVE_READINGS = (rcfe.Readings(previous_decision_registered=False),)
+ALTERNATIVE_READINGS = (
+    rcfe.Readings(previous_decision_registered=False),
+    rcfe.Readings(overrun_clear_clocks=2),
+)
 
 
 @dataclass
@@ -439,7 +442,47 @@ def servo_formats(taps):
     return Scenario("servo_formats", contexts, setup, stream.lines(), words, accesses)
 
 
-SCENARIOS = (workload, lms_adapt, servo_zone, gate_pulses, limits, servo_formats)
+def overrun_edges(taps):
+    rng = random.Random(SEED + 7)
+    head = 3
+    contexts = base_contexts(rng)
+    head_contexts(rng, taps, contexts, head)
+    stream = Stream(2100, SEED + 17)
+    stream.noise(0, 2100 - QUIET_LINES, 1.0)
+    stream.data(16, 1380, (18, 12))
+    stream.data(1740, 2030, (18, 12))
+
+    # gate pulses of 1, 2, 3, 4 and 6 clocks in the data sector, and a wedge
+    # Pulses of up to 3 clocks end while their swap is busy.
+    for start, width in ((200, 4), (400, 2), (800, 6), (960, 1), (1240, 3)):
+        stream.gate(stream.servo_gate, start, start + width)
+    stream.wedge(1400, 1700, 0x2B2B, (30, 20), BURSTS, preamble=40)
+
+    # read STATUS after each pulse and write it with bit 7 clear and set
+    data_status = 0x12
+    servo_status = 0x16
+    overrun = 0x80
+    accesses = [
+        (260, ACCESS_READ, rcfe.REG_STATUS, data_status),
+        (460, ACCESS_READ, rcfe.REG_STATUS, data_status | overrun),
+        (520, ACCESS_WRITE, rcfe.REG_STATUS, 0x7F),
+        (580, ACCESS_READ, rcfe.REG_STATUS, data_status | overrun),
+        (640, ACCESS_WRITE, rcfe.REG_STATUS, overrun),
+        (700, ACCESS_READ, rcfe.REG_STATUS, data_status),
+        (860, ACCESS_READ, rcfe.REG_STATUS, data_status),
+        (1020, ACCESS_READ, rcfe.REG_STATUS, data_status | overrun),
+        (1080, ACCESS_WRITE, rcfe.REG_STATUS, 0xFFFFFFFF),
+        (1140, ACCESS_READ, rcfe.REG_STATUS, data_status),
+        (1300, ACCESS_READ, rcfe.REG_STATUS, data_status | overrun),
+        (1520, ACCESS_READ, rcfe.REG_STATUS, servo_status | overrun),
+        (1580, ACCESS_WRITE, rcfe.REG_STATUS, overrun),
+        (1640, ACCESS_READ, rcfe.REG_STATUS, servo_status),
+        (1800, ACCESS_READ, rcfe.REG_STATUS, data_status),
+    ]
+    return Scenario("overrun_edges", contexts, registers(head), stream.lines(), wedge_words(0x2B2B), accesses)
+
+
+SCENARIOS = (workload, lms_adapt, servo_zone, gate_pulses, limits, servo_formats, overrun_edges)
 
 
 def setup_writes(scenario):
@@ -567,6 +610,14 @@ def check_servo(scenario, words):
         raise RuntimeError(f"{scenario.name}: servo words {text}, expected {expected}")
 
 
+# reads whose value the scenario states
+def check_reads(scenario, reads):
+    for line, operation, address, data in scenario.accesses:
+        if operation == ACCESS_READ and data is not None and reads[line] != data:
+            raise RuntimeError(f"{scenario.name}: read of {address:#06x} at line {line} gives {reads[line]:#x}, "
+                               f"expected {data:#x}")
+
+
 def check_accesses(scenario, length):
     lines = [line for line, *_ in scenario.accesses]
     if lines != sorted(lines) or any(later - earlier < ACCESS_SPAN for earlier, later in zip(lines, lines[1:])):
@@ -605,6 +656,7 @@ def main():
             writes, words, scenario.accesses, arguments.taps, rcfe.SPECIFICATION
         )
         check_servo(scenario, servo_words(expected))
+        check_reads(scenario, reads)
         missing = [limit for limit in scenario.limits if limit not in reached]
         if missing:
             raise RuntimeError(f"{scenario.name}: limits not reached: {', '.join(missing)}")
diff --git a/model/rcfe_model.py b/model/rcfe_model.py
index b43c516..162e11a 100644
--- a/model/rcfe_model.py
+++ b/model/rcfe_model.py
@@ -83,6 +83,9 @@ class Readings:
     # a[2n-1] comes from the decision registered with the previous pair,
     # not from slicing eq[2n-1] again with the current level
     previous_decision_registered: bool = True
+    # A write to STATUS clears the swap overrun at the first clock of its AXI
+    # cycle only
+    overrun_clear_clocks: int = 1
 
 
 SPECIFICATION = Readings()
@@ -828,6 +831,26 @@ class Capture:
             self.done = True
 
 
+class SwapOverrun:
+    def __init__(self, readings):
+        self.readings = readings
+        self.flag = False
+        self.gate_last = 0
+        self.clearing = 0
+
+    def clear(self):
+        self.clearing = self.readings.overrun_clear_clocks
+
+    # a gate edge seen while the engine is busy sets the flag, ahead of a clear
+    def clock(self, gate, busy):
+        if busy and gate != self.gate_last:
+            self.flag = True
+        elif self.clearing:
+            self.flag = False
+        self.clearing = max(0, self.clearing - 1)
+        self.gate_last = gate
+
+
 class Rcfe:
     def __init__(self, taps=18, readings=SPECIFICATION):
         if taps % 2 or not 8 <= taps <= TAPS_LIMIT:
@@ -848,6 +871,7 @@ class Rcfe:
         self.servo = ServoDetector()
         self.engine.reset()
         self.capture.reset()
+        self.overrun = SwapOverrun(self.readings)
 
     def reset_registers(self):
         self.registers.reset()
@@ -872,6 +896,7 @@ class Rcfe:
         running = engine.running
         mode = engine.mode
         allow = engine.allow
+        busy = engine.busy
         allowed_next = engine.updates_allowed(ports.servo_gate)
         pair = self.equalizer.reader_sum
         flags = self.equalizer.sum_flags
@@ -886,6 +911,7 @@ class Rcfe:
         self.loops.clock(ports.samples, ports.read_gate, mode, allow, settings, load, staged)
         self.servo.clock(pair, flags, self.registers)
         self.capture.clock(ports, mode)
+        self.overrun.clock(ports.servo_gate, busy)
 
         # capture the pins (stage 1)
         self.ports = Ports.capture(pins, running, mode)
@@ -910,6 +936,7 @@ class Rcfe:
         engine = self.engine
         value = int(engine.running) << 1 | engine.mode << 2 | int(engine.busy) << 3
         value |= int(engine.loaded) << 4 | int(self.capture.busy) << 5 | int(self.capture.done) << 6
+        value |= int(self.overrun.flag) << 7
         return value
 
     def write(self, address, data, strobe=0xF):
@@ -929,7 +956,9 @@ class Rcfe:
         if CAPTURE_WINDOW <= address < CAPTURE_WINDOW_END:
             return SLVERR
 
-        # write a register
+        # write a register, where STATUS bit 7 is write-one-to-clear
+        if address == REG_STATUS and strobe & 1 and data & 0x80:
+            self.overrun.clear()
         if address in READ_ONLY:
             return OKAY
         if address == REG_CAPTURE:
diff --git a/model/test_model.py b/model/test_model.py
index c3109cf..fc9e9fa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -502,3 +502,96 @@ def test_servo_timeout_latency():
     # windows of 0 and 2 time out after the first pair, from step 11
     assert servo_search(0) == {19: 0xF0000000}
     assert servo_search(2) == {19: 0xF0000000}
+
+
+def overrun_model(readings=rcfe.SPECIFICATION):
+    model = rcfe.Rcfe(16, readings)
+    write_context(model, 0, row({0: ONE}))
+    write_context(model, 1, row({0: ONE}))
+    start(model)
+    return model
+
+
+def overrun(model):
+    return model.read(rcfe.REG_STATUS)[0] >> 7 & 1
+
+
+def gate_pulse(width):
+    return [QUIET] * 2 + [reader0(0, 0, servo_gate=1)] * width + [QUIET] * 30
+
+
+def test_swap_overrun_on_gate_edges_during_a_swap():
+    # the gate register rises at step 2 and the engine is busy after steps 3 to 5
+    for width, expected in ((1, 1), (2, 1), (3, 1), (4, 0), (5, 0), (20, 0)):
+        model = overrun_model()
+        run(model, gate_pulse(width))
+        assert overrun(model) == expected, width
+        assert model.read(rcfe.REG_STATUS)[0] & 0x7F == 0x12
+
+    # a fall at step 4 is seen at step 5
+    model = overrun_model()
+    flags = []
+    for pins in gate_pulse(2):
+        model.step(pins)
+        flags.append(overrun(model))
+    assert flags[:5] == [0] * 5
+    assert flags[5:] == [1] * (len(flags) - 5)
+
+
+def test_swap_overrun_write_one_to_clear():
+    model = overrun_model()
+    run(model, gate_pulse(1))
+    assert model.read(rcfe.REG_STATUS)[0] == 0x92
+
+    # bit 7 low, byte 0 not strobed, other registers and aliases of offset 0x0C leave it
+    others = (
+        (rcfe.REG_STATUS, 0x7F, 0xF, rcfe.OKAY),
+        (rcfe.REG_STATUS, 0xFFFFFFFF, 0xE, rcfe.OKAY),
+        (rcfe.REG_HEAD, 0x80, 0xF, rcfe.OKAY),
+        (rcfe.REG_CONTROL, 0x81, 0xF, rcfe.OKAY),
+        (rcfe.CONTEXT_WINDOW + 0x0C, 0x80, 0xF, rcfe.OKAY),
+        (0x004C, 0x80, 0xF, rcfe.SLVERR),
+    )
+    for address, data, strobe, response in others:
+        assert model.write(address, data, strobe) == response
+        run(model, [QUIET] * 4)
+        assert overrun(model) == 1, hex(address)
+
+    # byte 0 alone with bit 7 set clears it and leaves the other bits
+    assert model.write(rcfe.REG_STATUS, 0x80, 0x1) == rcfe.OKAY
+    run(model, [QUIET] * 2)
+    assert model.read(rcfe.REG_STATUS)[0] == 0x12
+
+
+def overrun_with_clear(offset, readings=rcfe.SPECIFICATION):
+    # a pulse of two clocks sets the flag at step 5, and the write acts from step 5 - offset
+    model = overrun_model(readings)
+    for step, pins in enumerate(gate_pulse(2)):
+        if step == 5 - offset:
+            model.write(rcfe.REG_STATUS, 0x80)
+        model.step(pins)
+    return overrun(model)
+
+
+def test_swap_overrun_set_beats_clear():
+    # the clear acts at step 5 - offset only, and a set at its edge survives
+    assert [overrun_with_clear(offset) for offset in (-1, 0, 1, 2)] == [0, 1, 1, 1]
+
+    # a clear over both clocks of the AXI cycle would lose the set at its first edge
+    two_clocks = rcfe.Readings(overrun_clear_clocks=2)
+    assert [overrun_with_clear(offset, two_clocks) for offset in (-1, 0, 1, 2)] == [0, 0, 1, 1]
+
+
+def test_swap_overrun_resets():
+    model = overrun_model()
+    run(model, gate_pulse(3))
+    assert overrun(model) == 1
+
+    # the register reset stops the engine and keeps the flag
+    model.reset_registers()
+    run(model, [QUIET] * 8)
+    assert model.read(rcfe.REG_STATUS)[0] == 0x80
+
+    # the main reset clears it
+    model.reset_main()
+    assert model.read(rcfe.REG_STATUS)[0] & 0x80 == 0
diff --git a/rtl/rcfe.sv b/rtl/rcfe.sv
index 3990fc5..cddaee6 100644
--- a/rtl/rcfe.sv
+++ b/rtl/rcfe.sv
@@ -496,6 +496,7 @@ module rcfe #(
   rcfe_regs #(
     .TAPS (TAPS)
   ) u_regs (
+    .clk             (clk),
     .axi_clk         (axi_clk),
     .axi_rst         (axi_rst),
     .request_valid   (request_valid),
@@ -510,6 +511,7 @@ module rcfe #(
     .running         (running),
     .mode_servo      (mode_servo),
     .swap_busy       (swap_busy),
+    .servo_gate      (servo_gate),
     .loaded          (loaded),
     .save_context    (save_context),
     .capture_busy    (capture_busy),
diff --git a/rtl/rcfe_regs.sv b/rtl/rcfe_regs.sv
index 7ad673c..23f3e47 100644
--- a/rtl/rcfe_regs.sv
+++ b/rtl/rcfe_regs.sv
@@ -3,6 +3,7 @@
 module rcfe_regs #(
   parameter int TAPS = 18
 ) (
+  input  logic        clk,
   input  logic        axi_clk,
   input  logic        axi_rst,
   input  logic        request_valid,
@@ -17,6 +18,7 @@ module rcfe_regs #(
   input  logic        running,
   input  logic        mode_servo,
   input  logic        swap_busy,
+  input  logic        servo_gate,
   input  logic        loaded,
   input  logic [5:0]  save_context,
   input  logic        capture_busy,
@@ -101,6 +103,10 @@ module rcfe_regs #(
   logic bank_pending;
   logic cap_pending;
 
+  logic servo_gate_last;
+  logic status_write_last;
+  logic swap_overrun;
+
   // Decode the address
   assign offset = request_address[5:2];
   assign register_hit = request_address[15:6] == 10'd0 && offset <= CAPTURE;
@@ -278,8 +284,27 @@ module rcfe_regs #(
     end
   end
 
-  // Load the read data. STATUS keeps its own select, and its bit 7 passes
-  // through this register as 0, so that a metal-only change can reach both.
+  // Catch servo gate edges during a swap
+  // The flag lives in the main domain like the other STATUS bits, so only the
+  // main reset clears it. The write strobe lasts a whole AXI cycle, so the
+  // clear acts at its first main clock edge only, and a set at either edge of
+  // that cycle wins.
+  always_ff @(posedge clk) begin
+    servo_gate_last <= servo_gate;
+    status_write_last <= status_write_strobe;
+  end
+
+  always_ff @(posedge clk) begin
+    if (main_reset) begin
+      swap_overrun <= 1'b0;
+    end else if (swap_busy && servo_gate != servo_gate_last) begin
+      swap_overrun <= 1'b1;
+    end else if (status_write_strobe && !status_write_last && request_wstrb[0] && request_wdata[7]) begin
+      swap_overrun <= 1'b0;
+    end
+  end
+
+  // Load the read data
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
       read_data <= 32'd0;
@@ -298,7 +323,7 @@ module rcfe_regs #(
       read_data <= ({32{id_read_sel}} & ID_VALUE)
                  | ({32{config_read_sel}} & {24'd0, 8'(TAPS)})
                  | ({32{control_read_sel}} & {31'd0, run})
-                 | ({32{status_read_sel}} & {24'd0, 1'b0, capture_done, capture_busy, loaded,
+                 | ({32{status_read_sel}} & {24'd0, swap_overrun, capture_done, capture_busy, loaded,
                                               swap_busy, mode_servo, running, main_reset})
                  | ({32{head_read_sel}} & {28'd0, head})
                  | ({32{data_source_read_sel}} & {26'd0, data_source})
diff --git a/tb/rcfe_tb.sv b/tb/rcfe_tb.sv
index e303371..584d277 100644
--- a/tb/rcfe_tb.sv
+++ b/tb/rcfe_tb.sv
@@ -518,7 +518,7 @@ module rcfe_tb;
     if (axi.read_done && axi.read_done_cycle == cycle) begin
       if (expect_okay && axi.read_resp !== RESP_OKAY)
         fail($sformatf("read 0x%04h answered %0d, expected OKAY", axi.read_address, axi.read_resp));
-      if (axi.read_address == ADDR_STATUS && axi.read_data[31:7] !== '0)
+      if (axi.read_address == ADDR_STATUS && axi.read_data[31:8] !== '0)
         fail($sformatf("STATUS reserved bits set: 0x%08h", axi.read_data));
     end
     access_wait = (axi.write_busy() || axi.read_busy()) ? access_wait + 2 : 0;
@@ -1388,12 +1388,12 @@ module rcfe_tb;
     stimulus_servo_gate = 1'b0;
     ticks(40);
     read_status(status);
-    check_value("STATUS settled in data mode", status, 32'h12);
+    check_value("STATUS settled in data mode, swap overrun aside", status & 32'hFFFF_FF7F, 32'h12);
 
     // Stop the engine
     stop_engine("STATUS: run cleared");
     read_status(status);
-    check_value("STATUS after stop, mode bit aside", status & 32'hFFFF_FFFB, 32'h0);
+    check_value("STATUS after stop, mode and swap overrun aside", status & 32'hFFFF_FF7B, 32'h0);
     check(eq_valid === 1'b0, "eq_valid low after stop");
     stimulus_mode = STIMULUS_FIXED;
   endtask
@@ -2056,6 +2056,7 @@ module rcfe_tb;
     parity_name = (axi_parity == 0) ? "even" : "odd";
     note($sformatf("test %s, AXI clock on %s clk edges, clk period %.4f ns", test_name, parity_name, period_ns));
     if (test_name != "workload" && test_name != "lms_adapt" && test_name != "servo_zone" &&
+        test_name != "swap_overrun" && test_name != "overrun_edges" &&
         test_name != "gate_pulses" && test_name != "limits" && test_name != "servo_formats" &&
         test_name != "registers" && test_name != "resets" && test_name != "context" &&
         test_name != "loop_hold" &&
@@ -2121,4 +2122,6 @@ module rcfe_tb;
     end
   end
 
+`include "tb/rcfe_tb_swap_overrun.svh"
+
 endmodule
diff --git a/tb/rcfe_tb_swap_overrun.svh b/tb/rcfe_tb_swap_overrun.svh
new file mode 100644
index 0000000..fac78da
--- /dev/null
+++ b/tb/rcfe_tb_swap_overrun.svh
@@ -0,0 +1,197 @@
+// STATUS swap overrun flag
+
+  localparam int STATUS_SWAP_OVERRUN = 7;
+  localparam logic [31:0] OVERRUN = 32'h80;
+  localparam logic [31:0] STATUS_DATA_RUNNING = 32'h12;
+
+  // Pulse the servo gate for width clocks and let both swaps finish
+  task automatic overrun_pulse(input int width);
+    stimulus_servo_gate = 1'b1;
+    ticks(width);
+    stimulus_servo_gate = 1'b0;
+    ticks(40);
+  endtask
+
+  // Write one to bit 7 with byte 0 alone
+  task automatic overrun_clear(input string what);
+    write_strobed(ADDR_STATUS, OVERRUN, 4'b0001);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING, what);
+  endtask
+
+  // Place a two-clock gate pulse around a write of one to bit 7
+  // The write strobe is registered at the accepting AXI edge A and lasts one AXI
+  // cycle, and the clear acts at its first clk edge A + 1 only. A pulse
+  // captured at G sets the flag at G + 3.
+  task automatic overrun_meet_clear(input int offset, input int write_latency);
+    longint accept_cycle;
+    longint request_cycle;
+    longint gate_cycle;
+    logic [1:0] resp;
+    logic [31:0] status;
+    bit expected;
+
+    accept_cycle = cycle + 20;
+    if ((accept_cycle % 2) != axi_parity) accept_cycle++;
+    request_cycle = accept_cycle - 1 - 2 * write_latency;
+    gate_cycle = accept_cycle + 1 + offset - 3;
+    while (cycle < accept_cycle + 6) begin
+      if (cycle + 1 == request_cycle) axi.start_write(ADDR_STATUS, OVERRUN, 4'b0001);
+      if (cycle + 1 == gate_cycle) stimulus_servo_gate = 1'b1;
+      if (cycle + 1 == gate_cycle + 2) stimulus_servo_gate = 1'b0;
+      tick();
+    end
+    wait_write(resp);
+    if (axi.write_accept_cycle != accept_cycle)
+      fail($sformatf("swap overrun: clear not accepted at cycle %0d (%0d)", accept_cycle, axi.write_accept_cycle));
+    ticks(40);
+
+    // Check the flag, which a set at or after the clear edge keeps
+    expected = (offset >= 0);
+    read_status(status);
+    check(status[STATUS_SWAP_OVERRUN] === expected,
+          $sformatf("swap overrun: set %s clocks from the first clear edge, flag %b, expected %b",
+                    signed_text(offset), status[STATUS_SWAP_OVERRUN], expected));
+    if (status[STATUS_SWAP_OVERRUN] === 1'b1) overrun_clear("swap overrun: cleared after the trial");
+  endtask
+
+  // Read STATUS in the first AXI cycle after a reset
+  task automatic overrun_first_read(input int idle_read_latency, input string what, output logic [31:0] data);
+    logic [1:0] resp;
+    int release_edge;
+    release_edge = axi.edge_number + 1;
+    axi.start_read(ADDR_STATUS);
+    wait_read(data, resp);
+    check(axi.read_start_edge == release_edge + 1 &&
+          axi.read_accept_edge - axi.read_start_edge == idle_read_latency,
+          $sformatf("%s: STATUS read in the first AXI cycle and accepted as an idle read", what));
+  endtask
+
+  task automatic test_swap_overrun();
+    context_t data_image;
+    context_t servo_image;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [1:0] resp;
+    int idle_read_latency;
+    int write_latency;
+    int release_edge;
+
+    reset_all();
+    read_status(status);
+    check(status[STATUS_SWAP_OVERRUN] === 1'b0, "swap overrun: clear after reset");
+    align_to_request();
+    axi_read(ADDR_STATUS, data, resp);
+    idle_read_latency = axi.read_accept_edge - axi.read_start_edge;
+    align_to_request();
+    write_strobed(ADDR_STATUS, 32'h0, 4'b0001);
+    write_latency = axi.write_accept_edge - axi.write_start_edge;
+
+    data_image = make_image(32'h0000_0071, 200, 0);
+    servo_image = make_image(32'h0000_0072, -150, 0);
+    write_context(0, data_image);
+    write_context(1, servo_image);
+    stimulus_mode = STIMULUS_RANDOM;
+    stimulus_bits = 6;
+    stimulus_read_gate = 1'b1;
+    start_engine("swap overrun: engine running");
+    ticks(20);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING, "swap overrun: STATUS running in data mode");
+
+    // Keep it clear for a wedge and for pulses whose second edge comes at or after the load
+    overrun_pulse(60);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING, "swap overrun: clear after a wedge of 60 clocks");
+    for (int width = GATE_TO_CONTEXT; width <= GATE_TO_CONTEXT + 2; width++) begin
+      overrun_pulse(width);
+      expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING,
+                 $sformatf("swap overrun: clear after a gate pulse of %0d clocks", width));
+    end
+
+    // Set it with a gate edge during each clock of a swap
+    for (int width = 1; width < GATE_TO_CONTEXT; width++) begin
+      overrun_pulse(width);
+      expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING | OVERRUN,
+                 $sformatf("swap overrun: set by a gate pulse of %0d clocks", width));
+      if (width < GATE_TO_CONTEXT - 1) overrun_clear($sformatf("swap overrun: cleared after the pulse of %0d", width));
+    end
+
+    // Leave it set through writes that do not clear it
+    write_strobed(ADDR_STATUS, 32'h0000_007F, 4'hF);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING | OVERRUN, "swap overrun: kept by a STATUS write with bit 7 low");
+    write_strobed(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING | OVERRUN, "swap overrun: kept by a STATUS write without byte 0");
+    write_strobed(ADDR_HEAD, OVERRUN, 4'hF);
+    write_strobed(ADDR_CONTROL, OVERRUN | 32'h1, 4'hF);
+    write_strobed(context_address(0, 3), OVERRUN, 4'hF);
+    expect_okay = 0;
+    axi_write(16'h004C, OVERRUN, 4'hF, resp);
+    expect_okay = 1;
+    check(resp === RESP_SLVERR, "swap overrun: write of 0x80 to unmapped 0x004C answers SLVERR");
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING | OVERRUN,
+               "swap overrun: kept by writes of 0x80 to HEAD, CONTROL, context 0 word 3 and 0x004C");
+
+    // Write one to clear with byte 0 alone
+    overrun_clear("swap overrun: cleared by writing 0x80 with strobe 0001");
+    write_reg(context_address(0, 3), context_word(data_image, 3));
+
+    // Meet the clear with a set at each clock around it
+    for (int offset = -2; offset <= 3; offset++) overrun_meet_clear(offset, write_latency);
+
+    // Keep it through the AXI reset alone, and read it in the first AXI cycle after
+    overrun_pulse(2);
+    align_to_drive();
+    axi.set_reset(1);
+    ticks(40);
+    align_to_drive();
+    axi.set_reset(0);
+    overrun_first_read(idle_read_latency, "swap overrun: AXI reset alone", data);
+    check_value("swap overrun: kept by the AXI reset alone, STATUS mode bit aside", data & 32'hFFFF_FFFB, OVERRUN);
+
+    // Clear it in the first AXI cycle after another AXI reset
+    align_to_drive();
+    axi.set_reset(1);
+    ticks(20);
+    align_to_drive();
+    axi.set_reset(0);
+    release_edge = axi.edge_number + 1;
+    write_strobed(ADDR_STATUS, OVERRUN, 4'b0001);
+    check(axi.write_start_edge == release_edge + 1,
+          "swap overrun: write of one to bit 7 in the first AXI cycle after the AXI reset");
+    expect_reg(ADDR_STATUS, 32'h0, "swap overrun: cleared by that write");
+
+    // Clear it by the main reset alone, and read it in the first AXI cycle after
+    start_engine("swap overrun: restart");
+    overrun_pulse(3);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING | OVERRUN, "swap overrun: set again before the main reset");
+    main_reset_assert();
+    read_status(status);
+    check(status[STATUS_MAIN_RESET] === 1'b1 && status[STATUS_SWAP_OVERRUN] === 1'b0,
+          $sformatf("swap overrun: clear while the main domain is in reset (0x%08h)", status));
+    align_to_drive();
+    main_reset_release();
+    overrun_first_read(idle_read_latency, "swap overrun: main reset alone", data);
+    check(data[STATUS_SWAP_OVERRUN] === 1'b0, $sformatf("swap overrun: clear after the main reset alone (0x%08h)", data));
+    outputs_checked = 1;
+    wait_eq_valid(200, "swap overrun: running after the main reset");
+    ticks(20);
+    expect_reg(ADDR_STATUS, STATUS_DATA_RUNNING, "swap overrun: clear after the main reset");
+
+    stop_engine("swap overrun: stop");
+    stimulus_mode = STIMULUS_FIXED;
+  endtask
+
+  initial begin
+    wait (test_started);
+    if (test_name == "swap_overrun") begin
+      test_swap_overrun();
+      end_test();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "overrun_edges") begin
+      max_cycles = 120000;
+      run_vectors(test_name);
+      end_test();
+    end
+  end
diff --git a/tb/runs.txt b/tb/runs.txt
index c76d811..a58312c 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -14,6 +14,12 @@
 +test=registers +axi_phase=0
 # The same with the AXI clock on odd edges
 +test=registers +axi_phase=1
+# STATUS swap overrun: set by gate edges during a swap, write one to clear, a set against the clear, each reset alone
++test=swap_overrun +axi_phase=0
+# The same with the AXI clock on odd edges
++test=swap_overrun +axi_phase=1
+# Gate pulses of 1 to 4 and 6 clocks and a wedge, with STATUS read and written during the stream
++test=overrun_edges +axi_phase=1
 # Each reset alone in mid-traffic and the first access after it, even alignment
 +test=resets +axi_phase=0
 # The same with the AXI clock on odd edges
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e5f8d18..6cf7ab7 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,7 +31,7 @@ sequences wait on it between falling edges.
 
 Outputs are checked against two references:
 
-- The vector files of the reference model, for the six scenario runs. Their
+- The vector files of the reference model, for the seven scenario runs. Their
   format and the playback rules are in *Test vectors*. Some scenarios also
   write registers and read registers or context words while the stream plays,
   and the reads are compared against the model.
@@ -70,6 +70,15 @@ run                                    what it checks
                                        late write data and slow ready, the context window with strobes, and
                                        ``STATUS`` through a start, a wedge, back-to-back swaps and a stop
 ``+test=registers +axi_phase=1``       The same with the AXI clock on odd edges
+``+test=swap_overrun +axi_phase=0``    ``STATUS.swap_overrun`` (``rcfe_tb_swap_overrun.svh``): clear after a wedge
+                                       and after gate pulses of 4 to 6 clocks, set by pulses of 1 to 3 clocks whose
+                                       second edge falls in their swap, kept by writes with bit 7 low, without byte
+                                       0 or to other addresses, cleared by writing 0x80 with strobe 0001, a set
+                                       swept across the clearing write, kept by the AXI reset
+                                       alone and cleared by the main reset alone, with an access in the first AXI
+                                       cycle after each
+``+test=swap_overrun +axi_phase=1``    The same with the AXI clock on odd edges
+``+test=overrun_edges +axi_phase=1``   The overrun vectors, with ``STATUS`` read and written during the stream
 ``+test=resets +axi_phase=0``          The main reset alone with data flowing (window read held, register access
                                        answered, outputs quiet, restore without a save), the AXI reset alone with
                                        a write response pending (ready low, stop with a save, write finished,
diff --git a/tests/cases/vectors/README.rst b/tests/cases/vectors/README.rst
index 8fb493f..af363ac 100644
--- a/tests/cases/vectors/README.rst
+++ b/tests/cases/vectors/README.rst
@@ -63,6 +63,12 @@ scenario          lines  head  content
                                quads a burst, full-scale bursts of 63 quads with
                                ``gray_samples`` = 0, and two wedges at 5 samples a bit whose gate
                                falls during the track ID and during burst B.
+``overrun_edges`` 2,100  3     Servo gate pulses of 4, 2, 6, 1 and 3 clocks in a data sector,
+                               then a wedge. Reads of ``STATUS`` after each pulse show
+                               ``swap_overrun`` set only by the pulses of up to 3 clocks, whose
+                               second edge falls in their own swap. Writes of 0x7F, 0x80 and
+                               0xFFFFFFFF to ``STATUS`` keep it, clear it in data mode and clear
+                               it in servo mode.
 ================= ====== ===== ==================================================================
 
 A wedge holds a quarter-rate preamble, the address mark 0xE5B3 as sliced bits,
@@ -169,10 +175,19 @@ bits      pin
 Model readings
 --------------
 
-The specification leaves open whether the phase detector takes ``a[2n-1]``
-from the decision registered with the previous pair or slices ``eq[2n-1]``
-again with the current slicer level. The model registers the decision. Every
-context that a scenario restores uses the slicer level 108, so both readings
-give the same first phase detector output after a load. The generator also
-simulates every scenario under the other reading and refuses to write files
-that change. The reading is a field of the ``Readings`` class of the model.
+The specification leaves two points open, and each is a field of the
+``Readings`` class of the model.
+
+- Whether the phase detector takes ``a[2n-1]`` from the decision registered
+  with the previous pair or slices ``eq[2n-1]`` again with the current slicer
+  level. The model registers the decision. Every context that a scenario
+  restores uses the slicer level 108, so both readings give the same first
+  phase detector output after a load.
+- For how many clocks a write of one to ``STATUS`` bit 7 clears
+  ``swap_overrun``. The model clears it at the first clock of the AXI cycle
+  that carries the write only, so a gate edge seen at either clock of that
+  cycle survives. The other reading clears it at both clocks. No access of a
+  scenario lies near a gate edge.
+
+The generator also simulates every scenario under the other reading of each
+point and refuses to write files that change.
