# The detailed router changes the layers and spacing of nets by their
# slack unless told otherwise, which the global routes and the estimates
# made from them cannot foresee. It follows the guides' layers here.
set detailed_route_options {-no_timing}
