# ============================================================================
# cell_shares.tcl
# SLVT share and clock-gated flop share of a database
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- threshold flavours

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# ---------------------------------------------------------------- gated flops
# A flop counts as gated when a clock gate's output reaches its clock pin,
# directly or through buffers and inverters.

proc gate_behind {net depth} {
    if {$depth > 8 || $net eq "NULL"} {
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
        if {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]} {
            set input [[$iterm getInst] findITerm A]
            return [gate_behind [$input getNet] [expr {$depth + 1}]]
        }
    }
    return 0
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} {
        continue
    }
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [gate_behind [$clock getNet] 0]} {
        incr gated
    }
}

puts [format "cells        %d" $cells]
puts [format "slvt_cells   %d" $slvt]
puts [format "slvt_pct     %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "flops        %d" $flops]
puts [format "gated_flops  %d" $gated]
puts [format "gated_pct    %.1f" [expr {100.0 * $gated / max($flops, 1)}]]
