# Reader for the project's pin-order files

# Returns a dict: edge -> {layers {..} pins {..}}, and "face" -> list of port pairs
proc read_pin_order {path} {
    set order [dict create face {}]
    set fh [open $path]
    set number 0
    while {[gets $fh line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "face"} {
            if {[llength $words] != 3} {
                error "$path:$number: face needs two ports"
            }
            dict lappend order face [lrange $words 1 2]
            continue
        }
        if {$keyword ni {west east north south centre}} {
            error "$path:$number: unknown edge '$keyword'"
        }
        set layers {}
        set pins {}
        foreach word [lrange $words 1 end] {
            if {[llength $pins] == 0 && [regexp {^M\d+$} $word]} {
                lappend layers $word
            } elseif {[regexp {^([A-Za-z_]\w*)\[(\d+):(\d+)\]$} $word -> name first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend pins "$name\[$bit\]"
                }
            } elseif {[regexp {^[A-Za-z_]\w*$} $word]} {
                lappend pins $word
            } else {
                error "$path:$number: cannot read '$word'"
            }
        }
        if {![llength $layers] || ![llength $pins]} {
            error "$path:$number: an edge needs layers and ports"
        }
        dict set order $keyword [dict create layers $layers pins $pins]
    }
    close $fh
    return $order
}

# Bit pairs of a face entry: {operand_in[0] operand_out[0]} and so on
proc facing_bits {order pair} {
    lassign $pair left right
    set bits {}
    foreach edge {west north east south} {
        if {![dict exists $order $edge]} continue
        foreach pin [dict get $order $edge pins] {
            regexp {^(\w+)(\[\d+\])?$} $pin -> base index
            if {$base eq $left} {
                lappend bits [list $pin "$right$index"]
            }
        }
    }
    return $bits
}
