# ---------------------------------------------------------------------------
# route.tcl  Routing layers of trig_top before global routing
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/tie_padding.tcl

# Track reserves by layer
# met1 and met2 lose most to cell pins. met4 and met5 carry the supply
# straps, which the router already counts as blockages, so they keep the
# least. Set here, not in the floorplan, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
