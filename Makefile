# Charmeuse-MDC build: RTL checks, protocol models, flow stages per level, hand-off views and sign-off.
# Results go to build/ (a link to a cache folder on the development machine, a plain folder elsewhere).

SHELL := /bin/bash
LEVELS := mdc_bank mdc_port mdc_top
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench early signoff clean help

all: help

help:
	@echo "make ci        checks run on every landing (README, section Testing)"
	@echo "make bench     testbench on the RTL through signoff (design, bench)"
	@echo "make model     Murphi models of the protocols (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff at every level"

bench:
	signoff run signoff/mdc_top.toml --only lock,design,bench --out build/signoff-ci/bench-mdc_top

include $(wildcard mk/*.mk)

clean:
	rm -rf build/flow build/signoff-ci
