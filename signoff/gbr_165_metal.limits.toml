# ---------------------------------------------------------------------------
# gbr_165_metal.limits.toml    Limits of the metal-only change
# ---------------------------------------------------------------------------

# The metal-only change is held to the limits of the grade
include = "signoff/gbr_165.limits.toml"
