# Temuka-RDC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/kit_update.mk
-include $(sort $(wildcard scripts/*.mk))

.PHONY: help
help:
	@echo "targets: model bench synth floorplan place early check signoff views"
