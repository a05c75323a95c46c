set alf_mode func
source constraints/alf_top.sdc
