--- a/design.json
+++ b/design.json
@@ -19,7 +19,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
+    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
     {"port": "fm_clk", "period_ns": 1.25, "target_ns": 1.25}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
@@ -51,7 +51,7 @@
   "model": "tb/vsu_model.sv",
   "macros": ["fakeram_256x64", "fakeram7_128x64"],
   "platform": "asap7",
-  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": null, "sdc": ["constraints/vsu1g/func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": ["HAP: Hybrid-Memory-Aware Partition in Shared Last-Level Cache"]}
 }
