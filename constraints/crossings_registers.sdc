# Aalst-ENC clock-domain crossings, by register lists

# The shift mode and the flow state the crossings between the registers of the two clocks. There scan_en
# is an input of both clocks, and these lists keep its checks from each clock's arrival at the other
# clock's registers (27,764 core and 1,263 fabric scan enables, whose hold from the fabric clock binds),
# which exceptions by clock pair would bound by one period and free of hold.

set fabric_registers [all_registers -clock fab_clk]
set core_registers [all_registers -clock core_clk]

# Bound fabric-to-core paths to one core period: they end in the bridge's request and reset-state synchronizers or in words held stable while the request is up.
set_max_delay 1000 -ignore_clock_latency -from $fabric_registers -to $core_registers
# Skip hold from fabric to core because the clocks are asynchronous and every receiver waits for a synchronizer.
set_false_path -hold -from $fabric_registers -to $core_registers

# Bound core-to-fabric paths to one core period: they end in the acknowledge, interrupt and reset-state synchronizers or in read data held while the acknowledge is up.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $fabric_registers
# Skip hold from core to fabric because the clocks are asynchronous and every receiver waits for a synchronizer.
set_false_path -hold -from $core_registers -to $fabric_registers
