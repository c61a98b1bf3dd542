+test=drain_idle
+test=drain_stall
+test=drain_collision
+test=drain_irq
+test=drain_reset
