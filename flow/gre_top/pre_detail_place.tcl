# Before the placement stage's legalization: the dense patches opened.
# Cells in 5 um bins over 60% of the free area are padded on each side by half
# their width and legalized, then the bins still over 60% the same way; the
# padding then comes off, since the stage's improvement and mirroring that
# follow its legalization broke it on three cells and failed its check. On run clean1's placement
# this left no bin over 75% (20 before it, up to 99%), where its detailed
# routing had stalled at about 255 violations, all in one such patch
# (flow/gre_top/spread.tcl).
source flow/gre_top/spread.tcl
spread_dense_cells 0.6 1.0 1
detailed_placement
spread_dense_cells 0.6 1.0 1
detailed_placement
clear_spread_padding
