# Repair behind detailed routing, on extracted wires (the layout flow's
# POST_DETAIL_ROUTE_TCL, named by tools.mk as ROUTED_REPAIR_TCL)
#
# The flow's earlier repairs time estimated wires: at the global route its
# hold on the links into the partitions read 25 ps better on the mean, and
# up to 56 ps, than sign-off's extraction of the routed layout (runs record
# Speed grade). This round extracts the routed wires with the kit's rules
# and the kit's via resistances, as sign-off does, repairs hold (and any
# setup or slew that the hold cells break) with laypnr's repair_routed_timing,
# which routes the changed nets again and extracts anew after each round,
# every net exactly (-exact).

# The kit's via resistances (ohm a cut), as sign-off's extraction sets them
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The level's constraints behind the built tree
set ::clock_tree_built 1
source $::env(ROUTED_REPAIR_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
