# ---------------------------------------------------------------------------
# axi_idle_proof_limit_24.sed : slave's slice limit fixed at 24
# ---------------------------------------------------------------------------
# expect: ^FAIL: the mutant and the original strip differ at an output
# The mutant answers an access to slices 24 to 27 with SLVERR, which changes
# an output only at 28 slices, so the case is run at 28 slices only.
/assign slice_hit /s/ < SLICES)/ < 24)/
