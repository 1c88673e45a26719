# ---------------------------------------------------------------------------
# cts_prepare.tcl  SRAM clock pins off the net before the tree
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/tie_padding.tcl

# The tree builder puts every macro on one macro tree and balances it by the
# macros' own insertion delays. The partitions belong there, tapped early by
# theirs. The SRAMs would be clocked well before the registers that capture
# their read data, so their clock pins leave the net here and are joined to
# the register tree after it is built (cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 740 "[$inst getName]/$name has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 741 "[llength $::sram_clock_pins] SRAM clock pins taken off their nets for the tree"
