# Power grid from the M1 rails to the M9 bump straps
source [file join [file dirname [info script]] settings.tcl]
load_design 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.580 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000

# Bump straps
# Bumps sit on a 50 um checkerboard from (25, 25). With a VDD strap centred
# on every x = 5 (mod 10) and VSS between, each 20 um pad covers two straps of
# its own rail. M8 follows the same steps in y. The offset places the strap
# centre, not its edge.
set m8_width 2.0
set m9_width 4.0
set strap_pitch 10.0
set m8_offset [expr {fmod(25.0 - $core_ly, $strap_pitch)}]
set m9_offset [expr {fmod(25.0 - $core_lx, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$strap_pitch / 2.0 - $m8_width}] \
    -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$strap_pitch / 2.0 - $m9_width}] \
    -pitch $strap_pitch -offset $m9_offset -starts_with POWER

# Via stacks
# Default cut arrays break the V6 and V8 spacing rules of the deck, so the
# upper connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAM supply pins run along M4 and meet the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
