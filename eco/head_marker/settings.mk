ECO_LEVEL := alf_top
