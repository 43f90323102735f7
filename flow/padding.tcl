# TIE CELL SPACING
# A tie cell that abuts some cells breaks npc.2, so each keeps a free site on both sides
# through every legalization.
set_placement_padding -masters $::env(TIE_PATTERN) -left 1 -right 1
