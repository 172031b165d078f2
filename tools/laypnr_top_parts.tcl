# laypnr's repair sharpens nets into and over the engines against switching neighbours. No limit
# of the design asks for that, and at global route it added 1,134 buffers, so the cure is off.
# The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# hold repair pads only the ends that miss the margin, as at the engine
source [file join [file dirname [info script]] laypnr_hold_parts.tcl]
