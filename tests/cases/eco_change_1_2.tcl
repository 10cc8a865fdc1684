# Release 1.2's gate change, in the format of flow/eco_change.tcl, as it
# was applied to release 1.1 (erase_threshold resets to 1; sync_losses and
# sfc_mismatches stop at 255). Release 1.3 carries it in the RTL; this copy
# is the input of the trial mapping onto the spare cells.
#
# The synchronizers' last stages have only QN, which carries the in-reset
# flag of the ring domain and of the core domain, and the inverse of the
# ring's flag in the core domain (u_ring_rst_c).

signal ring_in_reset {u_ring_reset.stage2$_DFF_P_} QN same
signal ring_in_reset_core {u_ring_rst_c.stage2$_DFF_P_} QN inverted
signal core_running {u_core_reset.stage2$_DFF_P_} QN inverted

# erase_threshold resets to 1 (bit 0 of the threshold fields). The existing
# logic still loads 0 in reset, so OR-ing the domain's in-reset flag into
# the D pin loads 1 there and changes nothing else.

split {u_reg_ring.segment[0]$_DFFE_PP_} eco_segment_0_d
gate eco_segment_0_default OR2x2_ASAP7_75t_R A {old:u_reg_ring.segment[0]$_DFFE_PP_} B signal:ring_in_reset Y net:eco_segment_0_d

split {u_reg_ring.held_thresholds[0]$_DFFE_PP_} eco_held_thresholds_0_d
gate eco_held_thresholds_0_default OR2x2_ASAP7_75t_R A {old:u_reg_ring.held_thresholds[0]$_DFFE_PP_} B signal:ring_in_reset Y net:eco_held_thresholds_0_d

split {u_reg_ring.active_thresholds[0]$_DFFE_PP_} eco_active_thresholds_0_d
gate eco_active_thresholds_0_default OR2x2_ASAP7_75t_R A {old:u_reg_ring.active_thresholds[0]$_DFFE_PP_} B signal:ring_in_reset_core Y net:eco_active_thresholds_0_d

# sync_losses and sfc_mismatches stop at 255. A register's QN is the inverse
# of its bit, so the count is 255 when all eight QN are 0; the counter's
# full flag then forces every D pin to 1 unless the core is in reset.

net eco_sync_losses_low
net eco_sync_losses_high
net eco_sync_losses_full
gate eco_sync_losses_low_or OR4x1_ASAP7_75t_R A {qn:u_reg_ring.sync_losses[0]$_DFFE_PP_} B {qn:u_reg_ring.sync_losses[1]$_DFFE_PP_} C {qn:u_reg_ring.sync_losses[2]$_DFFE_PP_} D {qn:u_reg_ring.sync_losses[3]$_DFFE_PP_} Y net:eco_sync_losses_low
gate eco_sync_losses_high_or OR4x1_ASAP7_75t_R A {qn:u_reg_ring.sync_losses[4]$_DFFE_PP_} B {qn:u_reg_ring.sync_losses[5]$_DFFE_PP_} C {qn:u_reg_ring.sync_losses[6]$_DFFE_PP_} D {qn:u_reg_ring.sync_losses[7]$_DFFE_PP_} Y net:eco_sync_losses_high
gate eco_sync_losses_full_nor NOR2x1_ASAP7_75t_R A net:eco_sync_losses_low B net:eco_sync_losses_high Y net:eco_sync_losses_full
split {u_reg_ring.sync_losses[0]$_DFFE_PP_} eco_sync_losses_0_d
gate eco_sync_losses_0_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[0]$_DFFE_PP_} Y net:eco_sync_losses_0_d
split {u_reg_ring.sync_losses[1]$_DFFE_PP_} eco_sync_losses_1_d
gate eco_sync_losses_1_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[1]$_DFFE_PP_} Y net:eco_sync_losses_1_d
split {u_reg_ring.sync_losses[2]$_DFFE_PP_} eco_sync_losses_2_d
gate eco_sync_losses_2_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[2]$_DFFE_PP_} Y net:eco_sync_losses_2_d
split {u_reg_ring.sync_losses[3]$_DFFE_PP_} eco_sync_losses_3_d
gate eco_sync_losses_3_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[3]$_DFFE_PP_} Y net:eco_sync_losses_3_d
split {u_reg_ring.sync_losses[4]$_DFFE_PP_} eco_sync_losses_4_d
gate eco_sync_losses_4_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[4]$_DFFE_PP_} Y net:eco_sync_losses_4_d
split {u_reg_ring.sync_losses[5]$_DFFE_PP_} eco_sync_losses_5_d
gate eco_sync_losses_5_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[5]$_DFFE_PP_} Y net:eco_sync_losses_5_d
split {u_reg_ring.sync_losses[6]$_DFFE_PP_} eco_sync_losses_6_d
gate eco_sync_losses_6_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[6]$_DFFE_PP_} Y net:eco_sync_losses_6_d
split {u_reg_ring.sync_losses[7]$_DFFE_PP_} eco_sync_losses_7_d
gate eco_sync_losses_7_stop AO21x1_ASAP7_75t_R A1 net:eco_sync_losses_full A2 signal:core_running B {old:u_reg_ring.sync_losses[7]$_DFFE_PP_} Y net:eco_sync_losses_7_d

