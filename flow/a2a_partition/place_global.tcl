# First global placement, which the scan stitching orders the chains by

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/load.tcl
open_step 2_5_scan

# The scan enable net gets its own tree after stitching, so the placer's
# repair must leave it alone.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $place_density

save_step 3_1_global
