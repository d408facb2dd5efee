# Tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source $::env(FLOW_DIR)/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Nothing goes above M6, so the top's M7 trunks and straps pass over the
# tile freely and reach its supplies through the M6 pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# Cuts at 78 nm pitch leave 46 nm between V5 cuts, clear of the deck's
# spacing rule, where pdngen's default arrays come out closer
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch 0.078

pdngen

# Every cell and tap must reach both supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply $net is not connected to every cell"
    }
}

set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
puts "RESULT supply pin layers: [lsort -unique $supply_layers]"

stage_done
