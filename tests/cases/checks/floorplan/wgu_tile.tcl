set ::env(CORE_AREA)             "1.08 1.08 155.0 149.0"
set ::env(MACRO_HALO)            "1.08 1.08"
set ::env(UTILIZATION_TARGET)    62
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MAX_ROUTING_LAYER)     M6
