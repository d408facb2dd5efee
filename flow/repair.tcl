# Timing repair after the clock tree, shared by the tree, route and ECO stages

# Functional setup, then hold at both corners. The hold margin covers the
# few ps that flat timing of the block loses against a stand-alone run.
# SETUP_REPAIR_TNS limits the share of failing endpoints that setup repair
# works on (all by default), and setup 0 leaves setup out.
proc repair_function_timing {{setup 1}} {
    read_constraints $::env(FUNC_SDC)
    set endpoints [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
    if {$setup} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $endpoints
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Hold of the shift paths. The shift SDC holds scan_en high, which stops the
# clock at every clock gate in OpenSTA and would leave their registers out,
# so the enable is freed here and its own paths to SE are left out instead.
# The functional constraints are read again at the end.
proc repair_shift_hold {} {
    read_constraints $::env(SHIFT_SDC)
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    set_false_path -from [get_ports $::env(SCAN_ENABLE)]
    puts "RESULT shift hold before repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    read_constraints $::env(FUNC_SDC)
}

# Clock pins whose slew passes limit_ps (at the slowest corner loaded): their
# leaf driver one size up in buffers. Sign-off holds clock pins to 60 ps at
# TT; in run tile-r09 the one pin at 62.4 ps there had 69.2 ps at SS.
proc upsize_clock_drivers {limit_ps buffers} {
    sta::find_timing_cmd 0
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
        # the property is in the SDC's unit, ps
        set slew [get_property -object_type pin [get_full_name $pin] slew_max_rise]
        if {$slew <= $limit_ps} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set resized 0
    dict for {name inst} $drivers {
        set index [lsearch $buffers [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $buffers] - 1} {
            puts "RESULT clock driver $name ([[$inst getMaster] getName]) has no larger size"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffers [expr {$index + 1}]]]
        incr resized
    }
    puts "RESULT $resized clock drivers upsized for clock slew over $limit_ps ps"
    return $resized
}
