# Willet-CDE build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/cde.sv)
THREADS ?= 8

.PHONY: all
all: model sim

include $(wildcard mk/*.mk)
