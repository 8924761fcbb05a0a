# =============================================================================
# power_breakdown_no_window.sed
# Sign-off report without the window's length
# =============================================================================
# target: report
# expect: gives no workload_ns
s/^  "workload_ns": /  "window_ns": /
