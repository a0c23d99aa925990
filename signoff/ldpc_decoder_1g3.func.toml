# Functional mode of the 1.3 GHz grade, ahead of the shift mode, since the first mode is the one that the power
# runs are signed off at

[[mode]]
name = "func"
sdc = ["constraints/func_1g3.sdc"]

# Scan ports carry no data in function and get a fifth of the period on the tester side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1538]
output_ns = [0.0, 0.1538]
