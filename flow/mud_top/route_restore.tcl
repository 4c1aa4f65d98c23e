# L-shaped die again after detailed routing
[ord::get_db_block] setDieArea $::top_outline
puts "route_outline: the die is the L again"
