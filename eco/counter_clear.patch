Release 1.6: write one to clear on UNDERRUN_COUNT and SATURATION_COUNT
(Rolleston-TGEN specification, section 14.1). A write to a counter clears it
only when s_axi_wstrb[0] and s_axi_wdata[0] are both 1; every other write to
a counter is answered as before and changes nothing. The RTL, the reference
model, the case generator with its release 1.6 case folders, the model tests
and the register unit bench of release 1.5 follow the rule here. make
eco-copy applies this patch with patch -p1 to a copy under build/eco/src and
fails unless every hunk applies exactly.

--- a/rtl/tgen_regs.sv
+++ b/rtl/tgen_regs.sv
@@ -95,13 +95,15 @@
     end
 
   // A clear is held for one clk_cfg cycle, which spans two clk_core edges.
+  // A write clears its counter only when strobe 0 is set and data bit 0 is
+  // one (write one to clear); any other write to a counter changes nothing.
   always_ff @(posedge clk)
     if (!rst_n) begin
       clear_underrun   <= 1'b0;
       clear_saturation <= 1'b0;
     end else begin
-      clear_underrun   <= awready_q & core_up & (write_word == UNDERRUN_COUNT);
-      clear_saturation <= awready_q & core_up & (write_word == SATURATION_COUNT);
+      clear_underrun   <= awready_q & core_up & (write_word == UNDERRUN_COUNT) & s_axi_wstrb[0] & s_axi_wdata[0];
+      clear_saturation <= awready_q & core_up & (write_word == SATURATION_COUNT) & s_axi_wstrb[0] & s_axi_wdata[0];
     end
 
   assign s_axi_awready = awready_q & rst_n;
--- a/model/tgen_model.py
+++ b/model/tgen_model.py
@@ -334,6 +334,7 @@
     hold_pushes: bool = True
     push_latency: int = PUSH_LATENCY
     write_before_read: bool = False
+    any_write_clears: bool = False
 
 
 @dataclasses.dataclass
@@ -615,10 +616,13 @@
         if offset in (UNDERRUN_COUNT, SATURATION_COUNT):
             if not core_up:
                 return SLVERR
-            if offset == UNDERRUN_COUNT:
-                self.clear_underrun = True
-            else:
-                self.clear_saturation = True
+            # Write one to clear: strobe 0 set and data bit 0 one. Release
+            # 1.5 and earlier cleared on any write (any_write_clears).
+            if self.options.any_write_clears or (strobes & data & 1):
+                if offset == UNDERRUN_COUNT:
+                    self.clear_underrun = True
+                else:
+                    self.clear_saturation = True
             return OKAY
         return SLVERR
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -541,6 +541,11 @@
 # counters
 # ============================================================================
 
+# Writes to a counter that leave it as it is, as (data, strobes): bit 0 zero
+# with strobe 0 set, or bit 0 one with strobe 0 clear
+KEEPING_WRITES = ((0x00000000, 0xF), (0xFFFFFFFE, 0x1), (0x00000001, 0xE), (0xFFFFFFFF, 0x0))
+
+
 def counters():
     case = Case("counters")
     prologue(case, 0x3)
@@ -560,16 +565,30 @@
 
     # Frame 0 runs; read both counters when the block is quiet
     quiet = stall + 60 + OUT_END + 80
-    case.read(quiet, UNDERRUN_COUNT)
-    case.read(quiet, SATURATION_COUNT)
+    counts = [case.read(quiet, UNDERRUN_COUNT), case.read(quiet, SATURATION_COUNT)]
 
-    # Clears of both counters while dac_ready is low, then read back
-    stall = quiet + 40
+    # Writes that leave both counters as they are (write one to clear,
+    # specification, section 14.1): zero and 0xFFFFFFFE with strobe 0 set,
+    # one and all ones with strobe 0 clear. Each is read back 20 cycles
+    # later while the block is quiet, so every read is checked.
+    kept = []
+    cycle = quiet + 40
+    for data, strobe in KEEPING_WRITES:
+        for address in (UNDERRUN_COUNT, SATURATION_COUNT):
+            kept.append((case.write(cycle, address, data, strobe=strobe),
+                         case.read(cycle + 20, address)))
+        cycle += 60
+
+    # Clears of both counters while dac_ready is low, then read back. The
+    # UNDERRUN_COUNT clear writes one in every byte lane, the
+    # SATURATION_COUNT clear one with strobe 0 alone.
+    stall = cycle + 40
     case.ready(stall, 0)
