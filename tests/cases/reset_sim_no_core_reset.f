// Core reset pin never asserted, so the core registers keep their unknown start values
+core_reset_cycles=0
