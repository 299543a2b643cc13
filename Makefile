# Lovebug-DPA build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: tile-place top-place

include tb/bench.mk
include flow/tile.mk
include flow/top.mk
