set alf_mode shift
source constraints/alf_top.sdc
