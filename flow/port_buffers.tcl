# A buffer between every output port and a net that also feeds logic
#
# The end of a scan chain is a register's QN, which usually drives logic of
# its own as well, so the port would load that net directly. Each such port
# gets its own buffer, placed at the port; the caller legalizes.

proc buffer_shared_outputs {buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set inserted 0
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "OUTPUT"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} continue

        set name "port_buffer_[string map {[ _ ] _} [$term getName]]"
        set inst [odb::dbInst_create $block $master $name]
        set port_net [odb::dbNet_create $block ${name}_net]
        $term disconnect
        $term connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
        lassign [$term getFirstPinLocation] found x y
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr inserted
    }
    puts "RESULT port buffers: $inserted output ports were on nets that also feed logic"
    return $inserted
}
