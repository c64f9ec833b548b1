# Release 4.1: nets of release 4.0 routed again, each with keep-out boxes on the layer where its old
# wire broke a rule of the kit's deck that the technology LEF does not give the router.
#
# window 6,3, M4.S.3 and M4.S.4 (M4 tips on adjacent tracks at least 40 nm apart, the deck growing
# M4 by 48 nm across the tracks): the router's minimum-area patch of net3480's M4 pad at its
# V3/V4 stack, 63.493 to 63.577 x 34.752 to 34.776 um, ends 23 nm west of the M4 pad of a rail
# stack's VIA45_1_2_114_114 of the power grid, 63.600 to 63.760 x 34.818 to 34.842 um. The box
# covers 20 nm west of the grid pad, reaching 72 nm beyond it across the tracks, so that with the
# router's 24 nm spacing a tip on the tracks beside the pad ends at least 44 nm from it.
#
# net      layer  box (um)
net3480    M4     63.580 34.746 63.596 34.914
