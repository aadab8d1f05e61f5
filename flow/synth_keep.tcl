# ==============================================================================
# synth_keep.tcl : keeps every pad cell through synthesis
# ==============================================================================

# Supply pads and pads whose output is unused have no load, so opt_clean
# would drop them.
setattr -set keep 1 t:sg13g2_IOPad*
