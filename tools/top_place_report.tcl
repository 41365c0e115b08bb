# Causes of the failing paths by register: logic, wire or skew.
report_failing_paths >> $::env(REPORTS_DIR)/3_place_timing.txt
