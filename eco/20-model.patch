diff -ru a/model/mvi_model.py b/model/mvi_model.py
--- a/model/mvi_model.py	2026-12-24 04:43:14.346050913 +0000
+++ b/model/mvi_model.py	2026-12-24 04:43:14.502516487 +0000
@@ -63,6 +63,8 @@
     v_active: int = 2160
     vsync_start: int = 2164
     vsync_end: int = 2174
+    hsync_pol: int = 0                        # 1: active-low
+    vsync_pol: int = 0
 
     def with_region(self, region: int, first_col: int, phase: int = 0) -> "Config":
         columns = list(self.first_col)
@@ -107,6 +109,13 @@
 }
 FIRST_SHADOWED = 0x08
 
+# Sync polarities: bit 15 of HSYNC_START and VSYNC_START, 1 for active-low
+SYNC_POL = 15
+_POLARITY_FIELDS = {
+    "HSYNC_START": "hsync_pol",
+    "VSYNC_START": "vsync_pol",
+}
+
 # CTRL bits
 RUN = 1
 COMMIT = 2
@@ -134,6 +143,8 @@
     for name, field in _CONFIG_FIELDS.items():
         address, bits, _ = REGISTERS[name]
         values[address] = getattr(cfg, field) & ((1 << bits) - 1)
+    for name, field in _POLARITY_FIELDS.items():
+        values[REGISTERS[name][0]] |= (getattr(cfg, field) & 1) << SYNC_POL
     for region in range(REGIONS):
         address, bits, _ = REGISTERS[f"FIRST_COL{region}"]
         values[address] = cfg.first_col[region] & ((1 << bits) - 1)
@@ -147,6 +158,9 @@
     for name, field in _CONFIG_FIELDS.items():
         address, bits, reset = REGISTERS[name]
         fields[field] = values.get(address, reset) & ((1 << bits) - 1)
+    for name, field in _POLARITY_FIELDS.items():
+        address, _, reset = REGISTERS[name]
+        fields[field] = values.get(address, reset) >> SYNC_POL & 1
     columns = []
     phases = []
     for region in range(REGIONS):
@@ -158,9 +172,12 @@
 
 
 def register_read(address: int, value: int) -> int:
-    for reg_address, bits, _ in REGISTERS.values():
+    for name, (reg_address, bits, _) in REGISTERS.items():
         if reg_address == address:
-            return value & ((1 << bits) - 1)
+            mask = (1 << bits) - 1
+            if name in _POLARITY_FIELDS:
+                mask |= 1 << SYNC_POL
+            return value & mask
     return 0
 
 
@@ -579,8 +596,8 @@
         hold = 3 if v >= last_swap_line(cfg) else 1 << rdbuf
     return Timing(
         de=int(active and h >= cfg.h_total - cfg.h_active),
-        hsync=int(cfg.hsync_start <= h < cfg.hsync_end),
-        vsync=int(cfg.vsync_start <= v < cfg.vsync_end),
+        hsync=cfg.hsync_pol ^ int(cfg.hsync_start <= h < cfg.hsync_end),
+        vsync=cfg.vsync_pol ^ int(cfg.vsync_start <= v < cfg.vsync_end),
         line=int(active and h == 0),
         frame=int(v == 0 and h == 0),
         rdbuf=rdbuf,
@@ -588,9 +605,15 @@
     )
 
 
+# While RUN is 0 each sync is its polarity bit, its inactive level. IDLE is
+# the idle timing with the reset polarities (active-high).
 IDLE = Timing(de=0, hsync=0, vsync=0, line=0, frame=0, rdbuf=0, hold=0)
 
 
+def idle(cfg: Config) -> Timing:
+    return IDLE._replace(hsync=cfg.hsync_pol, vsync=cfg.vsync_pol)
+
+
 def buffer_release(cfg: Config, row: int) -> tuple[int, int]:
     # (line, cycle) from which the buffer of row `row` of a frame takes writes
     # again: the start of the next row, or the configuration load when the
@@ -715,6 +738,14 @@
     assert regions_of_pair(Config(), 127) == [0]
     assert shown_rows(540, 101) == [row if row != 101 else None for row in range(540)]
 
+    # sync polarity: bit 15 of HSYNC_START and VSYNC_START, bits 14 to 11 unlisted
+    assert register_read(0x22, 0xFFFFFFFF) == 0x87FF and register_read(0x26, 0xFFFFFFFF) == 0x8FFF
+    cfg = Config(hsync_pol=1, vsync_pol=1)
+    assert config_from_registers(register_values(cfg)) == cfg
+    assert register_values(Config())[0x22] == 4 and register_values(cfg)[0x26] == 0x8000 | 2164
+    assert timing(cfg, 0, 4).hsync == 0 and timing(cfg, 0, 26).hsync == 1 and timing(cfg, 2164, 0).vsync == 0
+    assert idle(cfg) == IDLE._replace(hsync=1, vsync=1) and idle(Config()) == IDLE
+
     # no miss at pitch 1.0 for full buffers, and a schedule that breaks down above it
     for views in (8, 9, 10, 63, 64):
         cfg = Config(views=views, width=2048 // views, scale=(2048 // views) * 64, first_col=(1, 0, 0, 0),
