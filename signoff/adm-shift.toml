[power]
mode = "shift"
workload = "test=shift_random"
