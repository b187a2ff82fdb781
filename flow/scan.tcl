# Scan flops in place of the plain flops
source [file join [file dirname [info script]] settings.tcl]
load_design 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# The kit's scan flop has only QN, like the plain DFFHQN flops, so each one is
# swapped for the SDFH of the same drive and keeps its function. A chain
# through them inverts at every stage, which the shift simulation accounts
# for. Flops with a Q output or an asynchronous set or reset have no scan twin.
# The first stages of the synchronizers stay plain, so that no chain can
# shift through a flop that samples another clock's signal.
set scan_exclude {*reset_sync.* *meta_q*}
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan input tie-offs
# SI is held low until the chains are stitched after global placement. One
# tie cell serves a group of flops, and the tie nets are kept from repair,
# which would otherwise buffer every one of these short-lived nets.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$base_flavour]
set tie_group 16
set tie_count 0
set tie_net NULL
set ties {}

set swapped 0
set kept {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|SDF)} $master] && ![string match SDFH* $master]} {
            lappend kept "$name $master"
        }
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept "$name $master"
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable

    if {$swapped % $tie_group == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
        set tie_net [odb::dbNet_create $block scan_tie_net_$tie_count]
        [$tie findITerm L] connect $tie_net
        lappend ties $tie $tie_net
        incr tie_count
    }
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
}

foreach {tie net} $ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
}

# Inferred clock gates
# Synthesis ties their test enable low. It goes to scan_en, as on the root
# gates inside sweetpea_clock_gate, so that every flop is clocked in shift.
set inferred 0
set spare_ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg [$inst getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$old_net ne "NULL" && $old_net ne $scan_enable} {
        dict set spare_ties [$old_net getName] $old_net
    }
    incr inferred
}
foreach net [dict values $spare_ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: $inferred inferred clock gates take scan_en"
global_connect

puts "scan: $swapped flops swapped, $tie_count tie cells"
foreach line $kept {
    puts "scan: kept $line"
}

# Flops with an asynchronous set or reset (the reset synchronizers and the
# ring's core-reset flag) have no scan twin and stay plain, as do the
# synchronizers' first stages. Any other plain flop means synthesis used a
# cell that this stage cannot swap.
set unexpected {}
foreach line $kept {
    set name [lindex $line 0]
    if {![string match DFFASRHQN* [lindex $line 1]] && ![string match *meta_q* $name]} {
        lappend unexpected $line
    }
}
if {[llength $unexpected] > 0} {
    error "flops without a scan twin: [join [lrange $unexpected 0 9] {, }]"
}

save_stage 3_scan
