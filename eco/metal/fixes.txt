# ---------------------------------------------------------------------
# fixes.txt    Metal fix of findings D4 and D5 on run E14
# ---------------------------------------------------------------------

# Each net that the fix reads or drives again is named as run E14 has
# it, with the RTL function that it must carry there, so that a fix that
# no longer fits its layout stops at the check. Patterns with the dummy's
# fields held are added to the random ones, because next header 59 and
# reason 14 are rare among random values.

scope u_completion
batch check_next=59 check_icv_ok=1 check_error=0 check_outbound=0
batch check_next=59 check_icv_ok=1 check_error=0 check_outbound=0 check_pad_valid=0
batch reason=14
batch reason=14 state=12
batch reason=0 state=12

# =====================================================================
# D4: the dummy test ahead of the padding test
# =====================================================================

# The padding condition is taken away from a dummy at the two gates that
# rank it ahead of the dummy test, so that the checks after it, which
# already give a dummy reason 14 and its commit, see the dummy. The
# condition's third load, on the critical path into the threads' reason
# bits, is release 1.2's dummy test, which needs good padding and keeps
# the condition as it is. Release 1.2's decode of next header 59 stands
# 850 um east of the padding gates, and its NAND3 took 1.9 ns to drive
# the wire there, so two inverters beside it drive the wire instead.
fix D4
check _01130_  (!check_pad_valid | (check_pay_base < (check_pad_len + 2)))
check eco_n5   (check_next != 59)

gate  d4_dummy    sg13g2_inv_1   A=eco_n5 near=eco_c12
gate  d4_other    sg13g2_inv_4   A=d4_dummy near=eco_c12
gate  d4_padding  sg13g2_and2_1  A=_01130_ B=d4_other
move  _21978_/B_N d4_padding
move  _32046_/A_N d4_padding

# =====================================================================
# D5: a committed dummy is counted like a forwarded packet
# =====================================================================

# The two drivers of the completion stage's forward condition (reason 0)
# are driven again with the counted condition (reason 0 or 14), each by a
# NAND2 and an INV_4 beside it, because the drivers' loads reach 250 um
# west into release 1.2's cells and lie on the path into the next state,
# where an AND2 of the mix lost 0.5 ns. Three
# of their loads keep the forward condition: the descriptor's drop code,
# the payload length cleared at DECIDE and, new, the payload offset set at
# LENGTH_PAD. The DECIDE gate feeds both the length and the next state,
# so it is split: a copy on spares takes the counted condition to the
# next state. The copy reads the state bits from the nets that drive the
# fewest loads, since the register of bit 1 and the inverter of bit 2
# already drive 8, the library's fanout limit.
fix D5
check _00844_  (reason != 0)
check _00846_  (reason != 0)
check _00360_  !state[1]
check _10137_  ((state == 5) & !outbound)

gate  d5_high     sg13g2_nand3_1  A=u_completion.reason[1] B=u_completion.reason[2] C=u_completion.reason[3] near=_21693_
gate  d5_other    sg13g2_or2_1    A=d5_high B=u_completion.reason[0] near=_21693_
gate  d5_count0   sg13g2_nand2_1  A=_00844_ B=d5_other near=_21691_
gate  d5_idle0    sg13g2_inv_4    A=d5_count0 near=_21691_
gate  d5_count1   sg13g2_nand2_1  A=_00846_ B=d5_other near=_21693_
gate  d5_idle1    sg13g2_inv_4    A=d5_count1 near=_21693_
gate  d5_forward  sg13g2_inv_1    A=_00844_
redrive _00844_ d5_idle0 d5_count0 d5_forward
redrive _00846_ d5_idle1 d5_count1

move  _30576_/A2  d5_forward
move  _31272_/C   _00846_

gate  d5_state    sg13g2_nor2_1   A=u_completion.state[2] B=_00360_
gate  d5_decide   sg13g2_nand2_1  A=d5_state B=d5_idle1
gate  d5_next     sg13g2_or2_1    A=d5_decide B=u_completion.state[0]
move  _39062_/C   d5_decide
move  _39076_/B1  d5_next

gate  d5_offset   sg13g2_and2_1   A=_10137_ B=d5_forward
redrive _10137_ d5_offset
