# ============================================================
# top_layer_m7.mk
# Slice settings that route above the slice's layers
# ============================================================

include flow/tce_slice/config.mk

export MAX_ROUTING_LAYER = M7
