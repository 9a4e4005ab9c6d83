# Outline settings of both levels; flow/outline.py derives the rest

# Partition width in um, a multiple of the 48 nm M5 pitch, so that every
# partition starts on the pin grid with channels of exactly PART_CHANNEL.
PART_WIDTH   ?= 112.464
PART_HEIGHT   = 178

# top: channels and margins around the partitions, and the east margin that
# holds the register port and the clock entry
PART_CHANNEL  = 12
PART_MARGIN   = 12
EAST_MARGIN   = 26

# partition supply columns, centred on the partition
SUPPLY_COLUMNS      = 5
SUPPLY_PITCH_LIMIT  = 26
SUPPLY_COLUMN_WIDTH = 1.0

OUTLINE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/outline.py
# The flow expands every variable once with no argument, so an empty call
# gives nothing rather than an error.
outline_value = $(if $(1),$(or $(shell python3 $(OUTLINE_SCRIPT) value $(1) --width $(PART_WIDTH)),$(error outline.py gives no $(1) at PART_WIDTH = $(PART_WIDTH))))
