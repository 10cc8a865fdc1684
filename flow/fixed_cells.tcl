# Cells placed by hand and fixed before global placement: the port buffers
# and the spare cells

# Free spans of each row, as lists of {x_low x_high} in database units, less
# every cell that is placed already and fixed. Movable cells are ignored,
# since the placement after this puts them round the fixed ones.
proc free_rows {} {
    global free_spans
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend taken [$inst getBBox]
        }
    }
    set free_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach cell $taken {
            if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
                continue
            }
            set spans [cut_span $spans [$cell xMin] [$cell xMax]]
        }
        lappend free_spans [list $row $spans]
    }
}

proc cut_span {spans low high} {
    set result {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
            lappend result $span
            continue
        }
        if {$low > $a} {
            lappend result [list $a $low]
        }
        if {$high < $b} {
            lappend result [list $high $b]
        }
    }
    return $result
}

# Places INST on the free site nearest the point X Y (database units, the
# cell's centre), fixes it there and takes the site out of the free spans.
# Gives up beyond REACH, and returns the distance from the point to the
# cell's centre.
proc place_fixed_near {inst x y reach} {
    global free_spans
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    set index 0
    foreach entry $free_spans {
        lassign $entry row spans
        set box [$row getBBox]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dy [expr {abs($centre_y - $y)}]
        if {$dy > $reach} {
            incr index
            continue
        }
        set step [[$row getSite] getWidth]
        set origin [$box xMin]
        foreach span $spans {
            lassign $span low high
            if {$high - $low < $width} {
                continue
            }
            set wanted [expr {$x - $width / 2}]
            set left [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
            set right [expr {$origin + int(floor(double($high - $width - $origin) / $step)) * $step}]
            if {$right < $left} {
                continue
            }
            set snapped [expr {$origin + int(round(double($wanted - $origin) / $step)) * $step}]
            set cell_x [expr {min($right, max($left, $snapped))}]
            set distance [expr {hypot($cell_x + $width / 2 - $x, $centre_y - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $index $cell_x [$box yMin] [$row getOrient]]
            }
        }
        incr index
    }
    if {$best eq ""} {
        return -1
    }
    lassign $best distance index cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    lassign [lindex $free_spans $index] row spans
    lset free_spans $index [list $row [cut_span $spans $cell_x [expr {$cell_x + $width}]]]
    return $distance
}
