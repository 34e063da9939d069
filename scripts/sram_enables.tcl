# ============================================================================
# sram_enables.tcl
# Data SRAM enables per atomic hit and while idle
# ============================================================================

# Run by tclsh with the clock period in ps and one trace and log pair for
# each testbench run, as written by scripts/power/heron_harness.sv.

if {[llength $argv] < 3 || [llength $argv] % 2 != 1} {
    puts "usage: sram_enables.tcl PERIOD_PS TRACE LOG ?TRACE LOG ...?"
    exit 2
}
set period [lindex $argv 0]
set runs   [lrange $argv 1 end]

set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-20s %s" $name $detail]
    } else {
        puts [format "FAIL  %-20s %s" $name $detail]
        incr failures
    }
}

# Print the first few faults of one kind, and count the rest.
proc fault {kind text} {
    global fault_count
    if {[incr fault_count($kind)] <= 5} {
        puts "  $kind: $text"
    }
}

proc data_sram {path} {
    if {[regexp {g_word\[(\d)\]} $path -> word]} {
        return $word
    }
    if {[string match *u_check* $path]} {
        return 8
    }
    return -1
}

proc slice_of {path} {
    if {[regexp {u_slice(\d)} $path -> slice]} {
        return $slice
    }
    return -1
}

set hits           0
set reading_hits   0
set followers      0
set follower_reads 0
set without_write  0
set line_reads     0
set line_writes    0
set most_read      0
set most_write     0
set most_distinct  0
set idle_cycles    0
array set fault_count {}
array set idle_count {data 0 tag 0 line 0}

