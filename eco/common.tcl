# Sourced after flow/common.tcl, whose settings stay those of the frozen
# database.

# NAMES
# New cells and nets take this prefix. The flow's own ECO names its buffers
# eco_drive_*, so the prefix names the change.
set eco_prefix bist_entry

# RC CORNERS
# The ECO's extractions scale the capacitance to sign-off's RC corners, 1.12
# at slow and 0.88 at fast. The flow scales by 1.11 and 0.89, and keeps
# those factors so that the frozen database is rebuilt as it was.
set rc_cap_factor(slow) 1.12
set rc_cap_factor(fast) 0.88
