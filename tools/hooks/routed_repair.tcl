# laypnr: repair on extracted wires, reroute and extract again in rounds,
# since its repair_timing estimates the wires anew and misses what extraction shows
proc repair_routed {} {
    global rules_file results_dir
    repair_routed_timing -setup_margin $::setup_margin -hold_margin 3 \
        -extract_args [list -ext_model_file $rules_file] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 \
            -output_drc [file join $results_dir 5_3_eco_drc.rpt]]
}
