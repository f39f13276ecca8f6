include = "signoff/palmchat_bf_common.toml"

# The same chip with the kit's extra DRC rules, which the main configuration leaves out. It is run once on the
# final GDS with --only drc and its own --out (runs/extra_rules.rst).
