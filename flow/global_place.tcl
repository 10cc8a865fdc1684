# Global placement of dsfec: a first pass that orders the scan chains, then
# timing-driven placement with the chains stitched
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC)
set_wire_values

# A rough placement is enough to order the chains by place.
global_placement -density $placement_density -skip_nesterov_place
stitch_scan_chains $core_chains $word_chain $ring_chain $stage_dir/scan_chains.txt

# Port buffers. scan_en and scan_in are held by case analysis in this mode,
# which buffer_ports passes over, so they get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_buffered
for {set index 0} {$index < 8} {incr index} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_in_port_$index -net_name scan_in_buffered_$index
}

global_placement -timing_driven -density $placement_density

check_constrained
check_macros
check_supplies 0
write_stage global
