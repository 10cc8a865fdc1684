include = "signoff/dsfec.limits.toml"
# The 1010.88 MHz grade; signoff/dsfec_855.toml runs the other grade's bench
design = "design.json"

# Layout build folder under build/, for judging a trial layout with -D build=NAME
[vars]
build = "dsfec"

[files]
synth = "build/$build/synth/dsfec.v"
def = "build/$build/hold_repair/final.def"
gds = "build/$build/hold_repair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL only carries the ports"

# Raw reset pins into their own domain's reset synchronizer. The shift mode
# sees them too, because scan_en is timed there rather than held at 1, and
# the synchronizers have no bypass.
[[crossing]]
scheme = "reset"
from = ["rst_word_n"]
to = ["u_word_reset.stage1"]
modes = ["func", "shift"]
reason = "the word reset is asynchronous at the pin and synchronized in clk_word"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1"]
modes = ["func", "shift"]
reason = "the ring reset is asynchronous at the pin and synchronized in clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1"]
modes = ["func", "shift"]
reason = "the core reset is asynchronous at the pin and synchronized in clk_core"

# In-reset flags of each domain into the others
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_ring_reset.stage2", "u_word_reset.stage2"]
modes = ["func", "shift"]
reason = "each domain's synchronized reset reaches the other domains through a two-flop synchronizer as an in-reset flag"

# Gray pointers, handshake toggles and reset handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.rd_gray", "u_in_fifo.wr_gray", "u_reg_ring.count_request", "u_reg_ring.count_seen", "u_reg_ring.threshold_toggle",
    "u_in_fifo.hold_phase", "u_in_fifo.ack_phase", "u_reg_ring.ring_rst_after"]
reason = "FIFO pointers cross as Gray counts; the FIFO's holds after a core reset and their acknowledges cross as 2-bit steps compared whole, whose changes of both bits go only between the two holds or the two releases, where a value read mixed for one edge is not taken or at most ends a hold early while the core discards until the release is acknowledged; the threshold and counter handshakes cross as toggles; the ring's after-reset marking crosses as a single-bit level"

# Held words read under a synchronized qualifier
[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.u_entry[*].data"]
to = ["u_frame_sync.win_data", "u_frame_sync.win_mark_newer"]
reason = "FIFO entries are read only below the synchronized write pointer, so each has been stable for two core edges"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.count_hold"]
to = ["u_reg_ring.count_copy"]
reason = "the held counter word is copied into the ring domain when the synchronized request toggle changes, and stays held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.held_thresholds"]
to = ["u_reg_ring.active_thresholds"]
reason = "the held thresholds change only with the request toggle and are taken in the core when the synchronized toggle changes"

# Hand-off views, committed as make views writes them from the routed block
[[rebuilt]]
committed = "views/dsfec.lef"
built = "build/$build-views/dsfec.lef"

[[rebuilt]]
committed = "views/dsfec_SS.lib"
built = "build/$build-views/dsfec_SS.lib"

[[rebuilt]]
committed = "views/dsfec_TT.lib"
built = "build/$build-views/dsfec_TT.lib"

[[rebuilt]]
committed = "views/dsfec_FF.lib"
built = "build/$build-views/dsfec_FF.lib"

[[rebuilt]]
committed = "views/dsfec_pins.csv"
built = "build/$build-views/dsfec_pins.csv"

[[rebuilt]]
committed = "views/dsfec_latency.rst"
built = "build/$build-views/dsfec_latency.rst"

[[rebuilt]]
committed = "views/dsfec_ir.rst"
built = "build/$build-views/dsfec_ir.rst"

[[rebuilt]]
committed = "views/dsfec_ir_VDD.png"
built = "build/$build-views/dsfec_ir_VDD.png"

[[rebuilt]]
committed = "views/dsfec_ir_VSS.png"
built = "build/$build-views/dsfec_ir_VSS.png"

[[rebuilt]]
committed = "views/dsfec_spares.csv"
built = "build/$build-views/dsfec_spares.csv"

[[rebuilt]]
committed = "views/dsfec_power.rst"
built = "build/$build-views/dsfec_power.rst"

# Power on the sustained workload at TT, in the 1010.88 MHz grade. Release
# 1.5's goal on the logic alone (at most 90% of release 1.4's 12.715 mW)
# served that release's power recovery, where the macro clock gates alone
# would have met the total. Here the logic grows with the clock, and the
# SoC budgets the block's total, so only the total is held: release 1.5's
# 31.573 mW with its logic scaled to the new clock gives about 33.5 mW,
# under the 35.0 mW that the grade is given.
[[goal]]
figure = "power_mw"
max = 35.0

# The latency in core cycles stays exactly 102 in both grades.
[[goal]]
figure = "bench_latency_cycles"
min = 102
max = 102
