# Procedures shared by the scan stitch after placement and the scan order
# after the clock tree

# Tie cells and buffers that drove an output port before the stitch
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} return
    foreach driver $drivers {
        if {![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} {
            error "[$driver getName] drives a dead port net [$net getName] and is no tie cell or buffer"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Chain list for the shift simulation, from {input output direction flops ...}
# segments. Every SDFH shifts out its QN, so a bit that enters a chain of n
# flops leaves it inverted when n is odd.
proc write_scan_list {path writer segments} {
    set fh [open $path w]
    puts $fh "# Scan chains of $::env(TOP) in shift order, written by $writer"
    puts $fh "# chain INPUT OUTPUT DIRECTION FLOPS INVERSION, then one flop a line, named"
    puts $fh "# as in the netlist without Verilog escapes"
    foreach segment $segments {
        lassign $segment in_port out_port direction ordered
        set inversion [expr {[llength $ordered] % 2 ? "inverting" : "non-inverting"}]
        puts $fh "chain $in_port $out_port $direction [llength $ordered] $inversion"
        foreach inst $ordered {
            puts $fh "  [string map {\\ {}} [$inst getName]]"
        }
    }
    close $fh
}
