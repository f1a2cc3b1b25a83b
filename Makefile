# Nudibranch-KVG build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make test       CI checks: lock, design, bench, mutants, flow to global placement"
	@echo "make model      protocol models (rumur)"
	@echo "make sim        testbench runs on the RTL"
	@echo "make part top   flow of each level"
	@echo "make signoff    every level to GDS and sign-off"

include $(wildcard mk/*.mk)
