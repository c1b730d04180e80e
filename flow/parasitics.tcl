# ==============================================================================
# parasitics.tcl : wire and layer values for estimates
# ==============================================================================

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power grid analysis
# on the block's own supply layers; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
