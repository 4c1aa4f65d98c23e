# Rectangular die for the detailed router

# The router counts the notch of an L-shaped die as an obstruction that starts right at the
# window pins, and marks each pin. Route on the L's bounding box instead: the notch keeps its
# obstructions, one minimum spacing from the L's edge, which no wire with its spacing fits
# into. The L comes back once routing is done.
set block [ord::get_db_block]
set ::top_outline [$block getDieAreaPolygon]
$block setDieArea [$::top_outline getEnclosingRect]
puts "route_outline: routing on the L's bounding box"
