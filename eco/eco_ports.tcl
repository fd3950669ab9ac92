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

# ROUTING OF THE CHANGED NETS
global_route -congestion_report_file $report_dir/congestion_eco_ports.rpt
global_route -start_incremental
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco ports: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_ports_incremental.rpt
global_connect
set routing ""
tee -variable routing [list detailed_route -output_drc $report_dir/eco_ports_drc.rpt -droute_end_iter 64 -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $routing]
puts "eco ports: violations by iteration: [join [lmap {match count} $counts {set count}] {, }]"

set violations [check_antennas -report_file $report_dir/eco_ports_antennas.rpt]
if {$violations > 0} {
    error "eco ports: $violations nets break the antenna rules"
}

# TIMING
# Extraction runs in a session of its own on a written database (see extract_spef.tcl), and the
# constraints follow the parasitics, as in the routing stage.
set database [file rootname $::env(STAGE_OUTPUT)]_extract.odb
set spef [file rootname $::env(STAGE_OUTPUT)].spef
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
