set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

# A net left without loads is removed with the buffers, inverters and ties that drove only it.
proc remove_unloaded {net} {
    set loads [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend inputs $input
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}
set db [ord::get_db]
set chains 24

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back through buffers and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set source ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set source [$iterm getNet]
                break
            }
        }
        if {$source eq ""} {
            return ""
        }
        set net $source
    }
    return ""
}

# CLOCK LEAVES
# The clock tree stage gives each bank channel and the west region a tap of its own, and each clock
# gate a tree of its own. A flop's leaf is its clock gate, or else the column of the nearest tap, found
# here the same way from the macros; flops of axi_clk form one leaf.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west_end [$core xMax]
set channel_halves {}
foreach inst [$block getInsts] {
    if {[regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram_(lo|hi)\.u_macro$} [$inst getName] -> bank half]} {
        dict set channel_halves $bank $half [$inst getBBox]
    }
}
set column_xs {}
dict for {bank halves} $channel_halves {
    set west_macro [dict get $halves lo]
    set east_macro [dict get $halves hi]
    set west_end [expr {min($west_end, [$west_macro xMin])}]
    lappend column_xs [expr {([$west_macro xMax] + [$east_macro xMin]) / 2.0}]
}
lappend column_xs [expr {([$core xMin] + $west_end) / 2.0}]
set column_xs [lsort -real $column_xs]
if {[llength $column_xs] < 2} {
    error "scan stitch: no bank macros found for the clock columns"
}

proc column_of {x} {
    set best 0
    set index 0
    foreach column_x $::column_xs {
        if {abs($column_x - $x) < abs([lindex $::column_xs $best] - $x)} {
            set best $index
        }
        incr index
    }
    return $best
}

proc clock_gate_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# SCAN FLOPS IN LEAF ORDER
# Flops are ordered along a loop that runs east through the south half of the block and back west
# through the north half, with the axi_clk domain first. Along the loop they are grouped by clock
# column, and within a column by leaf, so that a shift path mostly joins two flops of one leaf: on the
# third full pass, chains ordered by position alone crossed leaves at most steps, and the clock tree
# stage put 845 hold buffers on shift paths. Chain k takes every 24th flop from the k-th on, so every
# chain starts and ends at the west edge, where its ports are, and consecutive members of a chain stay
# close. Chain lengths differ by one flop at most.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set loop_length [expr {2 * [$core xMax]}]
set column_count [llength $column_xs]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_port $clock_net]
    if {$domain eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set south [expr {$y < $middle}]
    set along [expr {$south ? $x : $loop_length - $x}]
    set column [column_of [expr {($x + [[$inst getMaster] getWidth] / 2.0)}]]
    set column_rank [expr {$south ? $column : 2 * $column_count - 1 - $column}]
    set gate [clock_gate_of $clock_net]
    set leaf [expr {$domain eq "axi_clk" ? "axi" : ($gate ne "" ? $gate : "column$column")}]
    lappend flops [list [expr {$domain eq "axi_clk" ? 0 : 1}] $along $inst $domain $column_rank $leaf]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 5 $flops]
set flops [lsort -integer -index 4 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan stitch: $count flops into $chains chains"

# The first stage of a reset synchronizer may feed only its second stage, so in its chain it is
# followed by that stage and never by another flop, a lockup latch or a scan output.
proc synchronizer_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# The scan flop whose data input the given flop drives, through buffers and inverters.
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set following {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend following [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $following
    }
    error "scan stitch: no second stage found after [$inst getName]"
}

# Every scan flop takes its enable from scan_en.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
foreach member $flops {
    [[lindex $member 2] findITerm SE] connect $scan_enable
}

set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    for {set index $chain} {$index < $count} {incr index $chains} {
        lappend members [lindex $flops $index]
    }
    dict set chain_members $chain $members
}

# Each synchronizer's second stage is taken out of its chain and put right after the first stage.
proc chain_position {chain_members inst} {
    dict for {chain members} $chain_members {
        set index 0
        foreach member $members {
            if {[[lindex $member 2] getName] eq [$inst getName]} {
                return [list $chain $index]
            }
            incr index
        }
    }
    error "scan stitch: [$inst getName] is in no chain"
}
foreach member $flops {
    set first [lindex $member 2]
    if {![synchronizer_first_stage $first]} {
        continue
    }
    set second [next_stage $first]
    lassign [chain_position $chain_members $second] chain index
    set moved [lindex [dict get $chain_members $chain] $index]
    dict set chain_members $chain [lreplace [dict get $chain_members $chain] $index $index]
    lassign [chain_position $chain_members $first] chain index
    dict set chain_members $chain [linsert [dict get $chain_members $chain] [expr {$index + 1}] $moved]
    puts "scan stitch: [$second getName] follows [$first getName] in chain $chain"
}

set lockups 0
set leaf_crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [dict get $chain_members $chain]
    set length [llength $members]

    # Scan input port to the first scan input.
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set previous_net $in_net
    set previous_domain [lindex $members 0 3]
    set previous_clock ""

    set previous_leaf ""
    foreach member $members {
        lassign $member order along inst domain column_rank leaf
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr ::leaf_crossings
        }
        set previous_leaf $leaf
        # A lockup latch, open while the launching clock is low, joins two domains in one chain.
        if {$domain ne $previous_domain} {
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous_net
            set location [$inst getLocation]
            $latch setLocation [lindex $location 0] [lindex $location 1]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $output connect $previous_net
        }
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # Last scan output to the scan output port through a buffer of its own. The port's old net keeps
    # the buffers that carried the tie-off, and they would drive the port's name a second time in the
    # written netlist, so they go with it.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        remove_unloaded $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    set location [[lindex $members end 2] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain has $length flops"
}
puts "scan stitch: $lockups lockup latches"
puts "scan stitch: [expr {$count - $chains}] shift paths between flops, $leaf_crossings of them between two clock leaves"

# UNUSED CONSTANTS
# The scan outputs were tied low before stitching, and those ties are now left without a load.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# New cells join the supply nets.
global_connect

write_db $::env(STAGE_OUTPUT)
