diff --git a/model/rcfe_model.py b/model/rcfe_model.py
index bc8676b..b43c516 100644
--- a/model/rcfe_model.py
+++ b/model/rcfe_model.py
@@ -429,12 +429,13 @@ class TimingLoop:
         self.previous_eq = 0
         self.previous_decision = 0
         self.update_enable = False
+        self.restore_hold = False
         self.frequency = 0
         self.phase = 0
         self.transport = 0
         self.port = 0
 
-    def clock(self, pair, flags, settings, allowed_next, load, staged):
+    def clock(self, pair, flags, settings, allowed_next, load, staged, mode):
         # drive phy_phase_code (stage 10)
         self.port = self.transport
 
@@ -469,7 +470,16 @@ class TimingLoop:
         self.shifts = (settings.kp, settings.ki)
         self.previous_eq = odd
         self.previous_decision = decision_odd
-        self.update_enable = flags.loop_valid and settings.timing_enable and allowed_next
+
+        # qualify the update, held for two clocks from a load into data mode
+        # The two pairs ahead of the loop filter at such a load were filtered
+        # with the servo taps.
+        data_restore = load and mode == DATA
+        self.update_enable = (
+            flags.loop_valid and settings.timing_enable and allowed_next
+            and not data_restore and not self.restore_hold
+        )
+        self.restore_hold = data_restore
 
 
 class GainOffsetLoops:
@@ -872,7 +882,7 @@ class Rcfe:
         engine.clock(ports.servo_gate, self.registers, saved_row)
         self.equalizer.clock(ports.samples, ports.flags, load, staged.words if load else None, steps)
         self.lms.clock(ports.samples, pair, flags, settings, load)
-        self.timing.clock(pair, flags, settings, allowed_next, load, staged)
+        self.timing.clock(pair, flags, settings, allowed_next, load, staged, mode)
         self.loops.clock(ports.samples, ports.read_gate, mode, allow, settings, load, staged)
         self.servo.clock(pair, flags, self.registers)
         self.capture.clock(ports, mode)
diff --git a/model/test_model.py b/model/test_model.py
index 22ddfe4..c3109cf 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -140,6 +140,35 @@ def test_single_timing_loop_update():
 
 
 def test_loop_shifts_across_restore():
+    model = rcfe.Rcfe(16)
+    data = rcfe.Settings(slicer_level=20, timing_enable=True, kp=8, ki=5)
+    servo = rcfe.Settings(slicer_level=20, timing_enable=True, kp=12, ki=9)
+    write_context(model, 0, row({0: ONE}, settings=data))
+    write_context(model, 1, row({0: ONE}, settings=servo, phase=0x100000, frequency=1000))
+    start(model, reader0(0, 0, read_gate=1))
+    assert not model.read(rcfe.REG_STATUS)[0] & 0x4
+
+    # eq = 2x: pairs (0, -20), (6, 20), (-20, 10) end the sector
+    # The gate register rises at step 11 and the servo context loads at step 15.
+    sector = [reader0(0, 0, read_gate=1)] * 8
+    sector += [reader0(0, -10, read_gate=1), reader0(3, 10, read_gate=1), reader0(-10, 5, read_gate=1)]
+    states = []
+    for pins in sector + [reader0(0, 0, servo_gate=1)] * 12:
+        model.step(pins)
+        states.append((model.timing.phase, model.timing.frequency))
+    assert states[15] == (0x100000, 1000)
+
+    # step 16 takes P = -12 with the data shifts 8 and 5
+    # phase = 0x100000 + 1000 + (-12288 >>> 8), F = 1000 + (-768 >>> 5)
+    assert states[16] == (0x1003B8, 976)
+
+    # step 17 takes P = 0 + 10 with the servo shifts 12 and 9
+    # phase = 0x1003B8 + 976 + (10240 >>> 12), F = 976 + (640 >>> 9)
+    assert states[17] == (0x10078A, 977)
+    assert states[-1] == states[17]
+
+
+def restore_into_data(gate_pins):
     model = rcfe.Rcfe(16)
     data = rcfe.Settings(slicer_level=20, timing_enable=True, kp=8, ki=5)
     servo = rcfe.Settings(slicer_level=20, timing_enable=True, kp=12, ki=9)
