SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8

include $(wildcard tools/*.mk flow/*.mk model/murphi/model.mk)

.PHONY: help bench bench-port bench-top early ci signoff lock

help:
	@echo "bench        sign-off's lock, design and bench checks at both levels"
	@echo "ci           what CI runs"
	@echo "signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "model        the ring model checks (model-bad: the same on broken copies)"

lock:
	signoff lock

bench-port:
	signoff run signoff/tsu_port.toml --only lock,design,bench --out build/signoff/bench-port

bench-top:
	signoff run signoff/tsu_top.toml --only lock,design,bench --out build/signoff/bench-top

bench: bench-port bench-top
