# laypnr: repair on extracted wires, reroute and extract again in rounds
# Late nets are not moved to faster layers, which would reroute wires that the
# ECO did not touch.
proc repair_eco {} {
    global rules_file results_dir
    repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin -skip_layers \
        -extract_args [list -ext_model_file $rules_file] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 \
            -output_drc [file join $results_dir eco_4_repair_drc.rpt]]
}