@@ -153,19 +182,36 @@ def test_loop_shifts_across_restore():
     wedge = [reader0(0, 0, servo_gate=1)] * 8
     wedge += [reader0(0, -10, servo_gate=1), reader0(3, 10, servo_gate=1), reader0(-10, 5, servo_gate=1)]
     states = []
-    for pins in wedge + [QUIET] * 12:
+    for pins in wedge + gate_pins:
         model.step(pins)
         states.append((model.timing.phase, model.timing.frequency))
+    return states
+
+
+def test_restore_into_data_holds_two_updates():
+    # the pairs from steps 19 and 20 give P = -12, and the one from step 20 is
+    # the first valid pair after the swap gap
+    after = [QUIET] * 8 + [reader0(0, -10, read_gate=1), reader0(3, 10, read_gate=1)] + [QUIET] * 14
+    states = restore_into_data(after)
     assert states[15] == (0x100000, 1000)
 
-    # step 16 takes P = -12 with the servo shifts 12 and 9
-    # phase = 0x100000 + 1000 + (-12288 >>> 12), F = 1000 + (-768 >>> 9)
-    assert states[16] == (0x1003E5, 998)
+    # the servo pairs from steps 9 and 10 no longer update the loop at steps 16 and 17
+    assert states[16:27] == [states[15]] * 11
 
-    # step 17 takes P = 0 + 10 with the data shifts 8 and 5
-    # phase = 0x1003E5 + 998 + (10240 >>> 8), F = 998 + (640 >>> 5)
-    assert states[17] == (0x1007F3, 1018)
-    assert states[-1] == states[17]
+    # step 27 takes P = -12 with the data shifts 8 and 5, at the same step as in revision A
+    # phase = 0x100000 + 1000 + (-12288 >>> 8), F = 1000 + (-768 >>> 5)
+    assert states[27] == (0x1003B8, 976)
+    assert states[-1] == states[27]
+
+
+def test_restore_into_data_then_swap_back():
+    # the gate rises again at the load (step 15) or one clock after it
+    for rise in (15, 16):
+        after = [QUIET] * (rise - 11) + [reader0(0, 0, servo_gate=1)] * 12
+        states = restore_into_data(after)
+        load = rise + 4
+        assert states[15:load] == [(0x100000, 1000)] * (load - 15)
+        assert states[load] == (0, 0)
 
 
 def test_update_hold_around_one_clock_pulse():
diff --git a/rtl/rcfe_timing_loop.sv b/rtl/rcfe_timing_loop.sv
index ea2a764..b4165e6 100644
--- a/rtl/rcfe_timing_loop.sv
+++ b/rtl/rcfe_timing_loop.sv
@@ -38,6 +38,7 @@ module rcfe_timing_loop (
   logic signed [21:0] phase_error;
   logic signed [17:0] frequency_error;
   logic               update_en;
+  logic               restore_hold;
   logic [23:0]        phase;
   logic signed [23:0] frequency;
   logic [23:0]        phase_next;
@@ -105,14 +106,20 @@ module rcfe_timing_loop (
     frequency_error <= signed'({detector, 6'd0}) >>> ki;
   end
 
+  // Remember a restore into data mode
+  always_ff @(posedge clk) begin
+    restore_hold <= restore_strobe & ~mode_servo;
+  end
+
   // Qualify the update
-  // Keep this D input shallow because a later metal-only change adds a
-  // restore hold term to it.
+  // The two samples in flight at a restore into data mode were filtered with
+  // the servo taps, so the two updates after it are held.
   always_ff @(posedge clk) begin
     if (rst) begin
       update_en <= 1'b0;
     end else begin
-      update_en <= pair_loop_valid & timing_enable & running & ~swap_pending & (servo_gate == mode_servo);
+      update_en <= pair_loop_valid & timing_enable & running & ~swap_pending & (servo_gate == mode_servo)
+                   & ~(restore_strobe & ~mode_servo) & ~restore_hold;
     end
   end
 
diff --git a/tb/rcfe_tb.sv b/tb/rcfe_tb.sv
index b3a8eeb..e303371 100644
--- a/tb/rcfe_tb.sv
+++ b/tb/rcfe_tb.sv
@@ -1830,7 +1830,7 @@ module rcfe_tb;
 
     // Restore into data mode with the timing loop on in both contexts. The two pairs
     // captured in the two cycles before the gate fell are still loop-valid at the load,
