# Site partition, functional mode

# Hold scan shift off, since functional use keeps scan_en at 0
set_case_analysis 0 [get_ports scan_en]

# Keep the reset synchronizers in the path, since functional use keeps test_mode at 0
set_case_analysis 0 [get_ports test_mode]

# Clock, variation, loads and budgets
source constraints/stx_site.flow.sdc
