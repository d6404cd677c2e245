# release 4.2, the adaptation hold as a metal-only change of the faster grade's released layout
include flow/clip_hold.mk

signoff-changes: signoff-clip-hold

# the change's views, held to those of release 4.1
CHANGE_BUILD := $(HOLD_BUILD)
CHANGE_MAPPING := $(BLOCK_DIR)/clip_hold.tcl
CHANGE_SIGNOFF := build/signoff/$(BLOCK)_clip_hold
CHANGE_VIEWS := clip-hold-views
views: clip-hold-views
include flow/change_views.mk
