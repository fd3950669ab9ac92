set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set start [clock milliseconds]

# CELL CLASSES
set polarity {}
set twin {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[regexp {^(XOR|XNOR)(2.*)$} $name -> kind rest]} {
            set other [$db findMaster [expr {$kind eq "XOR" ? "XNOR" : "XOR"}]$rest]
            if {$other ne "NULL"} {
                dict set twin $name $other
            }
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $name -> family]} {
            continue
        }
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        if {$inputs == 1 && $outputs == 1} {
            dict set polarity $name [expr {[string match *INV $family] ? 1 : 0}]
        }
    }
}

proc transparent {inst} {
    return [dict exists $::polarity [[$inst getMaster] getName]]
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Source net and inversions behind buffers
proc trace_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [driver $net]
        if {$inst eq "" || ![transparent $inst]} {
            return [list $net [expr {$inversions % 2}]]
        }
        incr inversions [dict get $::polarity [[$inst getMaster] getName]]
        set input [[lindex [signal_pins $inst INPUT] 0] getNet]
        if {$input eq "NULL"} {
            return [list $net [expr {$inversions % 2}]]
        }
        set net $input
    }
    error "no end to the buffer chain behind [$net getName]"
}

# OBSERVATION FLOPS
set flop_wrapper {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.observe_q\W} [$inst getName] -> wrapper] && [$inst findITerm D] ne "NULL"} {
        dict set flop_wrapper $inst $wrapper
    }
}
if {[dict size $flop_wrapper] == 0} {
    error "no observation flops in the design"
}

# OBSERVATION TREES
# A tree cell drives only tree cells and the observation flops' D pins. The search grows back from
# the flops, and a cell is looked at again each time one of its loads joins the tree.
proc feeds_tree {inst} {
    foreach output [signal_pins $inst OUTPUT] {
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [loads $net] {
            set cell [$load getInst]
            if {[dict exists $::tree $cell]} {
                continue
            }
            if {![dict exists $::flop_wrapper $cell] || [[$load getMTerm] getName] ne "D"} {
                return 0
            }
        }
    }
    return 1
}

