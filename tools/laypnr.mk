# Router settings

LAYOUT_THREADS ?= 8

# Run the flow's steps in the router
LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_FLOW_VARIABLES = OPENROAD_EXE=$(LAYOUT_EXE)

# Run one script of our own in the router
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Draw pictures in OpenROAD, since the router draws none
PICTURE_EXE ?= $(shell command -v openroad)
