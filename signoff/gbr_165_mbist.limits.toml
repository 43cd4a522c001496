# ---------------------------------------------------------------------------
# gbr_165_mbist.limits.toml    Limits of the 165 MHz grade with memory test
# ---------------------------------------------------------------------------

# The memory test derivative is held to the limits of the grade
include = "signoff/gbr_165.limits.toml"
