# Aalst-ENC clock-domain crossings, by clock pair

# The functional mode states the crossings by clock pair. With scan_en and test_mode held at 0, these
# lines time the same paths between the two clocks as the register lists of crossings_registers.sdc,
# which the check check-crossing-forms shows on each routed database; the shift mode and the flow keep the
# register lists, since there scan_en is timed from both clocks, and so does synthesis (see the
# functional mode file).

# Bound fabric-to-core paths to one core period: they end in the bridge's request and reset-state synchronizers or in words held stable while the request is up.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Skip hold from fabric to core because the clocks are asynchronous and every receiver waits for a synchronizer.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Bound core-to-fabric paths to one core period: they end in the acknowledge, interrupt and reset-state synchronizers or in read data held while the acknowledge is up.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Skip hold from core to fabric because the clocks are asynchronous and every receiver waits for a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
