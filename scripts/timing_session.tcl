set_thread_count $::env(THREADS)
read_db $::env(CHECK_ODB)
puts "read: $::env(CHECK_ODB)"

# LIBRARIES
# The flow's library script loads the slow corner. The fast corner takes the same files at FF, and
# the macro keeps its one typical view at both.
set corner $::env(CHECK_CORNER)
if {$corner eq "slow"} {
    source flow/scripts/libraries.tcl
} elseif {$corner eq "fast"} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    # The same releases as the platform's fast corner list, since SIMPLE has a second, later FF file.
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
    foreach vt {L R SL} {
        dict for {group release} $releases {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$release
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
} else {
    error "unknown corner $corner"
}
puts "libraries: $corner corner"

# CLOCK TREE
# The tree counts as built once a clock port drives anything other than sinks: registers, latches,
# clock gates and macros.
set block [ord::get_db_block]
set tree_built 0
foreach port {clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]} {
            set tree_built 1
        }
    }
}
set ::clock_tree_built $tree_built
puts "clocks: [expr {$tree_built ? {propagated through the built tree} : {ideal, since no clock tree is built yet}}]"

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    puts "parasitics: extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, since the database is not routed"
}

read_sdc $::env(CHECK_SDC)
puts "constraints: $::env(CHECK_SDC)"
