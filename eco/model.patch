diff -ru a/model/dsp_model.py b/model/dsp_model.py
--- a/model/dsp_model.py	2026-12-24 05:40:59.965237804 +0000
+++ b/model/dsp_model.py	2026-12-24 06:07:59.871933960 +0000
@@ -533,6 +533,8 @@
 
         # strip registers, power-up state as after a long reset
         self.reset_q = 0
+        self.reset_delay_q = 0
+        self.reset_core_q = 0
         self.boundary = 0
         self.bnd_a = 0
         self.bnd_b = 0
@@ -546,13 +548,16 @@
     def drain_cycles(self):
         return 2 * self.tile_count + 4
 
+    # The clk side is reset from the third stage of the chain, and the port
+    # accepts only while every stage is high
     @property
     def in_reset(self):
-        return not self.reset_q
+        return not self.reset_core_q
 
     @property
     def idle(self):
-        return self.reset_q and self.drain == 0
+        stages = self.reset_q and self.reset_delay_q and self.reset_core_q
+        return stages and self.drain == 0
 
     def slice_at(self, number):
         return self.tiles[number // 2].slices[number % 2]
@@ -571,6 +576,9 @@
         if len(inputs.west) != self.slice_count:
             raise ValueError("one SliceInputs per slice")
 
+        # AREG of slice 0 before the edge, which picks the A bank's enable
+        lower_areg = self.attributes_of(0).areg
+
         # combinational settle, south to north
         tile_outputs = []
         south = (self.bnd_a, self.bnd_b, self.bnd_p)
@@ -596,7 +604,7 @@
         # tiles
         for number, tile in enumerate(self.tiles):
             if number == 0:
-                rst_n, command = self.reset_q, self.bus
+                rst_n, command = self.reset_core_q, self.bus
             else:
                 below = tile_outputs[number - 1]
                 rst_n, command = below.north_rst_n, below.north_cfg
@@ -610,16 +618,19 @@
 
         # strip
         chain = tile_outputs[0].south_debug if load_chain else None
-        self._clock_strip(inputs, issue, strip_write, chain)
+        self._clock_strip(inputs, issue, strip_write, chain, lower_areg)
 
         self.cycle += 1
         return result
 
-    def _clock_strip(self, inputs, issue, strip_write, chain):
+    def _clock_strip(self, inputs, issue, strip_write, chain, lower_areg):
         strip_reset = self.in_reset
         lower = inputs.west[0]
+
+        # The A bank feeds A1 at AREG 2 and 3 and A2 at AREG 1 and 0
+        a_enable = lower.cea1 if lower_areg >= 2 else lower.cea2
         banks = (
-            ("bnd_a", 0, lower.cea1, lower.rsta, inputs.south_a & bits(30)),
+            ("bnd_a", 0, a_enable, lower.rsta, inputs.south_a & bits(30)),
             ("bnd_b", 1, lower.ceb, lower.rstb, inputs.south_b & bits(18)),
             ("bnd_p", 2, lower.cep, lower.rstp, inputs.south_p & bits(48)),
         )
@@ -630,6 +641,8 @@
             elif enable or free_running:
                 setattr(self, name, value)
 
+        self.reset_core_q = self.reset_delay_q
+        self.reset_delay_q = self.reset_q
         self.reset_q = inputs.rst_n
         if strip_reset:
             self.boundary = 0
diff -ru a/model/tests/test_segment.py b/model/tests/test_segment.py
--- a/model/tests/test_segment.py	2026-12-24 05:40:59.965789909 +0000
+++ b/model/tests/test_segment.py	2026-12-24 06:07:59.872464255 +0000
@@ -8,7 +8,7 @@
 
 from dsp_model import (ADDRESS_BOUNDARY, ADDRESS_CHAIN_HI, ADDRESS_CHAIN_LO,
                        ADDRESS_DEBUG_CTRL, OKAY, OP_WRITE, SLVERR, BusCommand,
-                       Segment, SliceInputs)
+                       Segment, SliceInputs, config_word)
 from runner import MASK48, configured_segment, opmode, segment_inputs, split_ab
 
 X_M, X_AB = 1, 2
@@ -138,13 +138,134 @@
     segment.step(segment_inputs(segment, south_a=1, south_b=2, south_p=3))
     assert (segment.bnd_a, segment.bnd_b, segment.bnd_p) == (1, 2, 3)
     segment.step(segment_inputs(segment, rst_n=0))
-    segment.step(segment_inputs(segment, rst_n=0, south_a=1, south_b=2,
-                                south_p=3))
+    segment.step(segment_inputs(segment, rst_n=0))
+
+    # the reset chain reaches the banks two edges after its first register
+    segment.step(segment_inputs(segment, south_a=4, south_b=5, south_p=6))
+    assert (segment.bnd_a, segment.bnd_b, segment.bnd_p) == (4, 5, 6)
+    segment.step(segment_inputs(segment, south_a=1, south_b=2, south_p=3))
     assert (segment.bnd_a, segment.bnd_b, segment.bnd_p) == (0, 0, 0)
     assert segment.read(ADDRESS_BOUNDARY).data == 0
 
 
 # =============================================================================
