# Routing of a metal-only ECO's new connections, in a session of its own in
# which every other net is held as it stands
source [file join [file dirname [info script]] common.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)

read_physical_views
read_def $::env(PATCHED_DEF)
puts "threads: [thread_count]"

set block [ord::get_db_block]
set started [clock milliseconds]

proc seconds_since {start} {
    return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Nets to route
set kinds [dict create]
set file [open $::env(ROUTE_NETS)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+(new|branch|whole)\s*$} $line -> name kind]} {
        error "$::env(ROUTE_NETS): cannot read the line '$line'"
    }
    if {[dict exists $kinds $name]} {
        error "$::env(ROUTE_NETS): $name is listed twice"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$::env(ROUTE_NETS): no net $name in the patched layout"
    }
    if {[$net isSpecial]} {
        error "$::env(ROUTE_NETS): $name is a supply net"
    }
    set wired [expr {[$net getWire] ne "NULL"}]
    if {$kind eq "branch" && !$wired} {
        error "branch net $name has no wiring to keep"
    }
    if {$kind ne "branch" && $wired} {
        error "$kind net $name still has wiring, which would short the pins that left it"
    }
    dict set kinds $name $kind
}
close $file
puts "route: [dict size $kinds] nets to route"

# Held nets
# The detailed router may move the wires of any regular net to make way.
# So every other net becomes a special net, its wiring turned shape by shape
# into special wiring, which the routers take as fixed.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kinds [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held with $held_shapes shapes in [seconds_since $started] s"

# Route
# A branch net keeps its regular wiring, and the router adds the branch to
# it where it is nearest. The detailed router routes a net whole again if
# any of its wire lies above the top layer, so that layer stays at the
# block's own top, and the listed nets are held to M2 to M5 one by one.
set eco_layers M2-M5
set eco_bottom [lindex [split $eco_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $eco_layers
keep_nets_on_layers [dict keys $kinds] $eco_layers

set step [clock milliseconds]
global_route -verbose
puts "route: global route in [seconds_since $step] s"

set step [clock milliseconds]
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $eco_bottom -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set faults [count_wiring_faults]
puts "route: detailed route in [seconds_since $step] s, $violations violations, $faults opens or dead ends"

write_def $::env(OUT_DEF)
puts "route: [seconds_since $started] s in all, routed layout in $::env(OUT_DEF)"
if {$violations || $faults} {
    error "the ECO route left $violations violations and $faults opens or dead ends"
}
