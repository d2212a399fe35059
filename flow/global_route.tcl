# Routing capacity and discriminator nets, before global routing

# Metal2 gives most of its tracks to pin access and Metal3 half of them, which keeps the
# detailed router out of crowded Metal2 and shortens it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Discriminator nets from the pads to the corner block keep 2.1 um from every other wire, ten times
# the minimum spacing. At twice the minimum, neighbours in the corridor took up to 40% of a net's
# capacitance, far over the coupling limit of the specification. The extraction's tables end at
# 2.52 um, so a wider spacing would show no coupling at all rather than a small one.
set block [ord::get_db_block]
create_ndr -name disc_wide_spacing -spacing {Metal2:Metal5 *10}
for {set disc 0} {$disc < 36} {incr disc} {
    set net [[[$block findInst u_pad_disc_$disc] findITerm p2c] getNet]
    assign_ndr -ndr disc_wide_spacing -net [$net getName]
}
