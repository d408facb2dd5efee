# Fill, final database, netlist and extracted parasitics
source $::env(FLOW_DIR)/setup.tcl

# Filler only: decap cells placed after routing can break M1 spacing to wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

# A net that kept an output port's name after a port buffer took the port
# over would be written into the netlist as the port itself, which shorts
# the buffer (operand_out[0] in run tile-r09): such a net is renamed first
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "${name}_internal"
        puts "RESULT net $name, no longer the port's, renamed ${name}_internal"
    }
}

# A port's net takes the port's name. Under another name it is written as an
# assign to the port, and OpenSTA's reader then leaves the port unconnected
# inside a hierarchy: the flat timing check found no path through the tile's
# assigned scan outputs (run checks-5).
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} continue
    if {[$block findNet $name] ne "NULL"} continue
    puts "RESULT net [$net getName] renamed $name, after its port"
    $net rename $name
}

# A net with the name of an instance cannot stand in the netlist beside it
# (Verilog has one name space for both): the top's clock delay stages
# (flow/top/tile_clock.tcl) name each output net after its buffer, and the
# first sign-off of run top-route-3 could not read the netlist. Such a net
# gets a suffix.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        puts "RESULT net $name, named as an instance, renamed ${name}_net"
    }
}

# The database and DEF go out before extraction, which drops the router's patches
set base [file rootname $::env(OUTPUT_ODB)]
write_db $::env(OUTPUT_ODB)
write_def $base.def
write_verilog -remove_cells $physical $base.v
puts "RESULT wrote $::env(OUTPUT_ODB), $base.def and $base.v"

# ASAP7 has one set of extraction rules, so every corner's file holds the same values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(SPEF_CORNERS) {
    write_spef $base.$corner.spef
}
puts "RESULT wrote SPEF for $::env(SPEF_CORNERS)"
