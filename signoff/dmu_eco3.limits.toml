include = "signoff/dmu.limits.toml"   # ECO 3 is held to the limits of the block it changes