set tree {}
set pending {}
dict for {flop wrapper} $flop_wrapper {
    set net [[$flop findITerm D] getNet]
    if {$net ne "NULL"} {
        lappend pending $net
    }
}
for {set index 0} {$index < [llength $pending]} {incr index} {
    set inst [driver [lindex $pending $index]]
    if {$inst eq "" || [dict exists $tree $inst] || [dict exists $flop_wrapper $inst] || ![feeds_tree $inst]} {
        continue
    }
    dict set tree $inst 1
    foreach input [signal_pins $inst INPUT] {
        if {[$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
        }
    }
}

# Wrappers and depth of each tree cell
proc tree_loads {inst} {
    set found {}
    foreach output [signal_pins $inst OUTPUT] {
        foreach load [loads [$output getNet]] {
            lappend found [$load getInst]
        }
    }
    return $found
}

set served {}
set level {}
proc serve {inst} {
    if {[dict exists $::served $inst]} {
        return
    }
    set wrappers {}
    set depth 0
    foreach load [tree_loads $inst] {
        if {[dict exists $::flop_wrapper $load]} {
            lappend wrappers [dict get $::flop_wrapper $load]
            continue
        }
        serve $load
        lappend wrappers {*}[dict get $::served $load]
        set depth [expr {max($depth, [dict get $::level $load])}]
    }
    dict set ::served $inst [lsort -unique $wrappers]
    dict set ::level $inst [expr {$depth + 1}]
}

# A buffer or inverter inside a tree is internal when a tree gate drives it. Otherwise it carries a
# tap, and it goes when its taps move to the pins.
set internal {}
proc inside_tree {inst} {
    if {![dict exists $::tree $inst]} {
        return 0
    }
    if {[dict exists $::internal $inst]} {
        return [dict get $::internal $inst]
    }
    set result 1
    if {[transparent $inst]} {
        set source [driver [[lindex [signal_pins $inst INPUT] 0] getNet]]
        set result [expr {$source ne "" && [inside_tree $source]}]
    }
    dict set ::internal $inst $result
    return $result
}

foreach inst [dict keys $tree] {
    serve $inst
    inside_tree $inst
}
set gate_count 0
foreach inst [dict keys $tree] {
    if {![transparent $inst]} {
        incr gate_count
    }
}
puts "observe taps: [dict size $flop_wrapper] observation flops, [dict size $tree] tree cells, $gate_count gates"

# SHARED GATES
# Synthesis shares a gate between the two trees of a bank where both fold the same address and
# enable bits. Each macro's pins need taps of their own, so such a gate is split in two, starting
# from the flop side, and the copy is placed on the original for legalization to move.
set shared {}
dict for {inst wrappers} $served {
    if {[llength $wrappers] > 1 && [dict get $internal $inst]} {
        lappend shared [list [dict get $level $inst] $inst]
    }
}
set splits 0
set split_name 0
set overlaps 0
foreach entry [lsort -integer -index 0 $shared] {
    set inst [lindex $entry 1]
    set output [lindex [signal_pins $inst OUTPUT] 0]
    set groups {}
    foreach load [loads [$output getNet]] {
        set cell [$load getInst]
        if {[dict exists $flop_wrapper $cell]} {
            set wrapper [dict get $flop_wrapper $cell]
        } else {
            set wrapper [lindex [dict get $served $cell] 0]
        }
        dict lappend groups $wrapper $load
    }
    set wrappers [dict keys $groups]
    dict set served $inst [list [lindex $wrappers 0]]
    foreach wrapper [lrange $wrappers 1 end] {
        incr splits
        while {[$block findInst "observe_split_$split_name"] ne "NULL"} {
            incr split_name
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "observe_split_$split_name"]
        foreach input [signal_pins $inst INPUT] {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
        set net [odb::dbNet_create $block "observe_split_${split_name}_out"]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        foreach load [dict get $groups $wrapper] {
            $load disconnect
            $load connect $net
        }
        if {[$inst isPlaced]} {
            lassign [$inst getLocation] x y
            $copy setOrient [$inst getOrient]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr overlaps
        }
        dict set tree $copy 1
        dict set internal $copy 1
        dict set served $copy [list $wrapper]
    }
}

# TAPS
# A tap is a gate input that the tree does not drive. It is keyed by its wrapper and the net that
# its signal starts from.
set taps {}
dict for {inst inside} $internal {
    if {!$inside || [transparent $inst]} {
        continue
    }
    set wrapper [lindex [dict get $served $inst] 0]
    foreach input [signal_pins $inst INPUT] {
        set net [$input getNet]
        if {$net eq "NULL"} {
            error "tree gate [$inst getName] has pin [[$input getMTerm] getName] open"
        }
        set source [driver $net]
        if {$source ne "" && [inside_tree $source]} {
            continue
        }
        lassign [trace_root $net] root parity
        dict lappend taps [list $wrapper $root] [list $input $parity]
    }
}

# MACRO INPUT PINS
set pins {}
set pin_count 0
set unresolved {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set wrapper [regsub {\.[^.]*$} [$inst getName] {}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr_in|wd_in|ce_in|we_in)} [[$iterm getMTerm] getName]]} {
            continue
        }
        incr pin_count
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unresolved "[$inst getName]/[[$iterm getMTerm] getName]: pin is open"
            continue
        }
        lassign [trace_root $net] root parity
        dict lappend pins [list $wrapper $root] [list $iterm $parity]
    }
}

# PAIRING
# Every pin and tap of one key carry the same signal. A tap that already sits on a pin's net stays
# there, and the others are paired in order.
set pairs {}
set already 0
set spare_taps {}
dict for {key entries} $pins {
    set candidates {}
    if {[dict exists $taps $key]} {
        set candidates [dict get $taps $key]
    }
    set waiting {}
    foreach entry $entries {
        set net [[lindex $entry 0] getNet]
        set found -1
        for {set index 0} {$index < [llength $candidates]} {incr index} {
            if {[[lindex $candidates $index 0] getNet] eq $net} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            lappend waiting $entry
            continue
        }
        set candidates [lreplace $candidates $found $found]
        incr already
    }
    foreach entry $waiting {
        set iterm [lindex $entry 0]
        if {[llength $candidates] == 0} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend unresolved "$pin: no tap of its own tree on the signal from net [[lindex $key 1] getName]"
            continue
        }
        lappend pairs [list $entry [lindex $candidates 0]]
        set candidates [lrange $candidates 1 end]
    }
    lappend spare_taps {*}$candidates
}
dict for {key entries} $taps {
    if {![dict exists $pins $key]} {
        lappend spare_taps {*}$entries
    }
}

