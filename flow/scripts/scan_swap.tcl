set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, which has the same QN output. The test
# pins stay open until the chains are stitched after global placement, because a scan enable that
# reaches every flop would keep the timing-driven placer rebuffering it for many minutes.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
    error "plain flops remain after the scan swap"
}

write_db $::env(STAGE_OUTPUT)
