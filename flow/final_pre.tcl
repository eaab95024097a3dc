# Before the final report: resistance of M8 and M9
# The technology LEF gives M8 and M9 none, which stops the flow's IR analysis; the values are
# those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
