set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# BANKS BY QUERY
# Each macro is named gen_bank[k].u_bank.u_ram_lo|hi.u_macro, bank N being the parity bank.
set macro_area 0.0
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram_(lo|hi)\.u_macro$} [$inst getName] -> bank half]} {
        error "macro [$inst getName] does not follow the bank naming"
    }
    dict set banks $bank $half $inst
}
set bank_count [dict size $banks]
set data_banks [expr {$bank_count - 1}]
if {[llength [lsort -unique [dict keys $banks]]] != $bank_count || [lindex [lsort -integer [dict keys $banks]] end] != $data_banks} {
    error "bank indices are not 0 to [expr {$bank_count - 1}]"
}
dict for {bank halves} $banks {
    if {[dict size $halves] != 2} {
        error "bank $bank has [dict size $halves] macros"
    }
}
set macro_master [[dict get $banks 0 lo] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# OUTLINE
# The core is the west region plus one bank pitch per bank, and its height gives 48% utilization
# of macros and cells after the scan swap. Heights are kept to 2.16 um, a common multiple of the
# row height and the M4 pitch, so that macro pins stay on tracks.
set site_width 0.054
set row_height 0.27
set height_grid 2.16
set west_region 32.0
set channel 16.0
set bank_gap 2.0
set bank_pitch [expr {2 * $macro_width + $channel + $bank_gap}]
set utilization 0.48
set margin 2.16

set core_width [snap [expr {$west_region + $bank_count * $bank_pitch}] $site_width]
set core_height [snap [expr {($macro_area + $cell_area) / $utilization / $core_width}] $height_grid]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %d data banks, %.1f um2 of macros, %.1f um2 of cells" $data_banks $macro_area $cell_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# MACRO ROW
# The space above and below the macros is split two to one, so the south band, which carries the
# read chains and the port logic, is twice the north band.
set free_height [expr {$core_height - $macro_height}]
set south_band [snap [expr {$free_height * 2.0 / 3.0}] $height_grid]
set macro_y [expr {$margin + $south_band}]
puts [format "floorplan: south band %.2f um, north band %.2f um" $south_band [expr {$free_height - $south_band}]]

# Banks from west to east: D0 to D(N/2-1), the parity bank, then the other data banks, so that the
# chains meet at the parity bank in the centre.
set half_banks [expr {$data_banks / 2}]
set order {}
for {set bank 0} {$bank < $half_banks} {incr bank} {
    lappend order $bank
}
lappend order $data_banks
for {set bank $half_banks} {$bank < $data_banks} {incr bank} {
    lappend order $bank
}

# The west macro is mirrored so that both pin edges face the shared channel.
set slot 0
foreach bank $order {
    set bank_x [snap [expr {$margin + $west_region + $slot * $bank_pitch}] $site_width]
    set east_x [snap [expr {$bank_x + $macro_width + $channel}] $site_width]
    place_macro -macro_name [[dict get $banks $bank lo] getName] -location [list $bank_x $macro_y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks $bank hi] getName] -location [list $east_x $macro_y] -orientation R0 -exact
    set gap_x [expr {$east_x + $macro_width}]
    set gap_blockage [odb::dbBlockage_create $block \
        [expr {round($gap_x * $dbu)}] [expr {round($macro_y * $dbu)}] \
        [expr {round(($gap_x + $bank_gap) * $dbu)}] [expr {round(($macro_y + $macro_height) * $dbu)}]]
    incr slot
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

write_db $::env(STAGE_OUTPUT)
