# Betanzos-FVC top-level make file
SHELL := /bin/bash
BUILD ?= build

.PHONY: all help
all: help

help:
	@echo "targets: model sim bench flow-slice flow-top early signoff doc"

include $(sort $(wildcard mk/*.mk))
