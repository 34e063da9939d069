# ============================================================================
# heron_slice.pins.tcl
# Slice pin groups along the south edge
# ============================================================================

# Each word's fill and writeback bits and check bytes stand under the SRAM
# column that holds the word, words 0 to 3 west and 4 to 7 east. Requests,
# responses and control stand between them, under the tag SRAMs.

set block [ord::get_db_block]

proc word_group {word} {
    set low  [expr {64 * $word}]
    set high [expr {$low + 63}]
    set byte [expr {8 * $word}]
    return [concat [bus_bits fill_data $low $high] [bus_bits fill_check $byte [expr {$byte + 7}]] \
                   [bus_bits wb_data $low $high]   [bus_bits wb_check $byte [expr {$byte + 7}]]]
}

set control {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(fill_data|fill_check|wb_data|wb_check)\[} $name]} continue
    lappend control $name
}

set groups {}
foreach word {0 1 2 3} {
    lappend groups [word_group $word]
}
lappend groups [lsort -dictionary $control]
foreach word {4 5 6 7} {
    lappend groups [word_group $word]
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
spread_pin_groups bottom 0.5 [expr {[$die dx] / double($dbu) - 0.5}] $groups
