# EXCEPTION COUNT
# Exceptions and case analysis are counted by command, options and values, over the objects that they
# name, because write_sdc merges commands that share options (two false paths from two ports come out
# as one from both). Source this before read_sdc.
set ::sdc_exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis \
        set_clock_groups set_disable_timing} {
    rename ::$command ::counted_$command
    proc ::$command {args} [format {
        count_exception %1$s $args
        return [uplevel 1 [linsert $args 0 ::counted_%1$s]]
    } $command]
}

proc count_exception {command words} {
    set key {}
    set objects 0
    foreach word $words {
        if {[string is double -strict $word]} {
            lappend key [format %.4f $word]
        } elseif {[string match -* $word]} {
            lappend key $word
        } else {
            incr objects [llength [concat {*}$word]]
        }
    }
    dict incr ::sdc_exceptions [join [concat $command [lsort $key]] " "] $objects
}

# FIGURES
# One line a figure, in ps. A setup or hold path counts for an endpoint or input port when its slack
# is finite at some corner.
proc write_sdc_figures {path} {
    set out [open $path w]
    foreach clock [all_clocks] {
        puts $out [format "clock %s period %.4f propagated %s" [get_name $clock] [get_property $clock period] \
            [get_property $clock is_propagated]]
    }
    foreach corner $::corner_names {
        set scene [sta::find_scene $corner]
        puts $out [format "worst setup slack %s %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $out [format "worst hold slack %s %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }

    foreach {label pins} [list endpoints [sta::endpoints] inputs [all_inputs]] {
        set setup 0
        set hold 0
        foreach pin $pins {
            if {abs([get_property $pin slack_max]) < 1e6} {
                incr setup
            }
            if {abs([get_property $pin slack_min]) < 1e6} {
                incr hold
            }
        }
        puts $out "$label with a setup path $setup"
        puts $out "$label with a hold path $hold"
    }

    dict for {key objects} $::sdc_exceptions {
        puts $out "exception $key objects $objects"
    }
    close $out
}
