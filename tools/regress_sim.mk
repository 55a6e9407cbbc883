# ============================================================================
# regress_sim.mk : simulator calls for the seed regression
# ============================================================================

REGRESS_SIM_TOOL    := poppy
REGRESS_SIM_VERSION := $(shell $(REGRESS_SIM_TOOL) --version 2>/dev/null | head -n 1)

# Command templates filled in by the runner: {files} {top} {cache} {status}
# {limit_ticks} {plusargs}. Each simulation runs on one thread.
# The build is kept in {cache}, keyed on the options given and on the CPUs
# that the simulator may use. The build and every run therefore pass the same
# options, differing only in the time limit's value and the plusargs, and the
# runner holds each of them to one CPU.
REGRESS_SIM = $(REGRESS_SIM_TOOL) sim -f {files} --top {top} --threads 1 --build-threads 1 \
  --cache {cache} --status {status} --status-ended

# Build alone, stopped at the first tick. A good build ends on the limit,
# which the status file reports.
REGRESS_SIM_BUILD = $(REGRESS_SIM) -timeout 1; grep -q ^timeout {status}

REGRESS_SIM_RUN = $(REGRESS_SIM) -timeout {limit_ticks} {plusargs}

# Ticks of the time limit are the bench's precision, 1 fs
REGRESS_SIM_TICKS_PER_NS := 1000000

# Status line that gives the end of the simulation in ticks
REGRESS_SIM_END := ^(finish|fatal|timeout) ([0-9]+)$$

# Report lines of $error, $fatal and failed assertions
REGRESS_SIM_ERRORS := ^(ERROR|FATAL):
