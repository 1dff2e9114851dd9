# ---------------------------------------------------------------------
# metal_fix_fanout.sed    The D5 copy gate on nets already at fanout 8
# ---------------------------------------------------------------------
s/^gate  d5_state .*$//
s/^gate  d5_decide   sg13g2_nand2_1  A=d5_state B=d5_idle1$/gate  d5_decide   sg13g2_nand3_1  A=_00848_ B=u_completion.state[1] C=d5_idle1/
