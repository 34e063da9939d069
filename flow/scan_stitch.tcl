# ============================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ============================================================================

set scan_block [ord::get_db_block]

source flow/scan_trace.tcl

# ---------------------------------------------------------------- own scan ports

# A chain of this level ends on a scan_out that the RTL ties low through a
# buffer. The pass-through ports of a top reach a block instead.
set own_chains {}
foreach bterm [$scan_block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set load NULL
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan: [$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            if {$load eq "NULL"} {
                error "scan: [$bterm getName] is tied without a buffer to reconnect"
            }
            lappend own_chains $index
            set scan_out_load($index) $load
            break
        }
        set input [scan_buffer_input $inst]
        if {$input eq "NULL" || [string match *INV* [[$inst getMaster] getName]]} break
        set load $input
        set net [$input getNet]
    }
}
set own_chains [lsort -integer $own_chains]
if {![llength $own_chains]} {
    error "scan: no scan_out port of [$scan_block getName] is tied low, so there is no chain to stitch"
}

# The scan_in ports drove nothing when buffer_ports ran, so each gets its
# port buffer here, inside the core by its pin, and the first SI goes on the
# buffer's output.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_core   [$scan_block getCoreArea]
foreach index $own_chains {
    set bterm [$scan_block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: scan_out\[$index\] has no scan_in\[$index\] with a net"
    }
    set net [$bterm getNet]
    if {[llength [$net getITerms]]} {
        error "scan: scan_in\[$index\] already drives [llength [$net getITerms]] pins"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set scan_in_at($index) [list $x $y]

    set buffer [odb::dbInst_create $scan_block $port_buffer scan_in_buffer_$index]
    set scan_in_net($index) [odb::dbNet_create $scan_block scan_in_buffered_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $scan_in_net($index)
    $buffer setLocation [expr {min(max($x, [$scan_core xMin]), [$scan_core xMax] - [$port_buffer getWidth])}] \
                        [expr {min(max($y, [$scan_core yMin]), [$scan_core yMax] - [$port_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------- scan flops by clock

# The floorplan marked the synchronizer flops, none of which may shift.
set domains [dict create]
set flop_count 0
set synchronizer_count 0
foreach inst [$scan_block getInsts] {
    set scan [string match SDF* [[$inst getMaster] getName]]
    if {[odb::dbBoolProperty_find $inst synchronizer] ne "NULL"} {
        if {$scan} {
            error "scan: synchronizer flop [$inst getName] is a scan flop"
        }
        incr synchronizer_count
    }
    if {!$scan} continue
    lassign [scan_clock_source [[$inst findITerm CLK] getNet]] clock inverted
    if {$inverted} {
        set clock "$clock inverted"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr flop_count
}
if {!$flop_count} {
    error "scan: no scan flops in [$scan_block getName]"
}

# ---------------------------------------------------------------- chains per clock

# Every clock and edge gets whole chains in proportion to its flops, so no
# chain crosses clocks or edges and no lockup latch is needed.
set chain_total [llength $own_chains]
if {[dict size $domains] > $chain_total} {
    error "scan: [dict size $domains] clocks but only $chain_total chains"
}
set remainders {}
set allotted 0
dict for {clock flops} $domains {
    set share [expr {double($chain_total) * [llength $flops] / $flop_count}]
    set clock_chains($clock) [expr {max(1, int(floor($share)))}]
    incr allotted $clock_chains($clock)
    lappend remainders [list $clock [expr {$share - floor($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$allotted >= $chain_total} break
    incr clock_chains([lindex $entry 0])
    incr allotted
}
if {$allotted != $chain_total} {
    error "scan: $allotted chains allotted to clocks, $chain_total ports"
}

# ---------------------------------------------------------------- regions

# Each clock's flops are cut in two along the longer side of their box, in
# proportion to the chains on either side, until each part holds one chain.
proc scan_regions {flops count} {
    if {$count == 1} {
        return [list $flops]
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]

    set low_count [expr {$count / 2}]
    set cut [expr {round([llength $flops] * double($low_count) / $count)}]
    return [concat [scan_regions [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                   [scan_regions [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Clocks take blocks of consecutive port indices, the clock with the most
# flops the lowest, so that each index keeps its clock from run to run and
# the shift constraints can name the ports of each clock. Within a clock,
# regions from west to east take its ports from west to east.
set clocks {}
dict for {clock flops} $domains {
    lappend clocks [list $clock [llength $flops]]
}
set clocks [lsort -integer -decreasing -index 1 [lsort -index 0 $clocks]]

set assignments {}
set next_port 0
foreach entry $clocks {
    set clock [lindex $entry 0]
    set regions {}
    foreach region [scan_regions [dict get $domains $clock] $clock_chains($clock)] {
        if {[llength $region] > $target(chain_max)} {
            error "scan: a chain of $clock holds [llength $region] flops, over $target(chain_max)"
        }
        set x 0.0
        foreach flop $region {
            set x [expr {$x + [lindex $flop 1]}]
        }
        lappend regions [list [expr {$x / [llength $region]}] $region]
    }
    set ports {}
    foreach index [lrange $own_chains $next_port [expr {$next_port + $clock_chains($clock) - 1}]] {
        lappend ports [list $index [lindex $scan_in_at($index) 0]]
    }
    incr next_port $clock_chains($clock)
    foreach port [lsort -real -index 1 $ports] region [lsort -real -index 0 $regions] {
        lappend assignments [list [lindex $port 0] $clock [lindex $region 1]]
    }
}

# ---------------------------------------------------------------- order and stitch

# Each chain starts at the flop nearest its scan_in pin and then walks to the
# nearest flop not yet taken.
set chain_list {}
foreach assignment $assignments {
    lassign $assignment index clock left
    lassign $scan_in_at($index) x y

    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set position 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $flop 0]
        lassign [lrange $flop 1 2] x y
    }

    set net $scan_in_net($index)
    set names {}
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan: [$inst getName] has no QN net to carry the chain"
        }
        lappend names [string map {\\ {}} [$inst getName]]
    }

    set load $scan_out_load($index)
    set tie_net [$load getNet]
    $load disconnect
    $load connect $net
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    lappend chain_list [list $index $clock [llength $names] $names]
}

# ---------------------------------------------------------------- chain list

# One line a chain for the shift simulation: index, clock, length, then the
# flops from scan_in to scan_out. Every flop shifts out its inverted state.
set file [open $out/reports/scan_chains.txt w]
puts $file "# index clock length flops from scan_in to scan_out"
foreach chain [lsort -integer -index 0 $chain_list] {
    lassign $chain index clock length names
    puts $file "$index [string map {{ } _} $clock] $length [join $names { }]"
}
close $file

# The tree stage stitches the chains again and rewrites the list, so the
# placed netlist keeps a copy of its own.
file copy -force $out/reports/scan_chains.txt $out/reports/scan_chains_3_place.txt

dict for {clock flops} $domains {
    set lengths {}
    foreach chain $chain_list {
        if {[lindex $chain 1] eq $clock} {
            lappend lengths [lindex $chain 2]
        }
    }
    puts [format "scan: %-12s %6d flops, %2d chains of %d to %d" $clock [llength $flops] \
        $clock_chains($clock) [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts "scan: $flop_count flops in $chain_total chains, no lockup latch, $synchronizer_count synchronizer flops outside every chain"
puts "scan: chain list in $out/reports/scan_chains.txt"
