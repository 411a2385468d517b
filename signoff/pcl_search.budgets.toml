[[timing.port]]
name = "label_*"
input_ns = [0.057, 0.665]

[[timing.port]]
name = "wr_*"
input_ns = [0.004, 0.46]

[[timing.port]]
name = "rst_n"
input_ns = [0.032, 0.56]

[[timing.port]]
name = "match_*"
output_ns = [-0.013, 0.665]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.005, 0.665]
output_ns = [0.012, 0.665]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.005, 5.3]
output_ns = [0.012, 5.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
