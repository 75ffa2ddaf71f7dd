# Skardu-SBD build

TOP := skardu_sbd
BUILD := build/$(TOP)
THREADS ?= 8

export TMPDIR := /tmp

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/eco.mk
include signoff/signoff.mk

.PHONY: ci
ci: ci-signoff ci-flow ci-early ci-floorplan ci-netlist ci-sbd4-signoff ci-sbd4-flow ci-model

include flow/route.mk
include flow/views.mk
include scripts/checks.mk
include tb/detect.mk
include tb/units.mk
include flow/spares.mk
include scripts/hold.mk
include scripts/power.mk
include scripts/pins.mk
include scripts/eco_checks.mk
include scripts/netlist.mk
include scripts/congestion.mk
