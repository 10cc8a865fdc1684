# Clock-domain crossings, the same in every mode
#
# The three clocks are asynchronous, so no crossing has a meaningful hold
# check, and setup is replaced by a bound of one core period on the wire and
# logic alone (clock latency left out). Each crossing is named on its own so
# that a new path between the domains shows up as a failing inter-clock path
# instead of being covered silently.

set crossing_limit 989.23

# Raw reset pins into their reset synchronizers

# rst_word_n is asserted without regard to any clock.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_ports rst_word_n] -to [get_pins {u_word_reset.stage1*/D}]
set_false_path -hold -from [get_ports rst_word_n] -to [get_pins {u_word_reset.stage1*/D}]

# rst_core_n is asserted without regard to any clock.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_ports rst_core_n] -to [get_pins {u_core_reset.stage1*/D}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_core_reset.stage1*/D}]

# rst_ring_n is asserted without regard to any clock.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_ports rst_ring_n] -to [get_pins {u_ring_reset.stage1*/D}]
set_false_path -hold -from [get_ports rst_ring_n] -to [get_pins {u_ring_reset.stage1*/D}]

# In-reset flags between domains

# Core reset flag into the word domain's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_core] -to [get_pins {u_core_rst_w.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_core_rst_w.stage1*/D}]

# Word reset flag into the core domain's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_word] -to [get_pins {u_word_rst_c.stage1*/D}]
set_false_path -hold -from [get_clocks clk_word] -to [get_pins {u_word_rst_c.stage1*/D}]

# Ring reset flag into the core domain's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_ring] -to [get_pins {u_ring_rst_c.stage1*/D}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins {u_ring_rst_c.stage1*/D}]

# Core reset flag into the ring domain's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_core] -to [get_pins {u_core_rst_r.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_core_rst_r.stage1*/D}]

# Input FIFO

# Gray write pointer into the core's pointer synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_word] -to [get_pins {u_in_fifo.u_wr_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_word] -to [get_pins {u_in_fifo.u_wr_sync.stage1*/D}]

# Gray read pointer into the word side's pointer synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_core] -to [get_pins {u_in_fifo.u_rd_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_in_fifo.u_rd_sync.stage1*/D}]

# Core's hold after a reset into the word side's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_core] -to [get_pins {u_in_fifo.u_hold_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_in_fifo.u_hold_sync.stage1*/D}]

# Write side's acknowledge of the core's reset into the core's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_word] -to [get_pins {u_in_fifo.u_ack_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_word] -to [get_pins {u_in_fifo.u_ack_sync.stage1*/D}]

# Entries are read by the core only below the synchronized write pointer,
# so they have been still for two core edges when they are read.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_cells {u_in_fifo.u_entry*.data*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_in_fifo.u_entry*.data*}] -to [get_clocks clk_core]

# Register ring

# Threshold update toggle into the core's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_ring] -to [get_pins {u_reg_ring.u_threshold_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins {u_reg_ring.u_threshold_sync.stage1*/D}]

# Held thresholds are still while the core takes them behind the toggle.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_cells {u_reg_ring.held_thresholds*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_reg_ring.held_thresholds*}] -to [get_clocks clk_core]

# Counter copy request toggle into the ring's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_core] -to [get_pins {u_reg_ring.u_count_request_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_reg_ring.u_count_request_sync.stage1*/D}]

# Held counters are still until the ring acknowledges the copy.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_cells {u_reg_ring.count_hold*}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells {u_reg_ring.count_hold*}] -to [get_clocks clk_ring]

# Ring's end of its after-reset marking into the core's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_ring] -to [get_pins {u_reg_ring.u_ring_marking_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins {u_reg_ring.u_ring_marking_sync.stage1*/D}]

# Counter copy acknowledge toggle into the core's synchronizer
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk_ring] -to [get_pins {u_reg_ring.u_count_ack_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins {u_reg_ring.u_count_ack_sync.stage1*/D}]
