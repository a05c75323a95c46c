ECO_LEVEL := alf_stripe
