# =============================================================================
# final_layers.tcl
# Resistance of the M8 and M9 supply straps
# =============================================================================

# The platform gives M8 and M9 no resistance, and the supply analysis of the
# final report stops on a grid that reaches them. The values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
