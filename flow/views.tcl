# Parasitics, netlist and raw abstract of the routed block for the hand-off
source [file join [file dirname [info script]] config.tcl]

set stage_dir $::env(STAGE_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $stage_dir $views_dir

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Parasitics
# The kit has one set of extraction rules, so one extraction serves SS, TT
# and FF alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/dsfec.spef
puts "views: $views_dir/dsfec.spef"

# Netlist
# Cells with no signal pins (taps and fillers) have no timing view, so the
# top level would only see them as black boxes.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $views_dir/dsfec.v
puts "views: $views_dir/dsfec.v without [join [lsort [dict keys $physical]] {, }]"

# Abstract
# Only its pins and outline are kept. Its obstructions close the M7 stripes
# kept for the top level, so flow/views_lef.py writes them again from the
# routed layout.
write_abstract_lef $stage_dir/abstract.lef
puts "views: $stage_dir/abstract.lef"
