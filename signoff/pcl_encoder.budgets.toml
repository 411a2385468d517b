[[timing.port]]
name = "key_*"
input_ns = [-0.015, 0.6]

[[timing.port]]
name = "wr_*"
input_ns = [0.008, 0.46]

[[timing.port]]
name = "rst_n"
input_ns = [0.021, 0.46]

[[timing.port]]
name = "label_*"
output_ns = [0.015, 0.665]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.047, 0.665]
output_ns = [0.105, 0.665]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.047, 5.3]
output_ns = [0.105, 5.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
