diff --git a/model/flux_model.py b/model/flux_model.py
index 15a6d44..896dd3e 100644
--- a/model/flux_model.py
+++ b/model/flux_model.py
@@ -206,6 +206,7 @@ class Partition:
         self.quanta = 1
         self.threshold = 0x7FFF
         self.enable = False
+        self.polarity = False
         self.taps = 15
         self.record_set = 0
         self.dropped = 0
@@ -249,6 +250,7 @@ class Partition:
         elif offset == TRIGGER_OFFSET:
             self.threshold = signed(value, 16)
             self.enable = bool(value >> 16 & 1)
+            self.polarity = bool(value >> 17 & 1)
         elif offset == RECORD_OFFSET:
             self.taps = value & 0xFF
             self.record_set = value >> 8 & 1
@@ -268,7 +270,8 @@ class Partition:
         if offset == RAMP_OFFSET:
             return self.quanta
         if offset == TRIGGER_OFFSET:
-            return unsigned(self.threshold, 16) | int(self.enable) << 16
+            return (unsigned(self.threshold, 16) | int(self.enable) << 16
+                    | int(self.polarity) << 17)
         if offset == RECORD_OFFSET:
             return self.taps | self.record_set << 8
         if offset == PSTATUS_OFFSET:
@@ -384,7 +387,10 @@ class Partition:
             count = state >> 12 & 7
             recent = [signed(history >> (16 * n), 16) for n in range(4)]
             slope = signed(word - recent[1], 16)
-            if not (self.enable and count >= 4 and slope >= self.threshold):
+
+            # at POLARITY 1 fire strictly below the threshold
+            crossed = (slope >= self.threshold) != self.polarity
+            if not (self.enable and count >= 4 and crossed):
                 self.history[lane][channel] = unsigned(
                     history << 16 | unsigned(word, 16), 64)
                 self.trigger_state[lane][channel] = min(count + 1, 4) << 12
diff --git a/model/test_flux_model.py b/model/test_flux_model.py
index 09868ca..d17d80a 100644
--- a/model/test_flux_model.py
+++ b/model/test_flux_model.py
@@ -446,6 +446,26 @@ def test_registers():
                           fm.TEMPLATES_OFFSET + 4 * 263: 0x8001FFFE}),
                 "register readback")
 
+    # read POLARITY back in bit 17 alone, whatever the other bits hold
+    writes = (0x20000, 0xFFFFFFFF, 0xFFFDFFFF, 0xFFFE8001)
+
+    def trigger_problems(expected_reads):
+        found = []
+        for value, want in zip(writes, expected_reads):
+            partition.write(fm.TRIGGER_OFFSET, value)
+            if partition.read(fm.TRIGGER_OFFSET) != want:
+                found.append((hex(value), hex(partition.read(fm.TRIGGER_OFFSET))))
+        return found
+
+    reads = (0x20000, 0x3FFFF, 0x1FFFF, 0x28001)
+    expect_pass(trigger_problems(reads), "TRIGGER bit 17")
+    assert (partition.threshold, partition.enable, partition.polarity) == \
+        (-32767, False, True)
+    expect_pass(problems({fm.RAMP_OFFSET: 3, fm.RECORD_OFFSET: 0x1FF}),
+                "registers beside TRIGGER")
+    expect_bite(trigger_problems([value & 0x1FFFF for value in reads]),
+                "TRIGGER bit 17")
+
     # ignore writes to the sums, refuse unmapped offsets
     partition.write(fm.SUMS_OFFSET, 1)
     for offset in (0x10, 0x7FC, 0x1800, 0x1FFC):
@@ -475,6 +495,7 @@ def test_reset_and_mbist():
     partition.write_template(1, 0, 1234, -5)
     partition.run_period(beats, tag=2)
     partition.threshold, partition.enable, partition.taps = -32768, True, 9
+    partition.polarity = True
     for value in [0] * 4 + [100]:
         partition.trigger(1, 3, value)
     expect_bite(state_problems(partition), "clear walk")
@@ -482,13 +503,17 @@ def test_reset_and_mbist():
     expect_pass(state_problems(partition), "clear walk")
     assert (partition.threshold, partition.enable, partition.taps) == \
         (0x7FFF, False, 15)
+    assert not partition.polarity
+    assert partition.read(fm.TRIGGER_OFFSET) == 0x7FFF
     assert partition.templates[1][0] == (1234, -5)
     assert partition.templates[1][1] is None
 
     # check that MBIST leaves the templates undefined
     partition.run_period(beats, tag=0)
+    partition.write(fm.TRIGGER_OFFSET, 0x3FC18)
     partition.mbist()
     expect_pass(state_problems(partition), "MBIST restart")
+    assert partition.read(fm.TRIGGER_OFFSET) == 0x3FC18
     assert partition.read(fm.TEMPLATES_OFFSET + 4 * 256) is None
     assert partition.beat(beats[0]) == []
 
@@ -555,6 +580,138 @@ def test_trigger():
     assert partition.trigger_state[0][0] == 0x8000 | (10008 >> 3)
 
 
