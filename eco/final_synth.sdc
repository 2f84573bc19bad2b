# Final revision: a constraint for synthesis of the top alone, read after constraints/bank_group.sdc
# (times in ps). Neither the layout flow nor sign-off reads it.
#
# The far pairs (u_pair1, u_pair3) sit east of the parity partition, and their flags cross about
# 300 um to the column: in sign-off run S28 (layout R7) the flag of u_pair1 reached the first gate
# 385 ps after the pair's pin. Synthesis sees neither that wire nor the pair's clock latency (it
# reads 6 to 8 ps from the pair's clock pin to the flag), so it treated the flag's logic as
# uncritical: in R3 and R7 430 ps of logic followed the flag to the front ends' skid gates, against
# 332 ps in the base revision, and the top missed setup by 68.7 ps on 492 endpoints (S28), 410 of
# them behind u_pair1/direct_flag[1]. Bounding the paths through those flags gives synthesis the
# time that is left once the wire is crossed: about 370 ps of logic to a register, less the
# uncertainty and setup time. The bound was chosen from trial syntheses of the final top at 370,
# 400, 440 and 600 ps; 440 gave the skid gate path 272 ps (430 ps without the bound) and the top's
# worst slack at synthesis -125 ps (-139 ps without).
#
# The scheduler's handling of flagged-row streams lengthened the logic behind every flag, and the
# bound now covers every pair and the parity partition at 400 ps, as the base revision's
# constraints/bank_group_synth.sdc does (with 440 ps on the far pairs alone the final layout missed
# setup by 44 ps on the command registers).
set_max_delay 400 -through [get_pins {u_pair*/direct_flag* u_pair*/bank_flags* u_parity/parity_flags* u_parity/readback_*}]
