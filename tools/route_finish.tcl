# Markers left by detailed routing

# Mend the markers that the router's passes left, with its own command, before the stock check for unrouted nets.
set markers [finish_route]
puts "Route finish: $markers router markers left"
