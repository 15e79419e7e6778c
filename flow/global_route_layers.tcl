# Global-route capacity by layer, read at global route only (the placer keeps
# the platform's uniform 0.25). On run second_full_pass, with 0.25 on every
# layer, M2 and M3 carried most of the first detailed-route iteration's
# 48,759 violations (M2 end-of-line keep-out 13,896, M2 shorts 4,244, M3
# spacing 3,420) while M6 and M7 used 15% and 18% of their capacity; each
# later iteration took over an hour. Less capacity on M2 and M3 moves wires
# up to the free layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
