set key memory_margin
if {[catch {source scripts/timing_session.tcl} message]} {
    puts "FAIL $key session: $message"
    exit 1
}

set period [get_property [get_clocks clk] period]
set limit [expr {0.10 * $period}]
puts [format "limit: setup slack of %.1f ps, 10%% of the %.1f ps clk period" $limit $period]

# MACRO PINS
# Every input but the clock is judged where the path ends, and every read data pin by the worst path
# through it, which ends at a capture register.
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength $macros] == 0} {
    puts "FAIL $key no fakeram_256x128 in the design"
    exit 1
}
set groups {inputs read_data}
foreach group $groups {
    set count($group) 0
    set short($group) 0
    set worst($group) 1e30
    set worst_pin($group) ""
}
set unconstrained {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(addr_in|ce_in|we_in|wd_in)} $name]} {
            set group inputs
        } elseif {[regexp {^rd_out} $name]} {
            set group read_data
        } else {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e6} {
            lappend unconstrained [get_full_name $pin]
            continue
        }
        incr count($group)
        if {$slack < $limit} {
            incr short($group)
        }
        if {$slack < $worst($group)} {
            set worst($group) $slack
            set worst_pin($group) $pin
        }
    }
}

# WORST PATHS
foreach group $groups {
    if {$worst_pin($group) eq ""} {
        continue
    }
    puts "\nworst path through a macro pin ($group):"
    report_checks -path_delay max -through $worst_pin($group) -format full_clock_expanded -digits 1
}

puts ""
puts "pins            count  under limit  worst slack (ps)  at"
foreach group $groups {
    set at [expr {$worst_pin($group) eq "" ? "-" : [get_full_name $worst_pin($group)]}]
    puts [format "%-14s %6d %12d %17.1f  %s" $group $count($group) $short($group) $worst($group) $at]
}

set failed 0
set expected_inputs [expr {138 * [llength $macros]}]
set expected_outputs [expr {128 * [llength $macros]}]
if {$count(inputs) != $expected_inputs || $count(read_data) != $expected_outputs} {
    puts "judged $count(inputs) of $expected_inputs input pins and $count(read_data) of $expected_outputs read data pins"
    set failed 1
}
if {[llength $unconstrained] > 0} {
    puts "[llength $unconstrained] macro pins have no timed path, such as [lindex $unconstrained 0]"
    set failed 1
}
if {$short(inputs) + $short(read_data) > 0} {
    set failed 1
}
set figure [format "worst slack %.1f ps into macro inputs, %.1f ps from read data, limit %.1f ps, %d pins under it" \
    $worst(inputs) $worst(read_data) $limit [expr {$short(inputs) + $short(read_data)}]]
if {$failed} {
    puts "FAIL $key $figure"
    exit 1
}
puts "PASS $key $figure"
