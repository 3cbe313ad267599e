# CLOCK STRUCTURE PINS
# Leaf pins of the clock multiplexers in fmt_clock_reset and fmt_deskew, as
# the flat netlist names them.
set wl_qclk_pin u_core.u_clock_reset.u_wl_qclk_mux.u_cell/X
set deskew_clock_select u_core.u_deskew.u_porta_mux.u_cell/S
