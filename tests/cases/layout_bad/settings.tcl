# Lane settings that leave the plan
set utilization 0.60
set max_routing_layer M7
set supply_pin_layer M6
set scan_chains 2
set sync_first_stages {*sync.stage1 *sync.stage1$*}
