# Picture of a layout from its DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def [env_or DEF_FILE [file join $results_dir 4_placed.def]]

# Cells and signal wires, without the supply straps that cover most of the die
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} [env_or IMAGE_FILE [file join $results_dir placed.png]]
