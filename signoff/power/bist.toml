# ------------------------------------------------------------------
# bist.toml  Power window of the BIST run
# ------------------------------------------------------------------

# The run prints the window's bounds: the frame that starts BIST and the
# first read-back that shows it done. All eight memories are tested in
# it while the datapath waits.
[power]
workload = "test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
