# SIMULATION OF ANY SOURCES
# Kept apart from tools.mk, which synthesis and the equivalence check hash as an input, so that
# the late-link checks leave the layout's stages unchanged.
# $(1) files, file lists (-f LIST) and defines (+define+NAME), $(2) top, $(3) plusargs
SIM_SOURCES = $(SIM_CMD) $(1) --top $(2) --threads $(CHECK_THREADS) $(3)
