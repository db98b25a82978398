# ------------------------------------------------------------------
# workload.toml  Power window of the peak workload
# ------------------------------------------------------------------

# The run prints the window's bounds, its first and last bank swap in the
# model. Between them all four antennas stream, every tap adapts and
# field-sync captures are kept, while power-on and the drain stay out.
[power]
workload = "test=workload"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"
