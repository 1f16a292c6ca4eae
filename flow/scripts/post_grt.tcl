# Global route follow-up

# Give spare setup slack back as power
# Cells on paths with more than DPD_VT_RECOVERY_MARGIN of setup slack move to a higher threshold voltage. This
# runs after the last timing repair, so no later step takes the moves back, and it changes no cell's outline
# or pins, so the global routes stand. The margin covers what detailed routing and extraction take from the
# global-route estimate (doc/plan.rst, section Power and area).
source [file join [file dirname [info script]] vt_recovery.tcl]
puts "post_grt: after threshold recovery"
report_tns
report_worst_slack -max
report_worst_slack -min
