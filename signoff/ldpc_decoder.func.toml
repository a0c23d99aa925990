# Functional mode of the 1.2 GHz part, shared by the block's sign-off configuration and its ECO's, ahead of the shift
# mode, since the first mode is the one that the power runs are signed off at

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan ports carry no data in function and get a fifth of the period on the tester side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1666]
output_ns = [0.0, 0.1666]