foreach {trace_file log_file} $runs {
    set run [file rootname [file tail $trace_file]]

    # ------------------------------------------------------------ run log
    if {[catch {open $log_file} log]} {
        result "$run run" 0 "no log $log_file"
        continue
    }
    set passed 0
    array unset figure
    while {[gets $log line] >= 0} {
        if {$line eq "BENCH PASS"} {
            set passed 1
        }
        if {[regexp {^FIGURE (\w+) (-?\d+)$} $line -> name value]} {
            set figure($name) $value
        }
    }
    close $log
    result "$run run" $passed [expr {$passed ? "BENCH PASS" : "no BENCH PASS in $log_file"}]

    # ------------------------------------------------------------ trace
    if {[catch {open $trace_file} trace]} {
        result "$run trace" 0 "no trace $trace_file"
        continue
    }
    array unset enables
    array unset launches
    set idle_from -1
    set idle_to   -1
    if {[info exists figure(idle_start_ns)] && [info exists figure(idle_end_ns)]} {
        set idle_from [expr {$figure(idle_start_ns) * 1000}]
        set idle_to   [expr {$figure(idle_end_ns) * 1000}]
        set idle_cycles [expr {$idle_cycles + ($idle_to - $idle_from) / $period}]
    }
    set lines 0
    while {[gets $trace line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        incr lines
        set fields [split $line " "]
        lassign $fields time type
        if {$type eq "E" && [llength $fields] == 6} {
            lassign $fields time type kind path access address
            if {$time > $idle_from && $time < $idle_to} {
                incr idle_count($kind)
                fault "idle enable" "$path $access at $time ps"
            }
            if {$kind ne "data"} {
                continue
            }
            set slice [slice_of $path]
            set sram  [data_sram $path]
            if {$slice < 0 || $sram < 0} {
                fault "unread line" $line
                continue
            }
            lappend enables($slice,$time) [list $sram $access $address]
        } elseif {$type eq "L" && [llength $fields] == 6} {
            lassign $fields time type path word row read
            set slice [slice_of $path]
            if {$slice < 0} {
                fault "unread line" $line
                continue
            }
            lappend launches($slice) [list $time $word $row $read]
        } else {
            fault "unread line" $line
        }
    }
    close $trace
    result "$run trace" [expr {$lines > 0}] "$lines lines"

    # ------------------------------------------------------------ claims
    # A hit launched at edge L reads at L+1 and writes at L+6. A follower
    # has an older hit on the same word launched one or two edges before it
    # and takes its operand from the bypass, so it must not read. Every hit
    # claims its read edge, so that a read it should not make is charged to
    # it.
    array unset claims
    array unset hit
    set id 0
    foreach slice [lsort [array names launches]] {
        array unset recent
        foreach launch $launches($slice) {
            lassign $launch time word row read
            incr id
            incr hits
            set follower 0
            foreach back {1 2} {
                set key $row,$word,[expr {$time - $back * $period}]
                if {[info exists recent($key)]} {
                    set follower 1
                }
            }
            set recent($row,$word,$time) 1
            set hit($id) [list $slice $time $word $row $read $follower]
            set charged($id,R) {}
            set charged($id,W) {}
            if {$follower} {
                incr followers
            }
            if {$read} {
                incr reading_hits
            }
            lappend claims($slice,[expr {$time + $period}]) [list $id R]
            lappend claims($slice,[expr {$time + 6 * $period}]) [list $id W]
        }
    }

    # ------------------------------------------------------------ edges
    foreach key [array names enables] {
        lassign [split $key ,] slice time
        set list $enables($key)
        set owners [expr {[info exists claims($key)] ? $claims($key) : {}}]
        if {[llength $owners]} {
            foreach enable $list {
                lassign $enable sram access address
                set matching [lsearch -all -inline -index 1 $owners $access]
                if {[llength $matching] != 1} {
                    fault "stray enable" "slice $slice at $time ps, SRAM $sram $access row $address\
                        with [llength $matching] hits due for a $access"
                    continue
                }
                set owner [lindex $matching 0 0]
                lassign $hit($owner) owner_slice launch word row
                if {($sram != $word && $sram != 8) || $address != $row} {
                    fault "stray enable" "slice $slice at $time ps, SRAM $sram $access row $address\
                        for a hit to word $word row $row"
                }
                lappend charged($owner,$access) $sram
            }
            continue
        }

        # Line operations enable all nine SRAMs on one row at one edge.
        set srams    [lsort -unique [lmap enable $list {lindex $enable 0}]]
        set accesses [lsort -unique [lmap enable $list {lindex $enable 1}]]
        set rows     [lsort -unique [lmap enable $list {lindex $enable 2}]]
        if {[llength $srams] == 9 && [llength $list] == 9 && [llength $accesses] == 1 && [llength $rows] == 1} {
            if {$accesses eq "W"} {
                incr line_writes
            } else {
                incr line_reads
            }
        } else {
            fault "enable without work" "slice $slice at $time ps, SRAMs $srams, no hit or line operation"
        }
    }

    # ------------------------------------------------------------ hits
    foreach id [array names hit] {
        lassign $hit($id) slice time word row read follower
        set reads    $charged($id,R)
        set writes   $charged($id,W)
        set distinct [lsort -unique [concat $reads $writes]]
        set most_read     [expr {max($most_read, [llength $reads])}]
        set most_write    [expr {max($most_write, [llength $writes])}]
        set most_distinct [expr {max($most_distinct, [llength $distinct])}]
        if {[llength $writes] == 0} {
            incr without_write
        }
        if {[llength $reads] > 2 || [llength $writes] > 2 || [llength $distinct] > 2} {
            fault "hit over two" "slice $slice hit at $time ps to word $word: read $reads, write $writes"
        }
        if {[llength $reads] && [llength $writes] && [lsort $reads] ne [lsort $writes]} {
            fault "hit not same two" "slice $slice hit at $time ps: read $reads, write $writes"
        }
        if {$follower && [llength $reads]} {
            incr follower_reads
            fault "follower read" "slice $slice hit at $time ps to word $word row $row read $reads"
        }
    }
    array unset charged
}

# ---------------------------------------------------------------- verdict

proc faults {kind} {
    global fault_count
    return [expr {[info exists fault_count($kind)] ? $fault_count($kind) : 0}]
}

result "hits found" [expr {$hits > 0}] "$hits hits, $reading_hits reading, $followers same-word followers"
result "SRAMs per hit" [expr {[faults "hit over two"] == 0 && [faults "hit not same two"] == 0}] \
    "at most $most_read read, $most_write written and $most_distinct distinct, limit 2;\
     over the limit [faults {hit over two}], other SRAMs written than read [faults {hit not same two}]"
result "follower reads" [expr {$follower_reads == 0}] "$follower_reads of $followers followers read an SRAM"
result "stray enables" [expr {[faults "stray enable"] == 0}] \
    "[faults {stray enable}] enables on a hit's edges outside its word and check-byte SRAMs"
result "enables without work" [expr {[faults "enable without work"] == 0}] \
    "[faults {enable without work}] edges, beside $line_writes fills and $line_reads victim or snoop\
     reads of all nine"
result "idle window" [expr {$idle_cycles > 0 && [faults "idle enable"] == 0}] \
    [expr {$idle_cycles > 0 ? "$idle_cycles cycles, enables: data $idle_count(data), tag $idle_count(tag),\
        line $idle_count(line)" : "no idle window in any run"}]
result "trace lines" [expr {[faults "unread line"] == 0}] "[faults {unread line}] lines not read"
puts "hits without a write (data error or failed compare-swap): $without_write"

if {$failures} {
    puts "sram enables: $failures failed"
    exit 1
}
puts "sram enables: passed"
