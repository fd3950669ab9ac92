# The ECO stage's procedures (extraction, net signatures, one repair round, routing) are read from its
# script, whose steps are left out. Sourced by the ECO stages that follow it; each names the
# procedures that it needs in eco_needed.
set eco_file [open $::env(FLOW_SCRIPTS)/eco.tcl]
set eco_text [read $eco_file]
close $eco_file
set command ""
set procedures {}
foreach line [split $eco_text \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^\s*proc\s+(\S+)} $command -> name]} {
            eval $command
            lappend procedures $name
        }
        set command ""
    }
}
foreach name $eco_needed {
    if {$name ni $procedures} {
        error "eco: the ECO stage's script has no procedure $name"
    }
}
