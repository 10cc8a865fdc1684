# Layout settings for dsfec, by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set sram_master fakeram_32x46

# Threshold flavours that layout may use, in order of preference. SLVT is
# held back and let in only if the placed slack needs it.
set flavours {RVT LVT}

# Cells that no step may use: DFFHQx4 has no scan twin, plain flops would
# escape the scan chains, and the fractional drives crowd the M1 pins. That
# also bars the HB delay cells, which hold repair after the tree may free.
set dont_use {DFFHQx4* DFFHQN* DFFASRHQN* DFFL* DHL* DLL* *xp*_ASAP7* *x1p*_ASAP7*}

# Floorplan
set target_utilization 0.52
set aspect_width_over_height 1.6
# Core frozen at the RTL freeze, from the scan netlist's measured area at
# the two settings above
set frozen_core_width 140.994
set frozen_core_height 88.020
# Die margin around the core. A multiple of both the row height (0.27) and
# the M4 pitch (0.048), so macros placed on that grid land pins on tracks.
set core_margin 2.16
set macro_grid 2.16

# SRAM bank: two columns of four at two thirds of the width. The channel
# makes the step between macro column and channel centre (9.12 um) the
# pitch of the power straps.
set bank_x_share 0.667
set bank_channel 12.16
set macro_halo 1.08

# Power grid
set rail_width 0.018
# M9 straps alternate VDD and VSS at this step, which is a sixth of the
# distance between the two macro columns.
set m9_step 3.04
set m9_width 2.0
# Cut columns of each rail stack, whatever the M9 strap's width
set rail_stack_columns 2
# M8 straps over the rows, on rails of their own net: VDD on every eighth
# rail, VSS three rails above it
set m8_width 0.36
set m8_first_row 0
set m8_rows_to_ground 3
set m8_rows_per_pair 8
# M5 straps over each macro. The sign-off deck wants 45 nm between V6 cuts,
# not the 34 nm of the technology LEF, and at that spacing a 0.12 um strap
# holds a single column of V6 in its stacks. The next width on M5's width
# table, 0.216 um, holds three. Offsets count from the macro's edge.
set sram_m5_width 0.216
set sram_m5_offset 0.75
set sram_m5_spacing 1.104
# M8 straps over each macro
set sram_m8_width 0.48
set sram_m8_pitch 2.8
set sram_m8_offset 0.5
# Cut pitch of the via stacks. A pitch given to a stack holds on each of its
# cut layers, so the rail stacks take the one that V8 needs (40 nm cuts,
# 57 nm apart) and the SRAM stacks the one that V6 and V7 need (32 nm cuts,
# 45 nm apart).
set rail_cut_pitch 0.098
set sram_cut_pitch 0.078
# Eight rows of cuts at most keep the M6 pads of the SRAM stacks within
# M6's widest wire of 0.64 um.
set sram_cut_rows 8
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Taps stand this far apart on alternate rows, so every well, which two rows
# share, has a tap within 12.5 um against the kit's 30 um rule.
set tap_distance 25

# Routing layers and the top-level reservation on M7
set signal_layers M2-M7
set clock_layers M4-M7
set m7_reserved_share [expr {1.0 / 3.0}]

# Pins
# Release 1.5 keeps release 1.3's abstract, so the floorplan places every
# pin from release 1.3's pin list and the centring after the first placement
# stays off. Centring would move clk_core and the ring pins with any change
# of the placement.
set pin_list pins_1_3.csv
set pin_centring 0
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
# With centring on, these clock pins move to the point of their edge nearest
# the centre of their sinks. clk_word stays at the north end of the west
# edge: moved to its sinks it entered about 20 ps earlier, but the skew of
# its tree, 3 to 5 ps either way, did not improve.
set clock_entry_points {clk_core south}

# Scan chains by clock, numbered as scan_in. Five clk_core chains and two
# clk_word chains keep each near 670 flops; the ring has 200 flops in all.
set core_chains {0 1 2 3 4}
set word_chains {5 6}
set ring_chains {7}

