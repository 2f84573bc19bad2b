# Synthesis of the top alone: a bound on the paths from the partitions' flags, read after
# constraints/bank_group.sdc (times in ps). Neither the layout flow nor sign-off reads it.
#
# The flags of the check stage reach the scheduler late, after the wire from the partitions,
# which synthesis does not see, and they pick the next command among candidates formed from
# registers. Without this bound synthesis builds the flag logic for area: in a trial synthesis of
# this RTL the flags of the pairs reached the command registers after about 750 ps of logic, and
# the layouts made from it missed setup by 44 and 79 ps on those registers. With 400 ps the same
# paths took about 440 ps at synthesis.
set_max_delay 400 -through [get_pins {u_pair*/direct_flag* u_pair*/bank_flags* u_parity/parity_flags* u_parity/readback_*}]
