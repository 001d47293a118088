--- a/model/pqs_model.py	2026-12-25 09:00:43.465233717 +0000
+++ b/model/pqs_model.py	2026-12-25 09:02:38.961316969 +0000
@@ -15,6 +15,7 @@
 QUERY_PAYLOAD_BEATS = 4
 CODEBOOK_PAYLOAD_BEATS = 64
 CODEBOOK_ROWS = 256
+BROADCAST_BIT = 8
 
 MASK_64 = (1 << 64) - 1
 MASK_128 = (1 << 128) - 1
@@ -155,11 +156,15 @@
     return beats
 
 
-def codebook_packet(target, codebook_rows):
+def codebook_header(target, broadcast=False):
+    return KIND_CODEBOOK | ((target & 0xF) << 4) | ((1 if broadcast else 0) << BROADCAST_BIT)
+
+
+def codebook_packet(target, codebook_rows, broadcast=False):
     """Return the header and 64 row beats of a codebook packet."""
     if len(codebook_rows) != CODEBOOK_ROWS:
         raise ValueError("a codebook has 256 rows")
-    beats = [KIND_CODEBOOK | ((target & 0xF) << 4)]
+    beats = [codebook_header(target, broadcast)]
     for beat in range(CODEBOOK_PAYLOAD_BEATS):
         data = 0
         for i in range(4):
@@ -247,7 +252,7 @@
             elif kind == KIND_CODEBOOK:
                 self._kind = kind
                 self._remaining = CODEBOOK_PAYLOAD_BEATS
-                if ((beat >> 4) & 0xF) == self.inst_id:
+                if self._loads(beat):
                     self.standby = None
                     self.standby_complete = False
             else:
@@ -261,7 +266,7 @@
             return None
         if self._kind == KIND_QUERY:
             return self._query_done()
-        if ((self._header >> 4) & 0xF) == self.inst_id:
+        if self._loads(self._header):
             rows = []
             for data in self._payload:
                 rows.extend((data >> (64 * i)) & MASK_64 for i in range(4))
@@ -269,6 +274,10 @@
             self.standby_complete = True
         return None
 
+    def _loads(self, header):
+        """Return whether a codebook header is for this instance: its target, or a broadcast."""
+        return ((header >> 4) & 0xF) == self.inst_id or bool((header >> BROADCAST_BIT) & 1)
+
     def _query_done(self):
         header = self._header
         index = (header >> 4) & 0xF
--- a/model/test_model.py	2026-12-25 09:00:43.465300984 +0000
+++ b/model/test_model.py	2026-12-25 09:02:53.005513945 +0000
@@ -194,6 +194,57 @@
     assert decoder.decode(batch_beats(4))[0].codebook == books[4]
 
 
+def test_codebook_packet_broadcast():
+    rows = [0] * 256
+    assert model.codebook_packet(6, rows, broadcast=True)[0] == 0x2 | (6 << 4) | (1 << 8)
+    assert model.codebook_packet(6, rows)[0] == 0x2 | (6 << 4)
+
+
+def test_decoder_broadcast():
+    rng = random.Random(17)
+    books = [model.random_codebook(rng) for _ in range(6)]
+    decoders = [model.Decoder(inst_id) for inst_id in range(16)]
+
+    def next_books(beats):
+        return [decoder.decode(beats)[0].codebook for decoder in decoders]
+
+    # Load a broadcast in every instance, whatever its target
+    beats = model.codebook_packet(3, books[0], broadcast=True) + batch_beats(2)
+    assert next_books(beats) == [books[0]] * 16
+
+    # Load a targeted packet after a broadcast in its target alone
+    beats = model.codebook_packet(5, books[1]) + batch_beats(2)
+    assert next_books(beats) == [books[1] if inst_id == 5 else books[0] for inst_id in range(16)]
+
+    # Let a broadcast after a targeted packet win everywhere
+    beats = model.codebook_packet(9, books[2]) + model.codebook_packet(9, books[3], broadcast=True) + batch_beats(2)
+    assert next_books(beats) == [books[3]] * 16
+
+    # Serve the next batch with a broadcast between a batch's queries
+    beats = batch_beats(3)
+    mixed = beats[:5] + model.codebook_packet(0, books[4], broadcast=True) + beats[5:]
+    assert next_books(mixed) == [books[3]] * 16
+    assert next_books(batch_beats(1)) == [books[4]] * 16
+
+    # Ignore reserved bits 255:9 of a targeted header
+    header = model.codebook_header(12) | (((1 << 247) - 1) << 9)
+    beats = [header] + model.codebook_packet(12, books[5])[1:] + batch_beats(2)
+    assert next_books(beats) == [books[5] if inst_id == 12 else books[4] for inst_id in range(16)]
+
+
+def test_decoder_broadcast_reset():
+    rng = random.Random(18)
+    books = [model.random_codebook(rng) for _ in range(2)]
+    decoder = model.Decoder(7)
+
+    # Lose a broadcast cut by reset, then load a fresh one
+    decoder.decode(model.codebook_packet(2, books[0], broadcast=True)[:30])
+    decoder.reset()
+    assert decoder.decode(batch_beats(1))[0].codebook is None
+    beats = model.codebook_packet(2, books[1], broadcast=True) + batch_beats(1)
+    assert decoder.decode(beats)[0].codebook == books[1]
+
+
 def test_decoder_drops_other_kinds():
     decoder = model.Decoder(0)
     decoder.decode(model.codebook_packet(0, [0] * 256))
