set alf_mode scan_change
source constraints/alf_top.sdc