# MOVES
# A tap that crosses an odd number of inversions on its way to the pin counts once against its gate.
# Only a gate with an odd count is swapped, so a gate whose two taps both cross an inverter keeps
# its master.
set moved 0
set flips {}
foreach pair $pairs {
    lassign $pair pin tap
    lassign $pin pin_iterm pin_parity
    lassign $tap tap_iterm tap_parity
    $tap_iterm disconnect
    $tap_iterm connect [$pin_iterm getNet]
    incr moved
    if {$pin_parity != $tap_parity} {
        dict incr flips [$tap_iterm getInst]
    }
}

# GATE SWAPS
set swapped 0
dict for {inst count} $flips {
    if {$count % 2 == 0} {
        continue
    }
    set master [$inst getMaster]
    if {![dict exists $twin [$master getName]]} {
        error "tree gate [$inst getName] ([$master getName]) has no XOR or XNOR twin"
    }
    set other [dict get $twin [$master getName]]
    if {[$inst isPlaced] && [$other getWidth] != [$master getWidth]} {
        incr overlaps
    }
    if {![$inst swapMaster $other]} {
        error "[$inst getName] could not take [$other getName]"
    }
    incr swapped
}

# BYPASSED BUFFERS
set removed 0
set dropping 1
while {$dropping} {
    set dropping 0
    foreach inst [dict keys $tree] {
        if {[dict get $internal $inst]} {
            continue
        }
        set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
        if {[llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        dict unset tree $inst
        dict unset internal $inst
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set dropping 1
    }
}

# LEGALIZATION
# A split gate sits on its original, and a swap may change the width, so either needs a legal site.
# A database before placement needs none.
if {$overlaps > 0} {
    detailed_placement
    check_placement -verbose
}
if {$splits > 0} {
    global_connect
}

# RESULT
set tapped {}
dict for {inst inside} $internal {
    if {$inside && ![transparent $inst]} {
        foreach input [signal_pins $inst INPUT] {
            dict set tapped [list [lindex [dict get $served $inst] 0] [$input getNet]] 1
        }
    }
}
set observed 0
dict for {key entries} $pins {
    foreach entry $entries {
        if {[dict exists $tapped [list [lindex $key 0] [[lindex $entry 0] getNet]]]} {
            incr observed
        }
    }
}

# REPORT
puts "observe taps: $observed of $pin_count macro input pins tapped on their own net"
puts "observe taps: $pin_count macro input pins, $already already on their own net, $moved taps moved"
puts "observe taps: $swapped gates swapped between XOR and XNOR, $splits shared gates split, $removed buffers removed"
puts "observe taps: [llength $spare_taps] taps on no macro pin, [llength $unresolved] pins unresolved"
foreach tap $spare_taps {
    set iterm [lindex $tap 0]
    puts "  spare tap [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}
foreach line $unresolved {
    puts "  unresolved $line"
}
puts "observe taps: [expr {([clock milliseconds] - $start) / 1000.0}] s"
if {[llength $unresolved] > 0} {
    error "[llength $unresolved] macro input pins have no tap to move"
}
if {$observed != $pin_count} {
    error "[expr {$pin_count - $observed}] macro input pins are left without a tap on their net"
}

# Later repairs must not buffer a tapped pin net, or its tap would again sit ahead of the buffer.
dict for {key entries} $pins {
    foreach entry $entries {
        [[lindex $entry 0] getNet] setDoNotTouch 1
    }
}

write_db $::env(STAGE_OUTPUT)