-    case.write(stall + 2, UNDERRUN_COUNT, 0x12345678)
-    case.write(stall + 2, SATURATION_COUNT, 0, strobe=0)
+    clears = [case.write(stall + 2, UNDERRUN_COUNT, 0x12345679),
+              case.write(stall + 2, SATURATION_COUNT, 1, strobe=0x1)]
     case.read(stall + 2, UNDERRUN_COUNT)
     case.read(stall + 2, SATURATION_COUNT)
+    cleared = [case.read(stall + 40, UNDERRUN_COUNT), case.read(stall + 40, SATURATION_COUNT)]
     case.ready(stall + 60, 1)
 
     # A trigger pending while stalled, then a trigger in every cycle for 40
@@ -580,7 +599,7 @@
     case.trigger(stall + 4)
     for offset in range(10, 50):
         case.trigger(stall + offset)
-    case.write(stall + 20, UNDERRUN_COUNT, 0)
+    clears.append(case.write(stall + 20, UNDERRUN_COUNT, 1))
     case.read(stall + 60, UNDERRUN_COUNT)
     case.ready(stall + 70, 1)
 
@@ -588,7 +607,7 @@
     # away from the placer's saturations, while dac_ready is low
     frame = stall + 71
     case.ready(frame + 396, 0)
-    case.write(frame + 398, SATURATION_COUNT, 0)
+    clears.append(case.write(frame + 398, SATURATION_COUNT, 0x80000001, strobe=0x9))
     case.ready(frame + 430, 1)
     quiet = frame + OUT_END + 120
     case.read(quiet, SATURATION_COUNT)
@@ -622,8 +641,19 @@
     case.read(regs + 260 + OUT_END + 60, UNDERRUN_COUNT)
     case.end(regs + 260 + OUT_END + 120)
 
-    found = boundaries(case)
-    check(len(found) == 3, "counters has %d frames" % len(found))
+    result = simulate(case, 0)
+    check(len(result.boundaries) == 3, "counters has %d frames" % len(result.boundaries))
+    response = lambda record: result.axi[case.number(record)]
+    before = [response(read)[3] for read in counts]
+    check(min(before) > 0 and all(response(read)[1] for read in counts),
+          "counters: counts %s before the writes that keep them" % before)
+    for write, read in kept:
+        wanted = before[0 if (write[2] >> 36) & 0xFF == UNDERRUN_COUNT else 1]
+        check(response(write)[2] == tgen_model.OKAY and response(read)[1:] == (1, tgen_model.OKAY, wanted),
+              "counters: write %s then read %s, count %d expected" % (response(write), response(read), wanted))
+    check(all(response(write)[2] == tgen_model.OKAY for write in clears)
+          and [response(read)[1:] for read in cleared] == [(1, tgen_model.OKAY, 0)] * 2,
+          "counters: clears not seen, reads %s" % [response(read) for read in cleared])
     return case, 0
 
 
@@ -1162,16 +1192,26 @@
         case.write(cycle, OUTPUT_SCALE, scale, overlap=True)
         case.read(cycle + 2, OUTPUT_SCALE, overlap=True)
 
-    # Counters read and cleared in one cycle once the frames are over; the
-    # SATURATION_COUNT clear has no strobes
+    # Counters read and written in one cycle once the frames are over. A
+    # write of zero with strobe 0 set and one of one with strobe 0 clear
+    # leave each counter as it is (write one to clear, specification,
+    # section 14.1); then each is read and cleared in one cycle, the
+    # SATURATION_COUNT clear with strobe 0 alone. Every write is read back.
     quiet = b0 + 4 * FRAME + OUT_END + 60
-    counters = (case.read(quiet, UNDERRUN_COUNT), case.write(quiet, UNDERRUN_COUNT, 0, overlap=True))
+    kept = []
+    for data, strobe in ((0x00000000, 0xF), (0x00000001, 0xE)):
+        for address in (UNDERRUN_COUNT, SATURATION_COUNT):
+            pair = (case.write(quiet, address, data, strobe=strobe), case.read(quiet, address, overlap=True))
+            pairs.append(pair)
+            kept.append((pair, case.read(quiet + 20, address)))
+            quiet += 40
+    counters = (case.read(quiet, UNDERRUN_COUNT), case.write(quiet, UNDERRUN_COUNT, 1, overlap=True))
     pairs.append(counters[::-1])
