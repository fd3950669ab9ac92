set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir

# LATE PORT REGISTERS ON THE ROUTED DATABASE
# The ECO stages delay port registers that lie early against the mean clock arrival, but cannot
# advance late ones. On the fifth full pass the own port-skew check read 35.3 ps at SS against the
# plan's 30 ps at three egress registers of packer 1 (u_packer1.eg_data[240], [241], [243]), all on
# one leaf buffer of bank 5's tap, clkbuf_leaf_35. That leaf's input came 27 ps after its branch
# buffer's output, with an 87 ps slew: the branch buffer clkbuf_2_2_0 sat at y = 96.4 um, above all
# nine of its leaf buffers (y = 12.4 to 78.0 um), so its net ran 84 um down the column to the
# farthest. The next port register read 24.5 ps after the mean.
#
# This stage extracts the last ECO stage's result, finds the port registers more than the ECO's
# 27 ps target after the mean, and moves the branch buffer that feeds each one's leaf buffer to the
# centre of the box of that branch's loads, where the move shortens its farthest load by 20 um or
# more, and does the same with the driver of any clock pin whose slew the ECO reads over 45 ps.
# Only the moved buffers are placed again, and only their nets are routed again. A new
# extraction then gives the figures after the move, the ECO stage's clock-pin reading, and one
# more round of the ECO stage's repair.
#
# Port budgets count from the register nearest the mean clock arrival, which the constraints choose
# when they are read. The ECO stages read them before any parasitics, so their reference registers
# were chosen on a tree without wires: on the fifth pass the flow's final report read setup +16.7 ps
# where sign-off, and this project's own timing session with the same extraction, read -6.4 ps at SS
# from rd1_valid to request1_address_q[5]. This stage reads the extraction first, then the
# constraints, then the extraction again, since a load set after the parasitics is timed wrongly
# until they are read again.
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set eco_needed {extract summary snapshot net_signature repair_round route_eco}
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

extract $::env(STAGE_INPUT) start
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::corner_names {
    read_spef -corner $corner [file rootname $::env(STAGE_OUTPUT)]_start.spef
}

set skew_target 27.0
set skew_min_gain 20.0
set skew_slew_limit 45.0

proc skew_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "eco skew: no pin $name on [get_full_name $cell]"
}

# The driving cell of a net, or "" for a port.
proc skew_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_cells -of_objects [lindex $drivers 0]]
}

# The port registers (a path from a data input ends on them or a path to an output starts from
# them) more than the target after the mean arrival over every register of their clock, macros left
# out, as a list of clock pin and lateness. The figures of each clock are printed under the label.
proc late_port_registers {label target} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    set port_names {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
        dict set port_names [get_full_name $cell] 1
    }
    set late {}
    foreach clock [all_clocks] {
        set total 0.0
        set count 0
        set port_pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                continue
            }
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
            if {[dict exists $port_names [get_full_name $cell]]} {
                lappend port_pins $pin
            }
        }
        set mean [expr {$total / $count}]
        set latest -1e9
        set earliest 1e9
        set latest_at ""
        set over 0
        foreach pin $port_pins {
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            if {$offset > $latest} {
                set latest $offset
                set latest_at [get_full_name $pin]
            }
            set earliest [expr {min($earliest, $offset)}]
            if {$offset > $target} {
                incr over
                lappend late [list $pin $offset]
            }
        }
        puts [format "eco skew %-7s %s: mean %.1f ps over %d registers, %d port registers from %.1f to %.1f ps against the mean, latest at %s, %d more than %.0f ps late" \
            $label [get_name $clock] $mean $count [llength $port_pins] $earliest $latest $latest_at $over $target]
    }
    return $late
}

# A cell's centre, in doubled database units.
proc skew_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

