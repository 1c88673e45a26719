# ---------------------------------------------------------------------------
# bad_top_config.mk  Top settings with a short halo and no met5
# ---------------------------------------------------------------------------

include flow/trig_top/config.mk

export MAX_ROUTING_LAYER = met4
export TOP_MACRO_HALO    = 20