-    case.read(quiet + 20, UNDERRUN_COUNT)
-    saturation = (case.write(quiet + 40, SATURATION_COUNT, 0xFFFFFFFF, strobe=0),
+    cleared = [case.read(quiet + 20, UNDERRUN_COUNT)]
+    saturation = (case.write(quiet + 40, SATURATION_COUNT, 0xFFFFFFFF, strobe=0x1),
                   case.read(quiet + 40, SATURATION_COUNT, overlap=True))
     pairs.append(saturation)
-    case.read(quiet + 60, SATURATION_COUNT)
+    cleared.append(case.read(quiet + 60, SATURATION_COUNT))
 
     # One more frame with the mask and scale left by the collisions
     case.trigger(quiet + 100)
@@ -1195,6 +1235,14 @@
     check([value(read) for _, read in stream] == [0x0180] + scales[:-1], "axi_collision: stream moved")
     check(value(counters[0]) > 0 and value(saturation[1]) > 0, "axi_collision: counters were zero")
     check(all(result.axi[case.number(read)][1] for _, read in pairs), "axi_collision: unchecked read")
+    counts = {UNDERRUN_COUNT: value(counters[0]), SATURATION_COUNT: value(saturation[1])}
+    for (write, read), after in kept:
+        wanted = counts[(write[2] >> 36) & 0xFF]
+        check([result.axi[case.number(record)][1:] for record in (read, after)]
+              == [(1, tgen_model.OKAY, wanted)] * 2,
+              "axi_collision: count %d not kept by the write at cycle %d" % (wanted, write[0]))
+    check([result.axi[case.number(read)][1:] for read in cleared] == [(1, tgen_model.OKAY, 0)] * 2,
+          "axi_collision: clears not seen")
     return case, 0
 
 
@@ -1266,11 +1314,24 @@
     cfg_pulse(case, k + 1, 4)
     restore(case, 2 * k + 40, 0xFF, 0x0280)
 
+    # A write of zero to UNDERRUN_COUNT accepted just before the reset
+    # loses its response and leaves the counter as it is (write one to
+    # clear, specification, section 14.1); no trigger falls between the
+    # reads around it
+    k = even(b0 + 3 * FRAME + 150) // 2
+    kept = [case.read(2 * k - 40, UNDERRUN_COUNT)]
+    lost.append(case.write(2 * k, UNDERRUN_COUNT, 0))
+    lost.append(case.read(2 * k, UNDERRUN_COUNT, overlap=True))
+    cfg_pulse(case, k, 4)
+    kept.append(case.read(2 * k + 40, UNDERRUN_COUNT))
+    restore(case, 2 * k + 40, 0xFF, 0x0200)
+    quiet = (2 * k - 40, 2 * k + 60)
+
     # A clear of UNDERRUN_COUNT accepted just before the reset loses its
     # response but still clears, while a read of the counter is in flight
     k = even(b0 + 3 * FRAME + 300) // 2
     count = case.read(2 * k - 40, UNDERRUN_COUNT)
-    lost.append(case.write(2 * k, UNDERRUN_COUNT, 0))
+    lost.append(case.write(2 * k, UNDERRUN_COUNT, 1))
     lost.append(case.read(2 * k, UNDERRUN_COUNT, overlap=True))
     cfg_pulse(case, k, 4)
     cleared = case.read(2 * k + 40, UNDERRUN_COUNT)
@@ -1322,6 +1383,11 @@
           "reset_cfg_axi: neighbour reads moved")
     check(response(count)[3] > 0 and response(cleared)[2:] == (tgen_model.OKAY, 0),
           "reset_cfg_axi: clear not seen")
