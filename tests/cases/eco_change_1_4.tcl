# Release 1.4's gate change, in the format of flow/eco_change.tcl, as it
# was applied to release 1.3 on its spare cells (sfc_mismatches counts runs
# of differing checked frames). Release 1.5 carries it in the RTL; this copy
# is a test input of the change format and the spare mapper, with a
# register line. The new register u_frame_sync.sfc_run holds whether the
# last checked frame since the last lock differed, and the mismatch pulse is
# gated by it.
#
# Release 1.3's next state of sfc_mismatch is the net on its D pin, which
# already carries the core reset, PRESYNC or SYNC, no leave, and a checked
# structure that differs. The registers hold only QN, so the signals below
# are the inverses of sfc_done, sfc_ok and state[1], and the in-reset flag.

signal core_in_reset {u_core_reset.stage2$_DFF_P_} QN same
signal not_synced {u_frame_sync.state[1]$_DFFE_PP_} QN same
signal sfc_not_done {u_frame_sync.sfc_done$_DFF_P_} QN same
signal sfc_not_ok {u_frame_sync.sfc_ok$_DFFE_PP_} QN same

net eco_sfc_run_d
net eco_sfc_done_ok
net eco_sfc_run_held
net eco_sfc_in_sync
net eco_sfc_mismatch_n
register u_frame_sync.sfc_run core D net:eco_sfc_run_d
split {u_frame_sync.sfc_mismatch$_DFF_P_} eco_sfc_mismatch_d

# sfc_run: cleared in reset and outside PRESYNC and SYNC, takes the old
# mismatch pulse at each checked structure, held otherwise
gate eco_sfc_checked NOR2x1_ASAP7_75t_R A signal:sfc_not_done B signal:sfc_not_ok Y net:eco_sfc_done_ok
gate eco_sfc_run_hold NOR2x1_ASAP7_75t_R A qn:u_frame_sync.sfc_run B net:eco_sfc_done_ok Y net:eco_sfc_run_held
gate eco_sfc_run_enable NOR2x1_ASAP7_75t_R A signal:core_in_reset B signal:not_synced Y net:eco_sfc_in_sync
gate eco_sfc_run_next OA21x2_ASAP7_75t_R A1 {old:u_frame_sync.sfc_mismatch$_DFF_P_} A2 net:eco_sfc_run_held B net:eco_sfc_in_sync Y net:eco_sfc_run_d

# sfc_mismatch: the old pulse unless a run is under way
gate eco_sfc_mismatch_nand NAND2x1_ASAP7_75t_R A {old:u_frame_sync.sfc_mismatch$_DFF_P_} B qn:u_frame_sync.sfc_run Y net:eco_sfc_mismatch_n
gate eco_sfc_mismatch_inv INVx1_ASAP7_75t_R A net:eco_sfc_mismatch_n Y net:eco_sfc_mismatch_d
