# ============================================================================
# unit_sim.mk : simulator call for unit testbenches
# ============================================================================

UNIT_SIM_TOOL    := poppy
UNIT_SIM_VERSION := $(shell $(UNIT_SIM_TOOL) --version 2>/dev/null | head -n 1)

# Four states, one thread for the run and four for the build; the exit
# status is non-zero on $error, $fatal or a failed assertion
# $(call unit_sim,FILE LIST,TOP,CACHE,LOG,PLUSARGS)
UNIT_SIM = $(UNIT_SIM_TOOL) sim --threads 1 --build-threads 4
unit_sim = $(UNIT_SIM) -f $(1) --top $(2) --cache $(3) $(5) > $(4) 2>&1
