set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(STAGE_SDC)

# PORT BUFFERS
# Every input but the clocks gets a buffer beside its pin, and every output one ahead of its pin, so
# that each port sees one known cell. The mode inputs are held by case analysis in the functional
# constraints, and buffer_ports skips a held input, so their cases are lifted here and for the
# electrical repair, which would otherwise leave their trees unbuffered.
set held_ports [get_ports {bist_mode scan_en}]
unset_case_analysis $held_ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {CLOCK POWER GROUND}
        || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] > 1 || ([llength $masters] == 1 && ![string match BUF* [lindex $masters 0]])} {
        error "port buffers: input [$bterm getName] drives $masters"
    }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en bist_mode}]

# SETUP REPAIR
# Sizing and buffering of the worst paths with ideal clocks, so that the tree and routing stages
# start from a placement that meets the period.
repair_timing -setup -setup_margin 0 -repair_tns 100
report_design_area

# New cells join the supply nets.
global_connect

write_db $::env(STAGE_OUTPUT)
