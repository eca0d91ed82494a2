# Top detailed routing settings

# Router passes
# Global routing uses about a tenth of the top's tracks, so the router is
# expected to converge; the passes are capped at 21 so that a run that does
# not converge still ends within the session, with what is left listed in
# reports/drt_drc.rpt.
set detailed_route_iterations 20
