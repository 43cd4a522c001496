# ---------------------------------------------------------------------------
# gbr_165_spare.limits.toml    Limits of the 165 MHz grade with spare cells
# ---------------------------------------------------------------------------

# The base of the metal-only change is held to the limits of the grade
include = "signoff/gbr_165.limits.toml"
