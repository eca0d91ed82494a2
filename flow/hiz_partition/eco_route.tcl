# Partition ECO routing settings

# Router passes
# One pass over the changed nets. A second pass works the whole block's
# remaining violations and took about an hour in the routing stage.
set eco_route_iterations 0
