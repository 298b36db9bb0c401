# Checks that end a stage with an error

# Fail on any gap that the timer finds in the constraints: unconstrained
# endpoints, unclocked registers, loops, outputs without delays. An endpoint
# that only a set_max_delay times, such as a reset synchronizer's first flop,
# counts as constrained. Inputs are left to sign-off's early check, because
# the asynchronous resets carry no input delay.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay > $report
    set handle [open $report]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set gaps {}
    set heading ""
    foreach line $lines {
        # Skip the tool's own messages, which the report can catch
        if {[string match {\[*} $line]} {
            continue
        }
        if {[string match "Warning:*" $line]} {
            set heading $line
            continue
        }
        set pin [string trim $line]
        if {$pin eq ""} {
            continue
        }

        # Pass an input port that drives nothing, which the design leaves unread
        set port [get_ports -quiet $pin]
        if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
            continue
        }
        if {[string match "*unconstrained endpoints*" $heading]} {
            with_output_to_variable paths {report_checks -to [get_pins $pin] -format end}
            if {[regexp {\((MET|VIOLATED)\)} $paths]} {
                continue
            }
        }
        lappend gaps "$heading $pin"
    }
    if {[llength $gaps] > 0} {
        error "check: the constraints leave [llength $gaps] gaps, such as [lindex $gaps 0]; see $report"
    }
    puts "check: constraints complete"
}

# Fail on any instance whose supply pins are not on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "check: $open supply pins are on no net"
    }
    puts "check: every supply pin is connected"
}

# Fail where the super-low threshold exceeds its share of the cells
proc check_threshold_share {limit} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name] || ![string match *_ASAP7_75t_* $name]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    puts [format "check: %d cells, %.1f%% of them SLVT" $total [expr {100.0 * $slvt / $total}]]
    if {$slvt > $limit * $total} {
        error "check: SLVT cells exceed [expr {100 * $limit}]% of the cells"
    }
}

# Fail on any row with a gap. Rows cut by macros lie side by side at one
# height, so each row counts only the cells inside its own span.
proc check_rows_filled {} {
    set block [ord::get_db_block]
    set by_height [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_height [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set used 0
        if {[dict exists $by_height [$box yMin]]} {
            foreach span [dict get $by_height [$box yMin]] {
                lassign $span x0 x1
                if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
                    incr used [expr {$x1 - $x0}]
                }
            }
        }
        if {$used < [$box xMax] - [$box xMin]} {
            incr gaps
        }
    }
    if {$gaps > 0} {
        error "check: $gaps rows are not filled"
    }
    puts "check: every row is filled"
}
