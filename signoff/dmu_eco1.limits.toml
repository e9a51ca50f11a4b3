include = "signoff/dmu.limits.toml"   # ECO 1 is held to the limits of the block it changes
