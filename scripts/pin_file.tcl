# ============================================================================
# pin_file.tcl
# South-edge pin order of the top
# ============================================================================

if {$argc != 2} {
    puts stderr "usage: tclsh scripts/pin_file.tcl NETLIST PIN_FILE"
    exit 2
}
lassign $argv netlist pin_file

# The targets wrap OpenROAD's detailed_placement, which tclsh lacks; an
# empty procedure of that name lets them be read here.
proc detailed_placement {args} {}
source flow/heron_pxc.targets.tcl

# ---------------------------------------------------------------- netlist ports

# Only the top module's port declarations are read. Any declaration that
# does not parse stops the run, so no port is left out unseen.
set file [open $netlist]
set inside 0
set widths [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^module heron_pxc\(} $line]} {
        set inside 1
        continue
    }
    if {!$inside} continue
    if {[regexp {^endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s} $line]} continue
    if {[regexp {^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+(\w+);$} $line -> high low name]} {
        dict set widths $name [list $low $high]
    } elseif {[regexp {^\s*(?:input|output)\s+(\w+);$} $line -> name]} {
        dict set widths $name {}
    } else {
        close $file
        puts stderr "pin file: cannot parse port declaration: $line"
        exit 1
    }
}
close $file
if {![dict size $widths]} {
    puts stderr "pin file: no ports of heron_pxc in $netlist"
    exit 1
}

# ---------------------------------------------------------------- order

set used [dict create]

# Bits of one port, least significant first
proc port_bits {name {first {}} {last {}}} {
    global widths used
    if {![dict exists $widths $name]} {
        puts stderr "pin file: $name is not a port of heron_pxc"
        exit 1
    }
    dict set used $name 1
    set range [dict get $widths $name]
    if {![llength $range]} {
        return [list $name]
    }
    if {$first eq ""} {
        lassign $range first last
    } elseif {$first < [lindex $range 0] || $last > [lindex $range 1]} {
        puts stderr "pin file: $name\[$first:$last\] is outside the port's bits $range"
        exit 1
    }
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc fields {prefix names} {
    set bits {}
    foreach name $names {
        lappend bits {*}[port_bits $prefix$name]
    }
    return $bits
}

# The eight bits of h2d byte b, then the eight bits of d2h byte b
proc interleaved_bytes {first last} {
    set bits {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        set low [expr {8 * $byte}]
        lappend bits {*}[port_bits h2d_data_data $low [expr {$low + 7}]]
        lappend bits {*}[port_bits d2h_data_data $low [expr {$low + 7}]]
    }
    return $bits
}

set engine_fields {req_valid req_ready req_addr req_op req_opa req_opb req_tag
                   rsp_valid rsp_ready rsp_data rsp_tag rsp_status}

set narrow [concat \
    [fields h2d_req_  {valid ready opcode addr uqid}] \
    [fields h2d_rsp_  {valid ready opcode rspdata rsppre cqid}] \
    [fields h2d_data_ {valid ready cqid poison goerr}] \
    [fields d2h_req_  {valid ready opcode addr cqid nt}] \
    [fields d2h_rsp_  {valid ready opcode uqid}] \
    [fields d2h_data_ {valid ready uqid poison bogus}]]

set groups [list \
    "engine 0"                   [fields eng0_ $engine_fields] \
    "bytes 0 to 31 of the line"  [interleaved_bytes 0 31] \
    "narrow CXL.cache fields"    $narrow \
    "bytes 32 to 63 of the line" [interleaved_bytes 32 63] \
    "engine 1"                   [fields eng1_ $engine_fields]]

# ---------------------------------------------------------------- against the targets

# Every port that the targets put on the south edge must be in the order,
# and nothing else. Each pin takes the layer of its rule.
proc pin_rule {name} {
    global target
    foreach rule $target(pins) {
        if {[string match [lindex $rule 0] $name]} {
            return $rule
        }
    }
    return {none none {}}
}

set errors {}
dict for {name range} $widths {
    lassign [pin_rule $name] pattern side layers
    if {$side eq "bottom" && [llength $layers] != 1} {
        lappend errors "$name has the layers {$layers} in the targets, not one"
    }
    if {$side eq "bottom" && ![dict exists $used $name]} {
        lappend errors "$name is on the south edge but not in the order"
    }
    if {$side ne "bottom" && [dict exists $used $name]} {
        lappend errors "$name is in the order but its edge is $side"
    }
}
set seen [dict create]
set count 0
foreach {label bits} $groups {
    foreach bit $bits {
        if {[dict exists $seen $bit]} {
            lappend errors "$bit is in the order twice"
        }
        dict set seen $bit 1
        incr count
    }
}
if {[llength $errors]} {
    foreach error $errors {
        puts stderr "pin file: $error"
    }
    exit 1
}

# ---------------------------------------------------------------- write

set file [open $pin_file w]
puts $file "# ============================================================================"
puts $file "# [file tail $pin_file]"
puts $file "# South-edge pin order of heron_pxc, west to east"
puts $file "# ============================================================================"
puts $file ""
puts $file "# Generated by scripts/pin_file.tcl from the synthesized netlist. Do not edit."
puts $file "# Regenerate with make pin-file."
foreach {label bits} $groups {
    puts $file ""
    puts $file "# $label"
    foreach bit $bits {
        regexp {^[^\[]+} $bit port
        puts $file [format "%-24s %s" $bit [lindex [pin_rule $port] 2]]
    }
}
close $file
puts "pin file: $count pins written to $pin_file"
