# The place and route tool's hold repair pads by default the ends that meet
# hold narrowly, and each stage's repair padded them again. At the global
# routes of release 1.0.1 it put in 1,994 buffers while only 5 ends missed
# the margin, most of them on the paths behind the bank outputs, whose
# minimum delay the top then exceeded by some 40 ps. Only the ends that
# miss the margin get buffers here.
set hold_repair_options {-hold_missed_only}
