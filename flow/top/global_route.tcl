# Global route of the top: the shared stage (flow/global_route.tcl), with
# the tiles' clock pins given the margins of flow/top/tile_margins.tcl
# after every SDC read
source $::env(FLOW_DIR)/top/tile_margins.tcl
source $::env(FLOW_DIR)/global_route.tcl
