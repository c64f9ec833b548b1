# Release 4.1: nets of release 4.0 routed again, each with keep-out boxes on the layer where its old
# wire broke a rule of the kit's deck that the technology LEF does not give the router.
#
# window 6,3, M4.S.3 and M4.S.4 (M4 tips on adjacent tracks at least 40 nm apart, the deck growing
# M4 by 48 nm across the tracks): the router's minimum-area patch of net3480's M4 pad at its
# V3/V4 stack, 63.493 to 63.577 x 34.752 to 34.776 um, ends 23 nm west of the M4 pad of a rail
# stack's VIA45_1_2_114_114 of the power grid, 63.600 to 63.760 x 34.818 to 34.842 um. Each box
# covers 20 to 4 nm west of the grid pad, reaching 72 nm beyond it across the tracks, so that with
# the router's 24 nm spacing a tip on the tracks beside the pad ends at least 44 nm from it, while
# a neighbour's line end 40 nm east of the box keeps the LEF's end-of-line spacing.
#
# window 4,5, M4.S.3: the same pattern, _04017_'s patch at its V4 stack, 49.573 to 49.657 x 57.024 to
# 57.048 um, ends 23 nm west of a rail stack's M4 pad, 49.680 to 49.840 x 56.958 to 56.982 um. Sign-off
# draws this window and counts M4.S.3 as a stock rule there, and the stand-in's run over all windows
# found it.
#
# net      layer  box (um)
net3480    M4     63.580 34.746 63.596 34.914
_04017_    M4     49.660 56.886 49.676 57.054
