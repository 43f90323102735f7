source $::env(FLOW_DIR)/padding.tcl

# LAYER CAPACITY
# met1 carries the cell pins and rails and met2 their access, so global routing keeps more
# of their tracks back than of met3 and met4.
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)
