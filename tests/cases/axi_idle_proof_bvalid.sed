# ---------------------------------------------------------------------------
# axi_idle_proof_bvalid.sed : idle term of the write response stuck at 0
# ---------------------------------------------------------------------------
# expect: ^FAIL: the mutant and the original strip differ at an output
/assign idle /s/ !bvalid_q / !1'b0 /