+def test_trigger_polarity():
+    def problems(threshold, polarity, words, expected, enable=True):
+        partition = triggered(threshold, 255, enable)
+        partition.polarity = polarity
+        found = open_indices(partition, words)
+        return [] if found == expected else [(threshold, polarity, words,
+                                              found, expected)]
+
+    cases = [
+        (-1000, True, [0] * 4 + [-5000], [4]),
+        (-1000, False, [0] * 4 + [-5000], []),
+        (1000, True, [0] * 4 + [5000], []),
+        (1000, False, [0] * 4 + [5000], [4]),
+        (-1000, False, [0] * 4 + [-1000], [4]),
+        (-1000, True, [0] * 4 + [-1000], []),
+        (-1000, True, [0] * 4 + [-1001], [4]),
+        (-1000, False, [0] * 4 + [-1001], []),
+        (1000, False, [0] * 4 + [1000], [4]),
+        (1000, True, [0] * 4 + [1000], []),
+        (1000, True, [0] * 4 + [999], [4]),
+        (1000, False, [0] * 4 + [999], []),
+        (1000, True, [0] * 5, [4]),
+        (1000, True, [32000] * 4 + [-32000], []),
+        (-1000, True, [0, 0, 0, -5000], []),
+        (-1000, True, [0, 0, 0, -5000, -5000], [4]),
+        (-1000, True, [0, 0, 0, 0, -600, -1200], [5]),
+    ]
+    for threshold, polarity, words, expected in cases:
+        expect_pass(problems(threshold, polarity, words, expected),
+                    "slope trigger at both polarities")
+    expect_pass(problems(-1000, True, [0] * 4 + [-5000], [], enable=False),
+                "trigger enable at POLARITY 1")
+    expect_bite(problems(-1000, True, [0] * 4 + [-1000], [4]),
+                "slope trigger at POLARITY 1")
+    expect_bite(problems(1000, True, [0] * 4 + [5000], [4]),
+                "slope trigger at POLARITY 1")
+
+    # take the baseline as at POLARITY 0
+    partition = triggered(-1000)
+    partition.polarity = True
+    feed(partition, [-3, -2, -1, -1, -5000])
+    assert partition.trigger_state[0][0] == 0xFFFF
+
+
+def test_polarity_changes():
+    # a change inside an open record leaves its event as it was
+    words = [0] * 4 + [5000, 4000, 3000, 2000] + [0] * 4 + [-5000]
+
+    def run(change_at):
+        partition = triggered(1000, 3)
+        events, opened = [], []
+        for index, word in enumerate(words):
+            if index == change_at:
+                partition.write(fm.TRIGGER_OFFSET, 3 << 16 | 1000)
+            was_open = partition.trigger_state[0][0] >> 15
+            event = partition.trigger(0, 0, word, period=index)
+            if event is not None:
+                events.append(event)
+            if not was_open and (event or partition.trigger_state[0][0] >> 15):
+                opened.append(index)
+        return events, opened
+
+    def problems(change_at, expected_opened):
+        events, opened = run(change_at)
+        found = []
+        if events[:1] != reference[:1]:
+            found.append(("event", events[:1]))
+        if opened != expected_opened:
+            found.append(("opened", opened))
+        return found
+
+    reference, opened = run(None)
+    assert opened == [4] and len(reference) == 1
+    for change_at in (5, 6, 7):
+        expect_pass(problems(change_at, [4, 12]), "change in an open record")
+    expect_bite(problems(6, [4]), "change in an open record")
+
+    # after a reset and after MBIST, a write before the stream sets the decision
+    partition = fm.Partition(lanes=1)
+    partition.write(fm.TRIGGER_OFFSET, 3 << 16 | 1000)
+    partition.reset()
+    partition.write(fm.TRIGGER_OFFSET, 3 << 16 | fm.unsigned(-1000, 16))
+    partition.mbist()
+    for tap in range(256):
+        partition.write_template(0, tap, 8192, 0)
+    assert open_indices(partition, [0] * 4 + [-5000]) == [4]
+    partition.reset()
+    for tap in range(256):
+        partition.write_template(0, tap, 8192, 0)
+    partition.write(fm.TRIGGER_OFFSET, 1 << 16 | fm.unsigned(-1000, 16))
+    assert open_indices(partition, [0] * 4 + [-5000]) == []
+
+
+def test_falling_pulse():
+    shape = [1.0, 0.6, 0.35, 0.2]
+    baseline = 1000
+
+    def close(sign, polarity, threshold):
+        partition = triggered(threshold, 3)
+        partition.polarity = polarity
+        for tap, s in enumerate(shape):
+            partition.write_template(0, tap, round(16384 * s),
+                                     round(6000 * (1.5 - tap)))
+        words = [baseline] * 6 + [baseline + sign * round(3000 * s)
+                                  for s in shape] + [baseline] * 2
+        return feed(partition, words)
+
+    rising = close(1, False, 600)
+    falling = close(-1, True, -600)
+    print(f"  rising ET {rising[0].energy} F {rising[0].fraction}, "
+          f"falling ET {falling[0].energy} F {falling[0].fraction}")
+
+    # the floor of each product moves a negative term by at most one step
+    def problems(sign):
+        found = []
+        if len(rising) != 1 or len(falling) != 1:
+            return [("events", len(rising), len(falling))]
+        up, down = rising[0], falling[0]
+        if abs(down.energy - sign * up.energy) > len(shape):
+            found.append(("energy", down.energy, up.energy))
+        if abs(down.derivative - sign * up.derivative) > len(shape):
+            found.append(("derivative", down.derivative, up.derivative))
+        if (down.period, down.last_tap) != (up.period, up.last_tap):
+            found.append(("close", down.period, up.period))
+        return found
+
+    expect_pass(problems(-1), "falling pulse")
+    expect_bite(problems(1), "falling pulse")
+    assert falling[0].energy < 0 and rising[0].energy > 0
+    assert abs(falling[0].fraction - rising[0].fraction) <= len(shape)
+
+
 def test_holdoff_after_close():
     def problems(taps, words, expected):
         found = [e.period for e in feed(triggered(1000, taps), words)]
