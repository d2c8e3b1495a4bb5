# M8 AND M9 RESISTANCE
# Values from the kit's extraction rules, in the units of the platform's own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
