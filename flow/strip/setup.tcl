# -----------------------------------------------------------------------------
# setup.tcl : strip top session setup
# -----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/setup.tcl
