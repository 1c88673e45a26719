# ---------------------------------------------------------------------------
# supply_connect.tcl  Supply pins of cells added since the grid
# ---------------------------------------------------------------------------

# Buffers, ties and scan cells added after the floorplan have no supply nets
# until the stored global connections are applied again.
global_connect
