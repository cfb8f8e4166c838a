set ::env(DIE_AREA)              "0 0 560 340"
set ::env(CORE_AREA)             "1.08 1.08 558.92 338.92"
set ::env(MACRO_HALO)            "1.08 1.08"
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MAX_ROUTING_LAYER)     M7
set ::env(PARTITION_LEF_FILES)   tests/cases/checks/floorplan/partitions.lef
