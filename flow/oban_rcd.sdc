source [file join $::env(OBAN_ROOT) constraints oban_rcd_func.sdc]

# The flow times the scan enable at the functional period too, so that repair builds its tree and sees the shift
# paths.
unset_case_analysis [get_ports scan_en]

# The test mode is left free as well, so that repair sees the reset ports' bypass paths. In shift their 1 ns bound
# counts from the clock's mean arrival at the port registers, which leaves about 600 ps for the reset tree, and
# run R06 missed it by 139 ps with the bypass untimed. test_mode is static in both sign-off modes, so it gets the
# shift mode's budget as its delay and no hold check, since it never changes while a clock runs. A trial through
# global route with test_mode free closed the shift reset paths with +46.6 ps at SS on placement parasitics.
unset_case_analysis [get_ports test_mode]
set_max_delay 5000 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