net eco_sfc_mismatches_low
net eco_sfc_mismatches_high
net eco_sfc_mismatches_full
gate eco_sfc_mismatches_low_or OR4x1_ASAP7_75t_R A {qn:u_reg_ring.sfc_mismatches[0]$_DFFE_PP_} B {qn:u_reg_ring.sfc_mismatches[1]$_DFFE_PP_} C {qn:u_reg_ring.sfc_mismatches[2]$_DFFE_PP_} D {qn:u_reg_ring.sfc_mismatches[3]$_DFFE_PP_} Y net:eco_sfc_mismatches_low
gate eco_sfc_mismatches_high_or OR4x1_ASAP7_75t_R A {qn:u_reg_ring.sfc_mismatches[4]$_DFFE_PP_} B {qn:u_reg_ring.sfc_mismatches[5]$_DFFE_PP_} C {qn:u_reg_ring.sfc_mismatches[6]$_DFFE_PP_} D {qn:u_reg_ring.sfc_mismatches[7]$_DFFE_PP_} Y net:eco_sfc_mismatches_high
gate eco_sfc_mismatches_full_nor NOR2x1_ASAP7_75t_R A net:eco_sfc_mismatches_low B net:eco_sfc_mismatches_high Y net:eco_sfc_mismatches_full
split {u_reg_ring.sfc_mismatches[0]$_DFFE_PP_} eco_sfc_mismatches_0_d
gate eco_sfc_mismatches_0_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[0]$_DFFE_PP_} Y net:eco_sfc_mismatches_0_d
split {u_reg_ring.sfc_mismatches[1]$_DFFE_PP_} eco_sfc_mismatches_1_d
gate eco_sfc_mismatches_1_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[1]$_DFFE_PP_} Y net:eco_sfc_mismatches_1_d
split {u_reg_ring.sfc_mismatches[2]$_DFFE_PP_} eco_sfc_mismatches_2_d
gate eco_sfc_mismatches_2_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[2]$_DFFE_PP_} Y net:eco_sfc_mismatches_2_d
split {u_reg_ring.sfc_mismatches[3]$_DFFE_PP_} eco_sfc_mismatches_3_d
gate eco_sfc_mismatches_3_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[3]$_DFFE_PP_} Y net:eco_sfc_mismatches_3_d
split {u_reg_ring.sfc_mismatches[4]$_DFFE_PP_} eco_sfc_mismatches_4_d
gate eco_sfc_mismatches_4_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[4]$_DFFE_PP_} Y net:eco_sfc_mismatches_4_d
split {u_reg_ring.sfc_mismatches[5]$_DFFE_PP_} eco_sfc_mismatches_5_d
gate eco_sfc_mismatches_5_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[5]$_DFFE_PP_} Y net:eco_sfc_mismatches_5_d
split {u_reg_ring.sfc_mismatches[6]$_DFFE_PP_} eco_sfc_mismatches_6_d
gate eco_sfc_mismatches_6_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[6]$_DFFE_PP_} Y net:eco_sfc_mismatches_6_d
split {u_reg_ring.sfc_mismatches[7]$_DFFE_PP_} eco_sfc_mismatches_7_d
gate eco_sfc_mismatches_7_stop AO21x1_ASAP7_75t_R A1 net:eco_sfc_mismatches_full A2 signal:core_running B {old:u_reg_ring.sfc_mismatches[7]$_DFFE_PP_} Y net:eco_sfc_mismatches_7_d
