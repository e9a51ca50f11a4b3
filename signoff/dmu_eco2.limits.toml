include = "signoff/dmu.limits.toml"   # ECO 2 is held to the limits of the block it changes
