# Idle power: the pool's sign-off with the power check on the bench's idle
# run (clocks on, channels enabled, no payload), between the figures that the
# run prints at the start and end of its idle window. The project's own
# check holds its standard-cell power to 15% of the workload run's.
include = "signoff/cwa_pool.toml"
name = "cwa_pool-idle"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
