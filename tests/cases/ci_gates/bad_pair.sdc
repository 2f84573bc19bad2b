# A bad bank_pair SDC for the CI gates' self-test (make ci-gates-selftest): a clock, a
# constraint that matches nothing, and no port delays at all (unconstrained ends).
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports no_such_port]
