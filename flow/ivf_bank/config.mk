RTL_FILES := $(wildcard rtl/ivf_bank*.sv) rtl/ivf_clock_gate.sv rtl/ivf_ram_256x128.sv rtl/ivf_ram_64x256.sv
MACROS := fakeram_256x128 fakeram7_64x256
SYNTH_VT ?= RVT LVT
BLOCKS :=
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