-    // so the data loop takes two updates from them.
+    // but the loop holds its updates for two clocks after a restore into data mode.
     timing_data = make_image(32'h0000_0061, 230, 0);
     timing_servo = '0;
     timing_servo.taps[0][0] = tap_word(256);
@@ -1875,9 +1875,9 @@ module rcfe_tb;
     phase_two = phase_one;
     frequency_two = frequency_one;
     loop_update(phase_detector(pair_odd[1], pair_even[2], pair_odd[2], 40), 0, 10, phase_two, frequency_two);
-    check(phy_phase_code === phase_two[23:16],
-          $sformatf("timing loop: phase code 0x%02h after the restore, two updates give 0x%02h (none 0x%02h, one 0x%02h)",
-                    phy_phase_code, phase_two[23:16], phase_none[23:16], phase_one[23:16]));
+    check(phy_phase_code === phase_none[23:16],
+          $sformatf("timing loop: phase code 0x%02h after the restore, no update gives 0x%02h (one 0x%02h, two 0x%02h)",
+                    phy_phase_code, phase_none[23:16], phase_one[23:16], phase_two[23:16]));
     check(phase_two[23:16] != phase_none[23:16] && phase_two[23:16] != phase_one[23:16],
           "timing loop: the stimulus tells two updates from fewer");
 
@@ -2058,6 +2058,7 @@ module rcfe_tb;
     if (test_name != "workload" && test_name != "lms_adapt" && test_name != "servo_zone" &&
         test_name != "gate_pulses" && test_name != "limits" && test_name != "servo_formats" &&
         test_name != "registers" && test_name != "resets" && test_name != "context" &&
+        test_name != "loop_hold" &&
         test_name != "capture") begin
       fail($sformatf("unknown test %s", test_name));
       finish_requested = 1;
@@ -2110,6 +2111,8 @@ module rcfe_tb;
     end
   end
 
+`include "tb/rcfe_tb_loop_hold.svh"
+
   initial begin
     wait (test_started);
     if (test_name == "capture") begin
diff --git a/tb/rcfe_tb_loop_hold.svh b/tb/rcfe_tb_loop_hold.svh
new file mode 100644
index 0000000..4419b6d
--- /dev/null
+++ b/tb/rcfe_tb_loop_hold.svh
@@ -0,0 +1,236 @@
+// Timing loop hold after a restore
+
+  localparam int HOLD_WINDOW = 96;
+  localparam int HOLD_HEAD = 5;
+  localparam int HOLD_LEVEL = 40;
+  localparam int HOLD_KP = 15;
+  localparam int HOLD_KI = 15;
+
+  // Record the pins after a gate edge
+  logic [7:0] hold_code [HOLD_WINDOW];
+  bit hold_valid [HOLD_WINDOW];
+  bit hold_read [HOLD_WINDOW];
+  int hold_even [HOLD_WINDOW];
+  int hold_odd [HOLD_WINDOW];
+
+  // Build a context whose updates show at the pin
+  // The frequency word is one code step and the phase starts half a step into a
+  // code, so every update moves phy_phase_code by one and no P term reaches it.
+  function automatic context_t hold_image(input int coefficient, input logic [23:0] phase);
+    context_t image;
+    image = '0;
+    image.taps[0][0] = tap_word(coefficient);
+    image.phase = phase;
+    image.frequency = 24'h01_0000;
+    image.settings = settings_row(0, 0, HOLD_LEVEL, 1, HOLD_KP, HOLD_KI, 0, 0, 0, 0, 0);
+    return image;
+  endfunction
+
+  // Drive the gate for width cycles, then the other level, and drop the read gate at read_end
+  task automatic hold_gate_pulse(input logic level, input int width, input int length,
+                                 input int read_end, output longint gate_cycle);
+    stimulus_servo_gate = level;
+    for (int k = 0; k < length; k++) begin
+      if (k == width) stimulus_servo_gate = !level;
+      if (k == read_end) stimulus_read_gate = 1'b0;
+      tick();
+      if (k == 0) gate_cycle = cycle;
+      hold_code[k] = phy_phase_code;
+      hold_valid[k] = (eq_valid === 1'b1);
+      hold_even[k] = sign_extend10(eq_sample_even);
+      hold_odd[k] = sign_extend10(eq_sample_odd);
+      hold_read[k] = history_read[(cycle - EQ_LATENCY) % HISTORY];
+    end
+  endtask
+
+  // Find the first valid pair after the swap gap
+  function automatic int hold_first_valid(input int length);
+    for (int k = GAP_START_AFTER_GATE + 1; k < length; k++) begin
+      if (hold_valid[k] && !hold_valid[k-1]) return k;
+    end
+    return -1;
+  endfunction
+
+  // Count the phase code changes in a span of the record
+  function automatic int hold_code_changes(input int first, input int last);
+    int changes;
+    changes = 0;
+    for (int k = first + 1; k <= last; k++) begin
+      if (hold_code[k] !== hold_code[k-1]) changes++;
+    end
+    return changes;
+  endfunction
+
+  // Rewrite the loop words of an idle context
+  task automatic hold_write_loop(input int context_index, input context_t image);
+    write_reg(context_address(context_index, 24), context_word(image, 24));
+    write_reg(context_address(context_index, 25), context_word(image, 25));
+  endtask
+
+  // Restore into servo mode
+  task automatic hold_servo_restore(input context_t servo_image);
+    longint gate_cycle;
+    int first_valid;
+    int changes;
+
+    hold_gate_pulse(1'b1, HOLD_WINDOW, 48, HOLD_WINDOW, gate_cycle);
+    first_valid = hold_first_valid(48);
+    if (first_valid < 0) fatal("loop hold: no valid pair after the servo restore");
+    check(hold_valid[GATE_TO_CONTEXT + 1] && hold_valid[GATE_TO_CONTEXT + 2] &&
+          hold_read[GATE_TO_CONTEXT + 1] && hold_read[GATE_TO_CONTEXT + 2],
+          "loop hold: the two data pairs ahead of the loop at the servo load are loop-valid");
+    check(hold_code[GATE_TO_CONTEXT + 3] === servo_image.phase[23:16],
+          $sformatf("loop hold: servo phase code 0x%02h two edges after the load, loaded 0x%02h",
+                    hold_code[GATE_TO_CONTEXT + 3], servo_image.phase[23:16]));
+    changes = hold_code_changes(GATE_TO_CONTEXT + 3, first_valid + 2);
+    check(changes == 2,
+          $sformatf("loop hold: restore into servo mode not held, %0d updates before the first servo pair (2 expected)",
+                    changes));
+  endtask
+
+  // Restore into data mode
+  task automatic hold_data_restore(input context_t data_image, output logic [23:0] phase,
+                                   output logic [23:0] frequency);
+    longint gate_cycle;
+    int first_valid;
+    int changes;
+    int detector;
+    int mismatches;
+    int updates;
+    logic [23:0] one_phase;
+    logic [23:0] one_frequency;
+
+    hold_gate_pulse(1'b0, HOLD_WINDOW, HOLD_WINDOW, 56, gate_cycle);
+    first_valid = hold_first_valid(HOLD_WINDOW);
+    if (first_valid < 0) fatal("loop hold: no valid pair after the data restore");
+    note($sformatf("loop hold: gate fell at cycle %0d, first valid data pair %0d cycles later", gate_cycle,
+                   first_valid));
+
+    // Count updates before the first clean pair
+    check(hold_valid[GATE_TO_CONTEXT + 1] && hold_valid[GATE_TO_CONTEXT + 2],
+          "loop hold: the two servo pairs ahead of the loop at the data load are valid");
+    check(hold_code[GATE_TO_CONTEXT + 3] === data_image.phase[23:16],
+          $sformatf("loop hold: data phase code 0x%02h two edges after the load, loaded 0x%02h",
+                    hold_code[GATE_TO_CONTEXT + 3], data_image.phase[23:16]));
+    changes = hold_code_changes(GATE_TO_CONTEXT + 3, first_valid + 2);
+    check(changes == 0,
+          $sformatf("loop hold: %0d updates from servo-filtered pairs after the restore into data mode (0 expected, 2 without the hold)",
+                    changes));
+
+    // Follow the loop equations from the first clean pair
+    phase = data_image.phase;
+    frequency = data_image.frequency;
+    mismatches = 0;
+    updates = 0;
+    for (int k = first_valid; k + 3 < HOLD_WINDOW; k++) begin
+      if (hold_valid[k] && hold_read[k]) begin
+        detector = phase_detector(hold_odd[k-1], hold_even[k], hold_odd[k], HOLD_LEVEL);
+        loop_update(detector, HOLD_KP, HOLD_KI, phase, frequency);
+        updates++;
+        if (updates == 1) begin
+          one_phase = phase;
+          one_frequency = frequency;
+        end
+      end
+      if (hold_code[k+3] !== phase[23:16]) begin
+        mismatches++;
+        if (mismatches <= 4)
+          fail($sformatf("loop hold: phase code 0x%02h at gate +%0d, expected 0x%02h", hold_code[k+3], k + 3,
+                         phase[23:16]));
+      end
+    end
+    check(hold_code[first_valid+3] === one_phase[23:16] && hold_code[first_valid+2] === data_image.phase[23:16],
+          $sformatf("loop hold: first clean update at gate +%0d, 3 cycles after its pair, code 0x%02h to 0x%02h",
+                    first_valid + 3, hold_code[first_valid+2], hold_code[first_valid+3]));
+    check(mismatches == 0 && updates > 20,
+          $sformatf("loop hold: %0d updates after the gap follow the loop equations at the pins", updates));
+    note($sformatf("loop hold: first clean update gives phase 0x%06h, frequency 0x%06h", one_phase,
+                   one_frequency));
+  endtask
+
+  // Raise the gate again during a data restore or right after it
+  task automatic hold_back_to_back(input context_t data_image, input int width);
+    longint gate_cycle;
+    int reload;
+    int bad;
+    int valid_again;
+
+    // Find the servo load, one swap after the later of the gate edge and the data load
+    reload = ((width > GATE_TO_CONTEXT) ? width : GATE_TO_CONTEXT) + GATE_TO_CONTEXT;
+    stimulus_servo_gate = 1'b1;
+    ticks(40);
+    hold_write_loop(2 * HOLD_HEAD, data_image);
+    hold_gate_pulse(1'b0, width, 48, 48, gate_cycle);
+
+    // Check the data phase code from the load plus 3 to the servo load plus 2
+    bad = 0;
+    for (int k = GATE_TO_CONTEXT + 3; k <= reload + 2; k++) begin
+      if (hold_code[k] !== data_image.phase[23:16]) bad++;
+    end
+    check(bad == 0,
+          $sformatf("loop hold: gate low for %0d clocks, data phase code held at 0x%02h until the servo load (%0d cycles moved)",
+                    width, data_image.phase[23:16], bad));
+
+    // Check the merged swap gap of both loads
+    valid_again = hold_first_valid(48);
+    check(!hold_valid[GAP_START_AFTER_GATE] && valid_again == reload + GAP_START_AFTER_GATE + GAP_CLOCKS - GATE_TO_CONTEXT,
+          $sformatf("loop hold: gate low for %0d clocks, eq_valid low from gate +%0d to +%0d, servo load %0d edges after the gate",
+                    width, GAP_START_AFTER_GATE, valid_again - 1, reload));
+  endtask
+
+  task automatic test_loop_hold();
+    context_t data_image;
+    context_t servo_image;
+    context_t saved;
+    logic [23:0] phase;
+    logic [23:0] frequency;
+    logic [31:0] data;
+
+    reset_all();
+    data_image = hold_image(256, 24'h40_8000);
+    servo_image = hold_image(192, 24'h20_8000);
+    write_context(2 * HOLD_HEAD, data_image);
+    write_context(2 * HOLD_HEAD + 1, servo_image);
+    write_reg(ADDR_HEAD, HOLD_HEAD);
+
+    // Run in data mode with the read gate high and random samples
+    stimulus_mode = STIMULUS_RANDOM;
+    stimulus_bits = 6;
+    stimulus_read_gate = 1'b1;
+    start_engine("loop hold: head 5 running in data mode");
+    ticks(40);
+
+    // Restore into each mode
+    hold_servo_restore(servo_image);
+    ticks(20);
+    hold_write_loop(2 * HOLD_HEAD, data_image);
+    hold_data_restore(data_image, phase, frequency);
+
+    // Compare the saved loop words with the equations
+    stop_engine("loop hold: stop after the data restore");
+    saved = data_image;
+    saved.phase = phase;
+    saved.frequency = frequency;
+    read_context_word(2 * HOLD_HEAD, 24, data);
+    check_value("loop hold: saved phase and frequency, word 24", data, context_word(saved, 24));
+    read_context_word(2 * HOLD_HEAD, 25, data);
+    check_value("loop hold: saved frequency, word 25", data, context_word(saved, 25));
+
+    // Swap back to servo mode at every gate edge up to one clock after the data load
+    stimulus_read_gate = 1'b1;
+    start_engine("loop hold: restart for back-to-back swaps");
+    for (int width = 1; width <= GATE_TO_CONTEXT + 1; width++) hold_back_to_back(data_image, width);
+
+    stimulus_servo_gate = 1'b0;
+    ticks(40);
+    stop_engine("loop hold: final stop");
+    stimulus_mode = STIMULUS_FIXED;
+  endtask
+
+  initial begin
+    wait (test_started);
+    if (test_name == "loop_hold") begin
+      test_loop_hold();
+      end_test();
+    end
+  end
diff --git a/tb/rcfe_tb_pkg.sv b/tb/rcfe_tb_pkg.sv
index 8d2d14c..1311d88 100644
--- a/tb/rcfe_tb_pkg.sv
+++ b/tb/rcfe_tb_pkg.sv
@@ -172,8 +172,8 @@ package rcfe_tb_pkg;
     state = next_random(state);
     image.offset[0] = state[15:0];
     image.offset[1] = state[31:16];
-    // Leave the timing loop off. It takes two updates from servo-filtered pairs after
-    // every restore into data mode, which would move the phase code.
+    // Leave the timing loop off. It takes two updates from data-filtered pairs after
+    // every restore into servo mode, which would move the phase code.
     if (loops_enabled) image.settings = settings_row(0, 6, 40, 0, 3, 8, 1, 4, 50, 1, 4);
     else image.settings = settings_frozen(40);
     return image;
diff --git a/tb/runs.txt b/tb/runs.txt
index 6aaf56c..c76d811 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -20,5 +20,7 @@
 +test=resets +axi_phase=1
 # Head changes, saves, restores, bank collisions, zone defaults and the timing loop after a restore
 +test=context +axi_phase=1
+# Timing loop held after a restore into data mode and not after one into servo mode, back-to-back swaps
++test=loop_hold +axi_phase=0
 # Capture of both readers over a wedge, rearm, reads that wait and a read held in reset
 +test=capture +axi_phase=0
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5ba399d..e5f8d18 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -79,10 +79,21 @@ run                                    what it checks
 ``+test=context +axi_phase=1``         A firmware write to the running context overwritten at the next save,
                                        identical output after a save and restore, ``HEAD`` changed between wedges
                                        and during a swap, a window read and a window write swept across the gate
-                                       edge, a servo zone default used once, two timing loop updates after a restore
-                                       into data mode, a restart with other taps in the filter, and a data zone
-                                       default used once (``DATA_SOURCE`` read back without its ``zone`` bit, the
-                                       next restore from context 6 and not from the changed zone default)
+                                       edge, a servo zone default used once, no timing loop update from the servo
+                                       pairs after a restore into data mode, a restart with other taps in the
+                                       filter, and a data zone default used once (``DATA_SOURCE`` read back without
+                                       its ``zone`` bit, the next restore from context 6 and not from the changed
+                                       zone default)
+``+test=loop_hold +axi_phase=0``       The timing loop around restores (``rcfe_tb_loop_hold.svh``). Both contexts
+                                       move the phase code by one at every update. A restore into servo mode keeps
+                                       the two updates from the data pairs ahead of the loop, and a restore into
+                                       data mode takes none from the servo pairs. From the first valid pair after
+                                       the swap gap, the phase code follows the loop equations applied to the
+                                       ``eq_`` pins, 3 cycles after each pair, and the saved phase and frequency
+                                       words match them. Gate pulses of 1 to 5 clocks then raise the gate again
+                                       during the data restore, at its load or one clock after it, so the swap back
+                                       to servo mode follows at once, and the data phase code holds until the servo
+                                       load.
 ``+test=capture +axi_phase=0``         Arm, 1,024 words of both readers with flags, a read that waits for the end,
                                        a rearm during a capture, a second capture, and a capture window read held
                                        in main reset
