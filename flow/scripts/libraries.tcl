# SLOW CORNER LIBRARIES
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# WIRE PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
