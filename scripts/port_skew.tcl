source scripts/timing_session.tcl

set mode $::env(CHECK_MODE)
set macros [get_cells -quiet -filter "ref_name == fakeram_256x128" *]

# Clock arrival at a register's clock pin, midway between the early and the late rise.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# PORT REGISTERS
# Registers that a path from an input ends on or a path to an output starts from. Clock ports are
# left out, since their paths are the tree itself.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set port_cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
set port_names {}
foreach cell $port_cells {
    dict set port_names [get_full_name $cell] 1
}

# ARRIVALS BY CLOCK
# An ideal clock arrives at every register at once, so its registers are only counted. The arrival
# that OpenSTA keeps at a clock pin of an ideal clock is that of the unbuffered net and means nothing.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set propagated [get_property $clock is_propagated]
    set total 0.0
    set count 0
    set earliest 1e30
    set latest -1e30
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $macros $cell] >= 0} {
            continue
        }
        set time [expr {$propagated ? [arrival $pin] : 0.0}]
        set total [expr {$total + $time}]
        incr count
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
        if {[dict exists $port_names [get_full_name $cell]]} {
            lappend port_arrivals [list [get_full_name $cell] $time]
        }
    }
    if {$count == 0 || [llength $port_arrivals] == 0} {
        error "clock $name reaches [llength $port_arrivals] port registers of $count"
    }
    if {!$propagated} {
        puts [format "skew %s %s %s registers=%d port_registers=%d ideal" $mode $corner $name $count [llength $port_arrivals]]
        continue
    }
    set mean [expr {$total / $count}]
    set worst 0.0
    set worst_register ""
    foreach entry $port_arrivals {
        lassign $entry register time
        if {abs($time - $mean) >= $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_register $register
        }
    }
    puts [format "skew %s %s %s registers=%d port_registers=%d mean=%.1f earliest=%.1f latest=%.1f worst_offset=%.1f at=%s" \
        $mode $corner $name $count [llength $port_arrivals] $mean $earliest $latest $worst $worst_register]
}
puts "skew done"
