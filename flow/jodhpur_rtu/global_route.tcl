# horizontal room over the banks
# After the tree, global routing left about 200 overflow on 204 horizontal edges, all in the strip's middle
# (x 160 to 220 um, y 140 to 240 um): edges of capacity 6 over the node RAMs, where M6 is the only horizontal
# layer, and edges of 16 to 23 beside them (run top-cts-1). The stock adjustment of 0.25 is lowered on the
# upper layers, most on M6, so that those edges gain tracks; M2 and M3 keep the stock figure.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
