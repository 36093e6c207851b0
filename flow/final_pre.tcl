# SUPPLY LAYERS
# The platform's technology gives M8 and M9 no resistance, which stops the
# stock drop analysis. These are the values that the kit's extraction rules
# give the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
