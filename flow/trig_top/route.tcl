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

# No met1 signal wire within TOP_PARTITION_HALO_X of a partition's edge:
# there, wires to the port buffers came within 0.085 um of the partition's
# met1 obstruction (run T08). The strips are created once, since the repair
# after routing sources this file again.
set block [ord::get_db_block]
set met1 [[ord::get_db_tech] findLayer met1]
set strip [ord::microns_to_dbu $::env(TOP_PARTITION_HALO_X)]
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set created 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "quad_fit"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach edge [list [list [expr {$x0 - $strip}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $strip}] $y1] \
                     [list $x0 [expr {$y0 - $strip}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $strip}]]] {
    if {[lsearch -exact $existing [list met1 {*}$edge]] >= 0} continue
    odb::dbObstruction_create $block $met1 {*}$edge
    incr created
  }
}
utl::info FLW 761 "$created met1 strips at the partitions' edges"
