# The platform gives M8 and M9 no resistance, and the final report's drop analysis stops there (PSM-0021).
# The values are those of the extraction rules, per um at the minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
