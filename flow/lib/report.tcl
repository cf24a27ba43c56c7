# setup and hold slack of every corner loaded, in ps
proc timing_summary {file title} {
    global corners
    set lines [list $title]
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
            set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
            lappend lines [format "%s %s: wns %.1f ps, tns %.1f ps" $corner $check $worst $total]
        }
    }
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# clock pins of a clock's registers and macros
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}

# {corner {pin seconds}}: the rising clock edge's arrival at each sink, midway between the
# early and the late path, so that the derates cancel
proc clock_arrivals {clock sinks} {
    # the paths below exist only once the arrivals have been searched
    sta::find_timing_cmd 1
    set found {}
    dict for {name pin} $sinks {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner source]} continue
                if {$source ne $clock} continue
                dict lappend times $corner [$path arrival]
            }
            $paths finish
        }
        dict for {corner values} $times {
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set found $corner $name $middle
        }
    }
    return $found
}

# insertion delay and skew of a clock at every corner, macros included, in ps
proc clock_summary {file clock} {
    set sinks [clock_sinks $clock]
    set arrivals [clock_arrivals $clock $sinks]
    set lines {}
    dict for {corner pins} $arrivals {
        set early ""
        set late ""
        dict for {name time} $pins {
            if {$early eq "" || $time < [dict get $pins $early]} { set early $name }
            if {$late eq "" || $time > [dict get $pins $late]} { set late $name }
        }
        set first [expr {[dict get $pins $early] * 1e12}]
        set last [expr {[dict get $pins $late] * 1e12}]
        lappend lines [format "%s %s: %d sinks, insertion %.1f ps (%s), skew %.1f ps (earliest %s)" \
            $corner $clock [dict size $pins] $last $late [expr {$last - $first}] $early]
    }
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $arrivals
}

# registers on port paths against the mean register arrival, macros left out of the mean
# as the constraints leave them; scan_en and scan_mode are constant in every mode
proc port_register_summary {file clock limit} {
    set sinks [clock_sinks $clock]
    set arrivals [clock_arrivals $clock $sinks]
    set at_ports {}
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^scan_(en|mode)$}]
    foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set at_ports [get_full_name [[$end pin] instance]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
                dict set at_ports [get_full_name [$pin instance]] 1
                break
            }
        }
    }
    set lines {}
    dict for {corner pins} $arrivals {
        set registers {}
        dict for {name time} $pins {
            set instance [[dict get $sinks $name] instance]
            if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
                dict set registers [get_full_name $instance] $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
        set worst 0
        set worst_name ""
        set over 0
        set count 0
        dict for {name time} $registers {
            if {![dict exists $at_ports $name]} continue
            incr count
            set off [expr {abs($time - $mean) * 1e12}]
            if {$off > $limit} {
                incr over
            }
            if {$off > $worst} {
                set worst $off
                set worst_name $name
            }
        }
        lappend lines [format "%s %s: %d port registers, worst %.1f ps from the mean of %.1f ps (%s), %d over %s ps" \
            $corner $clock $count $worst [expr {$mean * 1e12}] $worst_name $over $limit]
    }
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
