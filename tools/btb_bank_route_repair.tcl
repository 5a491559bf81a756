# setup repair on the routed bank changes a few cells at a time
set route_setup_options {-few_cells}
