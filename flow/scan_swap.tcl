# Netlist into the database, plain flops swapped for scan flops
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(INPUT_V)
link_design $::env(TOP)
set block [ord::get_db_block]
set db [ord::get_db]

# DFFHQNxN becomes SDFHxN of the same flavour; SE goes to scan_en and SI
# stays open until the chains are stitched by location after placement
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $::env(TOP)"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} {
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$new_master eq "NULL"} {
        error "no scan flop for [$old_master getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "$left flops have no scan twin"
}

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "RESULT scan flops %d, cells %d, cell area %.1f um2" $swapped [llength [$block getInsts]] $area]

stage_done
