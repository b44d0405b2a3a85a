# ----------------------------------------------------------------------------
# flow.tcl  Release 1.8 settings, read after release 1.7's
# ----------------------------------------------------------------------------

# ============================================================================
# Clock gate split
# ============================================================================

# Sign-off holds the clock slew at TT to 60 ps. A gate that drives its
# registers directly over a wide box can pass the tree builder's limit at SS
# and still miss that. In layout XL1 the worst such gate read 63.3 ps at TT
# in sign-off and 79.2 ps at SS on the flow's extraction, a ratio of 0.80,
# so 75 ps at SS stands for 60 ps at TT.
set gate_split_slew        75
