# ==============================================================================
# finish.mk : fill cells and final-stage settings
# ==============================================================================

# Decap cells break Metal1 spacing (M1.b) next to some neighbours, so only
# plain fill cells are used. They go in after routing, since antenna repair
# after the router needs free sites for its diodes. The wide ones come
# first: their poly and active shapes (0.65 um2 of poly a site in fill_8,
# against 0.42 in fill_2) carry the GatPoly density, which the first GDS
# missed at 13.2% with fill_1 and fill_2 alone (runs/signoff-1).
export FILL_CELLS                   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal and active fill are drawn on the GDS with the seal ring.
export USE_FILL = 0
