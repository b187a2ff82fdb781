# Scan chains stitched by location
source [file join [file dirname [info script]] settings.tcl]
load_design 4_1_global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock of a flop, traced back through buffers and clock gates to a port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Tie-offs of the unstitched flops
set ties {}
set tie_nets {}
foreach net [$block getNets] {
    if {[string match scan_tie_net_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend ties $inst
    }
}
foreach inst $ties {
    odb::dbInst_destroy $inst
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}

# Scan flops by clock domain
set chain_clocks {clk clk clk clk clk clk clk ring_clk}
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not clk or ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}

# Chain order
# Each domain is cut into vertical stripes of equal flop count, one per
# chain, and each stripe is walked in bands of band_height, alternating
# direction, so that every link stays short.
set band_height 8.0
set chains {}
foreach clock {clk ring_clk} {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set sorted [lsort -real -index 0 [dict get $flops $clock]]
    set total [llength $sorted]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last  [expr {($stripe + 1) * $total / $count - 1}]
        set bands [dict create]
        foreach flop [lrange $sorted $first $last] {
            dict lappend bands [expr {int([lindex $flop 1] / $band_height)}] $flop
        }
        set order {}
        set eastward 1
        foreach band [lsort -integer [dict keys $bands]] {
            set row [lsort -real -index 0 [dict get $bands $band]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            foreach flop $row {
                lappend order [lindex $flop 2]
            }
            set eastward [expr {!$eastward}]
        }
        lappend chains $clock $order
    }
}

# Stitching
# scan_in feeds the first SI, each QN the next SI, and the last QN reaches
# scan_out through the buffer that synthesis left on the port. An AND with
# scan_en holds each scan output low outside shift, since the last flop of a
# chain may be a data register without reset.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_out_master [$db findMaster AND2x2_ASAP7_75t_$base_flavour]
set table [open [file join $results_dir scan_chains.tsv] w]
puts $table "# chain\tclock\tposition\tinstance"
set index 0
foreach {clock order} $chains {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }
    set previous $in_net
    set position 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $table "$index\t$clock\t$position\t[$inst getName]"
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
        error "scan_out\[$index\] is not driven by a buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    set gate [odb::dbInst_create $block $scan_out_master scan_out_gate_$index]
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $index on $clock, $position flops"
    incr index
}
close $table

save_stage 4_2_stitched
