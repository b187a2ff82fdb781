# ECO database before the final stage in which one new flop's scan input is cut from its chain
# and joined to its own data input
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db [file join $project_dir build eco pnr eco_4_repair.odb]

set block [ord::get_db_block]
set flop [$block findInst {u_engine.u_post.second_valid_q$_DFFE_PP_}]
if {$flop eq "NULL"} {
    error "broken chain: no new flop u_engine.u_post.second_valid_q"
}
set net [[$flop findITerm D] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
set bad_dir [env_or BAD_DIR [file join $project_dir build cases eco_broken_chain]]
file mkdir $bad_dir
write_db [file join $bad_dir eco_4_repair.odb]
puts "broken chain: $bad_dir/eco_4_repair.odb"
