[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.322]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.322]

[[timing.port]]
name = "result_*"
modes = ["shift"]
output_ns = [0.0, 0.361]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
