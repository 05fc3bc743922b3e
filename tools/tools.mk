# Tool names and their own options

THREADS ?= 8
