# Stage checks

# Read constraints, failing on an object that matches nothing
proc read_sdc_strict {file} {
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename $finder ${finder}_unchecked
        proc $finder {args} [string map [list FINDER $finder] {
            set found [FINDER_unchecked {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "FINDER $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach finder $finders {
        rename $finder {}
        rename ${finder}_unchecked $finder
    }
    if {$failed} {
        error "constraints: $message"
    }
    puts "checks: every object in $file matches"
}

# Fail on an endpoint that no constraint times
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "constraints: unconstrained endpoints, listed in $report"
    }
    puts "checks: every endpoint is constrained"
}

# Fail on a macro that is unplaced, outside the core, off the grid or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "macros: $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "checks: [expr {[llength $boxes] / 5}] macros placed, inside the core and apart"
}

# Fail on a supply pin without a net, or a supply net that is not joined
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins have no net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "checks: every supply pin is on a net, and VDD and VSS are joined"
}
