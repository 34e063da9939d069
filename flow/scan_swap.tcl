# ============================================================================
# scan_swap.tcl
# Plain flops replaced by SDFH scan flops
# ============================================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# ---------------------------------------------------------------- scan enable

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan: no scan_en port with a net in [$scan_block getName]"
}
set scan_enable [$scan_enable_port getNet]

# ---------------------------------------------------------------- synchronizers

proc scan_is_flop {master} {
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# Synchronizers stay plain flops, so that no shift data enters a crossing and
# no chain ends on a first stage. A first stage keeps its register name from
# heron_sync or heron_reset_sync, but synthesis names a last stage after the
# net that it drives, so every flop that a first stage feeds through at most
# two gates is taken too. Each is marked for the stitch.
set synchronizers [dict create]
foreach inst [$scan_block getInsts] {
    if {![string match {*.stage1_q*} [$inst getName]] || ![scan_is_flop [$inst getMaster]]} continue
    dict set synchronizers [$inst getName] $inst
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
                if {[scan_is_flop [$load getMaster]]} {
                    dict set synchronizers [$load getName] $load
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
dict for {name inst} $synchronizers {
    odb::dbBoolProperty_create $inst synchronizer 1
}

# ---------------------------------------------------------------- flops by kind

set swapped       {}
set asynchronous  0
set no_twin       {}
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![scan_is_flop $master] || [dict exists $synchronizers [$inst getName]]} continue

    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        incr asynchronous
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
        lappend no_twin "[$inst getName] ($master_name)"
        continue
    }
    set twin [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        lappend no_twin "[$inst getName] ($master_name)"
        continue
    }
    lappend swapped $inst $twin
}
if {[llength $no_twin]} {
    error "scan: [llength $no_twin] flops without a scan twin: [lrange $no_twin 0 9]"
}

# ---------------------------------------------------------------- swap

# The kit's scan flops have two more pins than the plain ones, which
# swapMaster refuses. Each flop is rebuilt under its own name instead, on
# the same nets, before anything is placed.
set added_area 0
foreach {inst twin} $swapped {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set old_master [$inst getMaster]
    set added_area [expr {$added_area + [$twin getWidth] * [$twin getHeight] \
                                      - [$old_master getWidth] * [$old_master getHeight]}]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $scan_block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

set scan_dbu [$scan_block getDbUnitsPerMicron]
puts [format "scan: %d flops swapped for SDFH (+%.0f um2), %d synchronizer flops and %d other asynchronous flops left plain" \
    [expr {[llength $swapped] / 2}] [expr {$added_area / double($scan_dbu * $scan_dbu)}] \
    [dict size $synchronizers] $asynchronous]
puts "scan: synchronizer flops [lsort [dict keys $synchronizers]]"
