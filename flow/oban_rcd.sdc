source [file join $::env(OBAN_ROOT) constraints oban_rcd_func.sdc]

# The flow times the scan enable at the functional period too, so that repair builds its tree and sees the shift
# paths. The reset bypass stays off, since its shift-mode bound is no tighter than that of the synchronized reset.
unset_case_analysis [get_ports scan_en]
