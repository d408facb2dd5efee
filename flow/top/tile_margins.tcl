# Checks into the tiles as flat timing reads them, for the top's hold ECO
#
# The top times each tile from the tile's timing model, and the model reads
# checks into a tile better than flat timing of both netlists does:
# write_timing_model applies no on-chip-variation derate (its constraints
# equal those of a session with every derate at 1.0), and it takes the
# tile's clock pin at an ideal edge, where the top drives it with 25 to
# 27 ps of slew at FF (about 6 ps more latency inside the tile). On the
# routed top of run order-1, flat timing read hold into tile (0, 0)'s
# hit_in bits from the top 21.6 ps worse than the top did (-13.2 against
# +8.3 ps at FF), and setup there 30.1 ps worse (+49.7 against +79.8 ps at
# SS). After every SDC read, each tile's clock pin therefore takes the
# clock uncertainty TILE_HOLD_UNCERTAINTY and TILE_SETUP_UNCERTAINTY (ps),
# which replace the SDC's own at that pin, so that the ECO repairs those
# checks as flat timing reads them. Sign-off and the final reports read the
# SDC alone; the project's flat timing check judges the result.

proc apply_tile_margins {args} {
    if {![info exists ::env(TILE_HOLD_UNCERTAINTY)] || $::env(TILE_HOLD_UNCERTAINTY) eq ""} {
        return
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        return
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL"} {
            error "tile [$inst getName] has no clk pin"
        }
        lappend pins [sta::find_pin [string map {\\ {}} [$iterm getName]]]
    }
    if {![llength $pins]} {
        error "no $::env(TILE_CELL) instance for the tile margins"
    }
    set_clock_uncertainty -hold $::env(TILE_HOLD_UNCERTAINTY) $pins
    set_clock_uncertainty -setup $::env(TILE_SETUP_UNCERTAINTY) $pins
    puts "RESULT tile margins: [llength $pins] tile clock pins at hold $::env(TILE_HOLD_UNCERTAINTY) ps,\
        setup $::env(TILE_SETUP_UNCERTAINTY) ps of uncertainty"
}
trace add execution read_sdc leave apply_tile_margins
