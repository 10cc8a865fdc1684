# Port slacks of the block as a top level times it, flat or through the timing model
source [file join [file dirname [info script]] .. flow config.tcl]

set corner $::env(CORNER)
set side $::env(SIDE)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        # Where the kit has a library under two dates, the older name is a
        # link to the newer file, so the first name alone is read.
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $::env(SRAM_LIBERTY)

# The block's ports, from the netlist's module header
set handle [open $::env(NETLIST)]
set text [read $handle]
close $handle
if {![regexp {module dsfec\s*\(([^)]*)\);} $text -> port_list]} {
    error "no module dsfec in $::env(NETLIST)"
}
set ports [lmap port [split $port_list ,] { string trim $port }]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $text]
if {[llength $declarations] != [llength $ports]} {
    error "[llength $ports] ports in the header of dsfec, but [llength $declarations] declarations"
}

# Flat: the routed netlist with its extraction. Model: the timing model as
# the one instance of a top with the same ports.
if {$side eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design dsfec
    read_spef $::env(SPEF)
} elseif {$side eq "model"} {
    read_liberty $::env(MODEL)
    set wrapper $stage_dir/model_top.v
    set handle [open $wrapper w]
    puts $handle "// written by scripts/top_timing.tcl"
    puts $handle "module model_top ([join $ports {, }]);"
    foreach declaration $declarations {
        puts $handle "  [string trim $declaration]"
    }
    puts $handle "  dsfec u_block ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design model_top
} else {
    error "SIDE is flat or model, not $side"
}

# The hand-off constraints with their driving cells, as far as they name
# ports and clocks. Lines on the block's own pins and cells are left out on
# both sides, since the model has none.
set handle [open $::env(SDC)]
set kept 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {get_pins|get_cells} $line]} {
        continue
    }
    uplevel #0 $line
    incr kept
}
close $handle
if {![llength [all_clocks]]} {
    error "no clock in the $kept lines read from $::env(SDC)"
}

proc ps {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

# Worst setup and hold slack from each input and to each output
set out [open $::env(OUT) w]
puts $out "# written by scripts/top_timing.tcl"
puts $out "corner\t$corner"
puts $out "side\t$side"
foreach {direction ports option} [list input [all_inputs] from output [all_outputs] to] {
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_clocks -quiet $name] ne ""} {
            continue
        }
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set ends [find_timing_paths -path_delay $delay -${edge}_$option $port -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} {
                    puts $out [join [list $kind $name $edge [ps [[lindex $ends 0] slack]]] "\t"]
                }
            }
        }
    }
}
close $out
puts "top timing: $::env(OUT), $side at $corner, $kept constraint lines"
