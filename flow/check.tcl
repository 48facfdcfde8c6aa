set corners {SS FF}
set clock_tree_built 1
set free_scan_enable 0

# The routed block is timed on the SPEF that the closing stage wrote with the
# kit's extractor, as sign-off reads it. The flow's own extraction reads
# setup up to 24 ps worse (record r15), which the closing stage's power
# recovery leaves no room for.
set wires spef
set spef_file [file rootname $::env(FLOW_IN)].spef
if {![file exists $spef_file]} {
    error "no SPEF of the closing stage: $spef_file"
}

# CONSTRAINTS THAT MATCH NOTHING
# The object queries count an empty answer while the constraints are read.
# Queries from inside the procs of other namespaces are left alone.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && [uplevel 1 {namespace current}] eq "::" && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ""
    rename ::checked_$query $query
}


set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set figures {}
proc fail {message} {
    lappend ::failures $message
}

# Open items that signoff/pending lists, by their key.
set pending {}
if {[file exists $::env(FLOW_PENDING)]} {
    set file [open $::env(FLOW_PENDING)]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend pending [lindex [split $line] 0]
    }
    close $file
}

foreach query $empty_queries {
    fail "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set out [open $reports/check_setup.rpt w]
puts $out $text
close $out
# The timer lists input ports that drive nothing among the endpoints. They
# are unread inputs, a matter of structure, and are reported apart.
set unread {}
set unconstrained {}
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        lappend unread $name
    } else {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
if {![regexp {There are (\d+)} $text -> listed]} {
    set listed 0
}
if {$listed != [llength $unread] + [llength $unconstrained]} {
    fail "constraints: the list of unconstrained endpoints could not be read"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
    fail "placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are on no net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply [$net getName]: $message"
    }
}

# PORT BUFFERS
set bare [ports_without_buffer]
if {[llength $bare]} {
    fail "[llength $bare] ports meet logic with no buffer between: [lrange $bare 0 4]"
}

# ROUTING
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    fail "$unrouted signal nets have no wire"
}
set faults [count_wiring_faults]
if {$faults} {
    fail "$faults wiring faults (opens, dead ends or rings)"
}
check_route_rules $reports/check_drc.rpt
set markers 0
if {[file exists $reports/check_drc.rpt]} {
    set file [open $reports/check_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
dict set figures flow_router_drc $markers
if {$markers > 0 && "flow_router_drc" ni $pending} {
    fail "router DRC: $markers markers and signoff/pending does not list flow_router_drc"
}

# SLACK
# Setup and hold at both corners on the kit's extraction.
proc corner_slack {corner side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end }
    set worst 1e9
    foreach {all slack} [regexp -all -inline -line {(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
foreach corner $corners {
    set key [string tolower $corner]
    dict set figures flow_wns_$key [corner_slack $corner max]
    dict set figures flow_hold_$key [corner_slack $corner min]
}
dict for {key value} $figures {
    if {$value < 0 && $key ni $pending} {
        fail "$key is $value and signoff/pending does not list it"
    }
}

# CLOCKS
# The registers on port paths against the mean arrival, for the record.
report_port_registers clk $reports/check_port_registers.rpt

# RESULT
set out [open $reports/check.rpt w]
dict for {key value} $figures {
    puts $out [format "%-20s %s" $key $value]
}
foreach message $failures {
    puts $out "FAIL $message"
}
puts $out "unread input ports: [llength $unread] ([join $unread { }])"
puts $out [expr {[llength $failures] ? "FLOW CHECK FAIL" : "FLOW CHECK PASS"}]
close $out
puts [exec cat $reports/check.rpt]
if {[llength $failures]} {
    exit 1
}
