# ==============================================================================
# global_place_post.tcl : steps between global and detailed placement
# ==============================================================================

# Spare flops are made before stitching, so that they join the chains.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
