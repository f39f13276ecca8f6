include = "signoff/palmchat_bf.toml"

# MBIST POWER
# Sign-off's power check on the bench's MBIST run, over 20 us of the first march group. scripts/mbist_power.sh
# runs it with --only power and holds its power_mw below the burst power of the main configuration.
[power]
workload = "test=mbist +power_window"
