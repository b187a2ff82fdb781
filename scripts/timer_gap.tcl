# Setup and hold slack at every endpoint of one mode and corner, as the router's timer reads it

# The flavours to load come from the netlist beside the database where the
# caller names none, because synthesis's netlist may not be in this build.
if {![info exists ::env(SYNTH_NETLIST)] || $::env(SYNTH_NETLIST) eq ""} {
    if {[info exists ::env(GAP_DB)]} {
        set ::env(SYNTH_NETLIST) [file rootname [file normalize $::env(GAP_DB)]].v
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set db_file    [file normalize [env_or GAP_DB [file join $project_dir build pnr 6_final.odb]]]
set spef_file  [env_or GAP_SPEF ""]
set corner     [string toupper [env_or GAP_CORNER SS]]
set mode       [env_or GAP_MODE func]
set table_file [env_or GAP_TABLE [file join $project_dir build timer-gap router ${mode}_$corner.tsv]]
set mode_sdc   [file join $project_dir constraints sweetpea_$mode.sdc]

proc fail {message} {
    puts "timer_gap: FAIL: $message"
    exit 1
}

if {$spef_file eq ""} {
    fail "no SPEF given (GAP_SPEF)"
}
foreach path [list $db_file $spef_file $mode_sdc $netlist] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
file mkdir [file dirname $table_file]
file delete $table_file

# Design
if {[catch {corner_libs $corner} libs]} {
    fail $libs
}
foreach lib $libs {
    read_liberty $lib
}
read_db $db_file
source $platform_dir/setRC.tcl

# Every cell with signal pins must have a timing view, or the timer would
# pass it by and drop the paths through it without a word.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set missing {}
dict for {name count} $masters {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals > 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
        lappend missing "$name ($count)"
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] masters have no library at $corner, such as [lrange $missing 0 2]"
}

# Constraints and parasitics in the recovery stage's order
# The mode file is read as sign-off reads it, with the test inputs held, and
# again after the SPEF so that the port budgets follow the extracted tree.
unset -nocomplain ::sweetpea_flow
set ::clock_tree_built 1
set sdc_file $mode_sdc
read_sdc $sdc_file
read_spef $spef_file
update_constraints

puts "timer_gap: mode $mode, corner $corner, database $db_file, parasitics $spef_file"

# Endpoints
# One path per endpoint and path group. An endpoint that two clocks capture
# appears once for each, and the comparison keeps the worse.
set handle [open $table_file w]
puts $handle "# database $db_file sha256 [lindex [exec sha256sum $db_file] 0]"
puts $handle "# parasitics $spef_file sha256 [lindex [exec sha256sum $spef_file] 0]"
puts $handle "# mode $mode corner $corner libraries [llength $libs]"
puts $handle "side\trole\tport\tslack_ps\tendpoint\tstartpoint"
set rows 0
foreach side {max min} {
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set start [get_property $end startpoint]
        puts $handle [format "%s\t%s\t%d\t%.4f\t%s\t%s" $side [$end check_role] [[$end pin] is_top_level_port] \
            [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] [expr {$start eq "" ? "-" : [get_full_name $start]}]]
        incr count
    }
    if {$count == 0} {
        close $handle
        fail "no $side paths in mode $mode at $corner"
    }
    puts [format "timer_gap: %s: %d endpoints, worst %.2f ps" $side $count [sta::worst_slack -$side]]
    incr rows $count
}
puts $handle "end\t$rows"
close $handle
puts "timer_gap: wrote $table_file"
