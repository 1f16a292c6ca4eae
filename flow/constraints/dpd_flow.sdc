# dpd constraints for the layout flow

source $::env(DPD_FUNC_SDC)

# Free scan_en
# Functional mode holds scan_en low. The flow lets it move, so that repair also sees the shift paths from QN to
# SI and pads their hold. Sign-off keeps the case analysis of each mode.
unset_case_analysis [get_ports scan_en]
