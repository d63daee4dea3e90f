# Final report of the slice

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the mesh without it: the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report's extraction takes the kit's via resistances (ohm a
# cut), as sign-off's does, so that its timing reads as sign-off's
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
