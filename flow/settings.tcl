# Timing, parasitics and cell choice, read by every stage after the design

read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
