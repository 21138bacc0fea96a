# The views are written with both port clocks and scan_clk live and no case analysis on the
# clock mux or the test muxes, so that the top sees every clock arc to qw_clk and the mux
# gates' setup and hold checks are timed for both sides.
set ::lrx_port_views 1
source [file join [file dirname [info script]] lrx_port.sdc]
