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
