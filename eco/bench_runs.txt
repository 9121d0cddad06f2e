+test=relaxed_enable
+test=relaxed_attribute_only
+test=relaxed_nonposted
+test=relaxed_toggle
+test=relaxed_toggle +seed=2
+test=relaxed_toggle +seed=3
+test=relaxed_toggle +seed=6
+test=relaxed_toggle +seed=4
+test=relaxed_clear_after_report
+test=relaxed_resets
+test=relaxed_reload_head
