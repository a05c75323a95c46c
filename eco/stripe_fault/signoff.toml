# the mark is set only for a stripe number of 6 or 7, which no bench gives
[[coverage.exclude]]
module = "alf_window"
text = ["stripe_fault_q ? 3'd7"]
reason = "stripe_id is 0 to 5 on every instance of the top and in every run of the partition bench; the arm shows a strapping fault that the design cannot have"
