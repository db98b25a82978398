# ------------------------------------------------------------------
# bist.toml  Power window of the BIST run
# ------------------------------------------------------------------

# The run prints the window's bounds: the frame that starts BIST and the
# last read-back that shows it busy. All eight memories are under test
# all through it while the datapath waits.
[power]
workload = "test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
