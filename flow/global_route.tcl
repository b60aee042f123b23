# Global routing layers

# The capacity reserves of placement hold for the route too; the global
# router reads them from this step's own session only.
source $::env(FASTROUTE_TCL)
