include = "signoff/dsfec.limits.toml"
design = "eco/design.json"

# Release 1.4, the metal-only ECO on the routed release 1.3 block. The
# design file names the patched copy of the sources that make eco-src writes.
[vars]
build = "dsfec_eco"
start = "dsfec"

# The synthesised netlist is release 1.3's with the change of eco/change.tcl
# applied by the netlist stage (make eco-netlist); the ECO stage applies the
# same description to the routed block on its spare cells.
[files]
synth = "build/$build/netlist/dsfec.v"
def = "build/$build/eco/final.def"
gds = "build/$build/eco/final.gds"

# Every cell of release 1.3 and its fill stays where it is with its master,
# and the layers above M5 keep every shape, so the top's routes over the
# block, the M7 stripes and the grid do not change.
[frozen]
start = "build/$start/hold_repair/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# Bounds of the change
[[goal]]
figure = "cells_added"
max = 0
# the change takes spare cells

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
# a swapped master would change the base layers

[[goal]]
figure = "nets_rerouted"
max = 17
# 17 in the first trial (run r13): the 7 new nets, the 5 routed whole since
# they lost a pin (three tie nets, the split D net, the scan link) and the 5
# that gained branches. Every other net is held as special wiring while these
# are routed, so no neighbour can move.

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

# Gray pointers and handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.rd_gray", "u_in_fifo.wr_gray", "u_reg_ring.count_request", "u_reg_ring.count_seen", "u_reg_ring.threshold_toggle"]
reason = "FIFO pointers cross as Gray counts; the threshold and counter handshakes cross as toggles"

# Held words read under a synchronized qualifier
[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.entry"]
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

# Hand-off views of release 1.4, committed as make eco-views writes them from
# the ECO's layout and the patched copy
[[rebuilt]]
committed = "views/eco/dsfec.lef"
built = "build/$build-views/dsfec.lef"

[[rebuilt]]
committed = "views/eco/dsfec_SS.lib"
built = "build/$build-views/dsfec_SS.lib"

[[rebuilt]]
committed = "views/eco/dsfec_TT.lib"
built = "build/$build-views/dsfec_TT.lib"

[[rebuilt]]
committed = "views/eco/dsfec_FF.lib"
built = "build/$build-views/dsfec_FF.lib"

[[rebuilt]]
committed = "views/eco/dsfec_pins.csv"
built = "build/$build-views/dsfec_pins.csv"

[[rebuilt]]
committed = "views/eco/dsfec_latency.rst"
built = "build/$build-views/dsfec_latency.rst"

[[rebuilt]]
committed = "views/eco/dsfec_ir.rst"
built = "build/$build-views/dsfec_ir.rst"

[[rebuilt]]
committed = "views/eco/dsfec_ir_VDD.png"
built = "build/$build-views/dsfec_ir_VDD.png"

[[rebuilt]]
committed = "views/eco/dsfec_ir_VSS.png"
built = "build/$build-views/dsfec_ir_VSS.png"

[[rebuilt]]
committed = "views/eco/dsfec_spares.csv"
built = "build/$build-views/dsfec_spares.csv"
