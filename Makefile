SHELL := /bin/bash
BUILD ?= build

.PHONY: all lint sim synth place signoff model clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