# scan_en tree: a root buffer, branch buffers of sixteen leaves each, and
# leaf buffers of at most twenty scan enable pins each
set scan_enable_buffers {BUFx16f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set scan_enable_branching 16
set scan_enable_leaf_pins 20

# With centring on, the ring pins go along the north edge over the ring's
# flops, this far apart
set ring_pins {clk_ring rst_ring_n ring_in ring_shift ring_capture ring_update ring_out}
set ring_pin_pitch 2.16

# Port buffers, one a port but the clocks, fixed at their pins
set port_buffer_cell BUFx2_ASAP7_75t_R
set unbuffered_ports {clk_core clk_word clk_ring}
set port_buffer_distance 5.0

# Spare cells
# A cluster of each kind, its tie cells driving its inputs. The flop is
# the scan stage's master, clocked by the domain round it.
set spare_kinds {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
set spare_high_kinds {nand2_0 nand2_1 oa21}
set spare_pitch 20.0
# The register ring and the output stage's status registers get clusters
# at a closer pitch, over the box round their registers and this margin.
# Each box leaves out the given share of its registers on each side: the
# status registers spread along the outputs, so only their middle is taken.
# Patterns, share, pitch in um:
set spare_dense_groups {
    {u_reg_ring.*} 0.05 6.0
    {u_out_stage.fs_status* u_out_stage.cw_fixed_count*} 0.35 12.0
}
set spare_dense_margin 4.0
set spare_domain_flops 16
set spare_reach 6.0

# Placement
set placement_density 0.60
set setup_margin 10.0

# Clock tree
# The SRAM clock pins come off the clock net before the tree is built and go
# onto the register tree after it, so that the macros are clocked with the
# registers around them instead of on a macro tree of their own.
# The kit estimates clock wires at 51 ohm/um, a figure for the lowest layers.
# The trunks route on M4 to M7, so M5's values are nearer the truth.
set clock_estimate_layer M5
# LVT buffers keep the insertion delay, and with it the share that the 5%
# derates turn into skew, low.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Each SRAM's own clock buffer. The pin's 25 fF is more than a leaf's load,
# so the strongest buffer keeps the pin near the registers' latency.
set sram_clock_buffer BUFx16f_ASAP7_75t_L
# Tree levels above the nearest leaf at which each SRAM's clock gate is hung
set sram_gate_levels_up 1
# Driver of the net the gates hang on. The tree may have sized it for a
# single load, and the eight gates with their wire across the bank then make
# it slow (the macros' clocks came 43 ps after their registers).
set sram_feed_buffer BUFx12f_ASAP7_75t_L

# Registers on port paths must stay within 30 ps of their clock's mean.
set clock_max_skew 30.0
# Slew aim at the slow corner. The limit of 60 ps holds at the typical one,
# where the same tree is about a quarter faster.
set clock_max_slew 40.0

# Hold margin of the repairs after the tree. Extraction took 2 to 7 ps off
# the hold slack of the global routes, and a block's hold reads up to 6 ps
# worse in flat timing with its neighbours.
set hold_margin 15.0

# Hold repair after routing
# Aim of the repair on the extracted wires. Only the nets of the cells that
# it adds or resizes are routed again, and on those extraction moved the
# repaired ends by -1.1 to +0.7 ps from the repair's own estimate, so 12 ps
# keeps every end above the 10 ps floor of the targets.
set routed_hold_margin 12.0

# Routing
# Share of each layer's tracks that global routing leaves to the detailed router
set routing_adjustment 0.25
# Setup aim of the repair and power recovery on the global routes, with the
# reserve load in. The floor is +10 ps with the load; the lumped load of the
# repair reads about 3 ps better than the exact one, and extraction moved
# the worst end by up to 10 ps from the global routes.
set reserve_setup_margin 45.0
# Share of the slack above that aim that power recovery may spend
set recover_power 100
# Fillers of every flavour in use, since a gap must take the implant of the
# cells beside it
set filler_cells {}
foreach flavour $flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
