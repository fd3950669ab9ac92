set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set report_dir [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $report_dir
source $::env(FLOW_SCRIPTS)/corner_libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

package require json
set patch_file [open $::env(ECO_REPORT)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
set added {}
foreach name [dict get $patch added] {
    dict set added $name 1
}

# LOADS BEHIND THE PORT BUFFERS
# The patch takes the counters' request events from the input ports' own nets, which leaves those
# ports without a buffer before the new logic. Each new load moves to the output of the port's
# buffer chain, the net that the release's request registers read.
proc chain_end {net} {
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {[string match input* [[$iterm getInst] getName]]} {
                    return $next
                }
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}

set changed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$loads eq {}} {
        continue
    }
    set target [chain_end $net]
    if {$target eq $net} {
        error "eco ports: [$bterm getName] has no buffer to move its new loads behind"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $target
    }
    puts "eco ports: [llength $loads] new loads of [$bterm getName] moved to [$target getName]"
    lappend changed $net $target
}
if {$changed eq {}} {
    error "eco ports: no new load found on an input port"
}


# CLOCK STUBS
# Sign-off holds clock pins to 60 ps at TT, and a new flop whose leaf's driver lies 50 to 75 um away
# read up to 69 ps. Each new flop over 50 ps at TT on this database's extraction moves to the clock
# leaf whose driver is nearest to it, among the leaves that reach the clock port through buffers
# alone, so never behind a clock gate.
proc clock_port {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set source [$inst findITerm A]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set flop_list [file rootname $::env(STAGE_OUTPUT)]_flops.txt
set file [open $flop_list w]
foreach name [dict get $patch new_registers] {
    set name [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $name] eq "NULL"} {
        error "eco clock: no new flop $name"
    }
    puts $file $name
}
close $file
set slew_spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
exec env EXTRACT_INPUT=$::env(STAGE_INPUT) EXTRACT_SPEF=$slew_spef openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) $::env(FLOW_SCRIPTS)/extract_spef.tcl > [file rootname $slew_spef].log 2>@1
set slew_list [file rootname $::env(STAGE_OUTPUT)]_slew.txt
exec env SLEW_DB=$::env(STAGE_INPUT) SLEW_SPEF=$slew_spef SLEW_FLOPS=$flop_list SLEW_LIST=$slew_list \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) eco/clock_slew.tcl > [file rootname $slew_list].log 2>@1
file delete $slew_spef

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] && [clock_port $net] eq "clk"} {
        lappend leaves $net
    }
}
set slew_file [open $slew_list]
set moved 0
foreach line [split [string trim [read $slew_file]] \n] {
    lassign [split $line " "] name slew
    if {$slew <= 50.0} {
        continue
    }
    set flop [$block findInst $name]
    set clock [$flop findITerm CLK]
    set leaf [$clock getNet]
    if {[clock_port $leaf] ne "clk"} {
        continue
    }
    set nearest ""
    foreach candidate $leaves {
        set gap [distance [driver_of $candidate] $flop]
        if {$nearest eq "" || $gap < $best} {
            set nearest $candidate
            set best $gap
        }
    }
    if {$nearest eq $leaf} {
        puts [format "eco clock: %s reads %.1f ps at TT on the nearest leaf already" $name $slew]
        continue
    }
    $clock disconnect
    $clock connect $nearest
    puts [format "eco clock: %s at %.1f ps moved from %s to %s, %.1f um from its driver" $name $slew \
        [$leaf getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
    lappend changed $leaf $nearest
    incr moved
}
close $slew_file
puts "eco clock: $moved new flops moved to a nearer leaf"

# ROUTING OF THE CHANGED NETS
global_route -congestion_report_file $report_dir/congestion_eco_fix.rpt
global_route -start_incremental
set changed [lsort -unique $changed]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco fix: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_fix_incremental.rpt
global_connect
set routing ""
tee -variable routing [list detailed_route -output_drc $report_dir/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $routing]
puts "eco fix: violations by iteration: [join [lmap {match count} $counts {set count}] {, }]"

set violations [check_antennas -report_file $report_dir/eco_fix_antennas.rpt]
if {$violations > 0} {
    error "eco fix: $violations nets break the antenna rules"
}

# TIMING
# Extraction runs in a session of its own on a written database (see extract_spef.tcl), and the
# constraints follow the parasitics, as in the routing stage.
set database [file rootname $::env(STAGE_OUTPUT)]_extract.odb
set spef [file rootname $::env(STAGE_OUTPUT)]_final.spef
write_db $database
exec env EXTRACT_INPUT=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) $::env(FLOW_SCRIPTS)/extract_spef.tcl > [file rootname $spef].log 2>@1
file delete $database
foreach corner $::corner_names {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::corner_names {
    read_spef -corner $corner $spef
}
source $::env(FLOW_SCRIPTS)/stage_report.tcl
write_db $::env(STAGE_OUTPUT)
