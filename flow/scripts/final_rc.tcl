# Top straps in the drop report

# Give M8 and M9 a resistance
# The platform leaves both without one, and the flow's own drop analysis stops on the straps (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
