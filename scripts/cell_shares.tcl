# ============================================================================
# cell_shares.tcl
# SLVT share and clock-gated flop share of a database
# ============================================================================

# Run by openroad on a database in ODB, or on a netlist in NETLIST whose top
# module is DESIGN.
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    source flow/platform.tcl
    foreach lef [concat $tech_lef $cell_lefs $ram_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
}
set block [ord::get_db_block]

set slvt_limit   0.32
set gated_limit  0.90
set failures     0

proc result {name passed detail} {
    global failures
    puts [format "%s  %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc percent {part whole} {
    return [format %.2f [expr {100.0 * $part / max($whole, 1)}]]
}

# ---------------------------------------------------------------- threshold flavours

# Fill, decap, taps and antenna diodes are left out, since they carry no logic.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# ---------------------------------------------------------------- gated flops
# A flop counts as gated when a clock gate's output reaches its clock pin,
# directly or through the buffers and inverters of a clock tree.

proc gate_behind {net depth} {
    if {$depth > 32 || $net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name   [$master getName]
        if {[string match ICG* $name]} {
            return 1
        }
        if {[string match BUF* $name] || [string match INV* $name]} {
            set input [[$iterm getInst] findITerm A]
            return [gate_behind [$input getNet] [expr {$depth + 1}]]
        }
    }
    return 0
}

proc is_flop {master} {
    return [expr {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]}]
}

# A synchronizer's first stage keeps its register name from heron_sync or
# heron_reset_sync, but synthesis names the last stage after the net that it
# drives, so every flop that a first stage feeds through at most two gates
# is taken too. Scan insertion marks the same flops with a property.
set synchronizers [dict create]
foreach inst [$block getInsts] {
    set marked [odb::dbBoolProperty_find $inst synchronizer]
    if {$marked ne "NULL" && [$marked getValue]} {
        dict set synchronizers [$inst getName] 1
    }
    if {![string match {*.stage1_q*} [$inst getName]] || ![is_flop [$inst getMaster]]} {
        continue
    }
    dict set synchronizers [$inst getName] 1
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    foreach level {0 1 2} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_flop [$load getMaster]]} {
                    dict set synchronizers [$load getName] 1
                } elseif {![[$load getMaster] isBlock]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
}

# Scan flops (SDFH) count like plain ones. The synchronizers' flops count
# too, and must stay on a free-running clock, because a gate that is shut
# would hold back the crossing or the reset that opens it.
set flops  0
set scan   0
set gated  0
set ungated {}
set gated_synchronizers {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
        continue
    }
    incr flops
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan
    }
    set clock [$inst findITerm CLK]
    set behind_gate [expr {$clock ne "NULL" && [gate_behind [$clock getNet] 0]}]
    if {$behind_gate} {
        incr gated
    }

    if {[dict exists $synchronizers [$inst getName]]} {
        if {$behind_gate} {
            lappend gated_synchronizers [$inst getName]
        }
    } elseif {!$behind_gate} {
        lappend ungated [$inst getName]
    }
}

# ---------------------------------------------------------------- results

puts [format "cells          %d" $cells]
puts [format "slvt_cells     %d" $slvt]
puts [format "slvt_pct       %s" [percent $slvt $cells]]
puts [format "flops          %d" $flops]
puts [format "scan_flops     %d" $scan]
puts [format "sync_flops     %d" [dict size $synchronizers]]
puts [format "gated_flops    %d" $gated]
puts [format "gated_pct      %s" [percent $gated $flops]]

result slvt [expr {$cells > 0 && $slvt <= $slvt_limit * $cells}] \
    "$slvt of $cells cells ([percent $slvt $cells]%), limit [expr {round(100 * $slvt_limit)}]%"
result gated [expr {$flops > 0 && $gated >= $gated_limit * $flops}] \
    "$gated of $flops flops ([percent $gated $flops]%), limit [expr {round(100 * $gated_limit)}]%; $scan scan flops; ungated besides synchronizers: [concat [llength $ungated] [lrange $ungated 0 4]]"
result synchronizers [expr {![llength $gated_synchronizers]}] \
    "[dict size $synchronizers] synchronizer flops; behind a clock gate: [concat [llength $gated_synchronizers] [lrange $gated_synchronizers 0 4]]"

if {$failures} {
    puts "cell shares: $failures failed"
    exit 1
}
puts "cell shares: passed"
