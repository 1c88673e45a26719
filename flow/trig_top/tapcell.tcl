# ---------------------------------------------------------------------------
# tapcell.tcl  Row cuts and well taps of trig_top
# ---------------------------------------------------------------------------

# Rows are cut by each macro's own halo: the SRAM keep-outs and the
# partition channels. No extra halo, so the port buffer strip west of the
# column keeps its rows.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 0 -halo_width_y 0
