# =============================================================================
# power_breakdown_no_flavour.sed
# Instance table with a fill cell's master stripped of its Vt
# =============================================================================
# target: instances
# expect: names no threshold voltage
0,/^FILLER_[0-9_]*	[A-Za-z0-9]*_ASAP7_75t_[A-Z]*	/ s/^\(FILLER_[0-9_]*	[A-Za-z0-9]*_ASAP7_75t\)_[A-Z]*	/\1	/
