# The counter ECO's own targets, each at twice the synthesised patch's count (the ECO plan, section
# "Frozen design and targets").
[[goal]]
figure = "cells_added"
max = 2136

[[goal]]
figure = "cells_removed"
max = 888

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3814
