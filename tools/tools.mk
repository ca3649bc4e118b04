include flow/platform.mk
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/timing.mk
include tools/unit_views.mk
include tools/handoff.mk
include tools/eco.mk
