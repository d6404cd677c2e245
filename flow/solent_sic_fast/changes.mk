# release 4.2, the adaptation hold as a metal-only change of the faster grade's released layout
include flow/clip_hold.mk

signoff-changes: signoff-clip-hold
