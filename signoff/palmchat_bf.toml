include = "signoff/palmchat_bf_common.toml"

# DECKS
# The kit's extra DRC rules took over two hours on this 3.2 mm die in the first whole run. They are left out
# here, as sign-off's release does above 10,000 cells, and run once on the final GDS in a run of their own
# (runs/extra_rules.rst).
[decks]
extra_rules = false
