# The 855.36 MHz grade, for its testbench runs alone: the design file
# elaborates the RTL without the grade's text macro and clocks the bench at
# 1.16909 ns. The layout and the rest of the sign-off are the 1010.88 MHz
# grade's, in dsfec.toml.
include = "signoff/dsfec.limits.toml"
design = "design_855.json"

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]
