# Umbrail-XBAR build: make test (CI), make model, make place, make signoff
SHELL := /bin/bash
THREADS ?= 4
DESIGN := umbrail_xbar

.PHONY: all test
all: place

include $(sort $(wildcard mk/*.mk))
