rtl/gf_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/macro_clock_gate.sv
rtl/in_fifo.sv
rtl/psync_lane.sv
rtl/frame_sync.sv
rtl/descrambler.sv
rtl/syndrome.sv
rtl/kes_pe.sv
rtl/kes.sv
rtl/chien_forney.sv
rtl/dl_ram.sv
rtl/delay_line.sv
rtl/out_stage.sv
rtl/reg_ring.sv
rtl/dsfec.sv
