# Before detailed routing

# Remove the global router's TopMetal1 stripe blockages (flow/stripe_blockages.tcl)
source flow/stripe_blockages.tcl
stripe_blockages_remove
