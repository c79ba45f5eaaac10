RTL_FILES := $(filter-out rtl/ivf_bank% rtl/ivf_probe%,$(wildcard rtl/*.sv))
MACROS :=
BLOCKS := ivf_bank ivf_probe
SYNTH_VT ?= RVT LVT
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
