set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# BANK EXTENTS
set extent {}
foreach inst [$block getInsts] {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram_(lo|hi)\.u_macro$} [$inst getName] -> bank half]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $extent $bank]} {
        lassign [dict get $extent $bank] low high
        dict set extent $bank [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
    } else {
        dict set extent $bank [list [$box xMin] [$box xMax]]
    }
}

# PIN ORDER
set groups {}
set order_file [open $::env(PIN_ORDER)]
while {[gets $order_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        error "pin order line not understood: $line"
    }
    lassign $line side region pin
    dict lappend groups [list $side $region] $pin
}
close $order_file

# PLACEMENT
# North and south pins go on M5 and west pins on M4, each on its own track grid, spread evenly over
# the banks that the order names. A pin is 0.5 um long from the die edge.
set track_pitch 48
set track_offset 12
set pin_length 500
set pin_width 24
set placed {}
dict for {key pins} $groups {
    lassign $key side region
    set count [llength $pins]
    if {$side eq "west"} {
        set low [expr {[$core yMin] + 2000}]
        set high [expr {[$core yMax] - 2000}]
    } else {
        set low ""
        set high ""
        foreach bank [split $region ","] {
            if {![dict exists $extent $bank]} {
                error "pin order names bank $bank, which the netlist lacks"
            }
            lassign [dict get $extent $bank] bank_low bank_high
            if {$low eq "" || $bank_low < $low} {
                set low $bank_low
            }
            if {$high eq "" || $bank_high > $high} {
                set high $bank_high
            }
        }
    }
    set step [expr {double($high - $low) / $count}]
    set index 0
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin order names $pin, which the netlist lacks"
        }
        set along [expr {$low + ($index + 0.5) * $step}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $side {
            north {
                set layer M5
                set location [list [expr {$along / double($dbu)}] [expr {([$die yMax] - $pin_length / 2) / double($dbu)}]]
                set size [list [expr {$pin_width / double($dbu)}] [expr {$pin_length / double($dbu)}]]
            }
            south {
                set layer M5
                set location [list [expr {$along / double($dbu)}] [expr {([$die yMin] + $pin_length / 2) / double($dbu)}]]
                set size [list [expr {$pin_width / double($dbu)}] [expr {$pin_length / double($dbu)}]]
            }
            west {
                # West pins run north to south.
                set along [expr {$low + $high - $along}]
                set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
                set layer M4
                set location [list [expr {([$die xMin] + $pin_length / 2) / double($dbu)}] [expr {$along / double($dbu)}]]
                set size [list [expr {$pin_length / double($dbu)}] [expr {$pin_width / double($dbu)}]]
            }
            default {
                error "unknown side $side"
            }
        }
        if {[dict exists $placed $side,$along]} {
            error "pins [dict get $placed $side,$along] and $pin fall on one track"
        }
        dict set placed $side,$along $pin
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

# Every signal port must have a place in the order.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] ports have no place in the pin order: [lrange $missing 0 9]"
}

write_db $::env(STAGE_OUTPUT)
