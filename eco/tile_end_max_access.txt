# Pins that the router stopped on (DRT-1231, no access point) in earlier builds of the change, although
# the edit does not touch their nets; the route stage starts a new build folder with their nets routed
# again. One pin a line, as the router names it.
u_select.a0_count66[15]$_DFF_P_/SE
u_merge.u_engine.step_pair[81]$_DFF_P_/D
