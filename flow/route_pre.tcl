# LAYER ADJUSTMENTS
# M2 carries the access to the M1 pins and the rails' vias, so half its
# tracks stay free. M3 shares some of that load.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
