# CORNER LIBRARIES
# The stages from the clock tree on repair hold, so they read the corners that STAGE_CORNERS names:
# slow and fast until routing, and typical as well on the routed database, where sign-off's typical
# corner showed hold misses of its own between banks. The macro has one view, which serves every
# corner.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_names [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "slow"}]
set corner_files {slow SS typical TT fast FF}
if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
}
foreach corner $corner_names {
    set corner_option [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
    set process [dict get $corner_files $corner]
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
        }
    }
    read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
}

# WIRE PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
