# ============================================================
# top_layer_m6.mk
# Top settings that stop routing below the top's layers
# ============================================================

include flow/tce_top/config.mk

export MAX_ROUTING_LAYER = M6
