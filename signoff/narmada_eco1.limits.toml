# Narmada-ANC ECO 1: the chip's limits hold for the changed layout unchanged
include = "signoff/narmada.limits.toml"
