# Layout tool options

# Pad only the ends that miss the hold margin. By default laypnr's
# repair_timing also keeps slack in hand at ends that meet it, which put
# 1,086 hold buffers on 30 missing ends of the partition at global route.
set ::hold_repair_options {-hold_missed_only}

# Hold single nets to a layer range. OpenROAD has no command for it, so the
# layout scripts call it through net_layer_range (flow/psv_top/hub.tcl).
set ::net_layer_command set_net_routing
