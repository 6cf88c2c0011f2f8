# Cone walks shared by the ECO scripts

# Flops, latches, clock gates and macros end a cone
proc is_cone_boundary {instance} {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]
}

proc find_instance {block name} {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        # The database escapes the brackets of a bus bit in a name
        set instance [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $instance
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Gates that drive nothing but the given pins and each other, which die
# once those pins are taken off their nets
proc dead_cone {pins} {
    set open [dict create]
    foreach pin $pins {
        dict set open [$pin getId] 1
    }
    set dead [dict create]
    set candidates {}
    foreach pin $pins {
        set driver [net_driver [$pin getNet]]
        if {$driver ne "NULL"} {
            lappend candidates [$driver getInst]
        }
    }
    while {[llength $candidates]} {
        set instance [lindex $candidates end]
        set candidates [lrange $candidates 0 end-1]
        set name [$instance getName]
        if {[dict exists $dead $name] || [is_cone_boundary $instance]} continue
        set alive 0
        foreach term [$instance getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            if {[llength [$net getBTerms]]} {
                set alive 1
            }
            foreach load [$net getITerms] {
                if {$load eq $term} continue
                if {[dict exists $open [$load getId]]} continue
                if {[dict exists $dead [[$load getInst] getName]]} continue
                set alive 1
            }
        }
        if {$alive} continue
        dict set dead $name $instance
        foreach term [$instance getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set driver [net_driver [$term getNet]]
            if {$driver ne "NULL"} {
                lappend candidates [$driver getInst]
            }
        }
    }
    return $dead
}

# Wiring of a net as a list of its wire codes: paths with their layers,
# points, vias by name, patch rectangles and terminals. A branch names the
# code that it starts from by kind and place, not by index, so that two
# wirings compare equal whenever they have the same shapes in the same
# order. A code that this does not know stops the script.
proc wire_signature {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set codes {}
    set places [dict create]
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        set id [$decoder getJunctionId]
        if {$op == $::odb::dbWireDecoder_PATH} {
            set code [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            set start [$decoder getJunctionValue]
            if {![dict exists $places $start]} {
                error "wire of [[$wire getNet] getName]: branch from code $start, which comes later"
            }
            set code [list junction [dict get $places $start] [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            set code [list point {*}[lrange [$decoder getPoint] 0 1]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            set code [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set code [list via [[$decoder getVia] getName]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set code [list tech_via [[$decoder getTechVia] getName]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            # The four offsets are the data of this code and the three after it
            set code [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
        } elseif {$op == $::odb::dbWireDecoder_ITERM} {
            set term [$decoder getITerm]
            set code [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
        } elseif {$op == $::odb::dbWireDecoder_BTERM} {
            set code [list bterm [[$decoder getBTerm] getName]]
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            set code [list rule [[$decoder getRule] getName]]
        } else {
            error "wire of [[$wire getNet] getName]: wire code $op is not handled"
        }
        dict set places $id [list [llength $codes] {*}$code]
        lappend codes $code
    }
    return $codes
}
