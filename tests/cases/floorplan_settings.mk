# =============================================================================
# floorplan_settings.mk
# Flow settings for the floorplan check's small test layouts
# =============================================================================

# The test layouts are smaller than the block, so their frozen outline is
# their own. The other settings are the flow's.
export DIE_AREA  = 0 0 150.12 95.58
export CORE_AREA = 2.052 2.16 148.068 93.42
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
