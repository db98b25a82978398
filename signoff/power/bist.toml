# ------------------------------------------------------------------
# bist.toml  Power of the BIST run
# ------------------------------------------------------------------

# The run prints no figures, so it is averaged over its whole length.
[power]
workload = "test=bist"
