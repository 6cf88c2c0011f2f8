# Bad copies of a database on which the clock tree, VT, fanout and hold cell checks must fail
foreach name {CHECK_DB CHECK_DEMO CHECK_DEMO_DB} {
    if {![info exists ::env($name)]} {
        puts "checks_demo: $name is not set"
        exit 2
    }
}
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

switch $::env(CHECK_DEMO) {
    clock {
        # One leaf of the clock tree gets a hold delay cell in place of its buffer.
        set leaf ""
        foreach instance [$block getInsts] {
            if {[string match clkbuf_leaf_* [$instance getName]]} {
                set leaf $instance
                break
            }
        }
        if {$leaf eq ""} {
            puts "checks_demo: [file tail $::env(CHECK_DB)] has no clock tree leaf"
            exit 2
        }
        $leaf swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]
        puts "checks_demo: [$leaf getName] is now HB4xp67_ASAP7_75t_R"
    }
    vt {
        # Every LVT cell with an SLVT twin takes the twin.
        set swapped 0
        foreach instance [$block getInsts] {
            set name [[$instance getMaster] getName]
            if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
            set master [$db findMaster $twin]
            if {$master ne "NULL"} {
                $instance swapMaster $master
                incr swapped
            }
        }
        puts "checks_demo: $swapped cells swapped from LVT to SLVT"
    }
    fanout {
        # The copies of the compute reset are merged into the first one, as
        # if the replication had been left out.
        set copies {}
        foreach instance [$block getInsts] {
            if {[string match {compute_reset_tree.tree.replica*} [$instance getName]]} {
                lappend copies $instance
            }
        }
        if {[llength $copies] < 2} {
            puts "checks_demo: the compute reset tree has [llength $copies] copies"
            exit 2
        }
        set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
        set kept [[[lindex $copies 0] findITerm QN] getNet]
        foreach copy [lrange $copies 1 end] {
            set net [[$copy findITerm QN] getNet]
            foreach pin [$net getITerms] {
                if {[$pin getInst] eq $copy} continue
                $pin disconnect
                $pin connect $kept
            }
        }
        puts "checks_demo: [llength $copies] compute reset copies merged into [[lindex $copies 0] getName]"
    }
    hold {
        # The first delay cell loses the net on its output.
        set cell ""
        foreach instance [$block getInsts] {
            if {[string match HB* [[$instance getMaster] getName]]} {
                set cell $instance
                break
            }
        }
        if {$cell eq ""} {
            puts "checks_demo: [file tail $::env(CHECK_DB)] has no delay cell"
            exit 2
        }
        [$cell findITerm Y] disconnect
        puts "checks_demo: the output of [$cell getName] ([[$cell getMaster] getName]) is left floating"
    }
    default {
        puts "checks_demo: no demonstration named $::env(CHECK_DEMO)"
        exit 2
    }
}

write_db $::env(CHECK_DEMO_DB)
