# Tool commands of the project's own checks

POPPY ?= poppy

# Four-state simulation of netlists and RTL, on cell models without timing
SIMULATE = $(POPPY) sim -nospecify --threads $(THREADS)
