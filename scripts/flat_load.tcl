# ============================================================================
# flat_load.tcl
# Both levels linked flat in one sta session
# ============================================================================

# Sourced by the flat checks after they set corner and name. The inputs come
# from the environment, as the Makefile's targets set them.

set failures 0

proc result {item passed detail} {
    global failures
    puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# Anything that stops the analysis is a failure of the whole check.
proc abandon {reason} {
    global name
    puts [format "FAIL  %-22s %s" $name $reason]
    exit 1
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------- libraries

# The slice is linked from its netlist, so its own timing view stays out.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach ram {fakeram7_64x28 fakeram_256x64 fakeram7_64x256} {
    lappend libraries $lib_dir/$ram.lib
}
suppress_msg 1212
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        abandon "cannot read $library: $message"
    }
}

# ---------------------------------------------------------------- netlists

set top_design   $::env(TOP_DESIGN)
set slice_design $::env(SLICE_DESIGN)

foreach netlist [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        abandon "cannot read netlist $netlist: $message"
    }
}
if {[catch {link_design $top_design} message]} {
    abandon "cannot link $top_design: $message"
}

# Every copy must be linked as the slice's netlist. A leaf here means the
# module was missing and the copy became a black box.
set slices    {}
set top_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $slice_design} {
        if {![get_property $cell is_hierarchical]} {
            abandon "[get_full_name $cell] is a leaf, not the netlist of $slice_design"
        }
        lappend slices [get_full_name $cell]
    } elseif {![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
if {![llength $slices]} {
    abandon "$top_design holds no instance of $slice_design"
}

set slice_cells [dict create]
foreach slice $slices {
    dict set slice_cells $slice [get_cells $slice/*]
}
set all_slice_cells [concat {*}[dict values $slice_cells]]

# ---------------------------------------------------------------- constraints

set parasitics $::env(PARASITICS)
if {$parasitics ni {estimated extracted}} {
    abandon "PARASITICS is $parasitics, not estimated or extracted"
}

# Extracted parasitics come from the routed levels, whose trees are built.
# Placed levels have none yet, so their clocks stay ideal.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]

# The SDC comes before the SPEF, because a load set after the SPEF is timed
# wrongly until the SPEF is read again.
if {[catch {read_sdc $::env(SDC)} message]} {
    abandon "cannot read $::env(SDC): $message"
}

# ---------------------------------------------------------------- parasitics

if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    abandon "cannot read $::env(TOP_SPEF): $message"
}
foreach slice $slices {
    if {[catch {read_spef -path $slice $::env(SLICE_SPEF)} message]} {
        abandon "cannot read $::env(SLICE_SPEF) for $slice: $message"
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    abandon "the parasitic annotation report has no driver counts"
}

# A driver whose net reaches no load (an unused input bit) needs none. Its
# timing graph vertex then has no wire edge.
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    foreach vertex [$pin vertices] {
        set edges  [$vertex out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {$loaded} {
            return 1
        }
    }
    return 0
}

set missing {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver] && [has_load $driver]} {
        lappend missing $driver
    }
}
result parasitics [expr {![llength $missing] && $partial == 0}] \
    "$parasitics; loaded drivers without parasitics: [concat [llength $missing] [lrange $missing 0 9]]; partly annotated: $partial; drivers without parasitics or load: [expr {$unannotated - [llength $missing]}]"