+# A boundary bank and slice 0's AREG
+# =============================================================================
+
+def tap_segment(areg):
+    """Slice 0 fed by the A bank, with its word 0 landed in tile 0."""
+    segment = configured_segment(settings={0: dict(areg=areg, a_input=1)})
+    for _ in range(4):
+        segment.step(segment_inputs(segment))
+    return segment
+
+
+@pytest.mark.parametrize("areg", [0, 1, 2, 3])
+def test_a_bank_follows_the_enable_of_the_register_it_feeds(areg):
+    segment = tap_segment(areg)
+    segment.step(segment_inputs(segment, {0: SliceInputs(cea1=1)},
+                                south_a=5))
+    segment.step(segment_inputs(segment, {0: SliceInputs(cea2=1)},
+                                south_a=7))
+    assert segment.bnd_a == (5 if areg >= 2 else 7)
+
+    # RSTA clears A1 and A2 alike, so it clears the bank at every AREG
+    segment.step(segment_inputs(segment, {0: SliceInputs(rsta=1, cea1=1,
+                                                          cea2=1)},
+                                south_a=9))
+    assert segment.bnd_a == 0
+
+
+def stalled_tap(areg, other, stall):
+    """East P of slice 0, a FIR tap fed across the boundary by a chain
+    that stalls in cycle stall (None for none)."""
+    segment = tap_segment(areg)
+    rng = random.Random(15)
+    samples = [rng.getrandbits(27) for _ in range(24)]
+    sums = [rng.getrandbits(48) for _ in range(24)]
+    if stall is not None:
+        samples.insert(stall, samples[stall])
+        sums.insert(stall, sums[stall])
+
+    seen = []
+    for cycle in range(len(samples)):
+        west = SliceInputs.enabled(b=0x1F3A5, opmode=opmode(x=X_M, z=Z_PCIN))
+        if cycle == stall:
+            west.cea1 = west.cea2 = west.cead = west.cem = west.cep = 0
+            if areg >= 2:
+                west.cea2 = other
+            else:
+                west.cea1 = other
+        inputs = segment_inputs(segment, {0: west}, south_a=samples[cycle],
+                                south_p=sums[cycle])
+        seen.append(segment.step(inputs).east_p[0])
+    return seen
+
+
+@pytest.mark.parametrize("areg, other", [(3, 0), (2, 0), (1, 0), (1, 1),
+                                         (0, 0), (0, 1)])
+def test_fir_across_boundary_neither_skips_nor_repeats(areg, other):
+    # A stall of the chain below and of slice 0 by the enable that AREG
+    # selects holds P for one cycle. At AREG 2 and 3 the other enable feeds
+    # A2, so it stalls too.
+    flowing = stalled_tap(areg, other, None)
+    stalled = stalled_tap(areg, other, 10)
+    assert stalled == flowing[:11] + flowing[10:]
+
+
+def test_a_bank_choice_changes_with_the_attribute():
+    # The bank takes its enable from AREG as it stands before each edge, so
+    # it switches at the edge at which the write lands in slice 0
+    segment = tap_segment(2)
+    command = BusCommand(valid=1, op=OP_WRITE, hops=0, slice=0, word=0,
+                         strb=0x1, data=config_word(areg=1, a_input=1))
+    inputs = segment_inputs(segment, {0: SliceInputs(cea1=1)}, south_a=1)
+    segment.step(inputs, issue=command)
+    loads = []
+    for value in range(2, 6):
+        inputs = segment_inputs(segment, {0: SliceInputs(cea1=1)},
+                                south_a=value)
+        areg = segment.attributes_of(0).areg
+        segment.step(inputs)
+        loads.append((areg, segment.bnd_a))
+    assert loads == [(2, 2), (2, 3), (1, 3), (1, 3)]
+
+
+@pytest.mark.parametrize("strobes, areg", [(0xE, 2), (0x1, 0), (0xF, 0)])
+def test_a_bank_choice_follows_only_strobed_writes(strobes, areg):
+    segment = tap_segment(2)
+    data = 0xFFFF_FF00 | config_word(areg=0, a_input=1)
+    assert segment.write(0x000, data, strb=strobes).resp == OKAY
+    for _ in range(4):
+        segment.step(segment_inputs(segment))
+    assert segment.attributes_of(0).areg == areg
+    segment.step(segment_inputs(segment, {0: SliceInputs(cea1=1)},
+                                south_a=3))
+    assert segment.bnd_a == (3 if areg >= 2 else 0)
+
+
+def test_a_bank_choice_unchanged_by_refused_writes():
+    segment = tap_segment(1)
+    word_zero = config_word(areg=2, a_input=1)
+    for address in (0x014, 0x018, 0x01C, 28 * 32, 30 * 32):
+        assert segment.write(address, word_zero).resp == SLVERR
+    segment.step(segment_inputs(segment, {0: SliceInputs(cea1=1)},
+                                south_a=3))
+    assert segment.bnd_a == 0
+
+
+def test_a_bank_follows_cea1_after_core_reset():
+    segment = tap_segment(0)
+    for _ in range(2):
+        segment.step(segment_inputs(segment, rst_n=0))
+    segment.wait_idle()
+    assert segment.attributes_of(0).areg == 2
+    segment.step(segment_inputs(segment, {0: SliceInputs(cea1=1)},
+                                south_a=3))
+    assert segment.bnd_a == 3
+
+
+# =============================================================================
 # Address map
 # =============================================================================
 
@@ -310,11 +431,12 @@
                                 rst_n=int(cycle not in (10, 11)))
         history.append(segment.step(inputs).east_p)
 
-    # rst_n low in cycles 10 and 11, so tile k is in reset in cycles 12 + k
-    # and 13 + k and is cleared at the edges that end them
+    # rst_n low in cycles 10 and 11 passes the strip's three reset stages,
+    # so tile k is in reset in cycles 14 + k and 15 + k and is cleared at
+    # the edges that end them
     for number in range(slices):
         tile = number // 2
-        last = 12 + tile
+        last = 14 + tile
         assert history[last][number] == last - 1
         assert history[last + 1][number] == 0
         assert history[last + 2][number] == 0
