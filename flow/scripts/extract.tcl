# Extracted parasitics of one comal_odc database (STAGE names it) at every corner

source flow/scripts/common.tcl
source flow/scripts/corners.tcl

set stage $::env(STAGE)
load_corners $build/$stage.odb
write_corner_spefs $build/$stage
