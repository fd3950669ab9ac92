set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# FILLER CELLS
# Every gap in the rows is filled, so that wells and implants run unbroken from tap to tap.
set fillers {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(STAGE_OUTPUT)
