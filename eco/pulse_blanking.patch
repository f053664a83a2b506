diff --git a/designs/trk_band.json b/designs/trk_band.json
index f22c4b6..94828e4 100644
--- a/designs/trk_band.json
+++ b/designs/trk_band.json
@@ -16,6 +16,7 @@
     "rtl/trk_replay_seq.sv",
     "rtl/trk_chan_state.sv",
     "rtl/trk_dump_buffer.sv",
+    "rtl/trk_blanker.sv",
     "rtl/trk_band.sv"
   ],
   "inc": [],
@@ -41,7 +42,8 @@
       "tests/cases/band_l1",
       "tests/cases/band_l2c",
       "tests/cases/band_l5",
-      "tests/cases/band_e5b"
+      "tests/cases/band_e5b",
+      "tests/cases/band_l5_blank"
     ],
     "seconds": 5,
     "plusargs": [
@@ -49,6 +51,7 @@
       "+test=l2c",
       "+test=l5",
       "+test=e5b",
+      "+test=blank",
       "+test=aid_hold",
       "+test=run_ctl",
       "+test=reset"
diff --git a/designs/trk_top.json b/designs/trk_top.json
index 3d6fb65..66a131e 100644
--- a/designs/trk_top.json
+++ b/designs/trk_top.json
@@ -22,6 +22,7 @@
     "rtl/trk_replay_seq.sv",
     "rtl/trk_chan_state.sv",
     "rtl/trk_dump_buffer.sv",
+    "rtl/trk_blanker.sv",
     "rtl/trk_band.sv",
     "rtl/trk_multiplier.sv",
     "rtl/trk_est_weights.sv",
diff --git a/model/band.py b/model/band.py
index db47c31..aba1faa 100644
--- a/model/band.py
+++ b/model/band.py
@@ -27,6 +27,8 @@ SIN_TABLE = np.array([1, 2, 3, 4, 5, 6, 7, 7, 7, 7, 6, 5, 4, 3, 2, 1,
 RATE_UPDATE = 0
 MASKED_WRITE = 1
 
+BLANK_COUNT_LIMIT = 255
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -119,10 +121,12 @@ class Dump:
     chip: int
     frac: int
     sums: tuple  # IE, QE, IP, QP, IL, QL
+    blanked: int = 0
 
     def beats(self):
         ie, qe, ip, qp, il, ql = (value & 0x1FFFFF for value in self.sums)
         beat0 = (self.channel & 0xF) | ((self.band_id & 3) << 4) | ((self.block & 0xFF) << 8)
+        beat0 |= (self.blanked & 0xFF) << 16
         beat0 |= ((self.chip & 0x7FFF) << 32) | ((self.frac & 0xFFFF) << 48)
         beat1 = ie | (qe << 21) | (ip << 42)
         beat2 = qp | (il << 21) | (ql << 42)
@@ -139,6 +143,14 @@ def split_samples(samples):
     return in_phase, quadrature
 
 
+def blank(in_phase, quadrature, threshold):
+    """Pulse blanking of one channel: (I, Q) after blanking and the header count."""
+    magnitude = np.abs(in_phase) + np.abs(quadrature)
+    hit = (magnitude > threshold) if threshold else np.zeros(magnitude.shape, dtype=bool)
+    count = min(int(hit.sum()), BLANK_COUNT_LIMIT)
+    return np.where(hit, 0, in_phase), np.where(hit, 0, quadrature), count
+
+
 def dump_position(channel_state):
     """Header code position (whole chips, fraction) at the state's first sample."""
     family = channel_state.family
@@ -168,6 +180,9 @@ def replay_channel(state, in_phase, quadrature, channel, band_id, block):
     shift = (state.phi + BLOCK * rate) >> 32
     new_phi = (state.phi + BLOCK * rate) & MASK32
 
+    # pulse blanking
+    in_phase, quadrature, blanked = blank(in_phase, quadrature, state.blanking)
+
     generator = codes.CodeGenerator(family, state.seed, state.lfsr_a, state.lfsr_b,
                                     state.cnt, state.half)
     window = list(state.window) + [generator.step() for _ in range(shift)]
@@ -204,7 +219,8 @@ def replay_channel(state, in_phase, quadrature, channel, band_id, block):
     new_state.half = generator.half
 
     chip, frac = dump_position(new_state)
-    dump = Dump(channel=channel, band_id=band_id, block=block & 0xFF, chip=chip, frac=frac, sums=sums)
+    dump = Dump(channel=channel, band_id=band_id, block=block & 0xFF, chip=chip, frac=frac, sums=sums,
+                blanked=blanked)
     return dump, new_state
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3c7ea4b..bfc7085 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -215,6 +215,66 @@ def band_l5():
     return run_band_case("l5", 2, 4, sats, 2.0, states, aids, 3003)
 
 
+# DME pulse shape: 3.5 us wide at half amplitude, pairs 12 us apart (X mode) or 30 us (Y mode)
+DME_SIGMA = 3.5e-6 * signal.SAMPLE_RATE / (2 * math.sqrt(2 * math.log(2)))
+DME_X_SPACING = 12e-6 * signal.SAMPLE_RATE
+DME_Y_SPACING = 30e-6 * signal.SAMPLE_RATE
+
+
+def blank_threshold(channel, threshold):
+    return band.masked_write(channel, 3, 0x10, threshold << 32)
+
+
+def band_l5_blank():
+    rng = np.random.default_rng(313)
+    l5, e5a = codes.GPS_L5, codes.GAL_E5A
+    sats = [emitter_for(2, l5, prn, rng, amplitude) for prn, amplitude in
+            ((5, 1.1), (6, 0.9), (8, 1.0), (9, 0.7))]
+    sats += [emitter_for(2, e5a, prn, rng, amplitude) for prn, amplitude in ((2, 1.0), (3, 0.8))]
+
+    # Block 2 carries no pulse. The pair at 3,950 has its second pulse in block 1.
+    pulses = [
+        signal.PulsePairs(amplitude=24.0, offset=-0.45e6 / signal.SAMPLE_RATE,
+                          starts=(700, 2500, 3950, 3 * BLOCK + 300, 3 * BLOCK + 2100),
+                          spacing=DME_X_SPACING, sigma=DME_SIGMA, phase0=0.1),
+        signal.PulsePairs(amplitude=14.0, offset=1.55e6 / signal.SAMPLE_RATE,
+                          starts=(BLOCK + 1800, 3 * BLOCK + 1200),
+                          spacing=DME_Y_SPACING, sigma=DME_SIGMA, phase0=0.6),
+    ]
+
+    states = [
+        track(sats[0]),
+        track(sats[1], chip_offset=0.3),
+        track(sats[2], cycle_offset=0.2),
+        track(sats[3], chip_offset=-0.4),
+        track(sats[4]),
+        track(sats[5], chip_offset=0.25),
+        track(sats[0], chip_offset=1.0),
+        track(sats[2]),
+        band.channel_at(l5, codes.seed_l5(10), 8189, 0x0, 1130254552, 0, 150000),
+        track(sats[4], cycle_offset=0.5),
+        track(sats[1]),
+        band.channel_at(e5a, codes.seed_e5a(4), 10229, 0x80000000, 1130254552, 0x40000000, -70000),
+        off_channel(codes.OFF, 6),
+        off_channel(codes.OFF, 900, code_rate=1130254552),
+        off_channel(6, 8190),
+        off_channel(codes.OFF, 4),
+    ]
+
+    # Thresholds of 16 and above blank nothing, 0x80 and 0xFF included.
+    thresholds = {1: 5, 2: 9, 3: 15, 4: 16, 5: 1, 7: 9, 9: 0x80, 10: 0xFF, 11: 7, 13: 5}
+    aids = [(INIT, blank_threshold(channel, value)) for channel, value in thresholds.items()]
+    aids += [
+        (0, blank_threshold(8, 12)),
+        (0, band.rate_update(2, states[2].carrier_rate, states[2].code_rate + 2**20)),
+        (1, blank_threshold(7, 0)),
+        (1, blank_threshold(0, 9)),
+        (2, blank_threshold(8, 3)),
+        (2, blank_threshold(3, 17)),
+    ]
+    return run_band_case("l5_blank", 2, 4, sats + pulses, 2.0, states, aids, 3131)
+
+
 def band_e5b():
     rng = np.random.default_rng(404)
     e5b = codes.GAL_E5B
@@ -242,7 +302,7 @@ def band_e5b():
     return run_band_case("e5b", 3, 4, sats, 2.0, states, aids, 4004)
 
 
-BAND_CASES = {"l1": band_l1, "l2c": band_l2c, "l5": band_l5, "e5b": band_e5b}
+BAND_CASES = {"l1": band_l1, "l2c": band_l2c, "l5": band_l5, "e5b": band_e5b, "l5_blank": band_l5_blank}
 
 
 # Top cases
diff --git a/model/signal.py b/model/signal.py
index 33b711c..0a4e10c 100644
--- a/model/signal.py
+++ b/model/signal.py
@@ -60,6 +60,33 @@ class Emitter:
         return self.amplitude * chips[position] * np.exp(2j * np.pi * carrier)
 
 
+@dataclass
+class PulsePairs:
+    """DME or TACAN pulse pairs on a carrier offset from the band centre.
+
+    starts are the samples at which the first pulse of each pair peaks, the
+    second peaking spacing samples later. Each pulse is Gaussian with the
+    given standard deviation in samples; offset is in cycles per sample.
+    """
+
+    amplitude: float
+    offset: float
+    starts: tuple
+    spacing: float
+    sigma: float
+    phase0: float = 0.0
+
+    def baseband(self, start, count):
+        sample = np.arange(start, start + count, dtype=np.float64)
+        envelope = np.zeros(count, dtype=np.float64)
+        for peak in self.starts:
+            for centre in (peak, peak + self.spacing):
+                near = np.abs(sample - centre) < 8 * self.sigma
+                distance = (sample[near] - centre) / self.sigma
+                envelope[near] += np.exp(-0.5 * distance * distance)
+        return self.amplitude * envelope * np.exp(2j * np.pi * (self.phase0 + sample * self.offset))
+
+
 def quantize(signal, noise_sigma, rng):
     """4-bit I and Q with clipping to -8..7, packed as smp_data bytes."""
     noisy = signal + noise_sigma * (rng.standard_normal(signal.size)
diff --git a/rtl/trk_band.sv b/rtl/trk_band.sv
index 00fc894..2a3dde9 100644
--- a/rtl/trk_band.sv
+++ b/rtl/trk_band.sv
@@ -289,6 +289,21 @@ module trk_band #(
     endcase
   end
 
+  // pulse blanking
+  logic [7:0]       blank_threshold;
+  logic [LANES-1:0] lane_blanked;
+  logic [7:0]       blanked_count;
+
+  trk_blanker u_blanker (
+    .clk            (lane_clock),
+    .load_threshold (read_valid && (read_word == 2'd3)),
+    .threshold_word (read_data[39:32]),
+    .count_enable   (advance),
+    .lane_blanked   (lane_blanked),
+    .threshold      (blank_threshold),
+    .blanked_count  (blanked_count)
+  );
+
   // lanes
   logic [LANES-1:0][5:0][7:0] lane_product;
 
@@ -301,6 +316,8 @@ module trk_band #(
       .code_phase     (code_phase),
       .code_offset    (code_offset[lane]),
       .window         (lane_window),
+      .threshold      (blank_threshold),
+      .blanked        (lane_blanked[lane]),
       .product        (lane_product[lane])
     );
   end
@@ -342,6 +359,7 @@ module trk_band #(
     .block_sequence (replay_sequence),
     .position       (position),
     .fraction       (position_fraction),
+    .blanked        (blanked_count),
     .total          (total),
     .dump_ready     (dump_ready_q),
     .dump_valid     (dump_valid),
diff --git a/rtl/trk_dump_buffer.sv b/rtl/trk_dump_buffer.sv
index bd5e9c0..99ac3a4 100644
--- a/rtl/trk_dump_buffer.sv
+++ b/rtl/trk_dump_buffer.sv
@@ -15,6 +15,7 @@ module trk_dump_buffer (
   input  logic [7:0]       block_sequence,
   input  logic [14:0]      position,
   input  logic [15:0]      fraction,
+  input  logic [7:0]       blanked,
   input  logic [5:0][20:0] total,
   input  logic             dump_ready,
   output logic             dump_valid,
@@ -41,6 +42,7 @@ module trk_dump_buffer (
   logic [7:0]       entry_sequence [0:1];
   logic [14:0]      entry_position [0:1];
   logic [15:0]      entry_fraction [0:1];
+  logic [7:0]       entry_blanked [0:1];
   logic [5:0][20:0] entry_total [0:1];
 
   always_ff @(posedge storage_clock) begin
@@ -48,6 +50,7 @@ module trk_dump_buffer (
     entry_sequence[write_pointer] <= block_sequence;
     entry_position[write_pointer] <= position;
     entry_fraction[write_pointer] <= fraction;
+    entry_blanked[write_pointer] <= blanked;
     entry_total[write_pointer] <= total;
   end
 
@@ -56,8 +59,9 @@ module trk_dump_buffer (
   logic [63:0] beat_early;
   logic [63:0] beat_late;
 
-  assign beat_header = {entry_fraction[read_pointer], 1'b0, entry_position[read_pointer], 16'd0,
-                        entry_sequence[read_pointer], 2'b00, band_id, entry_channel[read_pointer]};
+  assign beat_header = {entry_fraction[read_pointer], 1'b0, entry_position[read_pointer], 8'd0,
+                        entry_blanked[read_pointer], entry_sequence[read_pointer], 2'b00, band_id,
+                        entry_channel[read_pointer]};
   assign beat_early = {1'b0, entry_total[read_pointer][2], entry_total[read_pointer][1],
                        entry_total[read_pointer][0]};
   assign beat_late = {1'b0, entry_total[read_pointer][5], entry_total[read_pointer][4],
diff --git a/rtl/trk_lane.sv b/rtl/trk_lane.sv
index d9ebda5..a82a928 100644
--- a/rtl/trk_lane.sv
+++ b/rtl/trk_lane.sv
@@ -3,7 +3,8 @@
 // The lane adds its own offset (k times the rate) to the word's carrier and code phases. The top
 // five carrier bits pick a cosine and sine from the table, and the integer and half-chip bits of
 // the code phase pick the early, prompt and late chips from the window. Five register stages
-// follow each other with no stall, so the products of a sample come out five cycles after it.
+// follow each other with no stall, so the products of a sample come out five cycles after it. A
+// sample whose |I| + |Q| exceeds a non-zero blanking threshold enters the mixers as 0.
 
 module trk_lane (
   input  logic              clk,
@@ -13,6 +14,8 @@ module trk_lane (
   input  logic [31:0]       code_phase,
   input  logic [33:0]       code_offset,
   input  logic [11:0]       window,
+  input  logic [7:0]        threshold,
+  output logic              blanked,
   output logic [5:0][7:0]   product
 );
 
@@ -84,11 +87,27 @@ module trk_lane (
     end
   end
 
+  // pulse blanking
+  logic signed [3:0] sample_in_phase;
+  logic signed [3:0] sample_quadrature;
+  logic [3:0]        in_phase_size;
+  logic [3:0]        quadrature_size;
+  logic [4:0]        magnitude;
+  logic              blank;
+
+  assign sample_in_phase = sample_1[3:0];
+  assign sample_quadrature = sample_1[7:4];
+  assign in_phase_size = sample_in_phase[3] ? 4'(-sample_in_phase) : 4'(sample_in_phase);
+  assign quadrature_size = sample_quadrature[3] ? 4'(-sample_quadrature) : 4'(sample_quadrature);
+  assign magnitude = 5'(in_phase_size) + 5'(quadrature_size);
+  assign blank = (threshold != 8'd0) && (8'(magnitude) > threshold);
+
   logic [7:0] sample_2;
   logic [2:0][1:0] chip_2;
 
   always_ff @(posedge clk) begin
-    sample_2 <= sample_1;
+    sample_2 <= blank ? 8'd0 : sample_1;
+    blanked <= blank;
     chip_2[0] <= window_chip[early_select];
     chip_2[1] <= window_chip[prompt_select];
     chip_2[2] <= window_chip[late_select];
diff --git a/tb/trk_band_tb.sv b/tb/trk_band_tb.sv
index 1823159..df82d16 100644
--- a/tb/trk_band_tb.sv
+++ b/tb/trk_band_tb.sv
@@ -165,9 +165,13 @@ module trk_band_tb;
 
   task automatic load_case(input string name);
     string folder;
+    string cases;
     logic [63:0] data;
     int channel;
-    folder = {"tests/cases/band_", name};
+    // A patched copy of the project keeps its cases in its own folder.
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, "/band_", name};
     case_name = name;
     foreach (case_config[i]) case_config[i] = '1;
     foreach (case_samples[i]) case_samples[i] = 9'h100;
@@ -364,7 +368,7 @@ module trk_band_tb;
       if (seen[15:8] != expected[15:8])
         text = {text, $sformatf(" sequence %0d/%0d", seen[15:8], expected[15:8])};
       if (seen[23:16] != expected[23:16])
-        text = {text, $sformatf(" spare %02h/%02h", seen[23:16], expected[23:16])};
+        text = {text, $sformatf(" blanked %0d/%0d", seen[23:16], expected[23:16])};
       if (seen[46:32] != expected[46:32])
         text = {text, $sformatf(" chip %0d/%0d", seen[46:32], expected[46:32])};
       if (seen[63:48] != expected[63:48])
@@ -427,8 +431,6 @@ module trk_band_tb;
         fail($sformatf("%s: band_id field %0d, expected %0d", where, beat[5:4], band_id));
       if (beat[15:8] != 8'(block))
         fail($sformatf("%s: sequence field %0d, expected %0d", where, beat[15:8], 8'(block)));
-      if (beat[23:16] != 8'd0)
-        fail($sformatf("%s: spare byte %02h, expected 00", where, beat[23:16]));
       if (beat[7:6] != 2'd0 || beat[31:24] != 8'd0 || beat[47])
         fail($sformatf("%s: reserved bits set in %016h", where, beat));
     end else if (beat[63]) begin
@@ -455,8 +457,8 @@ module trk_band_tb;
         fail($sformatf("%s of a rate-0 channel: %s", where,
                        describe_difference(beat_index, beat, synthetic_beats[channel][beat_index])));
     end else if (channel < mon_zero_below) begin
-      // a cleared channel is off: position and sums 0
-      expected = (beat_index == 0) ? {32'd0, beat[31:0]} : 64'd0;
+      // a cleared channel is off with threshold 0: position, count and sums 0
+      expected = (beat_index == 0) ? {32'd0, beat[31:24], 8'd0, beat[15:0]} : 64'd0;
       if (beat != expected)
         fail($sformatf("%s of a cleared channel: %s", where, describe_difference(beat_index, beat, expected)));
     end
@@ -1203,6 +1205,7 @@ module trk_band_tb;
     case (test)
       "workload": case_test("l1");
       "l1", "l2c", "l5", "e5b": case_test(test);
+      "blank": case_test("l5_blank");
       "aid_hold": aid_hold_test("l1");
       "run_ctl": run_control_test("l5");
       "reset": reset_test("l2c");
diff --git a/tb/trk_top_tb.sv b/tb/trk_top_tb.sv
index 642683e..340810b 100644
--- a/tb/trk_top_tb.sv
+++ b/tb/trk_top_tb.sv
@@ -1697,9 +1697,10 @@ module trk_top_tb;
       watchdog_cycles = cycle + longint'(last_block + 3) * BLOCK_CYCLES + 100000;
 
       // blanking-threshold bytes of every channel and band, other bytes masked off
+      // Thresholds of 16 and above blank nothing, so tracking goes on as without them.
       wait_sample((first_tracking_block + 1) * BLOCK_SAMPLES + QUIET_SAMPLE + 200);
       for (int c = 0; c < 16; c++)
-        raw_write(c, 3, 8'h10, 4'hF, {$urandom, $urandom});
+        raw_write(c, 3, 8'h10, 4'hF, {24'($urandom), 8'(16 + $urandom_range(239)), $urandom});
       for (int w = 0; w < 4; w++)
         raw_write(cut_channel, w, 8'h00, 4'hF, {$urandom, $urandom});
       raw_write(1, 3, 8'hFF, 4'h0, 64'h0);
diff --git a/tests/test_model.py b/tests/test_model.py
index a56f011..a190bc7 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -290,6 +290,107 @@ def test_dump_beats():
     assert beat2 == 458752 | (0 << 21) | (0x1FFFFE << 42)
 
 
+# Pulse blanking
+
+def magnitude(sample):
+    in_phase, quadrature = sample & 0xF, sample >> 4
+    return abs(in_phase - 16 * (in_phase >= 8)) + abs(quadrature - 16 * (quadrature >= 8))
+
+
+def blank_bytes(samples, threshold):
+    in_phase, quadrature = band.split_samples(np.array(samples, dtype=np.uint8))
+    in_phase, quadrature, count = band.blank(in_phase, quadrature, threshold)
+    return list(zip(in_phase.tolist(), quadrature.tolist())), count
+
+
+def test_blank_worked_example():
+    passed, count = blank_bytes([0x87, 0x44], 9)
+    assert passed == [(0, 0), (4, 4)]
+    assert count == 1
+    assert (magnitude(0x87), magnitude(0x44)) == (15, 8)
+
+
+@pytest.mark.parametrize("threshold", [0, 16, 17, 0x5A, 0x80, 0xFF])
+def test_thresholds_that_blank_nothing(threshold):
+    every = list(range(256))
+    passed, count = blank_bytes(every, threshold)
+    in_phase, quadrature = band.split_samples(np.array(every, dtype=np.uint8))
+    assert passed == list(zip(in_phase.tolist(), quadrature.tolist()))
+    assert count == 0
+
+
+@pytest.mark.parametrize("threshold", range(1, 16))
+def test_blank_above_threshold_only(threshold):
+    every = list(range(256))
+    passed, count = blank_bytes(every, threshold)
+    in_phase, quadrature = band.split_samples(np.array(every, dtype=np.uint8))
+    for sample in every:
+        if magnitude(sample) > threshold:
+            assert passed[sample] == (0, 0), hex(sample)
+        else:
+            assert passed[sample] == (in_phase[sample], quadrature[sample]), hex(sample)
+    assert count == sum(magnitude(sample) > threshold for sample in every)
+
+
+def pulse_block(strong, weak=0x11, pulse=0x88):
+    samples = np.full(band.BLOCK, weak, dtype=np.uint8)
+    samples[np.linspace(0, band.BLOCK - 1, strong).astype(int)] = pulse
+    return samples
+
+
+@pytest.mark.parametrize("strong,count", [(0, 0), (1, 1), (254, 254), (255, 255), (256, 255),
+                                          (band.BLOCK, 255)])
+def test_blank_count_saturates(strong, count):
+    state = band.channel_at(codes.GPS_L5, codes.seed_l5(3), 100, 0, 1130254552, 0, 5000)
+    state.blanking = 15
+    in_phase, quadrature = band.split_samples(pulse_block(strong))
+    dump, _ = band.replay_channel(state, in_phase, quadrature, 0, 2, 0)
+    assert dump.blanked == count
+    assert (dump.beats()[0] >> 16) & 0xFF == count
+
+
+def test_blanked_samples_enter_the_lanes_as_zero():
+    rng = np.random.default_rng(9)
+    samples = rng.integers(0, 256, band.BLOCK).astype(np.uint8)
+    state = band.channel_at(codes.GAL_E5A, codes.seed_e5a(2), 4000, 0x12345678, 1130254552,
+                            0x0F000000, -40000)
+    state.blanking = 9
+    in_phase, quadrature = band.split_samples(samples)
+    dump, after = band.replay_channel(state, in_phase, quadrature, 3, 2, 1)
+
+    zeroed = np.where([magnitude(int(sample)) > 9 for sample in samples], 0, samples).astype(np.uint8)
+    in_phase, quadrature = band.split_samples(zeroed)
+    state.blanking = 0
+    reference, reference_after = band.replay_channel(state, in_phase, quadrature, 3, 2, 1)
+    assert dump.sums == reference.sums
+    assert dump.sums == literal_replay(state, in_phase, quadrature)[0]
+    assert dump.blanked == 255 and reference.blanked == 0
+    assert (dump.chip, dump.frac) == (reference.chip, reference.frac)
+    assert after.words()[:3] == reference_after.words()[:3]
+
+
+def test_blank_count_restarts_for_each_channel():
+    partition = band.Band(2)
+    state = band.channel_at(codes.GPS_L5, codes.seed_l5(4), 10, 0, 1130254552, 0, 0)
+    for channel in range(4):
+        for word, value in enumerate(state.words()):
+            partition.apply_aid(band.masked_write(channel, word, 0xFF, value))
+    for channel, threshold in ((0, 1), (2, 15), (3, 1)):
+        partition.apply_aid(band.masked_write(channel, 3, 0x10, threshold << 32))
+
+    samples = pulse_block(40, weak=0x12)
+    dumps = partition.replay_block(samples)
+    assert [dump.blanked for dump in dumps[:4]] == [255, 0, 40, 255]
+    assert [dump.blanked for dump in dumps[4:]] == [0] * 12
+    assert all(partition.state(channel).blanking == threshold
+               for channel, threshold in ((0, 1), (1, 0), (2, 15), (3, 1)))
+
+    # the threshold outlasts the write-back, and a raw write of 0 turns it off from the next replay
+    partition.apply_aid(band.masked_write(0, 3, 0x10, 0))
+    dumps = partition.replay_block(samples)
+    assert [dump.blanked for dump in dumps[:4]] == [0, 0, 40, 255]
+
+
 # Weights
 
 def test_single_band_weights():
diff --git a/rtl/trk_blanker.sv b/rtl/trk_blanker.sv
new file mode 100644
index 0000000..e08c609
--- /dev/null
+++ b/rtl/trk_blanker.sv
@@ -0,0 +1,51 @@
+// Blanking threshold and count of blanked lane-cycles.
+//
+// The threshold is loaded with state word 3 at the start of each channel slot, and the lanes test
+// their samples against it. The count starts from 0 with each channel, adds the lanes' blank flags
+// while the block's samples pass and saturates at 255; it goes out with the channel's dump.
+
+module trk_blanker (
+  input  logic       clk,
+  input  logic       load_threshold,
+  input  logic [7:0] threshold_word,
+  input  logic       count_enable,
+  input  logic [7:0] lane_blanked,
+  output logic [7:0] threshold,
+  output logic [7:0] blanked_count
+);
+
+  always_ff @(posedge clk) begin
+    if (load_threshold) begin
+      threshold <= threshold_word;
+    end
+  end
+
+  // The lanes flag a sample two cycles after it enters them.
+  logic [1:0] count_delay;
+
+  always_ff @(posedge clk) begin
+    count_delay <= {count_delay[0], count_enable};
+  end
+
+  // saturating count
+  logic [3:0] blank_total;
+  logic [8:0] count_sum;
+
+  always_comb begin
+    blank_total = '0;
+    for (int lane = 0; lane < 8; lane++) begin
+      blank_total = blank_total + 4'(lane_blanked[lane]);
+    end
+  end
+
+  assign count_sum = {1'b0, blanked_count} + 9'(blank_total);
+
+  always_ff @(posedge clk) begin
+    if (load_threshold) begin
+      blanked_count <= '0;
+    end else if (count_delay[1]) begin
+      blanked_count <= count_sum[8] ? 8'hFF : count_sum[7:0];
+    end
+  end
+
+endmodule