proc skew_um {value} {
    return [expr {$value / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The farthest load of a branch buffer from a point, in Manhattan distance (doubled database units).
proc skew_farthest {loads x y} {
    set far 0
    foreach inst $loads {
        lassign [skew_centre $inst] lx ly
        set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
    }
    return $far
}

# The wires of every net whose pins changed or moved are removed, to be routed again.
proc destroy_changed_wires {label} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $::signatures $name] && [dict get $::signatures $name] eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    puts "eco skew $label: $count nets to route again"
}

summary start
set late [late_port_registers start $skew_target]

# BRANCH BUFFERS
set branches {}
foreach entry $late {
    lassign $entry pin offset
    set leaf [skew_driver [get_nets -of_objects $pin]]
    if {$leaf eq "" || ![regexp {^BUF} [get_property $leaf ref_name]]} {
        puts [format "eco skew: %s %.1f ps late, its clock is not driven by a buffer" [get_full_name $pin] $offset]
        continue
    }
    set branch [skew_driver [get_nets -of_objects [skew_pin $leaf A]]]
    if {$branch eq "" || ![regexp {^BUF} [get_property $branch ref_name]]} {
        puts [format "eco skew: %s %.1f ps late, leaf %s has no branch buffer" [get_full_name $pin] $offset [get_full_name $leaf]]
        continue
    }
    puts [format "eco skew: %s %.1f ps late, leaf %s, branch %s" [get_full_name $pin] $offset \
        [get_full_name $leaf] [get_full_name $branch]]
    dict set branches [get_full_name $branch] $branch
}

# Clock pins over the ECO's 45 ps slew reading: on the fifth pass sign-off read 62.8 ps at TT at
# gen_bank[7].u_bank.command_row_q[0], a register on bank 5's branch net clknet_2_3_0 beside ten leaf
# buffers. Its driver was already a BUFx24, the largest size, with 13 ps at its output; the slew came
# from the net's wire, 46 um from the driver to that register. The driver of each such pin is moved
# under the same rule as a late register's branch buffer.
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $skew_slew_limit} {
        continue
    }
    set driver [skew_driver [get_nets -of_objects $pin]]
    if {$driver eq "" || ![regexp {^BUF} [get_property $driver ref_name]]} {
        puts [format "eco skew: %s slew %.1f ps, its clock is not driven by a buffer" [get_full_name $pin] $slew]
        continue
    }
    puts [format "eco skew: %s slew %.1f ps, driver %s (%s)" [get_full_name $pin] $slew \
        [get_full_name $driver] [get_property $driver ref_name]]
    dict set branches [get_full_name $driver] $driver
}

global_route -congestion_report_file $report_dir/congestion_eco_skew_start.rpt
estimate_parasitics -placement
foreach corner $::corner_names {
    read_spef -corner $corner [file rootname $::env(STAGE_OUTPUT)]_start.spef
}
snapshot
global_route -start_incremental

set moved {}
dict for {name branch} $branches {
    set inst [sta::sta_to_db_inst $branch]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [skew_centre $load] lx ly
        lappend xs $lx
        lappend ys $ly
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    lassign [skew_centre $inst] bx by
    set far_now [skew_farthest $loads $bx $by]
    set far_new [skew_farthest $loads $cx $cy]
    if {[skew_um [expr {$far_now - $far_new}]] < $skew_min_gain} {
        puts [format "eco skew: branch %s at (%.1f, %.1f) um, farthest of its %d loads %.1f um, %.1f um from the centre of their box: left" \
            $name [skew_um $bx] [skew_um $by] [llength $loads] [skew_um $far_now] [skew_um $far_new]]
        continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {($cx - [$box getDX]) / 2}] [expr {($cy - [$box getDY]) / 2}]
    puts [format "eco skew: branch %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, farthest of its %d loads from %.1f to %.1f um" \
        $name [skew_um $bx] [skew_um $by] [skew_um $cx] [skew_um $cy] [llength $loads] [skew_um $far_now] [skew_um $far_new]]
    lappend moved $inst
}
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
if {[llength $moved] == 0} {
    puts "eco skew: no branch buffer moved"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_skew.rpt
} else {
    # Only the moved buffers are placed again.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $moved {
        lassign [skew_centre $inst] bx by
        puts [format "eco skew: %s placed at (%.1f, %.1f) um" [$inst getName] [skew_um $bx] [skew_um $by]]
    }
    summary placed
    late_port_registers placed $skew_target

    destroy_changed_wires moved
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_skew.rpt
    global_connect
    route_eco skew

    # A new extraction of the moved result.
    set moved_db [file rootname $::env(STAGE_OUTPUT)]_moved.odb
    write_db $moved_db
    extract $moved_db moved
    file delete $moved_db
    set spef [file rootname $::env(STAGE_OUTPUT)]_moved.spef
    summary moved
    late_port_registers moved $skew_target
}

# REPAIR
# The ECO stage's clock-pin reading (port registers as they are) and one round of its repair, now
# against port budgets measured on extracted wires, and for the paths whose clocks moved.
snapshot
set eco_clock_skip_ports 1
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
repair_round skew_repair $spef

set violations [check_antennas -report_file $report_dir/eco_skew_antennas.rpt]
if {$violations > 0} {
    error "eco skew: $violations nets break the antenna rules"
}

source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
