# ---------------------------------------------------------------------------
# axi_idle_proof_limit_28.sed : slave's slice limit fixed at 28
# ---------------------------------------------------------------------------
# expect: ^FAIL: the mutant and the original strip differ at an output
# The mutant passes an access to slices 24 to 27 to the tiles in place of
# SLVERR, which changes an output only at 24 slices, so the case is run at
# 24 slices only.
/assign slice_hit /s/ < SLICES)/ < 28)/
