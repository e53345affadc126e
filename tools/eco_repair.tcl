# repairs on the routed layout change only cells of failing paths, so that few cells of the base move
set eco_failing_options {-few_cells}
