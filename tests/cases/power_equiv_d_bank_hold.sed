# ---------------------------------------------------------------------------
# power_equiv_d_bank_hold.sed : D bank clocked only while the pins use D
# ---------------------------------------------------------------------------
# expect: ^FAIL: dsp_tile differs from release 1.1.1
/\.enable *(ced | clear_d),/s/ced | clear_d/ced \& inmode != 2'b00 | clear_d/
