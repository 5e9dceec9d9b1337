# -----------------------------------------------------------------------------
# floorplan_routing_layers.tcl : lets signals route up to TopMetal1
# -----------------------------------------------------------------------------

set block(signal_layers) Metal2-TopMetal1
