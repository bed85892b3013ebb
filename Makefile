# Kabale-MFE build

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

help:
	@echo "make model | bench | synth | place | route | final | signoff | ci"

.PHONY: help
