# Before the final report

# M8 and M9 resistance
# The platform leaves the switch's layers without resistance, which stops the power
# grid analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
