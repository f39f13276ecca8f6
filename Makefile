SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/palmchat_bf.toml
# For example SIGNOFF_ARGS="--record -j 8".
SIGNOFF_ARGS ?=

.PHONY: all test ci model unit bench signoff signoff-own views pinout netlist-tap netlist-mbist flow-eco clean

all: flow-final

# CHECKS RUN ON EVERY LANDING
test: ci

ci:
	bash scripts/ci_checks.sh

model:
	$(PYTHON) -m pytest -q model

unit:
	bash tests/unit/run_all.sh

bench:
	bash tests/bench.sh

# FULL BUILD AND SIGN-OFF
# The own scripts run even when sign-off fails, since several read its results. Either failure fails the target.
signoff: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

signoff-own:
	bash scripts/own_checks.sh

# HAND-OFF VIEWS
# Every view is loaded once in the tool that uses it, and a view that fails to load fails the target.
views: flow-final
	bash scripts/write_views.sh

# The table is written from the final database. The target fails on a pad that differs from the RTL,
# the edge rules or the frozen order.
pinout: flow-final
	openroad -no_init -no_splash -exit scripts/pinout.tcl

# POST-ROUTE ECO
# Slew, capacitance, setup and hold repaired on the routed chip with sign-off's extraction, routed again
# incrementally, into the flow variant eco, whose results are the final ones (runs/eco_development.rst).
flow-eco:
	tclsh flow/run.tcl eco

# NETLIST SIMULATIONS
# TAP and memory BIST on the final netlist, with SDF from the final extraction at the slow and fast corners.
netlist-tap: flow-final
	bash tests/netlist/run.sh tap

netlist-mbist: flow-final
	bash tests/netlist/run.sh mbist

clean:
	rm -rf build/flow build/signoff build/unit build/bench build/views

-include flow.mk