+    triggers = [cycle for cycle, kind, _ in case.records if kind == TRIGGER]
+    check(response(kept[0])[3] > 0 and response(kept[1])[2:] == (tgen_model.OKAY, response(kept[0])[3])
+          and not any(quiet[0] <= cycle <= quiet[1] for cycle in triggers),
+          "reset_cfg_axi: count %s not kept by the write of zero, %s after it"
+          % (response(kept[0]), response(kept[1])))
     check(sorted(result.withdrawn_axi) == sorted(case.number(record) for record in waited),
           "reset_cfg_axi: withdrawn responses %s" % result.withdrawn_axi)
     check([response(read)[0] for _, read in first_access] == [2 * (d + 4) for d, _ in first_access],
@@ -1333,9 +1399,77 @@
 
 
 # ============================================================================
+# Joined cases
+# ============================================================================
+
+# The testbench plays a second case after counters and reset_cfg, chosen by
+# those names, and takes twelve runs at most, so a case folder of a new name
+# runs alone. The release 1.6 folders join two cases in one stream as the
+# bench's chaining does: both reset pins fall in the END cycle of the first
+# case, and the second starts in reset CASE_GAP + 1 or CASE_GAP + 2 cycles
+# later, so that clk_cfg keeps its phase. The joined stream must give the
+# two cases' own results, shifted to its cycles.
+CASE_GAP = 8
+
+
+class Joined:
+    def __init__(self, first, second):
+        self.parts = (first, second)
+        self.end = next(cycle for cycle, kind, _ in first.events() if kind == END)
+        self.offset = even(self.end + CASE_GAP + 1)
+
+    def events(self):
+        first, second = self.parts
+        junction = [(self.end, RSTCORE, 0), (self.end, RSTCFG, 0), (self.end, READY, 1),
+                    (even(self.end), tgen_model.RESPREADY, 3)]
+        return ([event for event in first.events() if event[1] != END] + junction
+                + [(cycle + self.offset, kind, payload) for cycle, kind, payload in second.events()])
+
+
+def joined(name, first_run, second_run):
+    (first, flags), (second, second_flags) = first_run(), second_run()
+    check(flags == second_flags, "%s: flags %d and %d" % (name, flags, second_flags))
+    case = Joined(first, second)
+    offset = case.offset
+    results = [tgen_model.simulate(part.events(), flags | FLAG_PIPELINE) for part in case.parts]
+    result = tgen_model.simulate(case.events(), flags | FLAG_PIPELINE)
+
+    first, second = results
+    shifted = lambda cycles: [None if cycle is None else cycle + offset for cycle in cycles]
+    transfers = len(first.axi)
+    wanted = {
+        "DAC samples": first.dac + second.dac,
+        "DAC cycles": first.dac_cycles + shifted(second.dac_cycles),
+        "tone handshakes": first.tone + shifted(second.tone),
+        "AXI responses": first.axi + [(response[0] if response[0] == tgen_model.NO_RESPONSE
+                                       else response[0] + offset,) + response[1:] for response in second.axi],
+        "responses taken": first.taken_axi + shifted(second.taken_axi),
+        "lost responses": first.dropped_axi + [number + transfers for number in second.dropped_axi],
+        "withdrawn responses": first.withdrawn_axi + [number + transfers for number in second.withdrawn_axi],
+        "boundaries": first.boundaries + shifted(second.boundaries),
+    }
+    got = {
+        "DAC samples": result.dac, "DAC cycles": result.dac_cycles, "tone handshakes": result.tone,
+        "AXI responses": result.axi, "responses taken": result.taken_axi,
+        "lost responses": result.dropped_axi, "withdrawn responses": result.withdrawn_axi,
+        "boundaries": result.boundaries,
+    }
+    for key in wanted:
+        check(got[key] == wanted[key], "%s: %s differ from the two cases played apart" % (name, key))
+    return case, flags
+
+
+# ============================================================================
 # Main
 # ============================================================================
 
+# Case folders of release 1.6 (write one to clear), written by this
+# generator as patched in eco/, with a header that says so
+ECO_RUNS = {
+    "counters_w1c":  lambda: joined("counters_w1c", counters, axi_collision),
+    "reset_cfg_w1c": lambda: joined("reset_cfg_w1c", reset_cfg, reset_cfg_axi),
+}
+
 RUNS = {
     "workload":   workload,
     "stalls":     stalls,
@@ -1351,6 +1485,7 @@
     "rounding":   rounding,
     "axi_collision": axi_collision,
     "reset_cfg_axi": reset_cfg_axi,
+    **ECO_RUNS,
 }
 
 
@@ -1365,16 +1500,19 @@
         directory = ROOT / "tests" / "cases" / name
         directory.mkdir(parents=True, exist_ok=True)
         result = tgen_model.write_case(str(directory), case.events(), flags | FLAG_PIPELINE)
+        source = " as patched in eco/" if name in ECO_RUNS else ""
         for path in sorted(directory.glob("*.hex")):
             lines = path.read_text().splitlines(keepends=True)
             lines = [line for line in lines if not line.startswith("//")]
-            path.write_text("// Generated by tests/gen_cases.py with model/tgen_model.py, do not edit\n"
+            path.write_text("// Generated by tests/gen_cases.py with model/tgen_model.py%s, do not edit\n" % source
                             + "".join(lines))
 
         # Every burst leaves well before END, since the DAC latency is not
-        # part of the comparison; only a core reset may cut a burst
+        # part of the comparison; only a core reset may cut a burst, and in
+        # a joined case only one after the release of its own part
         end = case.events()[-1][0]
-        cut = any(kind == RSTCORE and cycle > RELEASE for cycle, kind, _ in case.records)
+        parts = case.parts if isinstance(case, Joined) else (case,)
+        cut = any(kind == RSTCORE and cycle > RELEASE for part in parts for cycle, kind, _ in part.records)
         check(not result.dac_cycles or result.dac_cycles[-1] <= end - 20,
               "%s: DAC sample in cycle %d, END in %d" % (name, result.dac_cycles[-1], end))
         check(cut or len(result.dac) % 128 == 0, "%s: %d DAC samples" % (name, len(result.dac)))
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -365,7 +365,7 @@
     stimulus.trigger(100).trigger(101)
     stimulus.axi_read(110, tm.UNDERRUN_COUNT)
     stimulus.trigger(120)
-    stimulus.axi_write(120, tm.UNDERRUN_COUNT, 0)
+    stimulus.axi_write(120, tm.UNDERRUN_COUNT, 1)
     stimulus.axi_read(130, tm.UNDERRUN_COUNT)
     stimulus.ready(140, True)
     stimulus.end(300)
@@ -383,7 +383,7 @@
         stimulus = tm.Stimulus().reset(0, 4)
         stimulus.ready(98, False)
         stimulus.trigger(100)
-        stimulus.axi_write(120, tm.UNDERRUN_COUNT, 0)
+        stimulus.axi_write(120, tm.UNDERRUN_COUNT, 1)
         stimulus.trigger(trigger_cycle)
         stimulus.axi_read(140, tm.UNDERRUN_COUNT)
         stimulus.end(200)
@@ -540,7 +540,7 @@
     stimulus = tm.Stimulus().reset(0, 4)
     stimulus.ready(90, False).trigger(100).trigger(110).ready(120, True)
     stimulus.axi_read(150, tm.UNDERRUN_COUNT)
-    stimulus.axi_write(200, tm.UNDERRUN_COUNT, 0)
+    stimulus.axi_write(200, tm.UNDERRUN_COUNT, 1)
     stimulus.axi_read(200, tm.UNDERRUN_COUNT, overlap=True)
     stimulus.add(200, tm.RSTCFG, 0).add(208, tm.RSTCFG, 1)
     stimulus.axi_read(260, tm.UNDERRUN_COUNT)
@@ -608,7 +608,7 @@
     for cycle in range(1084, 1110, 2):
         stimulus.axi_read(cycle, tm.SATURATION_COUNT)
     stimulus.axi_read(end, tm.SATURATION_COUNT)
-    stimulus.axi_write(end + 20, tm.SATURATION_COUNT, 0)
+    stimulus.axi_write(end + 20, tm.SATURATION_COUNT, 1)
     stimulus.axi_read(end + 40, tm.SATURATION_COUNT)
     stimulus.end(end + 100)
     result = tm.simulate(stimulus.events)
@@ -621,6 +621,65 @@
 
 
 # ------------------------------------------------------------------------------
+# Counter clear: write one to clear
+# ------------------------------------------------------------------------------
+
+# Writes to a counter as (data, strobes, clears). Only strobe 0 set with data
+# bit 0 one clears (specification, section 14.1).
+COUNTER_WRITES = [(0x00000001, 0x1, True), (0xFFFFFFFF, 0xF, True), (0x12345679, 0x9, True),
+                  (0x00000000, 0xF, False), (0xFFFFFFFE, 0xF, False), (0x00000001, 0xE, False),
+                  (0xFFFFFFFF, 0x0, False), (0x00000100, 0x2, False)]
+
+
+# Counts read before and after a write of each counter with the given data
+# and strobes, once the frames are over, and the writes' responses. Four
+# tones in one bin saturate six times in two frames, and a trigger while one
+# is pending is dropped.
+def counter_writes(data, strobes, options=None):
+    tones = [(index, 0, 3 * BIN, 32767, 0) for index in range(4)]
+    stimulus = ck.steady_stimulus(tones, 2)
+    end = stimulus.events[-1][0]
+    stimulus.events = [event for event in stimulus.events
+                       if event[1] not in (tm.END, tm.TRIGGER) or event[0] < 1000]
+    stimulus.trigger(710)
+    for offset in (tm.UNDERRUN_COUNT, tm.SATURATION_COUNT):
+        stimulus.axi_read(end, offset)
+        stimulus.axi_write(end + 20, offset, data, strobes)
+        stimulus.axi_read(end + 60, offset)
+    stimulus.end(end + 120)
+    axi = tm.simulate(stimulus.events, 0, options).axi[-6:]
+    return axi[0:2], axi[2:4], axi[4:6]
+
+
+def check_counter_writes(writes, clears):
+    before, responses, after = writes
+    assert [response[1:] for response in before] == [(1, tm.OKAY, 1), (1, tm.OKAY, 6)]
+    assert [response[2] for response in responses] == [tm.OKAY, tm.OKAY]
+    assert [response[1:] for response in after] == ([(1, tm.OKAY, 0)] * 2 if clears else
+                                                    [response[1:] for response in before])
+
+
+@pytest.mark.parametrize('data, strobes, clears', COUNTER_WRITES)
+def test_counter_clears_only_on_one_under_strobe_0(data, strobes, clears):
+    check_counter_writes(counter_writes(data, strobes), clears)
+
+
+def test_counter_clear_check_fails_with_any_write_clearing():
+    with pytest.raises(AssertionError):
+        check_counter_writes(counter_writes(0, 0xF, tm.Options(any_write_clears=True)), False)
+
+
+# While the core is not up a clear is answered SLVERR, as any counter write
+def test_counter_clear_while_not_up():
+    stimulus = tm.Stimulus().reset(0, 4)
+    stimulus.axi_write(20, tm.UNDERRUN_COUNT, 1, 0x1)
+    stimulus.axi_write(20, tm.SATURATION_COUNT, 0xFFFFFFFF)
+    stimulus.end(60)
+    result = tm.simulate(stimulus.events)
+    assert [response[2] for response in result.axi] == [tm.SLVERR, tm.SLVERR]
+
+
+# ------------------------------------------------------------------------------
 # DAC side at 24 MS/s
 # ------------------------------------------------------------------------------
 
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -153,8 +153,8 @@
     wresp     = mapped(waddr) ? OKAY : SLVERR;
     rresp     = mapped(raddr) ? OKAY : SLVERR;
     rdata     = model_read(raddr);
-    clears_underrun   = do_write && core_up && waddr[7:2] == 6'h03;
-    clears_saturation = do_write && core_up && waddr[7:2] == 6'h04;
+    clears_underrun   = do_write && core_up && waddr[7:2] == 6'h03 && wstrb[0] && wdata[0];
+    clears_saturation = do_write && core_up && waddr[7:2] == 6'h04 && wstrb[0] && wdata[0];
 
     s_axi_awvalid = do_write;
     s_axi_wvalid  = do_write;
@@ -270,13 +270,22 @@
       read(8'(4 * a));
     end
 
-    // Counters: a write clears whatever its data and strobes
+    // Counters: a write clears only with strobe 0 set and data bit 0 one
+    // (write one to clear); zero under strobe 0, or one without it, does not
     underrun_count   = 32'h0000_1234;
     saturation_count = 32'hFFFF_FFFF;
     read(8'h0C);
     read(8'h10);
     write(8'h0C, 32'h0, 4'h0);
     write(8'h10, 32'h5555_5555, 4'h3);
+    write(8'h0C, 32'h0000_0000, 4'hF);
+    write(8'h10, 32'hFFFF_FFFE, 4'hF);
+    write(8'h0C, 32'h0000_0001, 4'hE);
+    write(8'h10, 32'hFFFF_FFFF, 4'h0);
+    write(8'h0D, 32'h0000_0001, 4'h1);
+    write(8'h12, 32'hFFFF_FFFF, 4'h1);
+    write(8'h0C, 32'hFFFF_FFFF, 4'hF);
+    write(8'h10, 32'h0000_0100, 4'h2);
 
     // Core not up: counters respond SLVERR, read zero and are not cleared
     core_up = 1'b0;
@@ -284,6 +293,8 @@
     read(8'h10);
     write(8'h0C, 32'h0, 4'hF);
     write(8'h10, 32'h0, 4'hF);
+    write(8'h0C, 32'h1, 4'hF);
+    write(8'h10, 32'h1, 4'h1);
     write(8'h00, 32'h0F0F_0F0F, 4'hF);
     read(8'h00);
     core_up = 1'b1;
