RTL_FILES := $(filter-out rtl/ivf_bank% rtl/ivf_probe%,$(wildcard rtl/*.sv))
MACROS :=
BLOCKS := ivf_bank ivf_probe
SYNTH_VT ?= RVT LVT
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# The top runs alone once the partitions are built, on twelve threads. Its
# ECO repairs the hold that remains at FF on extracted parasitics.
THREADS := 12
ECO := 1
